// Item count and flags of one column-block header
module compaction_header (
  input  logic        valid,
  input  logic        eor,
  input  logic        eop,
  input  logic [15:0] mask,
  output logic        keep,
  output logic        end_panel,
  output logic        end_row,
  output logic        close_only,
  output logic [4:0]  count
);

  assign end_panel = eop;
  assign end_row = eor && !eop;
  assign close_only = end_row && (mask == '0);

  // A header without items and without an end flag changes nothing, so it never enters the queue
  assign keep = valid && (end_panel || end_row || (mask != '0));

  logic [4:0] set_bits;

  always_comb begin
    set_bits = '0;
    for (int i = 0; i < 16; i++) begin
      set_bits = set_bits + 5'(mask[i]);
    end
    if (end_panel) begin
      count = '0;
    end else if (close_only) begin
      count = 5'd1;
    end else begin
      count = set_bits;
    end
  end

endmodule
