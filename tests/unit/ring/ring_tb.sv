// Unit testbench of the register ring with the reset controller and eight lane nodes
`timescale 1ns / 1ps

// Random delays here may come out as zero, which is harmless.
/* verilator lint_off ZERODLY */

module ring_tb;

  import spmv_pkg::*;

  localparam int BANKS = 9;
  localparam realtime RING_HALF = 10.0;
  localparam realtime CORE_PERIOD = 1.111;
  localparam realtime CORE_RESET_MIN = 160.0;
  localparam realtime RING_RESET_MIN = 80.0;
  localparam int TIMEOUT = 400;
  localparam logic [31:0] READ_ONLY_BASE = 32'h0000_0100;

  // Clocks with random phase
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    #($urandom_range(0, 19999) / 1000.0);
    forever begin
      #(RING_HALF) ring_clk = ~ring_clk;
    end
  end

  initial begin
    #($urandom_range(0, 1110) / 1000.0);
    forever begin
      #0.555 core_clk = 1'b1;
      #0.556 core_clk = 1'b0;
    end
  end

  // Resets
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic [2:0] core_port_enable;
  logic ring_port_enable;
  logic core_rst_top;
  logic [7:0] core_rst_lane;
  logic ring_rst_top;
  logic [7:0] ring_rst_lane;

  reset_ctrl u_reset (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_mode       (scan_mode),
    .core_port_enable(core_port_enable),
    .ring_port_enable(ring_port_enable),
    .core_rst_top    (core_rst_top),
    .core_rst_lane   (core_rst_lane),
    .ring_rst_top    (ring_rst_top),
    .ring_rst_lane   (ring_rst_lane)
  );

  // Request port
  logic ring_req_valid = 1'b0;
  logic ring_req_ready;
  logic ring_req_write = 1'b0;
  logic [15:0] ring_req_addr = '0;
  logic [31:0] ring_req_wdata = '0;
  logic ring_rsp_valid;
  logic ring_rsp_ready = 1'b0;
  logic [31:0] ring_rsp_rdata;
  logic ring_rsp_error;

  // Ring and register banks; bank 0 belongs to the master, bank k+1 to lane k
  logic ring_valid [BANKS];
  logic [RING_BITS-1:0] ring_data [BANKS];
  logic bank_rst [BANKS];
  logic creg_strobe [BANKS];
  logic creg_write [BANKS];
  logic [7:0] creg_addr [BANKS];
  logic [31:0] creg_wdata [BANKS];
  logic [31:0] creg_rdata [BANKS];
  logic creg_error [BANKS];
  logic [31:0] bank [BANKS][3];

  ring_master u_master (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst_top),
    .ring_port_enable(ring_port_enable),
    .core_clk        (core_clk),
    .core_rst        (core_rst_top),
    .ring_req_valid  (ring_req_valid),
    .ring_req_ready  (ring_req_ready),
    .ring_req_write  (ring_req_write),
    .ring_req_addr   (ring_req_addr),
    .ring_req_wdata  (ring_req_wdata),
    .ring_rsp_valid  (ring_rsp_valid),
    .ring_rsp_ready  (ring_rsp_ready),
    .ring_rsp_rdata  (ring_rsp_rdata),
    .ring_rsp_error  (ring_rsp_error),
    .ring_out_valid  (ring_valid[0]),
    .ring_out_data   (ring_data[0]),
    .ring_in_valid   (ring_valid[8]),
    .ring_in_data    (ring_data[8]),
    .creg_strobe     (creg_strobe[0]),
    .creg_write      (creg_write[0]),
    .creg_addr       (creg_addr[0]),
    .creg_wdata      (creg_wdata[0]),
    .creg_rdata      (creg_rdata[0]),
    .creg_error      (creg_error[0])
  );

  assign bank_rst[0] = core_rst_top;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    ring_node u_node (
      .ring_clk      (ring_clk),
      .ring_rst      (ring_rst_lane[lane]),
      .core_clk      (core_clk),
      .core_rst      (core_rst_lane[lane]),
      .node_id       (8'(lane + 1)),
      .ring_in_valid (ring_valid[lane]),
      .ring_in_data  (ring_data[lane]),
      .ring_out_valid(ring_valid[lane+1]),
      .ring_out_data (ring_data[lane+1]),
      .creg_strobe   (creg_strobe[lane+1]),
      .creg_write    (creg_write[lane+1]),
      .creg_addr     (creg_addr[lane+1]),
      .creg_wdata    (creg_wdata[lane+1]),
      .creg_rdata    (creg_rdata[lane+1]),
      .creg_error    (creg_error[lane+1])
    );

    assign bank_rst[lane+1] = core_rst_lane[lane];
  end

  // Expected request, strobe record and reset times
  int errors = 0;
  bit armed = 1'b0;
  bit request_open = 1'b0;
  int expected_bank = -1;
  bit expected_write;
  logic [7:0] expected_register;
  logic [31:0] expected_wdata;
  int strobe_count;
  realtime strobe_time;
  logic [31:0] strobe_rdata;
  bit strobe_error;
  realtime reset_rise [BANKS];
  realtime reset_fall [BANKS];
  bit awaiting_response = 1'b0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  function automatic void note_strobe(int index, bit write, logic [7:0] register_number,
                                      logic [31:0] wdata, logic [31:0] rdata, bit error);
    if (!armed) begin
      return;
    end
    if (!request_open || index != expected_bank || write != expected_write ||
        register_number != expected_register || (write && wdata != expected_wdata)) begin
      fail($sformatf("stray strobe at bank %0d: write %0d reg %02h data %08h", index, write,
                     register_number, wdata));
    end
    strobe_count++;
    strobe_time = $realtime;
    strobe_rdata = rdata;
    strobe_error = error;
  endfunction

  // Core-side register banks: 0x10 to 0x12 read and write, 0x13 read only
  for (genvar index = 0; index < BANKS; index++) begin : g_bank
    wire known = creg_addr[index] >= 8'h10 && creg_addr[index] <= 8'h13;
    wire read_only = creg_addr[index] == 8'h13;
    wire [1:0] slot = creg_addr[index][1:0];

    assign creg_error[index] = !known || (read_only && creg_write[index]);
    assign creg_rdata[index] = !known ? 32'd0 : read_only ? READ_ONLY_BASE + index : bank[index][slot];

    always @(posedge core_clk) begin
      if (bank_rst[index]) begin
        bank[index][0] <= '0;
        bank[index][1] <= '0;
        bank[index][2] <= '0;
      end else if (creg_strobe[index] && creg_write[index] && !creg_error[index]) begin
        bank[index][slot] <= creg_wdata[index];
      end
    end

    always @(posedge core_clk) begin
      if (creg_strobe[index]) begin
        if (bank_rst[index]) begin
          fail($sformatf("strobe at bank %0d while its core domain is in reset", index));
        end
        note_strobe(index, creg_write[index], creg_addr[index], creg_wdata[index],
                    creg_rdata[index], creg_error[index]);
      end
    end
  end

  // First core edge at which each bank is in reset, and first one out of it
  logic bank_rst_last [BANKS];

  always @(posedge core_clk) begin
    for (int index = 0; index < BANKS; index++) begin
      if (bank_rst[index] && !bank_rst_last[index]) begin
        reset_rise[index] = $realtime;
      end
      if (!bank_rst[index] && bank_rst_last[index]) begin
        reset_fall[index] = $realtime;
      end
      bank_rst_last[index] = bank_rst[index];
    end
  end

  // Port rules, checked between edges
  bit held;
  logic [32:0] held_response;

  always @(negedge ring_clk) begin
    if (!ring_rst_n && (ring_req_ready || ring_rsp_valid)) begin
      fail("ring port handshake offered while the ring reset is asserted");
    end
    if (!scan_mode && (ring_rst_top || (|ring_rst_lane)) && ring_req_ready) begin
      fail("request ready before every ring reset pipeline has released");
    end
    if (ring_rsp_valid && !awaiting_response) begin
      fail("response without an accepted request");
    end
    if (held && ring_port_enable && (!ring_rsp_valid || {ring_rsp_error, ring_rsp_rdata} != held_response)) begin
      fail("response changed before it was taken");
    end
  end

  always @(posedge ring_clk) begin
    held <= ring_rsp_valid && !ring_rsp_ready;
    held_response <= {ring_rsp_error, ring_rsp_rdata};
  end

  // Reset controller: equal pipelines, and port enables that drop with the port reset
  always @(posedge core_clk) begin
    if (armed && core_rst_lane != {8{core_rst_top}}) begin
      fail("core reset pipelines disagree");
    end
  end

  always @(posedge ring_clk) begin
    if (armed && ring_rst_lane != {8{ring_rst_top}}) begin
      fail("ring reset pipelines disagree");
    end
  end

  always @(negedge core_rst_n) begin
    #0.001;
    if (core_port_enable != 3'b000) begin
      fail("a core port enable did not drop with the core reset");
    end
  end

  always @(negedge ring_rst_n) begin
    #0.001;
    if (ring_port_enable) begin
      fail("ring port enable did not drop with the ring reset");
    end
  end

  // Internal events counted to show that the sweeps reach every path
  int aborts [BANKS];
  int master_refusals;

  initial begin
    master_refusals = 0;
    for (int index = 0; index < BANKS; index++) begin
      aborts[index] = 0;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_count
    always @(posedge ring_clk) begin
      if (g_lane[lane].u_node.u_bridge.done && g_lane[lane].u_node.u_bridge.aborted) begin
        aborts[lane+1] <= aborts[lane+1] + 1;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (u_master.u_bridge.done && u_master.u_bridge.aborted) begin
      aborts[0] <= aborts[0] + 1;
    end
    if (u_master.answer_now && u_master.core_in_reset) begin
      master_refusals <= master_refusals + 1;
    end
  end

  // Access through the request and response ports. Inputs change on the falling ring edge and
  // are sampled on the rising one. A ring reset drops the access and sets dropped.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output bit error, output logic [31:0] rdata, output bit dropped);
    int waited;

    @(negedge ring_clk);
    request_open = 1'b1;
    expected_bank = int'(addr[15:8]) < BANKS ? int'(addr[15:8]) : -1;
    expected_write = write;
    expected_register = addr[7:0];
    expected_wdata = wdata;
    strobe_count = 0;
    dropped = 1'b0;
    error = 1'b0;
    rdata = '0;
    ring_req_valid = 1'b1;
    ring_req_write = write;
    ring_req_addr = addr;
    ring_req_wdata = wdata;
    ring_rsp_ready = 1'b0;

    // Request
    waited = 0;
    forever begin
      @(posedge ring_clk);
      if (ring_req_ready && ring_req_valid) begin
        break;
      end
      if (!ring_rst_n) begin
        dropped = 1'b1;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        $fatal(1, "RING TB FAIL: request %04h never accepted", addr);
      end
    end
    awaiting_response = !dropped;
    @(negedge ring_clk);
    ring_req_valid = 1'b0;
    if (dropped) begin
      return;
    end

    // Response, taken with random back pressure
    waited = 0;
    forever begin
      ring_rsp_ready = 1'($urandom_range(0, 3) != 0);
      @(posedge ring_clk);
      if (ring_rsp_valid && ring_rsp_ready) begin
        break;
      end
      if (!ring_rst_n) begin
        dropped = 1'b1;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        $fatal(1, "RING TB FAIL: no response to %04h", addr);
      end
      @(negedge ring_clk);
    end
    awaiting_response = 1'b0;

    if (!dropped) begin
      request_open = 1'b0;
      error = ring_rsp_error;
      rdata = ring_rsp_rdata;
      if (error && rdata != 0) begin
        fail($sformatf("error response to %04h with read data %08h", addr, rdata));
      end
    end
    @(negedge ring_clk);
    ring_rsp_ready = 1'b0;
  endtask

  // The answer without any reset
  function automatic void expect_answer(bit write, logic [15:0] addr, bit in_reset,
                                        output bit error, output logic [31:0] rdata);
    logic [7:0] node = addr[15:8];
    logic [7:0] register_number = addr[7:0];

    error = 1'b1;
    rdata = '0;
    if (node == 8'h00 && register_number == REG_ID) begin
      error = write;
      rdata = write ? 32'd0 : CLUSTER_ID;
    end else if (node == 8'h00 && register_number == REG_RING_STATUS) begin
      error = write;
      rdata = write ? 32'd0 : {31'd0, in_reset};
    end else if (int'(node) < BANKS && register_number >= 8'h10 && register_number <= 8'h12) begin
      error = 1'b0;
      rdata = write ? 32'd0 : bank[int'(node)][register_number[1:0]];
    end else if (int'(node) < BANKS && register_number == 8'h13) begin
      error = write;
      rdata = write ? 32'd0 : READ_ONLY_BASE + 32'(node);
    end
  endfunction

  // Node 0 sends every register but its two ring registers to its core bank
  function automatic bit core_register(logic [15:0] addr);
    return int'(addr[15:8]) < BANKS && !(addr[15:8] == 8'h00 && addr[7:0] <= REG_RING_STATUS);
  endfunction

  // Plain access with an exact answer
  task automatic check_access(bit write, logic [15:0] addr, logic [31:0] wdata);
    bit error;
    logic [31:0] rdata;
    bit dropped;
    bit expected_error;
    logic [31:0] expected_rdata;

    expect_answer(write, addr, 1'b0, expected_error, expected_rdata);
    access(write, addr, wdata, error, rdata, dropped);
    if (error != expected_error || rdata != expected_rdata) begin
      fail($sformatf("%s %04h: answer %0d %08h, expected %0d %08h", write ? "write" : "read",
                     addr, error, rdata, expected_error, expected_rdata));
    end
    if (core_register(addr) && strobe_count != 1) begin
      fail($sformatf("%04h: %0d strobes", addr, strobe_count));
    end
    if (!core_register(addr) && strobe_count != 0) begin
      fail($sformatf("%04h: strobe for a register outside the banks", addr));
    end
    if (write && !expected_error && bank[int'(addr[15:8])][addr[1:0]] != wdata) begin
      fail($sformatf("write %04h not performed", addr));
    end
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_core_release();
    while (core_rst_top || (|core_rst_lane)) begin
      @(posedge core_clk);
    end
    ring_cycles(4);
  endtask

  task automatic wait_ring_release();
    while (ring_rst_top || (|ring_rst_lane)) begin
      @(posedge ring_clk);
    end
    ring_cycles(2);
  endtask

  function automatic logic [15:0] random_core_address();
    return {8'($urandom_range(0, BANKS - 1)), 8'h10 + 8'($urandom_range(0, 2))};
  endfunction

  function automatic logic [31:0] random_data();
    return $urandom() | 32'h1;
  endfunction

  // Core reset of minimum length at a chosen point of an access
  int core_sweep_ok = 0;
  int core_sweep_error = 0;

  task automatic core_reset_during(bit write, logic [15:0] addr, realtime offset);
    logic [31:0] preload = random_data();
    logic [31:0] wdata = random_data();
    int index = int'(addr[15:8]);
    bit error;
    logic [31:0] rdata;
    bit dropped;
    realtime start;

    check_access(1'b1, addr, preload);
    ring_cycles($urandom_range(0, 2));
    start = $realtime;

    fork
      access(write, addr, wdata, error, rdata, dropped);
      begin
        #(offset);
        core_rst_n = 1'b0;
        #(CORE_RESET_MIN);
        core_rst_n = 1'b1;
      end
    join
    wait_core_release();

    if (strobe_count > 1) begin
      fail($sformatf("%04h: %0d strobes around a core reset", addr, strobe_count));
    end

    if (error) begin
      core_sweep_error++;
      if (strobe_count == 1 && strobe_time >= reset_rise[index]) begin
        fail($sformatf("%04h answered with an error but performed after the core reset", addr));
      end
      if (bank[index][addr[1:0]] != 0) begin
        fail($sformatf("write %04h answered with an error changed the register", addr));
      end
    end else begin
      core_sweep_ok++;
      if (strobe_count != 1 || strobe_error) begin
        fail($sformatf("%04h completed without a single good strobe", addr));
      end else if (strobe_time >= reset_fall[index]) begin
        if (!write && (rdata != 0 || strobe_rdata != 0)) begin
          fail($sformatf("read %04h after the core reset gave %08h", addr, rdata));
        end
        if (write && bank[index][addr[1:0]] != wdata) begin
          fail($sformatf("write %04h after the core reset was lost", addr));
        end
      end else if (!write && (rdata != preload || strobe_rdata != preload)) begin
        fail($sformatf("read %04h before the core reset gave %08h, expected %08h", addr, rdata,
                       preload));
      end
      if (write && rdata != 0) begin
        fail($sformatf("write %04h returned read data", addr));
      end
    end

    // Every other core register was cleared
    for (int bank_index = 0; bank_index < BANKS; bank_index++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (!(bank_index == index && slot == int'(addr[1:0])) && bank[bank_index][slot] != 0) begin
          fail($sformatf("bank %0d register %0d survived the core reset", bank_index, slot));
        end
      end
    end
    if (start > reset_rise[index]) begin
      fail("core reset did not reach the bank");
    end
  endtask

  // Ring reset of minimum length at a chosen point of an access, then an access in the first
  // cycle after the ring domain leaves reset
  int ring_sweep_dropped = 0;

  task automatic ring_reset_during(bit write, logic [15:0] addr, realtime offset, bit with_core);
    logic [31:0] preload = random_data();
    logic [31:0] wdata = random_data();
    logic [31:0] snapshot [BANKS][3];
    int index = int'(addr[15:8]);
    bit error;
    logic [31:0] rdata;
    bit dropped;
    int waited;

    check_access(1'b1, addr, preload);
    ring_cycles($urandom_range(0, 2));

    fork
      access(write, addr, wdata, error, rdata, dropped);
      begin
        #(offset);
        snapshot = bank;
        ring_rst_n = 1'b0;
        if (with_core) begin
          core_rst_n = 1'b0;
        end
        #(RING_RESET_MIN);
        ring_rst_n = 1'b1;
        if (with_core) begin
          #(CORE_RESET_MIN - RING_RESET_MIN);
          core_rst_n = 1'b1;
        end
      end
    join

    if (dropped) begin
      ring_sweep_dropped++;
    end else if (!with_core && (error || (!write && rdata != preload))) begin
      fail($sformatf("%04h finished before the ring reset with %0d %08h", addr, error, rdata));
    end

    // The dropped access may still strobe until the ring domain is held in reset.
    while (!ring_rst_top) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);

    // A request presented before the ring domain leaves reset is taken in the first cycle
    @(negedge ring_clk);
    request_open = 1'b1;
    expected_bank = -1;
    strobe_count = 0;
    ring_req_valid = 1'b1;
    ring_req_write = 1'b0;
    ring_req_addr = {8'h00, REG_ID};
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
      if (waited > TIMEOUT) begin
        $fatal(1, "RING TB FAIL: ring reset never released");
      end
    end while (ring_rst_top);
    @(posedge ring_clk);
    if (!ring_req_ready) begin
      fail("request not taken in the first cycle after the ring reset");
    end
    while (!ring_req_ready) begin
      @(posedge ring_clk);
    end
    awaiting_response = 1'b1;
    @(negedge ring_clk);
    ring_req_valid = 1'b0;
    ring_rsp_ready = 1'b1;
    do begin
      @(posedge ring_clk);
    end while (!ring_rsp_valid);
    awaiting_response = 1'b0;
    request_open = 1'b0;
    if (ring_rsp_error || ring_rsp_rdata != CLUSTER_ID) begin
      fail("identity read after the ring reset failed");
    end
    @(negedge ring_clk);
    ring_rsp_ready = 1'b0;

    if (with_core) begin
      wait_core_release();
      for (int bank_index = 0; bank_index < BANKS; bank_index++) begin
        for (int slot = 0; slot < 3; slot++) begin
          if (bank[bank_index][slot] != 0) begin
            fail($sformatf("bank %0d register %0d survived both resets", bank_index, slot));
          end
        end
      end
    end else begin
      for (int bank_index = 0; bank_index < BANKS; bank_index++) begin
        for (int slot = 0; slot < 3; slot++) begin
          if (bank_index == index && slot == int'(addr[1:0]) && write) begin
            if (bank[bank_index][slot] != snapshot[bank_index][slot] && bank[bank_index][slot] != wdata) begin
              fail($sformatf("register in flight %04h holds %08h", addr, bank[bank_index][slot]));
            end
          end else if (bank[bank_index][slot] != snapshot[bank_index][slot]) begin
            fail($sformatf("bank %0d register %0d changed in a ring reset", bank_index, slot));
          end
        end
      end
      check_access(1'b0, addr, '0);
    end
  endtask

  // Core register access in each of the first ring cycles after a core reset
  task automatic access_after_core_reset(int delay);
    logic [15:0] addr = random_core_address();
    logic [31:0] wdata = random_data();
    int index = int'(addr[15:8]);
    bit write = 1'($urandom_range(0, 1));
    bit error;
    logic [31:0] rdata;
    bit dropped;

    check_access(1'b1, addr, random_data());
    core_rst_n = 1'b0;
    #(CORE_RESET_MIN + $urandom_range(0, 19999) / 1000.0);
    core_rst_n = 1'b1;
    ring_cycles(delay);
    access(write, addr, wdata, error, rdata, dropped);
    wait_core_release();
    if (error) begin
      if (bank[index][addr[1:0]] != 0 || strobe_count != 0) begin
        fail($sformatf("%04h answered with an error just after a core reset but performed", addr));
      end
    end else if (write && bank[index][addr[1:0]] != wdata) begin
      fail($sformatf("write %04h just after a core reset lost", addr));
    end else if (!write && rdata != 0) begin
      fail($sformatf("read %04h just after a core reset gave %08h", addr, rdata));
    end
    check_access(1'b0, addr, '0);
  endtask

  // Measure one access in ring cycles
  task automatic measure(logic [15:0] addr, output int cycles);
    realtime start = $realtime;

    check_access(1'b0, addr, '0);
    cycles = int'(($realtime - start) / (2.0 * RING_HALF)) + 1;
    $display("read of %04h takes %0d ring cycles", addr, cycles);
  endtask

  initial begin
    bit error;
    logic [31:0] rdata;
    bit dropped;
    int cycles;
    logic [15:0] targets [4];

    // Power up with both resets asserted
    #(CORE_RESET_MIN + RING_RESET_MIN);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ring_release();
    wait_core_release();
    armed = 1'b1;

    // Every register of every node, read and write
    for (int node = 0; node < BANKS; node++) begin
      for (int register_number = 16; register_number < 20; register_number++) begin
        check_access(1'b1, {8'(node), 8'(register_number)}, random_data());
        check_access(1'b0, {8'(node), 8'(register_number)}, '0);
      end
    end
    check_access(1'b0, {8'h00, REG_ID}, '0);
    check_access(1'b0, {8'h00, REG_RING_STATUS}, '0);

    // Read-only and unknown registers, unknown nodes
    check_access(1'b1, {8'h00, REG_ID}, random_data());
    check_access(1'b1, {8'h00, REG_RING_STATUS}, random_data());
    for (int node = 0; node < BANKS; node++) begin
      check_access(1'b0, {8'(node), 8'h14}, '0);
      check_access(1'b1, {8'(node), 8'hFF}, random_data());
      check_access(1'b1, {8'(node), 8'h0F}, random_data());
    end
    check_access(1'b0, 16'h0902, '0);
    check_access(1'b1, 16'h0910, random_data());
    check_access(1'b0, 16'h8010, '0);
    check_access(1'b0, 16'hFF10, '0);

    // Random traffic
    repeat (300) begin
      logic [15:0] addr;
      case ($urandom_range(0, 7))
        0: addr = {8'h00, 8'($urandom_range(0, 1))};
        1: addr = {8'($urandom_range(9, 255)), 8'($urandom())};
        2: addr = {8'($urandom_range(0, 8)), 8'($urandom())};
        default: addr = random_core_address();
      endcase
      check_access(1'($urandom_range(0, 1)), addr, random_data());
    end

    // A long core reset alone: core registers refused, ring registers answer
    core_rst_n = 1'b0;
    ring_cycles(6);
    for (int node = 0; node < BANKS; node++) begin
      access(1'($urandom_range(0, 1)), {8'(node), 8'h10}, random_data(), error, rdata, dropped);
      if (!error) begin
        fail($sformatf("node %0d answered during a core reset", node));
      end
    end
    check_access(1'b0, {8'h00, REG_ID}, '0);
    access(1'b0, {8'h00, REG_RING_STATUS}, '0, error, rdata, dropped);
    if (error || rdata != 32'd1) begin
      fail("ring status does not show the core reset");
    end
    core_rst_n = 1'b1;
    wait_core_release();
    check_access(1'b0, {8'h00, REG_RING_STATUS}, '0);

    // Core reset of minimum length swept over accesses in steps of one core cycle
    targets[0] = 16'h0010;
    targets[1] = 16'h0111;
    targets[2] = 16'h0512;
    targets[3] = 16'h0810;
    for (int target = 0; target < 4; target++) begin
      measure(targets[target], cycles);
      for (int write = 0; write < 2; write++) begin
        for (realtime offset = 0.0; offset < (cycles + 2) * 2.0 * RING_HALF; offset += CORE_PERIOD) begin
          core_reset_during(1'(write), targets[target], offset);
        end
      end
    end

    // Ring reset alone, and both together, in steps of a quarter ring cycle
    for (int target = 0; target < 4; target++) begin
      measure(targets[target], cycles);
      for (int write = 0; write < 2; write++) begin
        for (realtime offset = 0.0; offset < (cycles + 2) * 2.0 * RING_HALF; offset += RING_HALF / 2.0) begin
          ring_reset_during(1'(write), targets[target], offset + $urandom_range(0, 4999) / 1000.0, 1'b0);
          ring_reset_during(1'(write), targets[target], offset + $urandom_range(0, 4999) / 1000.0, 1'b1);
        end
      end
    end

    // Core register accesses in each of the first ring cycles after a core reset
    for (int delay = 0; delay < 8; delay++) begin
      repeat (4) access_after_core_reset(delay);
    end

    // Scan mode hands both port resets straight through
    ring_cycles(4);
    scan_mode = 1'b1;
    for (int step = 0; step < 4; step++) begin
      core_rst_n = step[0];
      ring_rst_n = step[1];
      #0.001;
      if (u_reset.core_raw_n != core_rst_n || u_reset.ring_raw_n != ring_rst_n
          || u_reset.g_core_gate[0].raw_n != core_rst_n || u_reset.g_core_gate[1].raw_n != core_rst_n
          || u_reset.g_core_gate[2].raw_n != core_rst_n
          || (!core_rst_n && core_port_enable != 3'b000) || (!ring_rst_n && ring_port_enable)) begin
        fail("scan mode does not bypass the reset synchronizers");
      end
      #(3.0 * RING_HALF);
    end
    scan_mode = 1'b0;

    $display("core reset sweep: %0d completed, %0d refused; ring reset sweep: %0d dropped",
             core_sweep_ok, core_sweep_error, ring_sweep_dropped);
    $display("bridge aborts %0d in the master, %0d in the nodes; master refusals %0d", aborts[0],
             aborts.sum() - aborts[0], master_refusals);
    if (core_sweep_ok == 0 || core_sweep_error == 0 || ring_sweep_dropped == 0 ||
        aborts[0] == 0 || aborts.sum() == aborts[0] || master_refusals == 0) begin
      fail("a reset path was never reached");
    end
    if (errors != 0) begin
      $fatal(1, "RING TB FAIL: %0d errors", errors);
    end
    $display("RING TB PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $fatal(1, "RING TB FAIL: watchdog");
  end

endmodule
