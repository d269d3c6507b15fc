// Segmented adder stage of the chain.
// The partial from the lane before is registered and added to this lane's product in a
// two-stage adder, so the chain moves three cycles a lane. An empty operand enters the adder
// as -0.0, which leaves the other operand unchanged, and the valid flags alone say whether a
// partial or a closed segment is empty. A tail closes the row with the sum and passes an
// empty partial on.
module seg_adder (
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] product,
  input  logic        nonzero,
  input  logic        tail,

  input  logic        chain_in_open_valid,
  input  logic [31:0] chain_in_open,
  input  logic        chain_in_close,
  input  logic        chain_in_close_valid,
  input  logic [31:0] chain_in_close_value,

  output logic        chain_out_open_valid,
  output logic [31:0] chain_out_open,
  output logic        chain_out_close,
  output logic        chain_out_close_valid,
  output logic [31:0] chain_out_close_value
);

  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // Chain input register
  logic        open_valid_q;
  logic [31:0] open_q;
  logic        close_q;
  logic        close_valid_q;
  logic [31:0] close_value_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid_q <= 1'b0;
      close_q <= 1'b0;
      close_valid_q <= 1'b0;
    end else begin
      open_valid_q <= chain_in_open_valid;
      close_q <= chain_in_close;
      close_valid_q <= chain_in_close_valid;
    end
  end

  always_ff @(posedge clk) begin
    open_q <= chain_in_open_valid ? chain_in_open : NEGATIVE_ZERO;
    close_value_q <= chain_in_close_value;
  end

  // Add
  fp32_add u_add (
    .clk (clk),
    .a   (open_q),
    .b   (product),
    .sum (chain_out_open)
  );

  // Flags alongside the adder
  wire sum_valid = open_valid_q || nonzero;

  logic [1:0]  open_valid_pipe;
  logic [1:0]  own_close_pipe;
  logic [1:0]  close_pipe;
  logic [1:0]  close_valid_pipe;
  logic [31:0] passed_close_value [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid_pipe <= '0;
      own_close_pipe <= '0;
      close_pipe <= '0;
      close_valid_pipe <= '0;
    end else begin
      open_valid_pipe <= {open_valid_pipe[0], sum_valid && !tail};
      own_close_pipe <= {own_close_pipe[0], tail};
      close_pipe <= {close_pipe[0], tail || close_q};
      close_valid_pipe <= {close_valid_pipe[0], tail ? sum_valid : close_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    passed_close_value[0] <= close_value_q;
    passed_close_value[1] <= passed_close_value[0];
  end

  assign chain_out_open_valid = open_valid_pipe[1];
  assign chain_out_close = close_pipe[1];
  assign chain_out_close_valid = close_valid_pipe[1];
  assign chain_out_close_value = own_close_pipe[1] ? chain_out_open : passed_close_value[1];

`ifndef SYNTHESIS
  // Simulation only: the checks below start once reset has been high for three cycles in a
  // row. For the first two cycles after power-up the units see power-up values of the
  // reset controller's two-stage reset pipeline, and their state is not yet reset.
  logic [1:0] reset_cycles;
  logic       checks_armed;
  initial begin
    reset_cycles = 2'd0;
    checks_armed = 1'b0;
  end
  always @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd2) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
    if (rst && reset_cycles == 2'd2) begin
      checks_armed <= 1'b1;
    end
  end

  // A beat holds at most one tail
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(tail && close_q));
    end
  end
`endif

endmodule
