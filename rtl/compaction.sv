// The compaction unit packs mask items into beats of eight dense slots.
// Header beats are expanded and queued, and a packer takes up to three headers a cycle
// into the beat being filled. The beat stage builds slot columns from the packer's fragments,
// and the output stage pairs nonzero slots with values before the output register (G0).
// Row ids of closed rows wait in the row-id FIFO for the result port.
module compaction (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_enable,
  input  logic         scan_en,

  input  logic         nz_tvalid,
  output logic         nz_tready,
  input  logic [255:0] nz_tdata,
  input  logic         nz_tlast,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  // Bits 63:59 of each header are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] hdr_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_is_beat,
  output logic         out_is_end,
  output logic [7:0]   out_nonzero,
  output logic [7:0]   out_tail,
  output logic [95:0]  out_column,
  output logic [255:0] out_value,

  output logic         rowid_valid,
  output logic [31:0]  rowid_data,
  input  logic         rowid_pop,

  output logic         stream_error
);

  // Input registers
  logic header_valid;
  logic header_ready;
  logic [117:0] header_data;

  skid_buffer #(
    .WIDTH (118)
  ) u_header_skid (
    .clk       (clk),
    .rst       (rst),
    .enable    (port_enable),
    .in_valid  (hdr_valid),
    .in_ready  (hdr_ready),
    .in_data   ({hdr_data[122:64], hdr_data[58:0]}),
    .out_valid (header_valid),
    .out_ready (header_ready),
    .out_data  (header_data)
  );

  logic value_valid;
  logic value_ready;
  logic [256:0] value_data;

  skid_buffer #(
    .WIDTH (257)
  ) u_value_skid (
    .clk       (clk),
    .rst       (rst),
    .enable    (port_enable),
    .in_valid  (nz_tvalid),
    .in_ready  (nz_tready),
    .in_data   ({nz_tlast, nz_tdata}),
    .out_valid (value_valid),
    .out_ready (value_ready),
    .out_data  (value_data)
  );

  // Packer
  logic frag_valid;
  logic frag_ready;
  logic frag_close;
  logic frag_end;
  logic [2:0] frag_first;
  logic [2:0][3:0] frag_bound;
  logic [3:0] frag_base;
  logic frag_tail;
  logic [2:0] frag_tail_slot;
  logic frag_tail_close;
  logic [31:0] frag_row;
  logic [2:0][7:0] frag_block;
  logic [2:0][63:0] frag_offsets;

  compaction_packer u_packer (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (header_valid),
    .in_ready        (header_ready),
    .in_data         (header_data),
    .frag_valid      (frag_valid),
    .frag_ready      (frag_ready),
    .frag_close      (frag_close),
    .frag_end        (frag_end),
    .frag_first      (frag_first),
    .frag_bound      (frag_bound),
    .frag_base       (frag_base),
    .frag_tail       (frag_tail),
    .frag_tail_slot  (frag_tail_slot),
    .frag_tail_close (frag_tail_close),
    .frag_row        (frag_row),
    .frag_block      (frag_block),
    .frag_offsets    (frag_offsets)
  );

  // Beat register
  logic beat_valid;
  logic beat_take;
  logic beat_end;
  logic [7:0] beat_nonzero;
  logic [7:0] beat_tail;
  logic [7:0][11:0] beat_column;
  logic [3:0] beat_values;
  logic [31:0] beat_row;

  compaction_beat u_beat (
    .clk             (clk),
    .rst             (rst),
    .frag_valid      (frag_valid),
    .frag_ready      (frag_ready),
    .frag_close      (frag_close),
    .frag_end        (frag_end),
    .frag_first      (frag_first),
    .frag_bound      (frag_bound),
    .frag_base       (frag_base),
    .frag_tail       (frag_tail),
    .frag_tail_slot  (frag_tail_slot),
    .frag_tail_close (frag_tail_close),
    .frag_row        (frag_row),
    .frag_block      (frag_block),
    .frag_offsets    (frag_offsets),
    .beat_valid      (beat_valid),
    .beat_take       (beat_take),
    .beat_end        (beat_end),
    .beat_nonzero    (beat_nonzero),
    .beat_tail       (beat_tail),
    .beat_column     (beat_column),
    .beat_values     (beat_values),
    .beat_row        (beat_row)
  );

  // Values and output register
  logic row_full;

  compaction_output u_output (
    .clk          (clk),
    .rst          (rst),
    .beat_valid   (beat_valid),
    .beat_take    (beat_take),
    .beat_end     (beat_end),
    .beat_nonzero (beat_nonzero),
    .beat_tail    (beat_tail),
    .beat_column  (beat_column),
    .beat_values  (beat_values),
    .row_full     (row_full),
    .value_valid  (value_valid),
    .value_ready  (value_ready),
    .value_data   (value_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_is_beat  (out_is_beat),
    .out_is_end   (out_is_end),
    .out_nonzero  (out_nonzero),
    .out_tail     (out_tail),
    .out_column   (out_column),
    .out_value    (out_value),
    .stream_error (stream_error)
  );

  // Row ids, pushed as the beat holding the row's tail enters the output register
  logic row_empty;

  sync_fifo #(
    .WIDTH (32),
    .DEPTH (spmv_pkg::ROW_FIFO_DEPTH)
  ) u_row_fifo (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .push      (beat_take && (beat_tail != '0)),
    .push_data (beat_row),
    .pop       (rowid_pop),
    .head      (rowid_data),
    .empty     (row_empty),
    .full      (row_full),
    // Only the full flag is needed here
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign rowid_valid = !row_empty;

endmodule
