// One lane partition: gather queue, element bank, multiplier, delay line, segmented adder and ring node
module spmv_lane
  import spmv_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    ring_clk,
  input  logic                    core_rst,
  input  logic                    ring_rst,
  input  logic [2:0]              lane_id,

  input  logic                    slot_insert,
  input  logic                    slot_nonzero,
  input  logic                    slot_tail,
  input  logic                    slot_parity,
  input  logic [11:0]             slot_column,
  input  logic [31:0]             slot_value,

  output logic [1:0]              req_valid,
  output logic [5:0]              req_bank,
  output logic [15:0]             req_word,
  output logic [1:0]              req_half,
  output logic [1:0]              req_parity,
  output logic [2*ENTRY_BITS-1:0] req_entry,
  input  logic [1:0]              gnt_grant,

  input  logic                    bank_valid,
  input  logic [7:0]              bank_word,
  input  logic                    bank_half,
  input  logic                    bank_parity,
  output logic [31:0]             rd_data,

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
  output logic                    chain_out_open_valid,
  output logic [31:0]             chain_out_open,
  output logic                    chain_out_close,
  output logic                    chain_out_close_valid,
  output logic [31:0]             chain_out_close_value,

  input  logic                    ring_in_valid,
  input  logic [RING_BITS-1:0]    ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_BITS-1:0]    ring_out_data,

  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan insertion connects the chain inputs, so the RTL leaves them unread
  input  logic [2:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]              scan_out
);

  assign scan_out = '0;

  // Queue
  logic        panel_loaded;
  logic        panel_loaded_parity;
  logic [31:0] mult_value;
  logic [31:0] mult_element;
  logic        mult_nonzero;
  logic        mult_tail;
  logic [1:0]  granted;
  logic [1:0]  denied;
  logic        stalled;

  gather_queue u_queue (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .slot_insert         (slot_insert),
    .slot_nonzero        (slot_nonzero),
    .slot_tail           (slot_tail),
    .slot_parity         (slot_parity),
    .slot_column         (slot_column),
    .slot_value          (slot_value),
    .req_valid           (req_valid),
    .req_bank            (req_bank),
    .req_word            (req_word),
    .req_half            (req_half),
    .req_parity          (req_parity),
    .req_entry           (req_entry),
    .gnt_grant           (gnt_grant),
    .ret_valid           (ret_valid),
    .ret_entry           (ret_entry),
    .ret_data            (ret_data),
    .retire_beat         (retire_beat),
    .retire_panel        (retire_panel),
    .retire_parity       (retire_parity),
    .panel_loaded        (panel_loaded),
    .panel_loaded_parity (panel_loaded_parity),
    .mult_value          (mult_value),
    .mult_element        (mult_element),
    .mult_nonzero        (mult_nonzero),
    .mult_tail           (mult_tail),
    .granted             (granted),
    .denied              (denied),
    .stalled             (stalled)
  );

  // Element bank
  lane_bank u_bank (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .bank_valid          (bank_valid),
    .bank_word           (bank_word),
    .bank_half           (bank_half),
    .bank_parity         (bank_parity),
    .rd_data             (rd_data),
    .load_valid          (load_valid),
    .load_data           (load_data),
    .load_last           (load_last),
    .load_parity         (load_parity),
    .panel_loaded        (panel_loaded),
    .panel_loaded_parity (panel_loaded_parity)
  );

  // Multiplier, with the slot flags kept alongside
  logic [31:0] product;
  logic [2:0]  product_nonzero;
  logic [2:0]  product_tail;

  fp32_mul u_mul (
    .clk     (core_clk),
    .a       (mult_value),
    .b       (mult_element),
    .product (product)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      product_nonzero <= '0;
      product_tail <= '0;
    end else begin
      product_nonzero <= {product_nonzero[1:0], mult_nonzero};
      product_tail <= {product_tail[1:0], mult_tail};
    end
  end

  // Delay to this lane's beat on the chain
  logic [31:0] delayed_product;
  logic        delayed_nonzero;
  logic        delayed_tail;

  product_delay u_delay (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .lane_id     (lane_id),
    .in_product  (product),
    .in_nonzero  (product_nonzero[2]),
    .in_tail     (product_tail[2]),
    .out_product (delayed_product),
    .out_nonzero (delayed_nonzero),
    .out_tail    (delayed_tail)
  );

  // Segmented adder
  seg_adder u_adder (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .product               (delayed_product),
    .nonzero               (delayed_nonzero),
    .tail                  (delayed_tail),
    .chain_in_open_valid   (chain_in_open_valid),
    .chain_in_open         (chain_in_open),
    .chain_in_close        (chain_in_close),
    .chain_in_close_valid  (chain_in_close_valid),
    .chain_in_close_value  (chain_in_close_value),
    .chain_out_open_valid  (chain_out_open_valid),
    .chain_out_open        (chain_out_open),
    .chain_out_close       (chain_out_close),
    .chain_out_close_valid (chain_out_close_valid),
    .chain_out_close_value (chain_out_close_value)
  );

  // Register ring node and counters
  logic        creg_strobe;
  logic        creg_write;
  logic [7:0]  creg_addr;
  logic [31:0] creg_wdata;
  logic [31:0] creg_rdata;
  logic        creg_error;

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .node_id        (8'(lane_id) + 8'd1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .creg_strobe    (creg_strobe),
    .creg_write     (creg_write),
    .creg_addr      (creg_addr),
    .creg_wdata     (creg_wdata),
    .creg_rdata     (creg_rdata),
    .creg_error     (creg_error)
  );

  lane_counters u_counters (
    .clk         (core_clk),
    .rst         (core_rst),
    .granted     (granted),
    .denied      (denied),
    .stalled     (stalled),
    .creg_strobe (creg_strobe),
    .creg_write  (creg_write),
    .creg_addr   (creg_addr),
    .creg_wdata  (creg_wdata),
    .creg_rdata  (creg_rdata),
    .creg_error  (creg_error)
  );

endmodule
