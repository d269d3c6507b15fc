// Unit testbench of the compaction unit, driven from the model's case files
`timescale 1ns / 1ps

module compaction_tb;

  localparam int MAX_LINES = 1 << 17;
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = 32;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic rst = 1'b1;
  logic port_enable = 1'b0;
  logic nz_tvalid = 1'b0;
  logic nz_tready;
  logic [255:0] nz_tdata = '0;
  logic nz_tlast = 1'b0;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [127:0] hdr_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic out_is_beat;
  logic out_is_end;
  logic [7:0] out_nonzero;
  logic [7:0] out_tail;
  logic [95:0] out_column;
  logic [255:0] out_value;
  logic rowid_valid;
  logic [31:0] rowid_data;
  logic rowid_pop = 1'b0;
  logic stream_error;

  compaction dut (
    .clk          (clk),
    .rst          (rst),
    .port_enable  (port_enable),
    .scan_en      (1'b0),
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

  // Case files
  logic [31:0] meta [6];
  logic [127:0] hdr_mem [MAX_LINES];
  logic [259:0] nz_mem [MAX_LINES];
  logic [371:0] beat_mem [MAX_LINES];
  logic [63:0] res_mem [MAX_LINES];

  string case_name;
  int header_beats;
  int value_beats;
  int results;
  int tokens;
  int nonzeros;
  int valued_panels;

  // Options
  int seed = 1;
  int stalls = 0;
  int reset_mid = 0;
  int min_rate_x100 = 0;
  int drop_last = 0;

  task automatic require(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "FAIL missing file %s", path);
    end
    $fclose(fd);
  endtask

  initial begin
    string dir;
    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "FAIL no +case given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stalls=%d", stalls));
    void'($value$plusargs("reset_mid=%d", reset_mid));
    void'($value$plusargs("min_rate_x100=%d", min_rate_x100));
    void'($value$plusargs("drop_last=%d", drop_last));

    dir = {"tests/cases/", case_name, "/"};
    require({dir, "meta.hex"});
    require({dir, "hdr.hex"});
    require({dir, "nz.hex"});
    require({dir, "beats.hex"});
    require({dir, "res.hex"});
    $readmemh({dir, "meta.hex"}, meta);
    header_beats = int'(meta[0]);
    value_beats = int'(meta[1]);
    results = int'(meta[3]);
    tokens = int'(meta[4]);
    if (header_beats > MAX_LINES || value_beats > MAX_LINES || results > MAX_LINES || tokens > MAX_LINES) begin
      $fatal(1, "FAIL case %s is larger than %0d lines", case_name, MAX_LINES);
    end
    if (tokens == 0) begin
      $fatal(1, "FAIL case %s has no tokens", case_name);
    end
    if (header_beats > 0) begin
      $readmemh({dir, "hdr.hex"}, hdr_mem, 0, header_beats - 1);
    end
    if (value_beats > 0) begin
      $readmemh({dir, "nz.hex"}, nz_mem, 0, value_beats - 1);
    end
    if (results > 0) begin
      $readmemh({dir, "res.hex"}, res_mem, 0, results - 1);
    end
    $readmemh({dir, "beats.hex"}, beat_mem, 0, tokens - 1);

    // Panels with values, each of which gives one stream error when nz_tlast is dropped
    nonzeros = 0;
    valued_panels = 0;
    begin
      bit panel_has_values;
      panel_has_values = 1'b0;
      for (int t = 0; t < tokens; t++) begin
        nonzeros += $countones(beat_mem[t][359:352]);
        panel_has_values = panel_has_values || (beat_mem[t][359:352] != '0);
        if (beat_mem[t][369]) begin
          valued_panels += int'(panel_has_values);
          panel_has_values = 1'b0;
        end
      end
    end
    $display("case %s: %0d header beats, %0d value beats, %0d results, %0d tokens, %0d nonzeros",
             case_name, header_beats, value_beats, results, tokens, nonzeros);
  end

  // Random numbers
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic bit chance(input int percent);
    random_state = next_random(random_state);
    return (random_state % 100) < 32'(percent);
  endfunction

  // Stimulus and checks
  int cycle = 0;
  int hdr_index = 0;
  int nz_index = 0;
  int token_index = 0;
  int row_index = 0;
  int errors = 0;
  int reset_left = RESET_CYCLES;
  int drain_left = DRAIN_CYCLES;
  int enable_off = 0;
  int first_cycle = -1;
  int last_cycle = 0;
  bit reset_done = 1'b0;
  int watchdog;

  always @(posedge clk) begin
    logic [371:0] got;
    logic [371:0] want;
    bit in_reset;
    bit hdr_taken;
    bit nz_taken;
    int span;

    if (cycle == 0) begin
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
      watchdog = 10000 + 40 * (header_beats + value_beats + tokens);
    end
    cycle++;
    if (cycle > watchdog) begin
      $fatal(1, "FAIL watchdog at cycle %0d: %0d of %0d tokens, %0d of %0d row ids, %0d of %0d header beats, %0d of %0d value beats",
             cycle, token_index, tokens, row_index, results, hdr_index, header_beats, nz_index, value_beats);
    end

    in_reset = (reset_left > 0);
    hdr_taken = hdr_valid && hdr_ready;
    nz_taken = nz_tvalid && nz_tready;

    // No transfer while the port is disabled
    if (!port_enable && (hdr_ready || nz_tready)) begin
      $fatal(1, "FAIL ready high while port_enable is low at cycle %0d", cycle);
    end

    if (!in_reset) begin
      if (hdr_taken) begin
        if (first_cycle < 0) begin
          first_cycle = cycle;
        end
        hdr_index++;
      end
      if (nz_taken) begin
        nz_index++;
      end
      if (out_valid && out_ready) begin
        got = {2'b00, out_is_end, out_is_beat, out_tail, out_nonzero, out_column, out_value};
        if (token_index >= tokens) begin
          $fatal(1, "FAIL extra token at cycle %0d: %h", cycle, got);
        end
        want = beat_mem[token_index];
        if (got !== want) begin
          $display("token %0d at cycle %0d", token_index, cycle);
          $display("  got  end %b beat %b tail %b nonzero %b", got[369], got[368], got[367:360], got[359:352]);
          $display("  want end %b beat %b tail %b nonzero %b", want[369], want[368], want[367:360], want[359:352]);
          $display("  got  column %h", got[351:256]);
          $display("  want column %h", want[351:256]);
          $display("  got  value %h", got[255:0]);
          $display("  want value %h", want[255:0]);
          $fatal(1, "FAIL token %0d differs", token_index);
        end
        token_index++;
        last_cycle = cycle;
      end
      if (rowid_pop && rowid_valid) begin
        if (row_index >= results) begin
          $fatal(1, "FAIL extra row id %h at cycle %0d", rowid_data, cycle);
        end
        if (rowid_data !== res_mem[row_index][63:32]) begin
          $fatal(1, "FAIL row id %0d is %h, expected %h", row_index, rowid_data, res_mem[row_index][63:32]);
        end
        row_index++;
      end
      if (stream_error) begin
        if (drop_last == 0) begin
          $fatal(1, "FAIL stream_error at cycle %0d", cycle);
        end
        errors++;
      end
    end

    // Reset, at the start and once half way through the tokens if asked
    if (!reset_done && reset_mid != 0 && !in_reset && 2 * token_index >= tokens) begin
      reset_done = 1'b1;
      reset_left = RESET_CYCLES;
      rst <= 1'b1;
      port_enable <= 1'b0;
      $display("reset at cycle %0d after %0d tokens", cycle, token_index);
    end else if (in_reset) begin
      reset_left--;
      if (reset_left == 0) begin
        rst <= 1'b0;
        port_enable <= 1'b1;
        hdr_index = 0;
        nz_index = 0;
        token_index = 0;
        row_index = 0;
        first_cycle = -1;
        hdr_taken = 1'b0;
        nz_taken = 1'b0;
      end
    end else if (enable_off > 0) begin
      enable_off--;
      port_enable <= (enable_off == 0);
    end else if (stalls != 0 && chance(1)) begin
      enable_off = 1 + int'(random_state[9:8]);
      port_enable <= 1'b0;
    end

    // Header stream
    if (!hdr_valid || hdr_taken || (in_reset && reset_left == 0)) begin
      if (hdr_index < header_beats && (stalls == 0 || chance(70))) begin
        hdr_valid <= 1'b1;
        hdr_data <= hdr_mem[hdr_index];
      end else begin
        hdr_valid <= 1'b0;
      end
    end

    // Value stream
    if (!nz_tvalid || nz_taken || (in_reset && reset_left == 0)) begin
      if (nz_index < value_beats && (stalls == 0 || chance(70))) begin
        nz_tvalid <= 1'b1;
        nz_tdata <= nz_mem[nz_index][255:0];
        nz_tlast <= nz_mem[nz_index][256] && (drop_last == 0);
      end else begin
        nz_tvalid <= 1'b0;
      end
    end

    out_ready <= (stalls == 0) || chance(75);
    rowid_pop <= (stalls == 0) || chance(50);

    // Finish once everything is through and nothing more comes out
    if (!in_reset && token_index == tokens && row_index == results && hdr_index == header_beats && nz_index == value_beats) begin
      drain_left--;
      if (drain_left == 0) begin
        if (out_valid || rowid_valid) begin
          $fatal(1, "FAIL output left over after the last expected token");
        end
        if (drop_last != 0) begin
          $display("%0d stream errors for %0d panels with values", errors, valued_panels);
        end
        if (drop_last != 0 && errors != valued_panels) begin
          $fatal(1, "FAIL %0d stream errors for %0d panels with values", errors, valued_panels);
        end
        span = last_cycle - first_cycle + 1;
        $display("%0d nonzeros in %0d cycles from first header to last token: %0d.%02d per cycle",
                 nonzeros, span, nonzeros / span, (100 * nonzeros / span) % 100);
        if (min_rate_x100 > 0 && 100 * nonzeros < min_rate_x100 * span) begin
          $fatal(1, "FAIL rate below %0d.%02d per cycle", min_rate_x100 / 100, min_rate_x100 % 100);
        end
        $display("PASS");
        $finish;
      end
    end
  end

endmodule
