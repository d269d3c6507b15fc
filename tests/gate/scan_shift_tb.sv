// Scan shift testbench for the gate netlists of spmv_lane and spmv_cluster
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef CLUSTER
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 3;
`endif

  // Both clocks carry the 10 ns scan clock in phase, as in the shift constraints. Scan inputs
  // change 1 ns after the falling edge, and the outputs are sampled 1 ns before the rising one.
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef CLUSTER
  spmv_cluster dut (
    .core_clk      (clock),
    .ring_clk      (clock),
    .core_rst_n    (1'b1),
    .ring_rst_n    (1'b1),
    .nz_tvalid     (1'b0),
    .nz_tready     (),
    .nz_tdata      (256'd0),
    .nz_tlast      (1'b0),
    .hdr_valid     (1'b0),
    .hdr_ready     (),
    .hdr_data      (128'd0),
    .panel_tvalid  (1'b0),
    .panel_tready  (),
    .panel_tdata   (256'd0),
    .panel_tlast   (1'b0),
    .res_valid     (),
    .res_ready     (1'b1),
    .res_data      (),
    .ring_req_valid(1'b0),
    .ring_req_ready(),
    .ring_req_write(1'b0),
    .ring_req_addr (16'd0),
    .ring_req_wdata(32'd0),
    .ring_rsp_valid(),
    .ring_rsp_ready(1'b1),
    .ring_rsp_rdata(),
    .ring_rsp_error(),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  spmv_lane dut (
    .core_clk            (clock),
    .ring_clk            (clock),
    .core_rst            (1'b0),
    .ring_rst            (1'b0),
    .lane_id             (3'd0),
    .slot_insert         (1'b0),
    .slot_nonzero        (1'b0),
    .slot_tail           (1'b0),
    .slot_parity         (1'b0),
    .slot_column         (12'd0),
    .slot_value          (32'd0),
    .req_valid           (),
    .req_bank            (),
    .req_word            (),
    .req_half            (),
    .req_parity          (),
    .req_entry           (),
    .gnt_grant           (2'd0),
    .bank_valid          (1'b0),
    .bank_word           (8'd0),
    .bank_half           (1'b0),
    .bank_parity         (1'b0),
    .rd_data             (),
    .ret_valid           (2'd0),
    .ret_entry           ('0),
    .ret_data            (64'd0),
    .retire_beat         (1'b0),
    .retire_panel        (1'b0),
    .retire_parity       (1'b0),
    .load_valid          (1'b0),
    .load_data           (32'd0),
    .load_last           (1'b0),
    .load_parity         (1'b0),
    .chain_in_open_valid (1'b0),
    .chain_in_open       (32'd0),
    .chain_in_close      (1'b0),
    .chain_in_close_valid(1'b0),
    .chain_in_close_value(32'd0),
    .chain_out_open_valid(),
    .chain_out_open      (),
    .chain_out_close     (),
    .chain_out_close_valid(),
    .chain_out_close_value(),
    .ring_in_valid       (1'b0),
    .ring_in_data        (51'd0),
    .ring_out_valid      (),
    .ring_out_data       (),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );
`endif

  // Shift
  // Every line of the trace holds the cycle, the bits driven before its rising edge and the
  // outputs sampled before it. A chain of N flops shows input bit k at cycle k + N, so only
  // the first cycles - N bits of each chain reach its output within the run. Later bits are
  // held low, which keeps the toggling, and with it the run time, down.
  int cycles;
  int seed;
  int trace;
  int chains_file;
  int fields;
  int index;
  int flops;
  int parity;
  int observed [CHAINS];
  logic [31:0] random;
  string chains_path;
  string trace_path;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("chains=%s", chains_path)
        || !$value$plusargs("trace=%s", trace_path)) begin
      $display("FAIL give +cycles=N, +chains=FILE and +trace=FILE");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain] = -1;
    end
    chains_file = $fopen(chains_path, "r");
    if (chains_file == 0) begin
      $display("FAIL cannot read %s", chains_path);
      $finish;
    end
    while (!$feof(chains_file)) begin
      fields = $fscanf(chains_file, "%d %d %d\n", index, flops, parity);
      if (fields == 3 && index >= 0 && index < CHAINS) begin
        observed[index] = cycles - flops;
      end else if (fields != -1) begin
        $display("FAIL unreadable line in %s", chains_path);
        $finish;
      end
    end
    $fclose(chains_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (observed[chain] < 0) begin
        $display("FAIL no length for chain %0d", chain);
        $finish;
      end
    end

    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $display("FAIL cannot write %s", trace_path);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        random = $random(seed);
        scan_in[chain] = cycle < observed[chain] ? random[16] : 1'b0;
      end
      #3;
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end

    $fclose(trace);
    $display("shift done: %0d cycles", cycles);
    $finish;
  end

endmodule
