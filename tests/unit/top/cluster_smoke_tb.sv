// Smoke test of the integrated cluster with small-integer data, whose sums are exact in any order
`timescale 1ns / 1ps

module cluster_smoke_tb;

  localparam int PANEL_COLUMNS = 4096;
  localparam int LOAD_BEATS = 512;
  localparam int MAX_PANELS = 8;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5555 core_clk = !core_clk;
  always #10 ring_clk = !ring_clk;

  // Design under test
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         nz_tvalid = 1'b0;
  logic         nz_tready;
  logic [255:0] nz_tdata = '0;
  logic         nz_tlast = 1'b0;
  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [127:0] hdr_data = '0;
  logic         panel_tvalid = 1'b0;
  logic         panel_tready;
  logic [255:0] panel_tdata = '0;
  logic         panel_tlast = 1'b0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic         ring_req_valid = 1'b0;
  logic         ring_req_ready;
  logic         ring_req_write = 1'b0;
  logic [15:0]  ring_req_addr = '0;
  logic [31:0]  ring_req_wdata = '0;
  logic         ring_rsp_valid;
  logic         ring_rsp_ready = 1'b0;
  logic [31:0]  ring_rsp_rdata;
  logic         ring_rsp_error;
  logic [16:0]  scan_out;

  spmv_cluster dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .nz_tvalid      (nz_tvalid),
    .nz_tready      (nz_tready),
    .nz_tdata       (nz_tdata),
    .nz_tlast       (nz_tlast),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .panel_tvalid   (panel_tvalid),
    .panel_tready   (panel_tready),
    .panel_tdata    (panel_tdata),
    .panel_tlast    (panel_tlast),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_req_valid (ring_req_valid),
    .ring_req_ready (ring_req_ready),
    .ring_req_write (ring_req_write),
    .ring_req_addr  (ring_req_addr),
    .ring_req_wdata (ring_req_wdata),
    .ring_rsp_valid (ring_rsp_valid),
    .ring_rsp_ready (ring_rsp_ready),
    .ring_rsp_rdata (ring_rsp_rdata),
    .ring_rsp_error (ring_rsp_error),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Options
  string test = "smoke";
  int    seed = 1;
  int    gaps = 0;
  int    panels = 6;

  // Stimulus and expected results
  logic [31:0] x_bits [MAX_PANELS][PANEL_COLUMNS];
  int          x_int [MAX_PANELS][PANEL_COLUMNS];
  logic [63:0] headers [$];
  logic [31:0] values [MAX_PANELS][$];
  logic [63:0] expected [$];
  int          nonzeros = 0;

  function automatic logic [31:0] fp32_of(input int value, input bit negative);
    logic [31:0] magnitude;
    int          exponent;
    if (value == 0) begin
      return {negative, 31'd0};
    end
    magnitude = (value < 0) ? 32'(-value) : 32'(value);
    exponent = 31;
    while (!magnitude[exponent]) begin
      exponent--;
    end
    return {value < 0, 8'(127 + exponent), 23'(magnitude << (23 - exponent))};
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  // Row kinds: 0 short, 1 long, 2 all masks empty, 3 workload (blocks of four or more)
  task automatic make_row(input int panel, input int kind, input logic [31:0] row_id);
    int   blocks;
    int   sum;
    bit   all_negative_zero;
    int   count;
    bit   used [256];
    logic [63:0] header;

    blocks = (kind == 1) ? pick(3, 8) : (kind == 3) ? pick(1, 4) : pick(1, 3);
    sum = 0;
    count = 0;
    all_negative_zero = 1'b1;
    for (int b = 0; b < 256; b++) begin
      used[b] = 1'b0;
    end
    for (int h = 0; h < blocks || (kind == 3 && count < 8); h++) begin
      int          block;
      logic [15:0] mask;
      block = pick(0, 255);
      while (used[block]) begin
        block = pick(0, 255);
      end
      used[block] = 1'b1;
      mask = 16'($urandom);
      if (kind == 0) begin
        mask = mask & 16'($urandom) & 16'($urandom);
      end else if (kind == 2) begin
        mask = '0;
      end else if (kind == 3) begin
        while ($countones(mask) < 4) begin
          mask = mask | (16'd1 << pick(0, 15));
        end
      end
      for (int i = 0; i < 16; i++) begin
        if (mask[i]) begin
          int column;
          int value;
          bit negative;
          column = 16 * block + i;
          value = pick(-9, 9);
          negative = value < 0 || (value == 0 && pick(0, 1) == 1);
          values[panel].push_back(fp32_of(value, negative));
          sum += value * x_int[panel][column];
          if (value * x_int[panel][column] != 0
              || !(negative ^ x_bits[panel][column][31])) begin
            all_negative_zero = 1'b0;
          end
          count++;
        end
      end
      header = '0;
      header[31:0] = row_id;
      header[39:32] = 8'(block);
      header[55:40] = mask;
      header[58] = 1'b1;
      headers.push_back(header);
    end
    headers[headers.size() - 1][56] = 1'b1;
    nonzeros += count;
    if (count == 0) begin
      expected.push_back({row_id, 32'h0000_0000});
    end else if (sum == 0) begin
      expected.push_back({row_id, all_negative_zero ? 32'h8000_0000 : 32'h0000_0000});
    end else begin
      expected.push_back({row_id, fp32_of(sum, 1'b0)});
    end
  endtask

  task automatic make_panel(input int panel, input logic [31:0] first_row);
    int rows;
    for (int c = 0; c < PANEL_COLUMNS; c++) begin
      int value;
      bit negative;
      value = pick(-7, 7);
      negative = value < 0 || (value == 0 && pick(0, 1) == 1);
      x_int[panel][c] = value;
      x_bits[panel][c] = fp32_of(value, negative);
    end
    if (test == "workload") begin
      rows = 400;
    end else if (panel == 2) begin
      rows = 0;
    end else if (panel == 3) begin
      rows = pick(1, 4);
    end else begin
      rows = pick(5, 40);
    end
    for (int r = 0; r < rows; r++) begin
      int kind;
      if (test == "workload") begin
        kind = 3;
      end else if (panel == 3) begin
        kind = 2;
      end else begin
        kind = pick(0, 5);
        kind = (kind >= 3) ? 0 : kind;
      end
      make_row(panel, kind, first_row + 32'(r));
    end
    headers.push_back(64'h0600_0000_0000_0000);
  endtask

  // Drivers
  int   panel_first_cycle [MAX_PANELS];
  int   last_value_cycle = 0;
  int   cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Stimulus changes at the falling edge, because the simulator runs these assignments as
  // blocking ones and a change at the rising edge would race the design. Readys come from
  // flops, so the value seen at the falling edge holds until the transfer edge.
  task automatic wait_transfer(ref logic ready);
    bit taken;
    do begin
      taken = ready;
      @(negedge core_clk);
    end while (!taken);
  endtask

  task automatic random_gap(ref logic valid);
    while (gaps != 0 && pick(0, 3) == 0) begin
      valid = 1'b0;
      @(negedge core_clk);
    end
  endtask

  task automatic drive_headers();
    int index;
    index = 0;
    while (index < headers.size()) begin
      logic [127:0] beat;
      int           take;
      random_gap(hdr_valid);
      beat = '0;
      take = (gaps != 0) ? pick(0, 2) : 2;
      if (take == 2 && index + 1 < headers.size()) begin
        beat = {headers[index + 1], headers[index]};
        index += 2;
      end else if (take >= 1) begin
        if (pick(0, 1) == 1) begin
          beat[127:64] = headers[index];
        end else begin
          beat[63:0] = headers[index];
        end
        index += 1;
      end
      hdr_valid = 1'b1;
      hdr_data = beat;
      wait_transfer(hdr_ready);
    end
    hdr_valid = 1'b0;
  endtask

  task automatic drive_values();
    for (int p = 0; p < panels; p++) begin
      for (int start = 0; start < values[p].size(); start += 8) begin
        logic [255:0] beat;
        beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int i = 0; i < 8 && start + i < values[p].size(); i++) begin
          beat[32 * i +: 32] = values[p][start + i];
        end
        random_gap(nz_tvalid);
        nz_tvalid = 1'b1;
        nz_tdata = beat;
        nz_tlast = (start + 8 >= values[p].size());
        wait_transfer(nz_tready);
        if (start == 0) begin
          panel_first_cycle[p] = cycle;
        end
        last_value_cycle = cycle;
      end
    end
    nz_tvalid = 1'b0;
  endtask

  task automatic drive_panels();
    for (int p = 0; p < panels; p++) begin
      for (int j = 0; j < LOAD_BEATS; j++) begin
        logic [255:0] beat;
        for (int i = 0; i < 8; i++) begin
          beat[32 * i +: 32] = x_bits[p][8 * j + i];
        end
        random_gap(panel_tvalid);
        panel_tvalid = 1'b1;
        panel_tdata = beat;
        panel_tlast = (j == LOAD_BEATS - 1);
        wait_transfer(panel_tready);
      end
    end
    panel_tvalid = 1'b0;
  endtask

  // Result check
  int received = 0;
  int errors = 0;

  // With gaps the result port also stops for long stretches, so the credits run out
  int hold = 0;

  always @(negedge core_clk) begin
    if (gaps != 0 && hold == 0 && pick(0, 299) == 0) begin
      hold = pick(50, 300);
    end
    if (hold != 0) begin
      hold--;
    end
    res_ready = (gaps == 0) || (hold == 0 && pick(0, 2) != 0);
    if (res_valid && res_ready) begin
      if (received >= expected.size()) begin
        $display("BENCH FAIL extra result %h", res_data);
        errors++;
      end else if (res_data !== expected[received]) begin
        $display("BENCH FAIL result %0d: got %h want %h", received, res_data, expected[received]);
        errors++;
      end
      received++;
    end
  end

  // Ring access
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] rdata, output logic error);
    bit taken;
    @(negedge ring_clk);
    ring_req_valid = 1'b1;
    ring_req_write = write;
    ring_req_addr = address;
    ring_req_wdata = data;
    do begin
      taken = ring_req_ready;
      @(negedge ring_clk);
    end while (!taken);
    ring_req_valid = 1'b0;
    ring_rsp_ready = 1'b1;
    do begin
      taken = ring_rsp_valid;
      rdata = ring_rsp_rdata;
      error = ring_rsp_error;
      @(negedge ring_clk);
    end while (!taken);
    ring_rsp_ready = 1'b0;
  endtask

  // Sequence
  initial begin
    logic [31:0] rdata;
    logic        error;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gaps));
    void'($urandom(32'(seed)));
    if (test == "workload") begin
      panels = 3;
    end

    for (int p = 0; p < panels; p++) begin
      make_panel(p, 32'h1000 * 32'(p + 1));
    end
    $display("%0d panels, %0d rows, %0d nonzeros, %0d header entries",
             panels, expected.size(), nonzeros, headers.size());

    #200;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);

    fork
      drive_headers();
      drive_values();
      drive_panels();
    join

    while (received < expected.size()) begin
      @(negedge core_clk);
    end
    repeat (50) @(negedge core_clk);

    // Rate after the first panel, whose start waits for its load
    if (test == "workload") begin
      int counted;
      int cycles;
      counted = 0;
      for (int p = 1; p < panels; p++) begin
        counted += values[p].size();
      end
      cycles = last_value_cycle - panel_first_cycle[1] + 1;
      $display("rate %0d nonzeros in %0d cycles: %0.2f per cycle", counted, cycles,
               real'(counted) / real'(cycles));
      if (counted < 6 * cycles) begin
        $display("BENCH FAIL rate below 6 nonzeros per cycle");
        errors++;
      end
    end

    ring_access(1'b0, 16'h0011, '0, rdata, error);
    if (error || rdata != 32'(expected.size())) begin
      $display("BENCH FAIL ROWS reads %0d error %0d, want %0d", rdata, error, expected.size());
      errors++;
    end
    ring_access(1'b0, 16'h0012, '0, rdata, error);
    if (error || rdata != 0) begin
      $display("BENCH FAIL STREAM_ERRORS reads %0d error %0d", rdata, error);
      errors++;
    end
    ring_access(1'b1, 16'h0010, 32'd77, rdata, error);
    ring_access(1'b0, 16'h0010, '0, rdata, error);
    if (error || rdata != 32'd77) begin
      $display("BENCH FAIL BEATS write then read gives %0d error %0d", rdata, error);
      errors++;
    end
    ring_access(1'b0, 16'h0013, '0, rdata, error);
    if (!error) begin
      $display("BENCH FAIL register 0x13 answered without error");
      errors++;
    end

    if (errors == 0 && received == expected.size()) begin
      $display("%0d results checked", received);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("BENCH FAIL watchdog: %0d of %0d results", received, expected.size());
    $finish;
  end

endmodule
