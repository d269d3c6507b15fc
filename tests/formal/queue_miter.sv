// Gather queue against its copy without the reset of the eligible bits, held in reset for the
// first RESET_CYCLES cycles. tests/formal/reset_flush.py starts both copies from one arbitrary
// state and compares their flops in cycle RESET_CYCLES, when check_state is high.
module queue_miter
  import spmv_pkg::*;
#(
  parameter int RESET_CYCLES = 4
) (
  input  logic                    clk,

  input  logic                    slot_insert,
  input  logic                    slot_nonzero,
  input  logic                    slot_tail,
  input  logic                    slot_parity,
  input  logic [11:0]             slot_column,
  input  logic [31:0]             slot_value,
  input  logic [1:0]              gnt_grant,
  input  logic [1:0]              ret_valid,
  input  logic [2*ENTRY_BITS-1:0] ret_entry,
  input  logic [63:0]             ret_data,
  input  logic                    retire_beat,
  input  logic                    retire_panel,
  input  logic                    retire_parity,
  input  logic                    panel_loaded,
  input  logic                    panel_loaded_parity
);

  // Cycle count and reset
  logic [7:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != '1) begin
      cycle <= cycle + 1'b1;
    end
  end

  wire rst = cycle < RESET_CYCLES;

  (* keep *)
  wire check_state = cycle == RESET_CYCLES;

  // Insert strobe in reset
  // The top inserts only with out_ready_q set, and its reset, from a pipeline of the same depth
  // as the lane's, clears that flop on the lane's first reset edge. So only the first reset
  // cycle may insert. With inserts in every reset cycle no reset length would do, because the
  // mutant loads an eligible bit on the last reset edge.
  wire insert = slot_insert && !(rst && cycle != 0);

  // Both copies
  gather_queue original (
    .*,
    .slot_insert  (insert),
    .req_valid    (),
    .req_bank     (),
    .req_word     (),
    .req_half     (),
    .req_parity   (),
    .req_entry    (),
    .mult_value   (),
    .mult_element (),
    .mult_nonzero (),
    .mult_tail    (),
    .granted      (),
    .denied       (),
    .stalled      ()
  );

  gather_queue_mutant mutant (
    .*,
    .slot_insert  (insert),
    .req_valid    (),
    .req_bank     (),
    .req_word     (),
    .req_half     (),
    .req_parity   (),
    .req_entry    (),
    .mult_value   (),
    .mult_element (),
    .mult_nonzero (),
    .mult_tail    (),
    .granted      (),
    .denied       (),
    .stalled      ()
  );

endmodule
