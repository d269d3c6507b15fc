// Leading-zero count of a 32-bit word, built as a tree of pairwise merges
module fp32_lzc (
  input  logic [31:0] value,
  output logic [4:0]  count,
  output logic        nonzero
);

  for (genvar level = 1; level <= 5; level++) begin : g_level
    localparam int NODES = 32 >> level;
    logic [NODES-1:0] any;
    logic [level-1:0] zeros [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 1) begin : g_pair
        assign any[node] = value[2*node+1] | value[2*node];
        assign zeros[node] = ~value[2*node+1];
      end else begin : g_merge
        wire high_any = g_level[level-1].any[2*node+1];
        assign any[node] = high_any | g_level[level-1].any[2*node];
        assign zeros[node] = high_any ? {1'b0, g_level[level-1].zeros[2*node+1]} : {1'b1, g_level[level-1].zeros[2*node]};
      end
    end
  end

  assign count = g_level[5].zeros[0];
  assign nonzero = g_level[5].any[0];

endmodule
