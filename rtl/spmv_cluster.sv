// Manapouri-SpMV cluster top: the shared spine logic and the eight lane partitions
module spmv_cluster
  import spmv_pkg::*;
(
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         nz_tvalid,
  output logic         nz_tready,
  input  logic [255:0] nz_tdata,
  input  logic         nz_tlast,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,

  input  logic         panel_tvalid,
  output logic         panel_tready,
  input  logic [255:0] panel_tdata,
  input  logic         panel_tlast,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         ring_req_valid,
  output logic         ring_req_ready,
  input  logic         ring_req_write,
  input  logic [15:0]  ring_req_addr,
  input  logic [31:0]  ring_req_wdata,
  output logic         ring_rsp_valid,
  input  logic         ring_rsp_ready,
  output logic [31:0]  ring_rsp_rdata,
  output logic         ring_rsp_error,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Scan insertion stitches the chains
  assign scan_out = '0;

  // Resets
  logic [2:0]       core_port_enable;
  logic             ring_port_enable;
  logic             core_rst;
  logic             ring_rst;
  logic [LANES-1:0] core_rst_lane;
  logic [LANES-1:0] ring_rst_lane;

  reset_ctrl u_reset (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (scan_mode),
    .core_port_enable (core_port_enable),
    .ring_port_enable (ring_port_enable),
    .core_rst_top     (core_rst),
    .core_rst_lane    (core_rst_lane),
    .ring_rst_top     (ring_rst),
    .ring_rst_lane    (ring_rst_lane)
  );

  // Compaction (G0)
  logic                   out_valid;
  logic                   out_ready;
  logic                   out_is_beat;
  logic                   out_is_end;
  logic [LANES-1:0]       out_nonzero;
  logic [LANES-1:0]       out_tail;
  logic [LANES-1:0][11:0] out_column;
  logic [LANES-1:0][31:0] out_value;
  logic                   rowid_valid;
  logic [31:0]            rowid_data;
  logic                   rowid_pop;
  logic                   stream_error;

  compaction u_compaction (
    .clk          (core_clk),
    .rst          (core_rst),
    .port_enable  (core_port_enable[0]),
    .scan_en      (scan_en),
    .nz_tvalid    (nz_tvalid),
    .nz_tready    (nz_tready),
    .nz_tdata     (nz_tdata),
    .nz_tlast     (nz_tlast),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .hdr_data     (hdr_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_is_beat  (out_is_beat),
    .out_is_end   (out_is_end),
    .out_nonzero  (out_nonzero),
    .out_tail     (out_tail),
    .out_column   (out_column),
    .out_value    (out_value),
    .rowid_valid  (rowid_valid),
    .rowid_data   (rowid_data),
    .rowid_pop    (rowid_pop),
    .stream_error (stream_error)
  );

  // Queue bookkeeping, retire and panel sequence
  logic                                  slot_insert;
  logic                                  slot_parity;
  logic [LANES-1:0][1:0]                 score_valid;
  logic [LANES-1:0][1:0][ENTRY_BITS-1:0] score_entry;
  logic [ENTRY_BITS-1:0]                 head;
  logic                                  load_complete;
  logic                                  result_sent;
  logic                                  retire_beat;
  logic                                  retire_panel;
  logic                                  retire_parity;

  retire_ctrl u_retire (
    .clk           (core_clk),
    .rst           (core_rst),
    .out_valid     (out_valid),
    .out_is_beat   (out_is_beat),
    .out_is_end    (out_is_end),
    .out_nonzero   (out_nonzero),
    .out_tail      (out_tail),
    .out_ready     (out_ready),
    .slot_insert   (slot_insert),
    .slot_parity   (slot_parity),
    .score_valid   (score_valid),
    .score_entry   (score_entry),
    .head          (head),
    .load_complete (load_complete),
    .result_sent   (result_sent),
    .retire_beat   (retire_beat),
    .retire_panel  (retire_panel),
    .retire_parity (retire_parity)
  );

  // Gather crossbar (G3 and G6)
  logic [LANES-1:0][1:0]                 req_valid;
  logic [LANES-1:0][1:0][2:0]            req_bank;
  logic [LANES-1:0][1:0][7:0]            req_word;
  logic [LANES-1:0][1:0]                 req_half;
  logic [LANES-1:0][1:0]                 req_parity;
  logic [LANES-1:0][1:0][ENTRY_BITS-1:0] req_entry;
  logic [LANES-1:0][1:0]                 gnt_grant;
  logic [LANES-1:0]                      bank_valid;
  logic [LANES-1:0][7:0]                 bank_word;
  logic [LANES-1:0]                      bank_half;
  logic [LANES-1:0]                      bank_parity;
  logic [LANES-1:0][31:0]                rd_data;
  logic [LANES-1:0][1:0]                 ret_valid;
  logic [LANES-1:0][1:0][ENTRY_BITS-1:0] ret_entry;
  logic [LANES-1:0][1:0][31:0]           ret_data;

  gather_crossbar u_crossbar (
    .clk         (core_clk),
    .rst         (core_rst),
    .head        (head),
    .req_valid   (req_valid),
    .req_bank    (req_bank),
    .req_word    (req_word),
    .req_half    (req_half),
    .req_parity  (req_parity),
    .req_entry   (req_entry),
    .gnt_grant   (gnt_grant),
    .bank_valid  (bank_valid),
    .bank_word   (bank_word),
    .bank_half   (bank_half),
    .bank_parity (bank_parity),
    .rd_data     (rd_data),
    .ret_valid   (ret_valid),
    .ret_entry   (ret_entry),
    .ret_data    (ret_data),
    .score_valid (score_valid),
    .score_entry (score_entry)
  );

  // Panel load
  logic                   load_valid;
  logic [LANES-1:0][31:0] load_data;
  logic                   load_last;
  logic                   load_parity;

  panel_loader u_loader (
    .clk           (core_clk),
    .rst           (core_rst),
    .port_enable   (core_port_enable[1]),
    .panel_tvalid  (panel_tvalid),
    .panel_tready  (panel_tready),
    .panel_tdata   (panel_tdata),
    .panel_tlast   (panel_tlast),
    .retire_panel  (retire_panel),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .load_last     (load_last),
    .load_parity   (load_parity),
    .load_complete (load_complete)
  );

  // Segmented chain, lane 0 to lane 7
  logic [LANES:0]       chain_open_valid;
  logic [LANES:0][31:0] chain_open;
  logic [LANES:0]       chain_close;
  logic [LANES:0]       chain_close_valid;
  logic [LANES:0][31:0] chain_close_value;

  assign chain_open_valid[0] = 1'b0;
  assign chain_open[0] = '0;
  assign chain_close[0] = 1'b0;
  assign chain_close_valid[0] = 1'b0;
  assign chain_close_value[0] = '0;

  // Carry accumulator and result port
  logic        result_valid;
  logic [31:0] result_value;

  carry_accum u_carry (
    .clk               (core_clk),
    .rst               (core_rst),
    .chain_open_valid  (chain_open_valid[LANES]),
    .chain_open        (chain_open[LANES]),
    .chain_close       (chain_close[LANES]),
    .chain_close_valid (chain_close_valid[LANES]),
    .chain_close_value (chain_close_value[LANES]),
    .result_valid      (result_valid),
    .result_value      (result_value)
  );

  result_path u_result (
    .clk          (core_clk),
    .rst          (core_rst),
    .port_enable  (core_port_enable[2]),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_value (result_value),
    .rowid_valid  (rowid_valid),
    .rowid_data   (rowid_data),
    .rowid_pop    (rowid_pop),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .result_sent  (result_sent)
  );

  // Register ring, master to lane 0 to lane 7 and back
  logic [LANES:0]                ring_valid;
  logic [LANES:0][RING_BITS-1:0] ring_data;
  logic                          creg_strobe;
  logic                          creg_write;
  logic [7:0]                    creg_addr;
  logic [31:0]                   creg_wdata;
  logic [31:0]                   creg_rdata;
  logic                          creg_error;

  ring_master u_ring_master (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_port_enable (ring_port_enable),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .ring_req_valid   (ring_req_valid),
    .ring_req_ready   (ring_req_ready),
    .ring_req_write   (ring_req_write),
    .ring_req_addr    (ring_req_addr),
    .ring_req_wdata   (ring_req_wdata),
    .ring_rsp_valid   (ring_rsp_valid),
    .ring_rsp_ready   (ring_rsp_ready),
    .ring_rsp_rdata   (ring_rsp_rdata),
    .ring_rsp_error   (ring_rsp_error),
    .ring_out_valid   (ring_valid[0]),
    .ring_out_data    (ring_data[0]),
    .ring_in_valid    (ring_valid[LANES]),
    .ring_in_data     (ring_data[LANES]),
    .creg_strobe      (creg_strobe),
    .creg_write       (creg_write),
    .creg_addr        (creg_addr),
    .creg_wdata       (creg_wdata),
    .creg_rdata       (creg_rdata),
    .creg_error       (creg_error)
  );

  cluster_counters u_counters (
    .clk          (core_clk),
    .rst          (core_rst),
    .beat_retired (retire_beat),
    .row_sent     (result_sent),
    .stream_error (stream_error),
    .creg_strobe  (creg_strobe),
    .creg_write   (creg_write),
    .creg_addr    (creg_addr),
    .creg_wdata   (creg_wdata),
    .creg_rdata   (creg_rdata),
    .creg_error   (creg_error)
  );

  // Lanes
  // Scan insertion rewires the lanes' chain pins, so their scan outputs stay open here.
  /* verilator lint_off PINCONNECTEMPTY */

  spmv_lane u_lane0 (
    .core_clk              (core_clk),
    .ring_clk              (ring_clk),
    .core_rst              (core_rst_lane[0]),
    .ring_rst              (ring_rst_lane[0]),
    .lane_id               (3'd0),
    .slot_insert           (slot_insert),
    .slot_nonzero          (out_nonzero[0]),
    .slot_tail             (out_tail[0]),
    .slot_parity           (slot_parity),
    .slot_column           (out_column[0]),
    .slot_value            (out_value[0]),
    .req_valid             (req_valid[0]),
    .req_bank              (req_bank[0]),
    .req_word              (req_word[0]),
    .req_half              (req_half[0]),
    .req_parity            (req_parity[0]),
    .req_entry             (req_entry[0]),
    .gnt_grant             (gnt_grant[0]),
    .bank_valid            (bank_valid[0]),
    .bank_word             (bank_word[0]),
    .bank_half             (bank_half[0]),
    .bank_parity           (bank_parity[0]),
    .rd_data               (rd_data[0]),
    .ret_valid             (ret_valid[0]),
    .ret_entry             (ret_entry[0]),
    .ret_data              (ret_data[0]),
    .retire_beat           (retire_beat),
    .retire_panel          (retire_panel),
    .retire_parity         (retire_parity),
    .load_valid            (load_valid),
    .load_data             (load_data[0]),
    .load_last             (load_last),
    .load_parity           (load_parity),
    .chain_in_open_valid   (chain_open_valid[0]),
    .chain_in_open         (chain_open[0]),
    .chain_in_close        (chain_close[0]),
    .chain_in_close_valid  (chain_close_valid[0]),
    .chain_in_close_value  (chain_close_value[0]),
    .chain_out_open_valid  (chain_open_valid[1]),
    .chain_out_open        (chain_open[1]),
    .chain_out_close       (chain_close[1]),
    .chain_out_close_valid (chain_close_valid[1]),
    .chain_out_close_value (chain_close_value[1]),
    .ring_in_valid         (ring_valid[0]),
    .ring_in_data          (ring_data[0]),
    .ring_out_valid        (ring_valid[1]),
    .ring_out_data         (ring_data[1]),
    .scan_en               (scan_en),
    .scan_in               ({scan_in[16], scan_in[1:0]}),
    .scan_out              ()
  );

  spmv_lane u_lane1 (
    .core_clk              (core_clk),
    .ring_clk              (ring_clk),
    .core_rst              (core_rst_lane[1]),
    .ring_rst              (ring_rst_lane[1]),
    .lane_id               (3'd1),
    .slot_insert           (slot_insert),
    .slot_nonzero          (out_nonzero[1]),
    .slot_tail             (out_tail[1]),
    .slot_parity           (slot_parity),
    .slot_column           (out_column[1]),
    .slot_value            (out_value[1]),
    .req_valid             (req_valid[1]),
    .req_bank              (req_bank[1]),
    .req_word              (req_word[1]),
    .req_half              (req_half[1]),
    .req_parity            (req_parity[1]),
    .req_entry             (req_entry[1]),
    .gnt_grant             (gnt_grant[1]),
    .bank_valid            (bank_valid[1]),
    .bank_word             (bank_word[1]),
    .bank_half             (bank_half[1]),
    .bank_parity           (bank_parity[1]),
    .rd_data               (rd_data[1]),
    .ret_valid             (ret_valid[1]),
    .ret_entry             (ret_entry[1]),
    .ret_data              (ret_data[1]),
    .retire_beat           (retire_beat),
    .retire_panel          (retire_panel),
    .retire_parity         (retire_parity),
    .load_valid            (load_valid),
    .load_data             (load_data[1]),
    .load_last             (load_last),
    .load_parity           (load_parity),
    .chain_in_open_valid   (chain_open_valid[1]),
    .chain_in_open         (chain_open[1]),
    .chain_in_close        (chain_close[1]),
    .chain_in_close_valid  (chain_close_valid[1]),
    .chain_in_close_value  (chain_close_value[1]),
    .chain_out_open_valid  (chain_open_valid[2]),
    .chain_out_open        (chain_open[2]),
    .chain_out_close       (chain_close[2]),
    .chain_out_close_valid (chain_close_valid[2]),
    .chain_out_close_value (chain_close_value[2]),
    .ring_in_valid         (ring_valid[1]),
    .ring_in_data          (ring_data[1]),
    .ring_out_valid        (ring_valid[2]),
    .ring_out_data         (ring_data[2]),
    .scan_en               (scan_en),
    .scan_in               ({scan_in[16], scan_in[3:2]}),
    .scan_out              ()
  );

  spmv_lane u_lane2 (
    .core_clk              (core_clk),
    .ring_clk              (ring_clk),
    .core_rst              (core_rst_lane[2]),
    .ring_rst              (ring_rst_lane[2]),
    .lane_id               (3'd2),
    .slot_insert           (slot_insert),
    .slot_nonzero          (out_nonzero[2]),
    .slot_tail             (out_tail[2]),
    .slot_parity           (slot_parity),
    .slot_column           (out_column[2]),
    .slot_value            (out_value[2]),
    .req_valid             (req_valid[2]),
    .req_bank              (req_bank[2]),
    .req_word              (req_word[2]),
    .req_half              (req_half[2]),
    .req_parity            (req_parity[2]),
    .req_entry             (req_entry[2]),
    .gnt_grant             (gnt_grant[2]),
    .bank_valid            (bank_valid[2]),
    .bank_word             (bank_word[2]),
    .bank_half             (bank_half[2]),
    .bank_parity           (bank_parity[2]),
    .rd_data               (rd_data[2]),
    .ret_valid             (ret_valid[2]),
    .ret_entry             (ret_entry[2]),
    .ret_data              (ret_data[2]),
    .retire_beat           (retire_beat),
    .retire_panel          (retire_panel),
    .retire_parity         (retire_parity),
    .load_valid            (load_valid),
    .load_data             (load_data[2]),
    .load_last             (load_last),
    .load_parity           (load_parity),
    .chain_in_open_valid   (chain_open_valid[2]),
    .chain_in_open         (chain_open[2]),
    .chain_in_close        (chain_close[2]),
    .chain_in_close_valid  (chain_close_valid[2]),
    .chain_in_close_value  (chain_close_value[2]),
    .chain_out_open_valid  (chain_open_valid[3]),
    .chain_out_open        (chain_open[3]),
    .chain_out_close       (chain_close[3]),
    .chain_out_close_valid (chain_close_valid[3]),
    .chain_out_close_value (chain_close_value[3]),
    .ring_in_valid         (ring_valid[2]),
    .ring_in_data          (ring_data[2]),
    .ring_out_valid        (ring_valid[3]),
    .ring_out_data         (ring_data[3]),
    .scan_en               (scan_en),
    .scan_in               ({scan_in[16], scan_in[5:4]}),
    .scan_out              ()
  );

  spmv_lane u_lane3 (
    .core_clk              (core_clk),
    .ring_clk              (ring_clk),
    .core_rst              (core_rst_lane[3]),
    .ring_rst              (ring_rst_lane[3]),
    .lane_id               (3'd3),
    .slot_insert           (slot_insert),
    .slot_nonzero          (out_nonzero[3]),
    .slot_tail             (out_tail[3]),
    .slot_parity           (slot_parity),
    .slot_column           (out_column[3]),
    .slot_value            (out_value[3]),
    .req_valid             (req_valid[3]),
    .req_bank              (req_bank[3]),
    .req_word              (req_word[3]),
    .req_half              (req_half[3]),
    .req_parity            (req_parity[3]),
    .req_entry             (req_entry[3]),
    .gnt_grant             (gnt_grant[3]),
    .bank_valid            (bank_valid[3]),
    .bank_word             (bank_word[3]),
    .bank_half             (bank_half[3]),
    .bank_parity           (bank_parity[3]),
    .rd_data               (rd_data[3]),
    .ret_valid             (ret_valid[3]),
    .ret_entry             (ret_entry[3]),
    .ret_data              (ret_data[3]),
    .retire_beat           (retire_beat),
    .retire_panel          (retire_panel),
    .retire_parity         (retire_parity),
    .load_valid            (load_valid),
    .load_data             (load_data[3]),
    .load_last             (load_last),
    .load_parity           (load_parity),
    .chain_in_open_valid   (chain_open_valid[3]),
    .chain_in_open         (chain_open[3]),
    .chain_in_close        (chain_close[3]),
    .chain_in_close_valid  (chain_close_valid[3]),
    .chain_in_close_value  (chain_close_value[3]),
    .chain_out_open_valid  (chain_open_valid[4]),
    .chain_out_open        (chain_open[4]),
    .chain_out_close       (chain_close[4]),
    .chain_out_close_valid (chain_close_valid[4]),
    .chain_out_close_value (chain_close_value[4]),
    .ring_in_valid         (ring_valid[3]),
    .ring_in_data          (ring_data[3]),
    .ring_out_valid        (ring_valid[4]),
    .ring_out_data         (ring_data[4]),
    .scan_en               (scan_en),
    .scan_in               ({scan_in[16], scan_in[7:6]}),
    .scan_out              ()
  );

  spmv_lane u_lane4 (
    .core_clk              (core_clk),
    .ring_clk              (ring_clk),
    .core_rst              (core_rst_lane[4]),
    .ring_rst              (ring_rst_lane[4]),
    .lane_id               (3'd4),
    .slot_insert           (slot_insert),
    .slot_nonzero          (out_nonzero[4]),
    .slot_tail             (out_tail[4]),
    .slot_parity           (slot_parity),
    .slot_column           (out_column[4]),
    .slot_value            (out_value[4]),
    .req_valid             (req_valid[4]),
    .req_bank              (req_bank[4]),
    .req_word              (req_word[4]),
    .req_half              (req_half[4]),
    .req_parity            (req_parity[4]),
    .req_entry             (req_entry[4]),
    .gnt_grant             (gnt_grant[4]),
    .bank_valid            (bank_valid[4]),
    .bank_word             (bank_word[4]),
    .bank_half             (bank_half[4]),
    .bank_parity           (bank_parity[4]),
    .rd_data               (rd_data[4]),
    .ret_valid             (ret_valid[4]),
    .ret_entry             (ret_entry[4]),
    .ret_data              (ret_data[4]),
    .retire_beat           (retire_beat),
    .retire_panel          (retire_panel),
    .retire_parity         (retire_parity),
    .load_valid            (load_valid),
    .load_data             (load_data[4]),
    .load_last             (load_last),
    .load_parity           (load_parity),
    .chain_in_open_valid   (chain_open_valid[4]),
    .chain_in_open         (chain_open[4]),
    .chain_in_close        (chain_close[4]),
    .chain_in_close_valid  (chain_close_valid[4]),
    .chain_in_close_value  (chain_close_value[4]),
    .chain_out_open_valid  (chain_open_valid[5]),
    .chain_out_open        (chain_open[5]),
    .chain_out_close       (chain_close[5]),
    .chain_out_close_valid (chain_close_valid[5]),
    .chain_out_close_value (chain_close_value[5]),
    .ring_in_valid         (ring_valid[4]),
    .ring_in_data          (ring_data[4]),
    .ring_out_valid        (ring_valid[5]),
    .ring_out_data         (ring_data[5]),
    .scan_en               (scan_en),
    .scan_in               ({scan_in[16], scan_in[9:8]}),
    .scan_out              ()
  );

  spmv_lane u_lane5 (
    .core_clk              (core_clk),
    .ring_clk              (ring_clk),
    .core_rst              (core_rst_lane[5]),
    .ring_rst              (ring_rst_lane[5]),
    .lane_id               (3'd5),
    .slot_insert           (slot_insert),
    .slot_nonzero          (out_nonzero[5]),
    .slot_tail             (out_tail[5]),
    .slot_parity           (slot_parity),
    .slot_column           (out_column[5]),
    .slot_value            (out_value[5]),
    .req_valid             (req_valid[5]),
    .req_bank              (req_bank[5]),
    .req_word              (req_word[5]),
    .req_half              (req_half[5]),
    .req_parity            (req_parity[5]),
    .req_entry             (req_entry[5]),
    .gnt_grant             (gnt_grant[5]),
    .bank_valid            (bank_valid[5]),
    .bank_word             (bank_word[5]),
    .bank_half             (bank_half[5]),
    .bank_parity           (bank_parity[5]),
    .rd_data               (rd_data[5]),
    .ret_valid             (ret_valid[5]),
    .ret_entry             (ret_entry[5]),
    .ret_data              (ret_data[5]),
    .retire_beat           (retire_beat),
    .retire_panel          (retire_panel),
    .retire_parity         (retire_parity),
    .load_valid            (load_valid),
    .load_data             (load_data[5]),
    .load_last             (load_last),
    .load_parity           (load_parity),
    .chain_in_open_valid   (chain_open_valid[5]),
    .chain_in_open         (chain_open[5]),
    .chain_in_close        (chain_close[5]),
    .chain_in_close_valid  (chain_close_valid[5]),
    .chain_in_close_value  (chain_close_value[5]),
    .chain_out_open_valid  (chain_open_valid[6]),
    .chain_out_open        (chain_open[6]),
    .chain_out_close       (chain_close[6]),
    .chain_out_close_valid (chain_close_valid[6]),
    .chain_out_close_value (chain_close_value[6]),
    .ring_in_valid         (ring_valid[5]),
    .ring_in_data          (ring_data[5]),
    .ring_out_valid        (ring_valid[6]),
    .ring_out_data         (ring_data[6]),
    .scan_en               (scan_en),
    .scan_in               ({scan_in[16], scan_in[11:10]}),
    .scan_out              ()
  );

  spmv_lane u_lane6 (
    .core_clk              (core_clk),
    .ring_clk              (ring_clk),
    .core_rst              (core_rst_lane[6]),
    .ring_rst              (ring_rst_lane[6]),
    .lane_id               (3'd6),
    .slot_insert           (slot_insert),
    .slot_nonzero          (out_nonzero[6]),
    .slot_tail             (out_tail[6]),
    .slot_parity           (slot_parity),
    .slot_column           (out_column[6]),
    .slot_value            (out_value[6]),
    .req_valid             (req_valid[6]),
    .req_bank              (req_bank[6]),
    .req_word              (req_word[6]),
    .req_half              (req_half[6]),
    .req_parity            (req_parity[6]),
    .req_entry             (req_entry[6]),
    .gnt_grant             (gnt_grant[6]),
    .bank_valid            (bank_valid[6]),
    .bank_word             (bank_word[6]),
    .bank_half             (bank_half[6]),
    .bank_parity           (bank_parity[6]),
    .rd_data               (rd_data[6]),
    .ret_valid             (ret_valid[6]),
    .ret_entry             (ret_entry[6]),
    .ret_data              (ret_data[6]),
    .retire_beat           (retire_beat),
    .retire_panel          (retire_panel),
    .retire_parity         (retire_parity),
    .load_valid            (load_valid),
    .load_data             (load_data[6]),
    .load_last             (load_last),
    .load_parity           (load_parity),
    .chain_in_open_valid   (chain_open_valid[6]),
    .chain_in_open         (chain_open[6]),
    .chain_in_close        (chain_close[6]),
    .chain_in_close_valid  (chain_close_valid[6]),
    .chain_in_close_value  (chain_close_value[6]),
    .chain_out_open_valid  (chain_open_valid[7]),
    .chain_out_open        (chain_open[7]),
    .chain_out_close       (chain_close[7]),
    .chain_out_close_valid (chain_close_valid[7]),
    .chain_out_close_value (chain_close_value[7]),
    .ring_in_valid         (ring_valid[6]),
    .ring_in_data          (ring_data[6]),
    .ring_out_valid        (ring_valid[7]),
    .ring_out_data         (ring_data[7]),
    .scan_en               (scan_en),
    .scan_in               ({scan_in[16], scan_in[13:12]}),
    .scan_out              ()
  );

  spmv_lane u_lane7 (
    .core_clk              (core_clk),
    .ring_clk              (ring_clk),
    .core_rst              (core_rst_lane[7]),
    .ring_rst              (ring_rst_lane[7]),
    .lane_id               (3'd7),
    .slot_insert           (slot_insert),
    .slot_nonzero          (out_nonzero[7]),
    .slot_tail             (out_tail[7]),
    .slot_parity           (slot_parity),
    .slot_column           (out_column[7]),
    .slot_value            (out_value[7]),
    .req_valid             (req_valid[7]),
    .req_bank              (req_bank[7]),
    .req_word              (req_word[7]),
    .req_half              (req_half[7]),
    .req_parity            (req_parity[7]),
    .req_entry             (req_entry[7]),
    .gnt_grant             (gnt_grant[7]),
    .bank_valid            (bank_valid[7]),
    .bank_word             (bank_word[7]),
    .bank_half             (bank_half[7]),
    .bank_parity           (bank_parity[7]),
    .rd_data               (rd_data[7]),
    .ret_valid             (ret_valid[7]),
    .ret_entry             (ret_entry[7]),
    .ret_data              (ret_data[7]),
    .retire_beat           (retire_beat),
    .retire_panel          (retire_panel),
    .retire_parity         (retire_parity),
    .load_valid            (load_valid),
    .load_data             (load_data[7]),
    .load_last             (load_last),
    .load_parity           (load_parity),
    .chain_in_open_valid   (chain_open_valid[7]),
    .chain_in_open         (chain_open[7]),
    .chain_in_close        (chain_close[7]),
    .chain_in_close_valid  (chain_close_valid[7]),
    .chain_in_close_value  (chain_close_value[7]),
    .chain_out_open_valid  (chain_open_valid[8]),
    .chain_out_open        (chain_open[8]),
    .chain_out_close       (chain_close[8]),
    .chain_out_close_valid (chain_close_valid[8]),
    .chain_out_close_value (chain_close_value[8]),
    .ring_in_valid         (ring_valid[7]),
    .ring_in_data          (ring_data[7]),
    .ring_out_valid        (ring_valid[8]),
    .ring_out_data         (ring_data[8]),
    .scan_en               (scan_en),
    .scan_in               ({scan_in[16], scan_in[15:14]}),
    .scan_out              ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
