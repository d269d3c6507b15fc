// Lane partition against its copy without the reset of product_nonzero, held in core reset for
// the first RESET_CYCLES cycles. tests/formal/reset_flush.py starts both copies from one
// arbitrary state and compares their flops in cycle RESET_CYCLES, when check_state is high.
module lane_miter
  import spmv_pkg::*;
#(
  parameter int RESET_CYCLES = 4
) (
  input  logic                    core_clk,
  input  logic                    ring_rst,

  input  logic                    slot_insert,
  input  logic                    slot_nonzero,
  input  logic                    slot_tail,
  input  logic                    slot_parity,
  input  logic [11:0]             slot_column,
  input  logic [31:0]             slot_value,
  input  logic [1:0]              gnt_grant,
  input  logic                    bank_valid,
  input  logic [7:0]              bank_word,
  input  logic                    bank_half,
  input  logic                    bank_parity,
  input  logic [1:0]              ret_valid,
  input  logic [2*ENTRY_BITS-1:0] ret_entry,
  input  logic [63:0]             ret_data,
  input  logic                    retire_beat,
  input  logic                    retire_panel,
  input  logic                    retire_parity,
  input  logic                    load_valid,
  input  logic [31:0]             load_data,
  input  logic                    load_last,
  input  logic                    load_parity,
  input  logic                    chain_in_open_valid,
  input  logic [31:0]             chain_in_open,
  input  logic                    chain_in_close,
  input  logic                    chain_in_close_valid,
  input  logic [31:0]             chain_in_close_value,
  input  logic                    ring_in_valid,
  input  logic [RING_BITS-1:0]    ring_in_data,
  input  logic                    scan_en,
  input  logic [2:0]              scan_in
);

  // Cycle count and reset
  logic [7:0] cycle = '0;

  always_ff @(posedge core_clk) begin
    if (cycle != '1) begin
      cycle <= cycle + 1'b1;
    end
  end

  wire core_rst = cycle < RESET_CYCLES;

  (* keep *)
  wire check_state = cycle == RESET_CYCLES;

  // Strap
  // The flop keeps its free start value, so the proof covers every lane number.
  logic [2:0] lane_id;

  always_ff @(posedge core_clk) begin
    lane_id <= lane_id;
  end

  // Both copies
  // The ring clock runs with the core clock here, so that cycles count in core cycles. No flop
  // on the ring clock lies behind product_nonzero.
  spmv_lane original (
    .*,
    .ring_clk              (core_clk),
    .req_valid             (),
    .req_bank              (),
    .req_word              (),
    .req_half              (),
    .req_parity            (),
    .req_entry             (),
    .rd_data               (),
    .chain_out_open_valid  (),
    .chain_out_open        (),
    .chain_out_close       (),
    .chain_out_close_valid (),
    .chain_out_close_value (),
    .ring_out_valid        (),
    .ring_out_data         (),
    .scan_out              ()
  );

  spmv_lane_mutant mutant (
    .*,
    .ring_clk              (core_clk),
    .req_valid             (),
    .req_bank              (),
    .req_word              (),
    .req_half              (),
    .req_parity            (),
    .req_entry             (),
    .rd_data               (),
    .chain_out_open_valid  (),
    .chain_out_open        (),
    .chain_out_close       (),
    .chain_out_close_valid (),
    .chain_out_close_value (),
    .ring_out_valid        (),
    .ring_out_data         (),
    .scan_out              ()
  );

  // Inputs of the cut units
  // The SRAMs, the multiplier and the adder are stand-ins whose outputs are one free value for
  // both copies. That is sound only while both copies drive the same inputs, so the inputs are
  // checked in every cycle. With the real units the solver did not finish in two minutes.
  always_comb begin
    same_sram0_pins: assert ({original.u_bank.u_sram0.enable, original.u_bank.u_sram0.write,
                              original.u_bank.u_sram0.address, original.u_bank.u_sram0.write_data}
                          == {mutant.u_bank.u_sram0.enable, mutant.u_bank.u_sram0.write,
                              mutant.u_bank.u_sram0.address, mutant.u_bank.u_sram0.write_data});
    same_sram1_pins: assert ({original.u_bank.u_sram1.enable, original.u_bank.u_sram1.write,
                              original.u_bank.u_sram1.address, original.u_bank.u_sram1.write_data}
                          == {mutant.u_bank.u_sram1.enable, mutant.u_bank.u_sram1.write,
                              mutant.u_bank.u_sram1.address, mutant.u_bank.u_sram1.write_data});
    same_multiplier_inputs: assert ({original.mult_value, original.mult_element}
                                 == {mutant.mult_value, mutant.mult_element});
    same_adder_inputs: assert ({original.u_adder.open_q, original.u_adder.product}
                            == {mutant.u_adder.open_q, mutant.u_adder.product});
  end

endmodule
