// Result FIFO and the registered result port
module result_path
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_enable,
  input  logic        scan_en,

  input  logic        result_valid,
  input  logic [31:0] result_value,

  input  logic        rowid_valid,
  input  logic [31:0] rowid_data,
  output logic        rowid_pop,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        result_sent
);

  // Result FIFO
  // Credits keep it from overflowing, so its free-slot count is left unconnected.
  logic [31:0] head_value;
  logic        fifo_empty;
  logic        fifo_full;
  logic        load;

  /* verilator lint_off PINCONNECTEMPTY */
  sync_fifo #(
    .WIDTH (32),
    .DEPTH (RESULT_FIFO_DEPTH)
  ) u_fifo (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .push      (result_valid),
    .push_data (result_value),
    .pop       (load),
    .head      (head_value),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Output stage
  // Results leave through a two-entry register whose ready is a flop, so res_ready reaches
  // only the output stage and never the FIFO pointers. The credit and the row count follow
  // a cycle after the transfer.
  logic out_valid;
  logic take;

  assign load = !fifo_empty && take;
  assign rowid_pop = load;

  skid_buffer #(
    .WIDTH (64)
  ) u_output (
    .clk       (clk),
    .rst       (rst),
    .enable    (1'b1),
    .in_valid  (!fifo_empty),
    .in_ready  (take),
    .in_data   ({rowid_data, head_value}),
    .out_valid (out_valid),
    .out_ready (res_ready && port_enable),
    .out_data  (res_data)
  );

  assign res_valid = out_valid && port_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_sent <= 1'b0;
    end else begin
      result_sent <= res_valid && res_ready;
    end
  end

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

  // A row id is queued before any beat of its row, and credits bound the results
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(load && !rowid_valid));
      assert (!(result_valid && fifo_full));
    end
  end
`endif

endmodule
