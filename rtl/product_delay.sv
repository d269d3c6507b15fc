// Product delay line, tapped by lane_id so that lane k's product meets its beat's partial.
// The stages come in groups of CHAIN_LATENCY, one group per lane ahead of this one, and
// a group past the tap has its clock gated off. Lane 0 takes the product with no delay.
module product_delay
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [2:0]  lane_id,

  input  logic [31:0] in_product,
  input  logic        in_nonzero,
  input  logic        in_tail,

  output logic [31:0] out_product,
  output logic        out_nonzero,
  output logic        out_tail
);

  localparam int GROUPS = LANES - 1;

  // Group outputs, where entry 0 is the line input and entry g + 1 the output of group g
  logic [GROUPS:0][31:0] group_product;
  logic [GROUPS:0]       group_nonzero;
  logic [GROUPS:0]       group_tail;

  assign group_product[0] = in_product;
  assign group_nonzero[0] = in_nonzero;
  assign group_tail[0] = in_tail;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                           group_clk;
    logic [CHAIN_LATENCY-1:0][31:0] product;
    logic [CHAIN_LATENCY-1:0]       nonzero;
    logic [CHAIN_LATENCY-1:0]       tail;

    // The enable comes from the straps, so it never changes in operation
    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_id > 3'(group)),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst) begin
        nonzero <= '0;
        tail <= '0;
      end else begin
        nonzero <= {nonzero[CHAIN_LATENCY-2:0], group_nonzero[group]};
        tail <= {tail[CHAIN_LATENCY-2:0], group_tail[group]};
      end
    end

    always_ff @(posedge group_clk) begin
      product <= {product[CHAIN_LATENCY-2:0], group_product[group]};
    end

    assign group_product[group + 1] = product[CHAIN_LATENCY-1];
    assign group_nonzero[group + 1] = nonzero[CHAIN_LATENCY-1];
    assign group_tail[group + 1] = tail[CHAIN_LATENCY-1];
  end

  // Tap select
  assign out_product = group_product[lane_id];
  assign out_nonzero = group_nonzero[lane_id];
  assign out_tail = group_tail[lane_id];

endmodule
