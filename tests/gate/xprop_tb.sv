// Four-state reset testbench for the gate netlists of spmv_lane and spmv_cluster
`timescale 1ps / 1ps

module xprop_tb;

  // Clocks and reset lengths
  // The reset lengths are the specification's minimums at the cluster's ports. The top's
  // pipelines pass each one to the lanes with the same length, so a lane alone gets them too.
  localparam int CORE_RESET_PS = 160_000;
  localparam int RING_RESET_PS = 80_000;
  localparam int RUN_PS = 800_000;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #556 core_clk = 1'b1;
    #555 core_clk = 1'b0;
  end

  // The ring clock starts 3 ns late so that its edges never meet the core clock's.
  initial begin
    #3_000;
    forever begin
      #10_000 ring_clk = 1'b1;
      #10_000 ring_clk = 1'b0;
    end
  end

  // Watched by the clock gate models once every reset has ended
  logic watch = 1'b0;

`ifdef CLUSTER
  localparam int CORE_CONTROLS = 4;
  localparam int RING_CONTROLS = 3;

  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire nz_tready;
  wire hdr_ready;
  wire panel_tready;
  wire res_valid;
  wire [63:0] res_data;
  wire ring_req_ready;
  wire ring_rsp_valid;
  wire [31:0] ring_rsp_rdata;
  wire ring_rsp_error;
  wire [16:0] scan_out;

  spmv_cluster dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .nz_tvalid     (1'b0),
    .nz_tready     (nz_tready),
    .nz_tdata      ({8{32'h3f80_0000}}),
    .nz_tlast      (1'b0),
    .hdr_valid     (1'b0),
    .hdr_ready     (hdr_ready),
    .hdr_data      ({2{64'h0400_ffff_0000_0001}}),
    .panel_tvalid  (1'b0),
    .panel_tready  (panel_tready),
    .panel_tdata   ({8{32'h4000_0000}}),
    .panel_tlast   (1'b0),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_data      (res_data),
    .ring_req_valid(1'b0),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(1'b0),
    .ring_req_addr (16'h0001),
    .ring_req_wdata(32'h0000_0000),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_ready(1'b1),
    .ring_rsp_rdata(ring_rsp_rdata),
    .ring_rsp_error(ring_rsp_error),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  wire [CORE_CONTROLS-1:0] core_controls = {res_valid, panel_tready, hdr_ready, nz_tready};
  wire [RING_CONTROLS-1:0] ring_controls = {ring_rsp_error, ring_rsp_valid, ring_req_ready};
  wire [63+32:0] data_outputs = {res_data, ring_rsp_rdata};

  function automatic string core_name(int index);
    case (index)
      0: return "nz_tready";
      1: return "hdr_ready";
      2: return "panel_tready";
      default: return "res_valid";
    endcase
  endfunction

  function automatic string ring_name(int index);
    case (index)
      0: return "ring_req_ready";
      1: return "ring_rsp_valid";
      default: return "ring_rsp_error";
    endcase
  endfunction

  // Asynchronous resets, released away from any clock edge
  initial begin
    #(RING_RESET_PS) ring_rst_n = 1'b1;
    #(CORE_RESET_PS - RING_RESET_PS) core_rst_n = 1'b1;
  end

  wire core_released = core_rst_n === 1'b1;
  wire ring_released = ring_rst_n === 1'b1;
`else
  localparam int CORE_CONTROLS = 5;
  localparam int RING_CONTROLS = 1;

  logic core_rst = 1'b1;
  logic ring_rst = 1'b1;
  wire [1:0] req_valid;
  wire [5:0] req_bank;
  wire [15:0] req_word;
  wire [1:0] req_half;
  wire [1:0] req_parity;
  wire [9:0] req_entry;
  wire [31:0] rd_data;
  wire chain_out_open_valid;
  wire [31:0] chain_out_open;
  wire chain_out_close;
  wire chain_out_close_valid;
  wire [31:0] chain_out_close_value;
  wire ring_out_valid;
  wire [50:0] ring_out_data;
  wire [2:0] scan_out;

  spmv_lane dut (
    .core_clk             (core_clk),
    .ring_clk             (ring_clk),
    .core_rst             (core_rst),
    .ring_rst             (ring_rst),
    .lane_id              (3'd5),
    .slot_insert          (1'b0),
    .slot_nonzero         (1'b1),
    .slot_tail            (1'b0),
    .slot_parity          (1'b0),
    .slot_column          (12'h125),
    .slot_value           (32'h3f80_0000),
    .req_valid            (req_valid),
    .req_bank             (req_bank),
    .req_word             (req_word),
    .req_half             (req_half),
    .req_parity           (req_parity),
    .req_entry            (req_entry),
    .gnt_grant            (2'b00),
    .bank_valid           (1'b0),
    .bank_word            (8'h21),
    .bank_half            (1'b0),
    .bank_parity          (1'b0),
    .rd_data              (rd_data),
    .ret_valid            (2'b00),
    .ret_entry            (10'd0),
    .ret_data             ({2{32'h4000_0000}}),
    .retire_beat          (1'b0),
    .retire_panel         (1'b0),
    .retire_parity        (1'b0),
    .load_valid           (1'b0),
    .load_data            (32'h4040_0000),
    .load_last            (1'b0),
    .load_parity          (1'b0),
    .chain_in_open_valid  (1'b0),
    .chain_in_open        (32'd0),
    .chain_in_close       (1'b0),
    .chain_in_close_valid (1'b0),
    .chain_in_close_value (32'd0),
    .chain_out_open_valid (chain_out_open_valid),
    .chain_out_open       (chain_out_open),
    .chain_out_close      (chain_out_close),
    .chain_out_close_valid(chain_out_close_valid),
    .chain_out_close_value(chain_out_close_value),
    .ring_in_valid        (1'b0),
    .ring_in_data         (51'd0),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .scan_en              (1'b0),
    .scan_in              (3'd0),
    .scan_out             (scan_out)
  );

  wire [CORE_CONTROLS-1:0] core_controls = {chain_out_close_valid, chain_out_close,
                                            chain_out_open_valid, req_valid};
  wire [RING_CONTROLS-1:0] ring_controls = ring_out_valid;
  wire [6+16+2+2+10+32+32+32+51-1:0] data_outputs = {req_bank, req_word, req_half, req_parity,
                                                     req_entry, rd_data, chain_out_open,
                                                     chain_out_close_value, ring_out_data};

  function automatic string core_name(int index);
    case (index)
      0: return "req_valid[0]";
      1: return "req_valid[1]";
      2: return "chain_out_open_valid";
      3: return "chain_out_close";
      default: return "chain_out_close_valid";
    endcase
  endfunction

  function automatic string ring_name(int index);
    return "ring_out_valid";
  endfunction

  // Synchronous resets, held for as many rising edges as the minimums hold
  initial begin
    repeat (RING_RESET_PS / 20_000) @(posedge ring_clk);
    #100 ring_rst = 1'b0;
  end

  initial begin
    repeat (CORE_RESET_PS / 1_111) @(posedge core_clk);
    #100 core_rst = 1'b0;
  end

  wire core_released = core_rst === 1'b0;
  wire ring_released = ring_rst === 1'b0;
`endif

  // Checks
  // Each domain's controls are sampled at its falling clock edges from the first one after
  // its reset ends.
  int core_cycles = 0;
  int ring_cycles = 0;
  int core_unknown [CORE_CONTROLS];
  int ring_unknown [RING_CONTROLS];
  longint core_first [CORE_CONTROLS];
  longint ring_first [RING_CONTROLS];

  initial begin
    for (int index = 0; index < CORE_CONTROLS; index++) begin
      core_unknown[index] = 0;
    end
    for (int index = 0; index < RING_CONTROLS; index++) begin
      ring_unknown[index] = 0;
    end
  end

  always @(negedge core_clk) begin
    if (core_released) begin
      core_cycles++;
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        if (core_controls[index] !== 1'b0 && core_controls[index] !== 1'b1) begin
          if (core_unknown[index] == 0) begin
            core_first[index] = $time;
          end
          core_unknown[index]++;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      ring_cycles++;
      for (int index = 0; index < RING_CONTROLS; index++) begin
        if (ring_controls[index] !== 1'b0 && ring_controls[index] !== 1'b1) begin
          if (ring_unknown[index] == 0) begin
            ring_first[index] = $time;
          end
          ring_unknown[index]++;
        end
      end
    end
  end

  // Report
  int failures;
  int unknown_data;

  initial begin
    #(CORE_RESET_PS + 5_000);
    watch = 1'b1;
    #(RUN_PS);

    failures = 0;
    for (int index = 0; index < CORE_CONTROLS; index++) begin
      if (core_cycles < 100 || core_unknown[index] != 0) begin
        failures++;
        $display("FAIL %s: unknown in %0d of %0d core cycles after reset, first at %0d ps",
                 core_name(index), core_unknown[index], core_cycles, core_first[index]);
      end else begin
        $display("PASS %s: known in all %0d core cycles after reset, now %b",
                 core_name(index), core_cycles, core_controls[index]);
      end
    end
    for (int index = 0; index < RING_CONTROLS; index++) begin
      if (ring_cycles < 10 || ring_unknown[index] != 0) begin
        failures++;
        $display("FAIL %s: unknown in %0d of %0d ring cycles after reset, first at %0d ps",
                 ring_name(index), ring_unknown[index], ring_cycles, ring_first[index]);
      end else begin
        $display("PASS %s: known in all %0d ring cycles after reset, now %b",
                 ring_name(index), ring_cycles, ring_controls[index]);
      end
    end

    unknown_data = 0;
    for (int bit_index = 0; bit_index < $bits(data_outputs); bit_index++) begin
      if (data_outputs[bit_index] !== 1'b0 && data_outputs[bit_index] !== 1'b1) begin
        unknown_data++;
      end
    end
    $display("note: %0d of %0d data output bits unknown at the end (not checked)",
             unknown_data, $bits(data_outputs));

    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d control outputs unknown after reset", failures);
    end
    $finish;
  end

endmodule
