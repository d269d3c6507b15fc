`timescale 1ns / 1ps

// Self-checking testbench of spmv_cluster, fed by the reference model's case files
module spmv_cluster_tb;

  // Case file sizes
  localparam int MAX_HEADER_BEATS = 65536;
  localparam int MAX_VALUE_BEATS = 65536;
  localparam int MAX_PANEL_BEATS = 16384;
  localparam int MAX_RESULTS = 65536;
  localparam int MAX_SLOT_BEATS = 8192;
  localparam int META_LINES = 6;

  // Cluster facts
  localparam int LANES = 8;
  localparam int PANEL_BEATS = 512;
  localparam int COUNTERS = 3 * (LANES + 1);
  localparam int BEATS = 0;
  localparam int ROWS = 1;
  localparam int STREAM_ERRORS = 2;
  localparam int GATHERS = 0;
  localparam int DENIED = 1;
  localparam int STALLS = 2;
  localparam logic [31:0] IDENTITY = 32'h5350_4D56;
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0001;
  localparam real RING_PERIOD = 20.0;
  localparam real CORE_RESET_TIME = 160.0;
  localparam real RING_RESET_TIME = 80.0;

  // Bench timing and limits
  // Inputs change a little after the clock edge, so that no flop, gated or not, can take a
  // value that the bench wrote in the same time step.
  localparam real DRIVE_DELAY = 0.1;
  localparam longint EDGE_MARGIN_PS = 150;
  localparam int IDLE_LIMIT = 40000;
  localparam int RING_LIMIT = 600;
  localparam int DRAIN_CYCLES = 400;
  localparam int LOAD_RELEASE_WAIT = 200;
  localparam real TIME_LIMIT = 5.0e6;

  typedef struct {
    int header_gap_percent;
    int value_gap_percent;
    int panel_gap_percent;
    int longest_gap;
    int panel_hold_percent;
    int shortest_panel_hold;
    int longest_panel_hold;
    int header_hold_percent;
    int shortest_header_hold;
    int longest_header_hold;
    bit held_loads;
    int ready_percent;
    int stall_permille;
    int longest_stall;
    int panels_ahead;
    int unmarked_beat;
  } traffic_t;

  typedef struct {
    logic [31:0] data;
    logic error;
    bit dropped;
    real accepted_at;
    real answered_at;
  } ring_answer_t;

  // Run settings
  string test_name = "workload";
  string case_name = "";
  string case_folder = "tests/cases";
  int seed = 1;
  int sweep_step = 1;

  // Clocks and resets
  real core_period = 1.111;
  longint core_period_ps = 1111;
  longint core_first_edge_ps = 556;
  longint ring_first_edge_ps = 1000;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Random numbers
  // Each stream keeps its own xorshift state, so that one stream's pattern never depends on
  // how often another stream drew. The states live in one array that draw updates itself,
  // because the simulator (version 5.046) lost an inout argument's state between calls in some
  // builds when the argument was a module variable.
  localparam int PHASE_STREAM = 0;
  localparam int HEADER_STREAM = 1;
  localparam int VALUE_STREAM = 2;
  localparam int PANEL_STREAM = 3;
  localparam int RESULT_STREAM = 4;
  localparam int RING_STREAM = 5;
  localparam int TEST_STREAM = 6;
  logic [31:0] random_state [7] = '{default: 32'h1};

  function automatic int draw(input int stream, input int range);
    logic [31:0] state;
    state = random_state[stream];
    if (state == '0) begin
      state = 32'h1;
    end
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return (range <= 1) ? 0 : int'(state % 32'(range));
  endfunction

  initial begin
    longint high_ps;
    int clock_seed = 1;

    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", clock_seed));
    core_period_ps = longint'(core_period * 1000.0);
    high_ps = core_period_ps / 2;
    core_first_edge_ps = core_period_ps - high_ps;
    random_state[PHASE_STREAM] = 32'h2545_F491 ^ 32'(clock_seed);
    ring_first_edge_ps = 1000 + longint'(draw(PHASE_STREAM, 19000));

    fork
      forever begin
        #(real'(core_period_ps - high_ps) / 1000.0) core_clk = 1'b1;
        #(real'(high_ps) / 1000.0) core_clk = 1'b0;
      end
      begin
        #(real'(ring_first_edge_ps) / 1000.0) ring_clk = 1'b1;
        forever begin
          #(RING_PERIOD / 2.0) ring_clk = 1'b0;
          #(RING_PERIOD / 2.0) ring_clk = 1'b1;
        end
      end
    join_none
  end

  // Driven inputs
  logic nz_valid_drive = 1'b0;
  logic [255:0] nz_data_drive = '0;
  logic nz_last_drive = 1'b0;
  logic hdr_valid_drive = 1'b0;
  logic [127:0] hdr_data_drive = '0;
  logic panel_valid_drive = 1'b0;
  logic [255:0] panel_data_drive = '0;
  logic panel_last_drive = 1'b0;
  logic res_ready_drive = 1'b0;
  logic ring_valid_drive = 1'b0;
  logic ring_write_drive = 1'b0;
  logic [15:0] ring_address_drive = '0;
  logic [31:0] ring_wdata_drive = '0;
  logic ring_ready_drive = 1'b0;

  wire nz_tvalid;
  wire [255:0] nz_tdata;
  wire nz_tlast;
  wire hdr_valid;
  wire [127:0] hdr_data;
  wire panel_tvalid;
  wire [255:0] panel_tdata;
  wire panel_tlast;
  wire res_ready;
  wire ring_req_valid;
  wire ring_req_write;
  wire [15:0] ring_req_addr;
  wire [31:0] ring_req_wdata;
  wire ring_rsp_ready;

  assign #(DRIVE_DELAY) nz_tvalid = nz_valid_drive;
  assign #(DRIVE_DELAY) nz_tdata = nz_data_drive;
  assign #(DRIVE_DELAY) nz_tlast = nz_last_drive;
  assign #(DRIVE_DELAY) hdr_valid = hdr_valid_drive;
  assign #(DRIVE_DELAY) hdr_data = hdr_data_drive;
  assign #(DRIVE_DELAY) panel_tvalid = panel_valid_drive;
  assign #(DRIVE_DELAY) panel_tdata = panel_data_drive;
  assign #(DRIVE_DELAY) panel_tlast = panel_last_drive;
  assign #(DRIVE_DELAY) res_ready = res_ready_drive;
  assign #(DRIVE_DELAY) ring_req_valid = ring_valid_drive;
  assign #(DRIVE_DELAY) ring_req_write = ring_write_drive;
  assign #(DRIVE_DELAY) ring_req_addr = ring_address_drive;
  assign #(DRIVE_DELAY) ring_req_wdata = ring_wdata_drive;
  assign #(DRIVE_DELAY) ring_rsp_ready = ring_ready_drive;

  // Design outputs
  wire nz_tready;
  wire hdr_ready;
  wire panel_tready;
  wire res_valid;
  wire [63:0] res_data;
  wire ring_req_ready;
  wire ring_rsp_valid;
  wire [31:0] ring_rsp_rdata;
  wire ring_rsp_error;
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan outputs are tied low in the RTL and only scan insertion gives them a function.
  wire [16:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  spmv_cluster dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .nz_tvalid(nz_tvalid),
    .nz_tready(nz_tready),
    .nz_tdata(nz_tdata),
    .nz_tlast(nz_tlast),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .panel_tvalid(panel_tvalid),
    .panel_tready(panel_tready),
    .panel_tdata(panel_tdata),
    .panel_tlast(panel_tlast),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(ring_req_write),
    .ring_req_addr(ring_req_addr),
    .ring_req_wdata(ring_req_wdata),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_ready(ring_rsp_ready),
    .ring_rsp_rdata(ring_rsp_rdata),
    .ring_rsp_error(ring_rsp_error),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );


  // Case data
  logic [127:0] header_beats [MAX_HEADER_BEATS];
  logic [259:0] value_beats [MAX_VALUE_BEATS];
  logic [259:0] panel_beats [MAX_PANEL_BEATS];
  logic [63:0] expected_results [MAX_RESULTS];
  logic [31:0] case_meta [META_LINES];
  int header_count = 0;
  int value_count = 0;
  int panel_count = 0;
  int result_count = 0;
  int case_panels = 0;
  int case_beats = 0;
  int case_tokens = 0;
  int case_nonzeros = 0;
  int case_stream_errors = 0;
  int lane_gathers [LANES];
  int unmarkable_beat = -1;
  int slot_bank [MAX_SLOT_BEATS][LANES];
  int beat_panel [MAX_SLOT_BEATS];

  // Bench state
  bit failed = 1'b0;
  bit checks_on = 1'b0;
  bit ring_checks_on = 1'b0;
  bit watchdog_on = 1'b0;
  int core_epoch = 0;
  int ring_resets = 0;
  real last_core_assert = -1.0e9;
  real last_core_release = -1.0e9;
  longint core_cycle = 0;
  int idle_cycles = 0;
  int header_transfers = 0;
  int value_transfers = 0;
  int panel_transfers = 0;
  int panel_ends_seen = 0;
  int epoch_panel_ends = 0;
  int epoch_panel_beats = 0;
  int results_received = 0;
  int results_base = 0;
  longint first_value_cycle = 0;
  longint last_value_cycle = 0;
  int ring_requests = 0;
  int ring_answers = 0;
  int ring_events_seen = 0;
  int ready_percent = 100;
  int stall_permille = 0;
  int longest_stall = 1;
  bit results_held = 1'b0;
  logic [31:0] counter_value [COUNTERS];
  bit counter_known [COUNTERS];

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s (case %s, core cycle %0d, %0.3f ns): %s", test_name, case_name, core_cycle, $realtime,
               message);
      $display("transfers so far: %0d header beats, %0d value beats, %0d panel beats, %0d results, %0d ring requests",
               header_transfers, value_transfers, panel_transfers, results_received, ring_requests);
    end
    failed = 1'b1;
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT);
    fail($sformatf("run still going after %0.0f ns", TIME_LIMIT));
  end

  // Case loading
  task automatic load_case(input string name);
    string folder = {case_folder, "/", name, "/"};

    for (int index = 0; index < META_LINES; index++) begin
      case_meta[index] = '1;
    end
    for (int index = 0; index < MAX_HEADER_BEATS; index++) begin
      header_beats[index] = '1;
    end
    for (int index = 0; index < MAX_VALUE_BEATS; index++) begin
      value_beats[index] = '1;
    end
    for (int index = 0; index < MAX_PANEL_BEATS; index++) begin
      panel_beats[index] = '1;
    end
    for (int index = 0; index < MAX_RESULTS; index++) begin
      expected_results[index] = '1;
    end

    $readmemh({folder, "meta.hex"}, case_meta);
    for (int index = 0; index < META_LINES; index++) begin
      if (case_meta[index] == '1) begin
        fail({folder, "meta.hex is missing or has fewer than six lines"});
      end
    end
    header_count = int'(case_meta[0]);
    value_count = int'(case_meta[1]);
    panel_count = int'(case_meta[2]);
    result_count = int'(case_meta[3]);
    case_stream_errors = int'(case_meta[5]);
    if (header_count < 1 || header_count >= MAX_HEADER_BEATS || value_count >= MAX_VALUE_BEATS
        || panel_count < PANEL_BEATS || panel_count >= MAX_PANEL_BEATS || result_count >= MAX_RESULTS) begin
      fail($sformatf("case %s is larger than the bench holds or has no panel", name));
    end

    $readmemh({folder, "hdr.hex"}, header_beats);
    if (value_count > 0) begin
      $readmemh({folder, "nz.hex"}, value_beats);
    end
    $readmemh({folder, "panel.hex"}, panel_beats);
    if (result_count > 0) begin
      $readmemh({folder, "res.hex"}, expected_results);
    end

    // Line counts against meta.hex
    if (header_beats[header_count - 1] == '1 || header_beats[header_count] != '1) begin
      fail({folder, "hdr.hex does not hold the number of beats that meta.hex gives"});
    end
    if ((value_count > 0 && value_beats[value_count - 1][259:257] != 3'b000) || value_beats[value_count] != '1) begin
      fail({folder, "nz.hex does not hold the number of beats that meta.hex gives"});
    end
    if (panel_beats[panel_count - 1][259:257] != 3'b000 || panel_beats[panel_count] != '1) begin
      fail({folder, "panel.hex does not hold the number of beats that meta.hex gives"});
    end
    if ((result_count > 0 && expected_results[result_count - 1] == '1) || expected_results[result_count] != '1) begin
      fail({folder, "res.hex does not hold the number of results that meta.hex gives"});
    end

    analyse_case(name);
  endtask

  // Case analysis
  // We pack the header stream into slot beats by the specification's rules, to learn the
  // exact beat and per-lane gather counts that the counters must show.
  task automatic analyse_case(input string name);
    int slot = 0;
    bit beat_has_tail = 1'b0;
    int rows = 0;
    int panel_nonzeros = 0;
    int value_index = 0;
    int unmarked_panels = 0;
    int last_beat;
    bit last_was_end = 1'b0;

    case_panels = 0;
    case_beats = 0;
    case_tokens = 0;
    case_nonzeros = 0;
    unmarkable_beat = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_gathers[lane] = 0;
    end
    for (int beat = 0; beat < MAX_SLOT_BEATS; beat++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot_bank[beat][lane] = -1;
      end
    end

    for (int beat = 0; beat < header_count; beat++) begin
      for (int half = 0; half < 2; half++) begin
        logic [63:0] header;
        logic [15:0] mask;
        int count;
        int seen;

        header = header_beats[beat][64 * half +: 64];
        if (!header[58]) begin
          continue;
        end

        // End of panel
        // A panel end that finds the beat empty still leaves the compaction as a bare token.
        if (header[57]) begin
          if (slot > 0) begin
            case_beats++;
          end else begin
            case_tokens++;
          end
          slot = 0;
          beat_has_tail = 1'b0;

          // Only the panel's last value beat may carry nz_tlast, and a case may leave it off.
          for (int used = 0; used < (panel_nonzeros + 7) / 8; used++) begin
            bit last = used == (panel_nonzeros + 7) / 8 - 1;
            if (value_index + used >= value_count || (value_beats[value_index + used][256] && !last)) begin
              fail($sformatf("case %s: value beats and nz_tlast disagree with the headers of panel %0d", name,
                             case_panels));
            end
            if (last && !value_beats[value_index + used][256]) begin
              unmarked_panels++;
            end
          end
          last_beat = value_index + panel_nonzeros / 8;
          if (panel_nonzeros % 8 != 0 && unmarkable_beat < 0 && value_beats[last_beat][256]) begin
            unmarkable_beat = last_beat;
          end
          value_index += (panel_nonzeros + 7) / 8;
          panel_nonzeros = 0;
          case_panels++;
          last_was_end = 1'b1;
          continue;
        end

        // Items of one block header
        last_was_end = 1'b0;
        mask = header[55:40];
        count = $countones(mask);
        seen = 0;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          if (mask[bit_index]) begin
            seen++;
            place_item(slot, beat_has_tail, 1'b1, header[56] && seen == count, bit_index % LANES);
          end
        end
        if (header[56] && count == 0) begin
          place_item(slot, beat_has_tail, 1'b0, 1'b1, -1);
        end
        panel_nonzeros += count;
        case_nonzeros += count;

        if (header[56]) begin
          if (rows < result_count && expected_results[rows][63:32] != header[31:0]) begin
            fail($sformatf("case %s: result %0d has row id %08h, its end-of-row header %08h", name, rows,
                           expected_results[rows][63:32], header[31:0]));
          end
          rows++;
        end
      end
    end

    if (!last_was_end) begin
      fail($sformatf("case %s: the header stream does not end with an end-of-panel marker", name));
    end
    if (rows != result_count) begin
      fail($sformatf("case %s: %0d end-of-row headers but %0d results", name, rows, result_count));
    end
    if (value_index != value_count) begin
      fail($sformatf("case %s: the headers use %0d value beats, meta.hex gives %0d", name, value_index, value_count));
    end
    if (unmarked_panels != case_stream_errors) begin
      fail($sformatf("case %s: %0d panels lack nz_tlast, meta.hex gives %0d stream errors", name, unmarked_panels,
                     case_stream_errors));
    end
    if (panel_count != case_panels * PANEL_BEATS) begin
      fail($sformatf("case %s: %0d panels but %0d panel load beats", name, case_panels, panel_count));
    end
    for (int beat = 0; beat < panel_count; beat++) begin
      if (panel_beats[beat][256] != (beat % PANEL_BEATS == PANEL_BEATS - 1)) begin
        fail($sformatf("case %s: panel_tlast misplaced on panel load beat %0d", name, beat));
      end
    end
    case_tokens += case_beats;
    if (int'(case_meta[4]) != case_tokens) begin
      fail($sformatf("case %s: %0d beats and panel ends by the packing rules, meta.hex gives %0d", name, case_tokens,
                     case_meta[4]));
    end
  endtask

  task automatic place_item(inout int slot, inout bit beat_has_tail, input bit nonzero, input bit tail,
                            input int bank);
    if (tail && beat_has_tail) begin
      case_beats++;
      slot = 0;
      beat_has_tail = 1'b0;
    end
    if (case_beats >= MAX_SLOT_BEATS) begin
      fail("case has more slot beats than the bench holds");
    end
    beat_panel[case_beats] = case_panels;
    if (nonzero) begin
      lane_gathers[slot]++;
      slot_bank[case_beats][slot] = bank;
    end
    beat_has_tail = beat_has_tail || tail;
    slot++;
    if (slot == LANES) begin
      case_beats++;
      slot = 0;
      beat_has_tail = 1'b0;
    end
  endtask

  // Grant order
  // We replay the specification's gather rules on the case, one panel at a time, with every
  // entry of the panel waiting from the same cycle. That is how the grants case runs, since
  // the load of each of its panels ends after all the panel's beats are queued. The rules fix
  // the outcome only while requests that meet on a bank come from different beats and a
  // lane's two oldest waiting entries name different banks, so any other case fails here.
  int expected_denials [LANES];
  int entry_ready [MAX_SLOT_BEATS][LANES];

  task automatic predict_denials();
    int first_beat = 0;

    for (int lane = 0; lane < LANES; lane++) begin
      expected_denials[lane] = 0;
    end
    while (first_beat < case_beats) begin
      int end_beat = first_beat;
      int waiting = 0;
      int cycle = 0;

      while (end_beat < case_beats && beat_panel[end_beat] == beat_panel[first_beat]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          entry_ready[end_beat][lane] = 0;
          waiting += (slot_bank[end_beat][lane] >= 0) ? 1 : 0;
        end
        end_beat++;
      end

      while (waiting > 0) begin
        int pick_beat [LANES][2];
        int pick_bank [LANES][2];

        // Each lane presents its two oldest waiting entries
        for (int lane = 0; lane < LANES; lane++) begin
          int picks = 0;
          pick_beat[lane] = '{-1, -1};
          pick_bank[lane] = '{-1, -1};
          for (int beat = first_beat; beat < end_beat && picks < 2; beat++) begin
            if (slot_bank[beat][lane] >= 0 && entry_ready[beat][lane] >= 0 && entry_ready[beat][lane] <= cycle) begin
              pick_beat[lane][picks] = beat;
              pick_bank[lane][picks] = slot_bank[beat][lane];
              picks++;
            end
          end
          if (picks == 2 && pick_bank[lane][0] == pick_bank[lane][1]) begin
            fail($sformatf("case %s gives lane %0d two oldest entries for one bank", case_name, lane));
          end
        end

        // Each bank grants the oldest beat and denies the rest
        for (int bank = 0; bank < LANES; bank++) begin
          int oldest = -1;
          int winner = -1;

          for (int lane = 0; lane < LANES; lane++) begin
            for (int port = 0; port < 2; port++) begin
              if (pick_bank[lane][port] != bank) begin
                continue;
              end
              if (pick_beat[lane][port] == oldest) begin
                fail($sformatf("case %s leaves a tie in one beat on bank %0d", case_name, bank));
              end
              if (oldest < 0 || pick_beat[lane][port] < oldest) begin
                oldest = pick_beat[lane][port];
                winner = lane;
              end
            end
          end

          for (int lane = 0; lane < LANES; lane++) begin
            for (int port = 0; port < 2; port++) begin
              if (pick_bank[lane][port] != bank) begin
                continue;
              end
              if (lane == winner && pick_beat[lane][port] == oldest) begin
                entry_ready[oldest][lane] = -1;
                waiting--;
              end else begin
                entry_ready[pick_beat[lane][port]][lane] = cycle + 3;
                expected_denials[lane]++;
              end
            end
          end
        end

        cycle++;
        if (cycle > 100000) begin
          fail("the grant order prediction does not finish");
        end
      end
      first_beat = end_beat;
    end
  endtask

  // Core-side monitor
  logic result_waiting = 1'b0;
  logic [63:0] result_held = '0;
  int result_waiting_epoch = 0;

  always @(posedge core_clk) begin
    int index;

    core_cycle++;
    idle_cycles++;
    if (ring_events_seen != ring_requests + ring_answers) begin
      ring_events_seen = ring_requests + ring_answers;
      idle_cycles = 0;
    end

    // Stream transfers
    if (panel_tvalid && panel_tready) begin
      if (checks_on && epoch_panel_beats >= PANEL_BEATS * (epoch_panel_ends + 2)) begin
        fail($sformatf("panel load beat %0d accepted after %0d end-of-panel markers, more than two panels ahead",
                       epoch_panel_beats, epoch_panel_ends));
      end
      epoch_panel_beats++;
    end
    if (hdr_valid && hdr_ready) begin
      for (int half = 0; half < 2; half++) begin
        if (hdr_data[64 * half + 58] && hdr_data[64 * half + 57]) begin
          panel_ends_seen++;
          epoch_panel_ends++;
        end
      end
      header_transfers++;
      idle_cycles = 0;
    end
    if (nz_tvalid && nz_tready) begin
      if (value_transfers == 0) begin
        first_value_cycle = core_cycle;
      end
      last_value_cycle = core_cycle;
      value_transfers++;
      idle_cycles = 0;
    end
    if (panel_tvalid && panel_tready) begin
      panel_transfers++;
      idle_cycles = 0;
    end

    // Ports in reset
    if (checks_on && !core_rst_n && (nz_tready || hdr_ready || panel_tready || res_valid)) begin
      fail($sformatf("core_rst_n is low but nz_tready %b, hdr_ready %b, panel_tready %b, res_valid %b", nz_tready,
                     hdr_ready, panel_tready, res_valid));
    end
    if (ring_checks_on && !ring_rst_n && (ring_req_ready || ring_rsp_valid || ring_rsp_error)) begin
      fail($sformatf("ring_rst_n is low but ring_req_ready %b, ring_rsp_valid %b, ring_rsp_error %b", ring_req_ready,
                     ring_rsp_valid, ring_rsp_error));
    end

    // Result held until taken
    if (result_waiting && result_waiting_epoch == core_epoch && (!res_valid || res_data != result_held)) begin
      fail($sformatf("res_valid or res_data changed before res_ready (held %016h, now valid %b data %016h)",
                     result_held, res_valid, res_data));
    end
    result_waiting = checks_on && res_valid && !res_ready;
    result_held = res_data;
    result_waiting_epoch = core_epoch;

    // Results against the case
    if (checks_on && res_valid) begin
      index = results_received - results_base;
      if (index >= result_count) begin
        fail($sformatf("res_valid with %016h after all %0d results of the case", res_data, result_count));
      end else if (res_ready) begin
        if (res_data != expected_results[index]) begin
          fail($sformatf("result %0d is %016h, expected %016h", index, res_data, expected_results[index]));
        end
        results_received++;
        idle_cycles = 0;
      end
    end

    if (watchdog_on && idle_cycles > IDLE_LIMIT) begin
      fail($sformatf("no transfer on any port for %0d core cycles", IDLE_LIMIT));
    end
  end

  // Result ready
  int stall_left = 0;

  always @(posedge core_clk) begin
    if (stall_left > 0) begin
      stall_left--;
      res_ready_drive <= 1'b0;
    end else if (draw(RESULT_STREAM, 1000) < stall_permille) begin
      stall_left = draw(RESULT_STREAM, longest_stall);
      res_ready_drive <= 1'b0;
    end else begin
      res_ready_drive <= !results_held && draw(RESULT_STREAM, 100) < ready_percent;
    end
  end

  // Ring monitor
  logic ring_open = 1'b0;
  logic ring_open_write = 1'b0;
  logic response_waiting = 1'b0;
  logic [32:0] response_held = '0;
  int ring_ready_percent = 70;

  always @(posedge ring_clk) begin
    if (ring_checks_on && !ring_rst_n) begin
      if (ring_req_ready || ring_rsp_valid || ring_rsp_error) begin
        fail($sformatf("ring_rst_n is low but ring_req_ready %b, ring_rsp_valid %b, ring_rsp_error %b", ring_req_ready,
                       ring_rsp_valid, ring_rsp_error));
      end
      ring_open = 1'b0;
      response_waiting = 1'b0;
    end

    // Response
    if (response_waiting && (!ring_rsp_valid || {ring_rsp_error, ring_rsp_rdata} != response_held)) begin
      fail("ring_rsp_valid, ring_rsp_rdata or ring_rsp_error changed before ring_rsp_ready");
    end
    if (ring_checks_on && ring_rsp_valid) begin
      if (!ring_open) begin
        fail("ring_rsp_valid with no request open");
      end
      if ((ring_open_write || ring_rsp_error) && ring_rsp_rdata != '0) begin
        fail($sformatf("ring_rsp_rdata is %08h on a write or an error", ring_rsp_rdata));
      end
      if (ring_rsp_ready) begin
        ring_open = 1'b0;
        ring_answers++;
      end
    end
    response_waiting = ring_checks_on && ring_rsp_valid && !ring_rsp_ready;
    response_held = {ring_rsp_error, ring_rsp_rdata};

    // Request
    if (ring_checks_on && ring_req_valid && ring_req_ready) begin
      if (ring_open) begin
        fail("a ring request was accepted before the previous one was answered");
      end
      ring_open = 1'b1;
      ring_open_write = ring_req_write;
      ring_requests++;
    end

    ring_ready_drive <= draw(RING_STREAM, 100) < ring_ready_percent;
  end

  // Clock edges
  function automatic longint ps_since_edge(input longint now_ps, input longint first_ps, input longint period_ps);
    longint offset = (now_ps - first_ps) % period_ps;
    return (offset < 0) ? offset + period_ps : offset;
  endfunction

  // The time is copied into a real first, since Verilator takes $realtime inside an integer
  // expression as whole nanoseconds.
  function automatic bit near_edge();
    real now_ns = $realtime;
    longint now_ps = longint'(now_ns * 1000.0);
    longint core_offset = ps_since_edge(now_ps, core_first_edge_ps, core_period_ps);
    longint ring_offset = ps_since_edge(now_ps, ring_first_edge_ps, 20000);
    return core_offset < EDGE_MARGIN_PS || core_offset > core_period_ps - EDGE_MARGIN_PS
        || ring_offset < EDGE_MARGIN_PS || ring_offset > 20000 - EDGE_MARGIN_PS;
  endfunction

  // A reset never changes within 150 ps of a rising edge, since that would leave the order of
  // the reset and the edge to the simulator.
  task automatic move_off_edges();
    while (near_edge()) begin
      #0.05;
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Resets
  task automatic forget_core_state();
    core_epoch++;
    epoch_panel_ends = 0;
    epoch_panel_beats = 0;
    results_base = results_received;
    last_core_assert = $realtime;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_value[index] = '0;
      counter_known[index] = 1'b1;
    end
  endtask

  task automatic assert_core_reset();
    move_off_edges();
    core_rst_n = 1'b0;
    forget_core_state();
  endtask

  task automatic release_core_reset();
    move_off_edges();
    core_rst_n = 1'b1;
    last_core_release = $realtime;
  endtask

  task automatic assert_ring_reset();
    move_off_edges();
    ring_rst_n = 1'b0;
    ring_resets++;
  endtask

  task automatic release_ring_reset();
    move_off_edges();
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input real length);
    assert_core_reset();
    #(length);
    release_core_reset();
  endtask

  task automatic pulse_ring_reset(input real length);
    assert_ring_reset();
    #(length);
    release_ring_reset();
  endtask

  task automatic assert_both_resets();
    move_off_edges();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_resets++;
    forget_core_state();
  endtask

  task automatic release_both_resets(input real start, input real core_length, input real ring_length);
    if (ring_length < core_length) begin
      #(ring_length);
      release_ring_reset();
      #(start + core_length - $realtime);
      release_core_reset();
    end else begin
      #(core_length);
      move_off_edges();
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      last_core_release = $realtime;
    end
  endtask

  task automatic pulse_both_resets(input real core_length, input real ring_length);
    real start;

    assert_both_resets();
    start = $realtime;
    release_both_resets(start, core_length, ring_length);
  endtask

  // Power-up resets
  // The three reset runs start at the minimum lengths. core_reset resets the core domain alone
  // and then the ring domain alone, ring_reset the other way round, and both_reset resets both
  // together. tb/runs.txt starts these runs from random register values, so the minimum
  // lengths must clear any state. A domain's checks start when its reset asserts.
  task automatic first_reset();
    #(1.0 + real'(draw(TEST_STREAM, 1000)) / 1000.0);
    case (test_name)
      "core_reset": begin
        assert_core_reset();
        checks_on = 1'b1;
        #(CORE_RESET_TIME);
        release_core_reset();
        #(real'(draw(TEST_STREAM, 40000)) / 1000.0);
        assert_ring_reset();
        ring_checks_on = 1'b1;
        #(RING_RESET_TIME);
        release_ring_reset();
      end
      "ring_reset": begin
        assert_ring_reset();
        ring_checks_on = 1'b1;
        #(RING_RESET_TIME);
        release_ring_reset();
        #(real'(draw(TEST_STREAM, 40000)) / 1000.0);
        assert_core_reset();
        checks_on = 1'b1;
        #(CORE_RESET_TIME);
        release_core_reset();
      end
      "both_reset": begin
        assert_both_resets();
        checks_on = 1'b1;
        ring_checks_on = 1'b1;
        release_both_resets($realtime, CORE_RESET_TIME, RING_RESET_TIME);
      end
      default: begin
        move_off_edges();
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        checks_on = 1'b1;
        ring_checks_on = 1'b1;
        forget_core_state();
        #(200.0);
        release_ring_reset();
        #(real'(draw(TEST_STREAM, 30000)) / 1000.0);
        release_core_reset();
      end
    endcase
    watchdog_on = 1'b1;
  endtask

  task automatic wait_for_readys();
    do begin
      @(posedge core_clk);
    end while (!(nz_tready && hdr_ready && panel_tready));
  endtask

  // Stream drivers
  // A driver stops when a core reset starts a new epoch. The beat that it was offering is
  // dropped, and the restarted driver offers beat 0 while the reset is still asserted.
  task automatic idle_core(input int cycles, input int epoch);
    for (int cycle = 0; cycle < cycles && core_epoch == epoch; cycle++) begin
      @(posedge core_clk);
    end
  endtask

  function automatic bit ends_panel(input logic [127:0] beat);
    return (beat[58] && beat[57]) || (beat[122] && beat[121]);
  endfunction

  task automatic drive_headers(input traffic_t traffic, input int epoch);
    int index = 0;

    @(posedge core_clk);
    while (index < header_count && core_epoch == epoch) begin
      // A hold at a panel start lets the panel load run ahead of the matrix.
      if (traffic.header_hold_percent > 0 && (index == 0 || ends_panel(header_beats[index - 1]))
          && draw(HEADER_STREAM, 100) < traffic.header_hold_percent) begin
        hdr_valid_drive = 1'b0;
        idle_core(traffic.shortest_header_hold
                  + draw(HEADER_STREAM, traffic.longest_header_hold - traffic.shortest_header_hold + 1), epoch);
      end else if (draw(HEADER_STREAM, 100) < traffic.header_gap_percent) begin
        hdr_valid_drive = 1'b0;
        idle_core(1 + draw(HEADER_STREAM, traffic.longest_gap), epoch);
      end
      if (core_epoch != epoch) begin
        break;
      end
      hdr_data_drive = header_beats[index];
      hdr_valid_drive = 1'b1;
      @(posedge core_clk);
      while (!hdr_ready && core_epoch == epoch) begin
        @(posedge core_clk);
      end
      if (core_epoch == epoch) begin
        index++;
      end
    end
    hdr_valid_drive = 1'b0;
  endtask

  task automatic drive_values(input traffic_t traffic, input int epoch);
    int index = 0;

    @(posedge core_clk);
    while (index < value_count && core_epoch == epoch) begin
      if (draw(VALUE_STREAM, 100) < traffic.value_gap_percent) begin
        nz_valid_drive = 1'b0;
        idle_core(1 + draw(VALUE_STREAM, traffic.longest_gap), epoch);
      end
      if (core_epoch != epoch) begin
        break;
      end
      nz_data_drive = value_beats[index][255:0];
      nz_last_drive = value_beats[index][256] && index != traffic.unmarked_beat;
      nz_valid_drive = 1'b1;
      @(posedge core_clk);
      while (!nz_tready && core_epoch == epoch) begin
        @(posedge core_clk);
      end
      if (core_epoch == epoch) begin
        index++;
      end
    end
    nz_valid_drive = 1'b0;
  endtask

  task automatic drive_panels(input traffic_t traffic, input int first, input int last, input int ends_base,
                              input int epoch);
    int index = first;

    @(posedge core_clk);
    while (index < last && core_epoch == epoch) begin
      // A panel's last load beat waits until every beat of that panel is queued.
      if (traffic.held_loads && index % PANEL_BEATS == PANEL_BEATS - 1) begin
        panel_valid_drive = 1'b0;
        while (panel_ends_seen - ends_base <= index / PANEL_BEATS && core_epoch == epoch) begin
          @(posedge core_clk);
        end
        idle_core(LOAD_RELEASE_WAIT, epoch);
      end else if (index % PANEL_BEATS == 0 && draw(PANEL_STREAM, 100) < traffic.panel_hold_percent) begin
        panel_valid_drive = 1'b0;
        idle_core(traffic.shortest_panel_hold
                  + draw(PANEL_STREAM, traffic.longest_panel_hold - traffic.shortest_panel_hold + 1), epoch);
      end else if (draw(PANEL_STREAM, 100) < traffic.panel_gap_percent) begin
        panel_valid_drive = 1'b0;
        idle_core(1 + draw(PANEL_STREAM, traffic.longest_gap), epoch);
      end
      if (core_epoch != epoch) begin
        break;
      end
      panel_data_drive = panel_beats[index][255:0];
      panel_last_drive = panel_beats[index][256];
      panel_valid_drive = 1'b1;
      @(posedge core_clk);
      while (!panel_tready && core_epoch == epoch) begin
        @(posedge core_clk);
      end
      if (core_epoch == epoch) begin
        index++;
      end
    end
    panel_valid_drive = 1'b0;
  endtask

  task automatic run_streams(input traffic_t traffic, input int epoch);
    int ahead = traffic.panels_ahead * PANEL_BEATS;
    int ends_base = panel_ends_seen;

    if (ahead > panel_count) begin
      ahead = panel_count;
    end
    if (ahead > 0) begin
      drive_panels(traffic, 0, ahead, ends_base, epoch);
    end
    fork
      drive_panels(traffic, ahead, panel_count, ends_base, epoch);
      drive_headers(traffic, epoch);
      drive_values(traffic, epoch);
    join
  endtask

  // Plays the loaded case to its last result, then checks that nothing more comes out. A core
  // reset in between makes it start the case again from its first beat.
  task automatic play_case(input traffic_t traffic);
    int epoch;
    bit finished = 1'b0;

    ready_percent = traffic.ready_percent;
    stall_permille = traffic.stall_permille;
    longest_stall = traffic.longest_stall;
    results_base = results_received;
    while (!finished) begin
      epoch = core_epoch;
      run_streams(traffic, epoch);
      while (core_epoch == epoch && results_received - results_base < result_count) begin
        @(posedge core_clk);
      end
      finished = core_epoch == epoch;
    end

    ready_percent = 100;
    stall_permille = 0;
    wait_core(DRAIN_CYCLES);
    if (results_received - results_base != result_count) begin
      fail($sformatf("%0d results, expected %0d", results_received - results_base, result_count));
    end

    counter_value[BEATS] += 32'(case_beats);
    counter_value[ROWS] += 32'(result_count);
    counter_value[STREAM_ERRORS] += 32'(case_stream_errors) + ((traffic.unmarked_beat >= 0) ? 32'd1 : 32'd0);
    for (int lane = 0; lane < LANES; lane++) begin
      counter_value[3 * (lane + 1) + GATHERS] += 32'(lane_gathers[lane]);
      counter_known[3 * (lane + 1) + DENIED] = 1'b0;
      counter_known[3 * (lane + 1) + STALLS] = 1'b0;
    end
  endtask

  function automatic traffic_t steady_traffic();
    traffic_t traffic;
    traffic.header_gap_percent = 0;
    traffic.value_gap_percent = 0;
    traffic.panel_gap_percent = 0;
    traffic.longest_gap = 1;
    traffic.panel_hold_percent = 0;
    traffic.shortest_panel_hold = 0;
    traffic.longest_panel_hold = 0;
    traffic.header_hold_percent = 0;
    traffic.shortest_header_hold = 0;
    traffic.longest_header_hold = 0;
    traffic.held_loads = 1'b0;
    traffic.ready_percent = 100;
    traffic.stall_permille = 0;
    traffic.longest_stall = 1;
    traffic.panels_ahead = 0;
    traffic.unmarked_beat = -1;
    return traffic;
  endfunction

  function automatic traffic_t gapped_traffic(input int gap_percent, input int ready);
    traffic_t traffic = steady_traffic();
    traffic.header_gap_percent = gap_percent;
    traffic.value_gap_percent = gap_percent;
    traffic.panel_gap_percent = gap_percent;
    traffic.longest_gap = 6;
    traffic.ready_percent = ready;
    return traffic;
  endfunction

  // Register ring access
  function automatic logic [15:0] counter_address(input int index);
    return {8'(index / 3), 8'(8'h10 + index % 3)};
  endfunction

  function automatic string register_name(input logic [15:0] address);
    string names [3] = '{"GATHERS", "DENIED", "STALLS"};
    if (address == ID_ADDRESS) begin
      return "ID";
    end
    if (address == STATUS_ADDRESS) begin
      return "RING_STATUS";
    end
    if (address[15:8] == 8'h00 && address[7:0] >= 8'h10 && address[7:0] <= 8'h12) begin
      return (address[7:0] == 8'h10) ? "BEATS" : (address[7:0] == 8'h11) ? "ROWS" : "STREAM_ERRORS";
    end
    if (address[15:8] >= 8'h01 && address[15:8] <= 8'h08 && address[7:0] >= 8'h10 && address[7:0] <= 8'h12) begin
      return $sformatf("lane %0d %s", address[15:8] - 8'h01, names[int'(address[7:0]) - 16]);
    end
    return $sformatf("register %04h", address);
  endfunction

  task automatic ring_access(input logic write, input logic [15:0] address, input logic [31:0] data, input bit at_once,
                             output ring_answer_t answer);
    int resets;
    int cycles = 0;

    answer.data = '0;
    answer.error = 1'b0;
    answer.dropped = 1'b0;
    if (!at_once) begin
      @(posedge ring_clk);
    end
    ring_write_drive = write;
    ring_address_drive = address;
    ring_wdata_drive = data;
    ring_valid_drive = 1'b1;
    do begin
      @(posedge ring_clk);
      cycles++;
      if (cycles > RING_LIMIT) begin
        fail($sformatf("ring request to %s not accepted in %0d ring cycles", register_name(address), RING_LIMIT));
      end
    end while (!ring_req_ready);
    ring_valid_drive = 1'b0;
    answer.accepted_at = $realtime;

    resets = ring_resets;
    cycles = 0;
    forever begin
      @(posedge ring_clk);
      if (ring_resets != resets) begin
        answer.dropped = 1'b1;
        break;
      end
      if (ring_rsp_valid && ring_rsp_ready) begin
        answer.data = ring_rsp_rdata;
        answer.error = ring_rsp_error;
        break;
      end
      cycles++;
      if (cycles > RING_LIMIT) begin
        fail($sformatf("no response to the access of %s in %0d ring cycles", register_name(address), RING_LIMIT));
      end
    end
    answer.answered_at = $realtime;
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    ring_answer_t answer;
    ring_access(1'b0, address, '0, 1'b0, answer);
    if (answer.dropped || answer.error) begin
      fail($sformatf("read of %s answered with an error", register_name(address)));
    end
    value = answer.data;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] value);
    ring_answer_t answer;
    ring_access(1'b1, address, value, 1'b0, answer);
    if (answer.dropped || answer.error) begin
      fail($sformatf("write of %s answered with an error", register_name(address)));
    end
  endtask

  task automatic expect_ring_error(input logic write, input logic [15:0] address, input logic [31:0] data);
    ring_answer_t answer;
    ring_access(write, address, data, 1'b0, answer);
    if (!answer.error) begin
      fail($sformatf("%s of %s answered without an error", write ? "write" : "read", register_name(address)));
    end
  endtask

  // Offers a read of lane 7's GATHERS as soon as a read of the first address is accepted, and
  // checks both answers. The ring monitor fails the run if the second is taken too early.
  task automatic back_to_back(input logic [15:0] address, input logic error, input logic [31:0] data);
    logic [32:0] first = '1;
    int cycles = 0;

    ring_ready_percent = 100;
    @(posedge ring_clk);
    ring_write_drive = 1'b0;
    ring_address_drive = address;
    ring_valid_drive = 1'b1;
    do begin
      @(posedge ring_clk);
    end while (!ring_req_ready);
    ring_address_drive = counter_address(3 * LANES + GATHERS);
    do begin
      @(posedge ring_clk);
      if (ring_rsp_valid && ring_rsp_ready) begin
        first = {ring_rsp_error, ring_rsp_rdata};
      end
      cycles++;
      if (cycles > RING_LIMIT) begin
        fail($sformatf("request after %s not accepted in %0d ring cycles", register_name(address), RING_LIMIT));
      end
    end while (!ring_req_ready);
    ring_valid_drive = 1'b0;
    do begin
      @(posedge ring_clk);
    end while (!(ring_rsp_valid && ring_rsp_ready));
    ring_ready_percent = 70;
    if (first != {error, data} || {ring_rsp_error, ring_rsp_rdata} != {1'b0, counter_value[3 * LANES + GATHERS]}) begin
      fail($sformatf("back-to-back reads of %s and lane 7 GATHERS gave %09h and %09h", register_name(address), first,
                     {ring_rsp_error, ring_rsp_rdata}));
    end
  endtask

  task automatic check_identity();
    logic [31:0] value;
    ring_read(ID_ADDRESS, value);
    if (value != IDENTITY) begin
      fail($sformatf("ID reads %08h", value));
    end
  endtask

  // Polls RING_STATUS until its bit 0 shows the core reset state.
  task automatic wait_ring_status(input logic in_reset);
    logic [31:0] value;
    for (int poll = 0; poll < 20; poll++) begin
      ring_read(STATUS_ADDRESS, value);
      if (value[0] == in_reset) begin
        return;
      end
    end
    fail($sformatf("RING_STATUS bit 0 did not become %b", in_reset));
  endtask

  // Reads a core register until the ring no longer sees the core reset.
  task automatic read_after_core_reset(input logic [15:0] address, output logic [31:0] value);
    ring_answer_t answer;
    for (int poll = 0; poll < 20; poll++) begin
      ring_access(1'b0, address, '0, 1'b0, answer);
      if (!answer.error && !answer.dropped) begin
        value = answer.data;
        return;
      end
    end
    fail($sformatf("%s still answers with an error after the core reset", register_name(address)));
  endtask

  // Reads every counter and compares those whose value the bench knows. The design must be
  // idle, and afterwards every counter is known.
  task automatic check_counters();
    logic [31:0] value;
    for (int index = 0; index < COUNTERS; index++) begin
      ring_read(counter_address(index), value);
      if (counter_known[index] && value != counter_value[index]) begin
        fail($sformatf("%s reads %08h, expected %08h", register_name(counter_address(index)), value,
                       counter_value[index]));
      end
      counter_value[index] = value;
      counter_known[index] = 1'b1;
    end
  endtask

  // Reads a register during traffic. A core register may answer with an error only when a
  // core reset came near the access, and ROWS must lie between the result counts seen at the
  // request and at the response.
  task automatic probe_register(input logic [15:0] address);
    ring_answer_t answer;
    int rows_before = results_received - results_base;
    bit rows_known = counter_known[ROWS];
    logic [31:0] rows_start = counter_value[ROWS];
    int epoch = core_epoch;
    int rows_after;

    ring_access(1'b0, address, '0, 1'b0, answer);
    rows_after = results_received - results_base;
    if (answer.dropped) begin
      return;
    end
    if (address == ID_ADDRESS) begin
      if (answer.error || answer.data != IDENTITY) begin
        fail($sformatf("ID read during traffic gave %08h, error %b", answer.data, answer.error));
      end
      return;
    end
    if (answer.error) begin
      if (core_rst_n && last_core_assert < answer.accepted_at
          && last_core_release < answer.accepted_at - 10.0 * RING_PERIOD) begin
        fail($sformatf("read of %s during traffic answered with an error", register_name(address)));
      end
      return;
    end
    if (address == counter_address(ROWS) && rows_known && epoch == core_epoch && core_rst_n
        && last_core_release < answer.accepted_at) begin
      if (answer.data - rows_start < 32'(rows_before) || answer.data - rows_start > 32'(rows_after)) begin
        fail($sformatf("ROWS read %08h while %0d to %0d results had left (from %08h)", answer.data, rows_before,
                       rows_after, rows_start));
      end
    end
  endtask

  task automatic probe_random_register();
    int choice = draw(RING_STREAM, 6);
    if (choice == 0) begin
      probe_register(ID_ADDRESS);
    end else if (choice < 3) begin
      probe_register(counter_address(ROWS));
    end else begin
      probe_register(counter_address(draw(RING_STREAM, COUNTERS)));
    end
  endtask

  // Core cycles from acceptance to response of one access, with no reset.
  task automatic access_time(input logic write, input logic [15:0] address, input logic [31:0] data,
                             output int cycles);
    ring_answer_t answer;
    ring_access(write, address, data, 1'b0, answer);
    if (answer.error || answer.dropped) begin
      fail($sformatf("access of %s answered with an error", register_name(address)));
    end
    cycles = int'((answer.answered_at - answer.accepted_at) / core_period) + 1;
  endtask

  // Waits for the next ring request to be accepted, then applies a reset after the delay.
  task automatic reset_in_access(input int requests, input real delay, input bit core, input bit ring);
    wait (ring_requests != requests);
    #(delay);
    if (core && ring) begin
      pulse_both_resets(CORE_RESET_TIME, RING_RESET_TIME);
    end else if (core) begin
      pulse_core_reset(CORE_RESET_TIME);
    end else begin
      pulse_ring_reset(RING_RESET_TIME);
    end
  endtask

  // Tests
  task automatic test_workload();
    traffic_t traffic = steady_traffic();
    real rate;

    traffic.panels_ahead = 2;
    play_case(traffic);
    if (value_transfers != value_count) begin
      fail($sformatf("%0d value beats counted for the figure, expected %0d", value_transfers, value_count));
    end
    rate = real'(case_nonzeros) / real'(last_value_cycle - first_value_cycle + 1);
    $display("workload: %0d nonzeros in %0d value beats over %0d cycles", case_nonzeros, value_count,
             last_value_cycle - first_value_cycle + 1);
    $display("FIGURE sustained_nz_per_cycle %0.3f", rate);
    check_counters();
  endtask

  task automatic test_gaps();
    traffic_t traffic = gapped_traffic(30, 70);
    traffic.longest_gap = 8;
    traffic.panel_hold_percent = 50;
    traffic.shortest_panel_hold = 20;
    traffic.longest_panel_hold = 300;
    traffic.stall_permille = 2;
    traffic.longest_stall = 200;
    play_case(traffic);
    check_counters();
  endtask

  task automatic test_plain(input int gap_percent, input int ready);
    play_case(gapped_traffic(gap_percent, ready));
    check_counters();
  endtask

  task automatic test_panels();
    traffic_t traffic = gapped_traffic(5, 90);

    if (case_panels < 6) begin
      fail($sformatf("case %s has %0d panels, so an SRAM is loaded fewer than three times", case_name, case_panels));
    end
    traffic.panel_hold_percent = 60;
    traffic.shortest_panel_hold = 100;
    traffic.longest_panel_hold = 600;
    traffic.header_hold_percent = 40;
    traffic.shortest_header_hold = 1800;
    traffic.longest_header_hold = 3000;
    play_case(traffic);
    check_counters();
  endtask

  task automatic test_long_short();
    traffic_t traffic = gapped_traffic(5, 60);
    traffic.stall_permille = 4;
    traffic.longest_stall = 2000;
    play_case(traffic);
    check_counters();
  endtask

  task automatic test_chained();
    string names [4] = '{"stream_ends", "empty_rows", "panels", "mixed"};
    traffic_t traffic = gapped_traffic(10, 80);

    traffic.header_hold_percent = 20;
    traffic.shortest_header_hold = 200;
    traffic.longest_header_hold = 1200;
    foreach (names[index]) begin
      case_name = names[index];
      load_case(case_name);
      play_case(traffic);
    end

    // Grant order
    // Every DENIED count is read here, and the grants case moves each by an exact amount.
    for (int lane = 0; lane < LANES; lane++) begin
      ring_read(counter_address(3 * (lane + 1) + DENIED), counter_value[3 * (lane + 1) + DENIED]);
    end
    case_name = "grants";
    load_case(case_name);
    predict_denials();
    traffic = gapped_traffic(10, 80);
    traffic.held_loads = 1'b1;
    play_case(traffic);
    for (int lane = 0; lane < LANES; lane++) begin
      counter_value[3 * (lane + 1) + DENIED] += 32'(expected_denials[lane]);
      counter_known[3 * (lane + 1) + DENIED] = 1'b1;
    end
    $display("chained: grants case denials by lane %p", expected_denials);
    check_counters();
  endtask

  task automatic test_ring();
    traffic_t traffic = gapped_traffic(10, 90);
    logic [31:0] value;
    logic [31:0] base [COUNTERS];
    bit traffic_done = 1'b0;
    ring_answer_t first;
    ring_answer_t second;
    int start_rows;

    // Identity and status
    check_identity();
    wait_for_readys();
    wait_ring_status(1'b0);

    // Counter reset and write
    check_counters();
    for (int index = 0; index < COUNTERS; index++) begin
      counter_value[index] = {8'(index), 8'(~index), 16'hC35A} ^ 32'(draw(TEST_STREAM, 65536));
      ring_write(counter_address(index), counter_value[index]);
    end
    check_counters();

    // Error answers
    expect_ring_error(1'b1, ID_ADDRESS, 32'h0BAD_0BAD);
    expect_ring_error(1'b1, STATUS_ADDRESS, 32'h0000_0001);
    expect_ring_error(1'b0, 16'h0002, '0);
    expect_ring_error(1'b0, 16'h000F, '0);
    expect_ring_error(1'b1, 16'h0013, 32'h1234_5678);
    expect_ring_error(1'b0, 16'h00FF, '0);
    expect_ring_error(1'b0, 16'h0100, '0);
    expect_ring_error(1'b1, 16'h0101, 32'h1111_1111);
    expect_ring_error(1'b1, 16'h0513, 32'h2222_2222);
    expect_ring_error(1'b0, 16'h080F, '0);
    expect_ring_error(1'b0, 16'h0910, '0);
    expect_ring_error(1'b1, 16'h0910, 32'h3333_3333);
    expect_ring_error(1'b0, 16'h0A00, '0);
    expect_ring_error(1'b1, 16'hFF11, 32'h4444_4444);
    check_identity();
    check_counters();

    // Back-to-back requests
    // Each path through the master (local register, own bridge, ring, claimed or not) must
    // hold off a second request until its response is taken.
    back_to_back(ID_ADDRESS, 1'b0, IDENTITY);
    back_to_back(counter_address(BEATS), 1'b0, counter_value[BEATS]);
    back_to_back(16'h0002, 1'b1, '0);
    back_to_back(counter_address(3 * 4 + DENIED), 1'b0, counter_value[3 * 4 + DENIED]);
    back_to_back(counter_address(3 * LANES + STALLS), 1'b0, counter_value[3 * LANES + STALLS]);
    back_to_back(16'h0910, 1'b1, '0);

    // Counters start just below 2^32, so that they wrap during the traffic.
    for (int index = 0; index < COUNTERS; index++) begin
      base[index] = 32'hFFFF_FFFF - 32'(draw(TEST_STREAM, 64));
      counter_value[index] = base[index];
      ring_write(counter_address(index), base[index]);
    end
    if (unmarkable_beat < 0) begin
      fail($sformatf("case %s has no panel whose last value beat is part used", case_name));
    end
    traffic.unmarked_beat = unmarkable_beat;

    // Traffic, result stall and reads
    start_rows = result_count / 10;
    if (result_count - start_rows < 100) begin
      fail($sformatf("case %s has too few rows for the retire stall check", case_name));
    end
    fork
      begin
        play_case(traffic);
        traffic_done = 1'b1;
      end
      begin
        wait (results_received - results_base >= start_rows);
        results_held = 1'b1;
        wait_core(3000);
        results_held = 1'b0;
      end
      while (!traffic_done) begin
        probe_random_register();
      end
    join

    // Counts after traffic
    check_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      value = counter_value[3 * (lane + 1) + STALLS] - base[3 * (lane + 1) + STALLS];
      if (value < 32'd1500) begin
        fail($sformatf("lane %0d STALLS rose by %0d over a 3000-cycle result stall", lane, value));
      end
    end
    wait_ring(20);
    check_counters();
  endtask

  // A core reset at a random point of the traffic, either of minimum length or long enough for
  // ring accesses during it. In the first cycle after it, a stream beat is waiting and a ring
  // access is presented.
  task automatic core_reset_in_traffic(input traffic_t traffic, input bit long_reset);
    int point = header_transfers + 1 + draw(TEST_STREAM, header_count * 3 / 4);
    ring_answer_t answer;
    logic [31:0] value;

    fork
      play_case(traffic);
      begin
        wait (header_transfers >= point);
        #(real'(draw(TEST_STREAM, 1000)) * core_period / 1000.0);
        if (!long_reset) begin
          pulse_core_reset(CORE_RESET_TIME);
        end else begin
          assert_core_reset();
          wait_ring_status(1'b1);
          check_identity();
          expect_ring_error(1'b0, counter_address(BEATS), '0);
          expect_ring_error(1'b1, counter_address(STREAM_ERRORS), 32'h5A5A_0001);
          expect_ring_error(1'b1, counter_address(3 * 4 + GATHERS), 32'h5A5A_0002);
          expect_ring_error(1'b0, counter_address(3 * 8 + STALLS), '0);
          wait_ring_status(1'b1);
          check_identity();
          release_core_reset();
        end
        ring_access(1'b0, counter_address(STREAM_ERRORS), '0, 1'b1, answer);
        if (!answer.error && answer.data != '0) begin
          fail($sformatf("STREAM_ERRORS reads %08h just after a core reset", answer.data));
        end
        read_after_core_reset(counter_address(STREAM_ERRORS), value);
        if (value != '0) begin
          fail($sformatf("STREAM_ERRORS reads %08h after a core reset", value));
        end
        if (long_reset) begin
          wait_ring_status(1'b0);
        end
      end
    join
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int cycles;
    int own;
    int index;
    int resets;
    ring_answer_t answer;

    wait_ring_status(1'b0);
    core_reset_in_traffic(gapped_traffic(10, 80), 1'b0);
    check_counters();
    core_reset_in_traffic(gapped_traffic(10, 80), 1'b1);
    check_counters();

    // Core resets across ring writes
    // The reset point moves by one core cycle over an access to a lane, and the target node
    // moves with it. So every node is cut at every ninth cycle, and the nodes together at
    // every cycle. Node 0's own registers answer sooner, and points after its answer are left
    // out.
    access_time(1'b1, counter_address(BEATS), '0, own);
    access_time(1'b1, counter_address(3 + DENIED), '0, cycles);
    resets = 0;
    for (int offset = 0, step = 0; offset <= cycles + 2; offset += sweep_step, step++) begin
      if (step % (LANES + 1) == 0 && offset > own + 2) begin
        continue;
      end
      resets++;
      index = 3 * (step % (LANES + 1)) + (step / (LANES + 1)) % 3;
      fork
        ring_access(1'b1, counter_address(index), 32'h0100_0000 + 32'(offset), 1'b0, answer);
        reset_in_access(ring_requests,
                        real'(offset) * core_period + real'(draw(TEST_STREAM, 1000)) * core_period / 1000.0, 1'b1,
                        1'b0);
      join
      if (answer.dropped) begin
        fail("write dropped without a ring reset");
      end
      wait_for_readys();
      read_after_core_reset(counter_address(index), value);
      if (value != '0) begin
        fail($sformatf("%s reads %08h after a core reset %0d cycles into a write",
                       register_name(counter_address(index)), value, offset));
      end
    end
    $display("core_reset: %0d core resets across ring writes of up to %0d core cycles", resets, cycles);
    check_identity();
    check_counters();

    // A parked core never hangs the ring
    // The core reset starts at a random point of an access to each node and is held until
    // the answer comes.
    for (int node = 0; node <= LANES; node++) begin
      int requests = ring_requests;
      index = 3 * node + draw(TEST_STREAM, 3);
      fork
        ring_access(1'b1, counter_address(index), 32'h0200_0000 + 32'(node), 1'b0, answer);
        begin
          wait (ring_requests != requests);
          #(real'(draw(TEST_STREAM, cycles)) * core_period);
          assert_core_reset();
        end
      join
      #(CORE_RESET_TIME);
      release_core_reset();
      wait_for_readys();
      read_after_core_reset(counter_address(index), value);
      if (value != '0) begin
        fail($sformatf("%s reads %08h after a core reset during a write", register_name(counter_address(index)),
                       value));
      end
    end
    check_counters();

    // Full case after the resets
    play_case(gapped_traffic(10, 80));
    check_counters();
  endtask

  // Offers a write to a counter during a minimum-length ring reset and withdraws it one or two
  // ring edges later. Edge 1 is the first after the assertion, and the write is raised just
  // after edge offset, so it is never valid in the assertion cycle, where the port may still
  // take it. The port must refuse it, no response may come, and the counter must keep its value.
  task automatic offer_in_ring_reset(input int index, input int offset);
    logic [15:0] address = counter_address(index);
    string target = $sformatf("%s (%04h)", register_name(address), address);
    logic [31:0] offered = ~counter_value[index];
    int hold = 1 + draw(TEST_STREAM, 2);
    int edges = 0;
    ring_answer_t check;

    @(posedge ring_clk);
    #(real'(draw(TEST_STREAM, 1000)) * RING_PERIOD / 1000.0);
    assert_ring_reset();
    fork
      begin
        #(RING_RESET_TIME);
        release_ring_reset();
      end
      begin
        wait_ring(offset);
        ring_write_drive = 1'b1;
        ring_address_drive = address;
        ring_wdata_drive = offered;
        ring_valid_drive = 1'b1;

        // Refused until the port reopens
        do begin
          @(posedge ring_clk);
          edges++;
          if (ring_req_valid && ring_req_ready) begin
            fail($sformatf("ring_req_ready is high at ring edge %0d of a ring reset with a write of %08h to %s valid",
                           offset + edges, offered, target));
          end
          if (ring_rsp_valid) begin
            fail($sformatf("ring_rsp_valid at ring edge %0d of a ring reset with no request accepted", offset + edges));
          end
          if (edges == hold) begin
            ring_valid_drive = 1'b0;
          end
          if (edges > RING_LIMIT) begin
            fail($sformatf("ring_req_ready still low %0d ring cycles after a ring reset", RING_LIMIT));
          end
        end while (edges <= hold || !ring_req_ready);
      end
    join

    // Read back at once
    ring_access(1'b0, address, '0, 1'b1, check);
    if (check.dropped || check.error) begin
      fail($sformatf("read of %s after a ring reset answered with an error", target));
    end
    if (check.data != counter_value[index]) begin
      fail($sformatf("%s reads %08h, expected %08h, after a write of %08h offered at ring edge %0d of a ring reset",
                     target, check.data, counter_value[index], offered, offset + 1));
    end
  endtask

  task automatic test_ring_reset();
    traffic_t traffic = gapped_traffic(10, 80);
    bit traffic_done = 1'b0;
    ring_answer_t answer;
    logic [31:0] value;
    logic [31:0] written;
    int cycles;
    int own;
    int index;
    int resets;
    logic [15:0] waiting_targets [3];

    wait_ring_status(1'b0);

    // Ring resets during traffic
    fork
      begin
        play_case(traffic);
        traffic_done = 1'b1;
      end
      begin
        for (int reset = 0; reset < 4 && !traffic_done; reset++) begin
          repeat (1 + draw(RING_STREAM, 4)) begin
            probe_random_register();
          end
          fork
            probe_random_register();
            reset_in_access(ring_requests, real'(draw(TEST_STREAM, 1200)) * RING_PERIOD / 100.0, 1'b0, 1'b1);
          join
          ring_access(1'b0, (reset % 2 == 0) ? ID_ADDRESS : counter_address(BEATS), '0, 1'b1, answer);
          if (answer.dropped || answer.error || ((reset % 2 == 0) && answer.data != IDENTITY)) begin
            fail($sformatf("first access after a ring reset gave %08h, error %b", answer.data, answer.error));
          end
        end
        while (!traffic_done) begin
          probe_random_register();
        end
      end
    join
    check_counters();

    // Ring resets across writes to every counter
    // The reset starts at a random point of a ring cycle of the access, and the node's three
    // registers take turns. Node 0 is cut in every ring cycle. A packet reaches node k one
    // ring cycle after node k-1, so each lane is cut in every other cycle, with the start
    // chosen so that lanes 1, 2, 5 and 6 see the cycles of their own handshake that lanes 0,
    // 3, 4 and 7 miss. The read in the first cycle after the reset must find the old or the
    // written value, never the answer of the cut write (zero), so every counter starts
    // nonzero. An answered write must have been done.
    for (index = 0; index < COUNTERS; index++) begin
      if (counter_value[index] == '0) begin
        counter_value[index] = 32'h0ACE_F000 + 32'(index);
        ring_write(counter_address(index), counter_value[index]);
      end
    end
    access_time(1'b0, counter_address(BEATS), '0, own);
    access_time(1'b0, counter_address(3 * LANES + GATHERS), '0, cycles);
    for (int node = 0; node <= LANES; node++) begin
      int last_cycle = int'(real'((node == 0) ? own : cycles) * core_period / RING_PERIOD) + 1;
      int first_cycle = (node == 0) ? 0 : (node + node / 2) % 2;
      for (int offset = first_cycle; offset <= last_cycle; offset += (node == 0) ? 1 : 2) begin
        ring_answer_t check;

        index = 3 * node + offset % 3;
        written = 32'h0ACE_0000 + 32'(index << 10) + 32'(offset);
        fork
          ring_access(1'b1, counter_address(index), written, 1'b0, answer);
          reset_in_access(ring_requests, (real'(offset) + real'(draw(TEST_STREAM, 1000)) / 1000.0) * RING_PERIOD,
                          1'b0, 1'b1);
        join
        ring_access(1'b0, counter_address(index), '0, 1'b1, check);
        if (check.dropped || check.error) begin
          fail($sformatf("read of %s after a ring reset answered with an error",
                         register_name(counter_address(index))));
        end
        if (!answer.dropped && check.data != written) begin
          fail($sformatf("%s reads %08h after an answered write of %08h", register_name(counter_address(index)),
                         check.data, written));
        end
        if (answer.dropped && check.data != written && check.data != counter_value[index]) begin
          fail($sformatf("%s reads %08h after a dropped write of %08h over %08h",
                         register_name(counter_address(index)), check.data, written, counter_value[index]));
        end
        counter_value[index] = check.data;
      end
    end

    // Writes offered during ring resets
    // Node 0 and lane 0 take all three counters at every offset, the other lanes one counter
    // at each offset in turn.
    for (index = 0; index < COUNTERS; index++) begin
      counter_value[index] = {16'hBB67, 8'(index), 8'(draw(TEST_STREAM, 256))};
      ring_write(counter_address(index), counter_value[index]);
    end
    resets = ring_resets;
    for (int node = 0; node <= LANES; node++) begin
      for (int offset = 1; offset <= int'(RING_RESET_TIME / RING_PERIOD); offset++) begin
        for (int counter = 0; counter < 3; counter++) begin
          if (node < 2 || counter == (node + offset) % 3) begin
            offer_in_ring_reset(3 * node + counter, offset);
          end
        end
      end
    end
    $display("ring_reset: %0d ring resets with a write offered after the assertion cycle", ring_resets - resets);

    // Ring reset on a waiting response, whether data or an error
    waiting_targets[0] = ID_ADDRESS;
    waiting_targets[1] = counter_address(ROWS);
    waiting_targets[2] = 16'h0002;
    for (int round = 0; round < 3; round++) begin
      int requests = ring_requests;
      ring_ready_percent = 0;
      fork
        ring_access(1'b0, waiting_targets[round], '0, 1'b0, answer);
        begin
          wait (ring_requests != requests);
          wait (ring_rsp_valid);
          wait_ring(1 + draw(RING_STREAM, 3));
          pulse_ring_reset(RING_RESET_TIME);
        end
      join
      ring_ready_percent = 70;
      if (!answer.dropped) begin
        fail("a response was taken while ring_rsp_ready was low");
      end
      check_identity();
    end

    check_counters();
    check_identity();
  endtask

  // Both resets together, with a ring access offered in the first cycle after the ring reset
  // ends. When the core reset ends later, the streams' first beats are already waiting, as
  // they are in every core reset, and when both end together the ring access goes to a core
  // register, which may answer with an error while the ring still sees the core reset.
  task automatic both_resets_then_access(input real core_length, input real ring_length);
    ring_answer_t answer;
    logic [15:0] address = (ring_length < core_length) ? ID_ADDRESS : counter_address(STREAM_ERRORS);

    assert_both_resets();
    fork
      release_both_resets($realtime, core_length, ring_length);
      // Polled rather than waited on: the simulator (version 5.046) then missed the next
      // falling edge of ring_rst_n at the asynchronous-clear flops.
      begin
        #(ring_length);
        while (!ring_rst_n) begin
          #0.05;
        end
        ring_access(1'b0, address, '0, 1'b1, answer);
      end
    join
    if (answer.dropped || ((address == ID_ADDRESS) ? (answer.error || answer.data != IDENTITY)
                                                   : (!answer.error && answer.data != '0))) begin
      fail($sformatf("read of %s in the first cycle after both resets gave %08h, error %b", register_name(address),
                     answer.data, answer.error));
    end
  endtask

  task automatic test_both_reset();
    traffic_t traffic = gapped_traffic(10, 80);
    bit traffic_done;
    int point;
    int cycles;
    int last_cycle;
    logic [15:0] targets [2];
    logic [31:0] value;
    ring_answer_t answer;

    // Both resets in mid-traffic
    // The first two rounds read registers all the while. The last two offer a ring access in
    // the first cycle after the resets instead, since a read still waiting then would be
    // offered in that cycle too.
    wait_ring_status(1'b0);
    for (int round = 0; round < 4; round++) begin
      traffic_done = 1'b0;
      point = header_transfers + 1 + draw(TEST_STREAM, header_count * 3 / 4);
      fork
        begin
          play_case(traffic);
          traffic_done = 1'b1;
        end
        begin
          wait (header_transfers >= point);
          #(real'(draw(TEST_STREAM, 1000)) * RING_PERIOD / 100.0);
          case (round)
            0: pulse_both_resets(CORE_RESET_TIME, RING_RESET_TIME);
            1: pulse_both_resets(CORE_RESET_TIME, CORE_RESET_TIME);
            2: both_resets_then_access(CORE_RESET_TIME, RING_RESET_TIME);
            default: both_resets_then_access(CORE_RESET_TIME, CORE_RESET_TIME);
          endcase
        end
        begin
          while (round < 2 && !traffic_done) begin
            probe_random_register();
          end
        end
      join
      check_identity();
      check_counters();
    end

    // Both resets across ring writes
    // Both resets, each at its minimum length, start once in every ring cycle of a write to a
    // core register of node 0 and of lane 7, at a random point of the cycle. The write is
    // answered or dropped, and the register must read zero afterwards.
    targets[0] = counter_address(ROWS);
    targets[1] = counter_address(3 * LANES + DENIED);
    foreach (targets[target]) begin
      access_time(1'b1, targets[target], '0, cycles);
      last_cycle = int'(real'(cycles) * core_period / RING_PERIOD) + 1;
      for (int offset = 0; offset <= last_cycle; offset++) begin
        fork
          ring_access(1'b1, targets[target], 32'h0300_0000 + 32'(offset), 1'b0, answer);
          reset_in_access(ring_requests, (real'(offset) + real'(draw(TEST_STREAM, 1000)) / 1000.0) * RING_PERIOD,
                          1'b1, 1'b1);
        join
        wait_for_readys();
        read_after_core_reset(targets[target], value);
        if (value != '0) begin
          fail($sformatf("%s reads %08h after both resets %0d ring cycles into a write",
                         register_name(targets[target]), value, offset));
        end
      end
      $display("both_reset: both resets in each of %0d ring cycles of a write to %s", last_cycle + 1,
               register_name(targets[target]));
    end
    check_identity();
    check_counters();

    // Full case after the resets
    play_case(traffic);
    check_identity();
    check_counters();
  endtask

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    if (sweep_step < 1) begin
      sweep_step = 1;
    end
    random_state[HEADER_STREAM] = 32'h9E37_79B9 ^ 32'(seed);
    random_state[VALUE_STREAM] = 32'h85EB_CA6B ^ 32'(seed);
    random_state[PANEL_STREAM] = 32'hC2B2_AE35 ^ 32'(seed);
    random_state[RESULT_STREAM] = 32'h27D4_EB2F ^ 32'(seed);
    random_state[RING_STREAM] = 32'h1656_67B1 ^ 32'(seed);
    random_state[TEST_STREAM] = 32'hD3A2_646C ^ 32'(seed);

    case (test_name)
      "workload", "gaps": case_name = "workload";
      "ring", "ring_reset": case_name = "mixed";
      "core_reset", "both_reset": case_name = "long_short";
      "chained": case_name = "specials";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_folder=%s", case_folder));
    load_case(case_name);

    first_reset();
    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "mixed": test_plain(10, 85);
      "panels": test_panels();
      "long_short": test_long_short();
      "specials": test_plain(15, 75);
      "empty_rows": test_plain(15, 75);
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_reset": test_both_reset();
      "chained": test_chained();
      default: fail({"unknown test ", test_name});
    endcase

    if (!failed) begin
      $display("%s: %0d results, %0d value beats, %0d ring accesses, %0d core cycles", test_name, results_received,
               value_transfers, ring_requests, core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
