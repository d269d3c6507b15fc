// Unit testbench for spmv_lane: the bench plays the top level and checks every output cycle by cycle
`timescale 1ns/1ps

module lane_tb;

  import spmv_pkg::*;

  localparam int DEPTH = GATHER_QUEUE_DEPTH;
  localparam int E = ENTRY_BITS;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
  localparam int WATCHDOG_CYCLES = 400000;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.556 core_clk = ~core_clk;
  always #10 ring_clk = ~ring_clk;

  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic               core_rst = 1'b1;
  logic               ring_rst = 1'b1;
  logic [2:0]         lane_id = 3'd0;
  logic               slot_insert = 1'b0;
  logic               slot_nonzero = 1'b0;
  logic               slot_tail = 1'b0;
  logic               slot_parity = 1'b0;
  logic [11:0]        slot_column = '0;
  logic [31:0]        slot_value = '0;
  logic [1:0]         req_valid;
  logic [5:0]         req_bank;
  logic [15:0]        req_word;
  logic [1:0]         req_half;
  logic [1:0]         req_parity;
  logic [2*E-1:0]     req_entry;
  logic [1:0]         gnt_grant = '0;
  logic               bank_valid = 1'b0;
  logic [7:0]         bank_word = '0;
  logic               bank_half = 1'b0;
  logic               bank_parity = 1'b0;
  logic [31:0]        rd_data;
  logic [1:0]         ret_valid = '0;
  logic [2*E-1:0]     ret_entry = '0;
  logic [63:0]        ret_data = '0;
  logic               retire_beat = 1'b0;
  logic               retire_panel = 1'b0;
  logic               retire_parity = 1'b0;
  logic               load_valid = 1'b0;
  logic [31:0]        load_data = '0;
  logic               load_last = 1'b0;
  logic               load_parity = 1'b0;
  logic               chain_in_open_valid = 1'b0;
  logic [31:0]        chain_in_open = '0;
  logic               chain_in_close = 1'b0;
  logic               chain_in_close_valid = 1'b0;
  logic [31:0]        chain_in_close_value = '0;
  logic               chain_out_open_valid;
  logic [31:0]        chain_out_open;
  logic               chain_out_close;
  logic               chain_out_close_valid;
  logic [31:0]        chain_out_close_value;
  logic               ring_in_valid = 1'b0;
  logic [RING_BITS-1:0] ring_in_data = '0;
  logic               ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic               scan_en = 1'b0;
  logic [2:0]         scan_in = '0;
  logic [2:0]         scan_out;

  spmv_lane dut (.*);

  // Failures
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d lane %0d: %s", cycle, lane_id, message);
    end
  endtask

  // FP32 through double, exact for the bench's integer operands and special values
  function automatic real to_real(input logic [31:0] f);
    logic [63:0] d;
    if (f[30:23] == 8'd0) begin
      d = {f[31], 63'd0};
    end else if (f[30:23] == 8'hFF) begin
      d = {f[31], 11'h7FF, f[22:0], 29'd0};
    end else begin
      d = {f[31], 11'(f[30:23]) - 11'd127 + 11'd1023, f[22:0], 29'd0};
    end
    return $bitstoreal(d);
  endfunction

  function automatic logic [31:0] to_float(input real r);
    logic [63:0] d;
    d = $realtobits(r);
    if (d[62:52] == 11'd0) begin
      return {d[63], 31'd0};
    end
    if (d[62:52] == 11'h7FF) begin
      return (d[51:0] != 0) ? FP32_QNAN : {d[63], 8'hFF, 23'd0};
    end
    return {d[63], 8'(int'(d[62:52]) - 1023 + 127), d[51:29]};
  endfunction

  function automatic logic [31:0] int_float(input int i);
    return to_float(real'(i));
  endfunction

  typedef struct packed {
    logic        valid;
    logic [31:0] value;
  } partial_t;

  function automatic partial_t combine(input partial_t a, input partial_t b);
    if (!a.valid) begin
      return b;
    end
    if (!b.valid) begin
      return a;
    end
    return '{1'b1, to_float(to_real(a.value) + to_real(b.value))};
  endfunction

  // Pseudo-random numbers
  logic [31:0] random_state = 32'h1234_5679;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  // Panel contents, x[parity][column], as the bench loaded them
  logic [31:0] x_data [2][4096];
  int          load_generation = 0;

  // Beats as this lane's slot sees them, with the upstream chain input they meet
  typedef struct {
    logic        nonzero;
    logic        tail;
    logic        parity;
    logic [11:0] column;
    logic [31:0] value;
    logic [31:0] element;
    partial_t    up_open;
    logic        up_close;
    partial_t    up_closed;
    int          deny_left;
    int          stall_left;
    int          insert_cycle;
    int          first_request_cycle;
    int          second_request_cycle;
    int          return_cycle;
    int          retire_cycle;
  } beat_t;

  beat_t beats [$];
  int    insert_queue [$];

  // Queue reference model
  typedef enum int {
    M_WAITING,
    M_PRESENTED,
    M_ISSUED,
    M_RETURNED
  } model_state_t;

  model_state_t model_state [DEPTH];
  int           model_beat [DEPTH];
  int           model_head;
  int           model_insert;
  int           model_count;
  logic [1:0]   model_loaded;
  bit           model_on = 0;

  typedef struct packed {
    logic [1:0] valid;
    logic [1:0][E-1:0] entry;
  } picks_t;

  picks_t expected_requests;
  picks_t pending_requests;

  // Plans for later cycles, indexed by cycle
  typedef struct packed {
    logic       valid;
    logic [7:0] word;
    logic       half;
    logic       parity;
  } bank_access_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] data;
    logic        route;
    logic        port;
    logic [E-1:0] entry;
  } read_expect_t;

  typedef struct packed {
    logic [1:0]        valid;
    logic [1:0][E-1:0] entry;
    logic [1:0][31:0]  data;
  } return_t;

  typedef struct packed {
    partial_t    open;
    logic        close;
    partial_t    closed;
  } chain_t;

  logic [1:0]    grant_plan [int];
  bank_access_t  bank_plan [int];
  read_expect_t  read_plan [int];
  return_t       return_plan [int];
  chain_t        chain_in_plan [int];
  chain_t        chain_out_plan [int];
  int            chain_out_beat [int];

  // Panel loads and bank reads waiting to go out
  typedef struct packed {
    logic        parity;
    logic [31:0] data;
    logic        last;
  } load_beat_t;

  load_beat_t   load_queue [$];
  bank_access_t sweep_queue [$];
  int           load_gap_percent = 0;
  int           last_load_cycle [2];

  // Traffic controls and tallies
  int  deny_percent = 0;
  bit  retire_panel_request = 0;
  bit  retire_panel_parity_request = 0;
  int  expected_gathers = 0;
  int  expected_denied = 0;
  int  expected_stalls = 0;
  int  retired_beats = 0;
  int  checked_chain = 0;
  int  checked_reads = 0;
  int  dual_return_cycles = 0;
  int  request_cycles = 0;
  int  first_chain_cycle = -1;
  int  largest_count = 0;
  int  one_bank_cycles = 0;

  function automatic int bank_of(input logic [11:0] column);
    return int'(column[2:0]);
  endfunction

  // Two oldest waiting entries of loaded panels, in two different banks
  function automatic picks_t model_picks();
    picks_t picks;
    int first;
    int second;
    first = -1;
    second = -1;
    for (int i = 0; i < DEPTH; i++) begin
      int e;
      e = (model_head + i) % DEPTH;
      if (model_state[e] == M_WAITING && model_loaded[beats[model_beat[e]].parity]) begin
        if (first < 0) begin
          first = e;
        end else if (second < 0 && bank_of(beats[model_beat[e]].column) != bank_of(beats[model_beat[first]].column)) begin
          second = e;
        end
      end
    end
    picks.valid = {second >= 0, first >= 0};
    picks.entry[0] = E'(first < 0 ? 0 : first);
    picks.entry[1] = E'(second < 0 ? 0 : second);
    return picks;
  endfunction

  function automatic int model_eligible_count();
    int count;
    count = 0;
    for (int e = 0; e < DEPTH; e++) begin
      if (model_state[e] == M_WAITING && model_loaded[beats[model_beat[e]].parity]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic chain_t expected_chain(input int b);
    chain_t out;
    partial_t upstream;
    partial_t product;
    partial_t sum;
    upstream = (lane_id == 3'd0) ? '0 : beats[b].up_open;
    product = '0;
    if (beats[b].nonzero) begin
      product = '{1'b1, to_float(to_real(beats[b].value) * to_real(beats[b].element))};
    end
    sum = combine(upstream, product);
    out = '0;
    if (beats[b].tail) begin
      out.close = 1'b1;
      out.closed = sum;
    end else begin
      out.open = sum;
      if (lane_id != 3'd0) begin
        out.close = beats[b].up_close;
        out.closed = beats[b].up_closed;
      end
    end
    return out;
  endfunction

  // One cycle of the top level, at the falling edge of cycle k
  task automatic step();
    int k;
    picks_t next_requests;
    logic insert_now;
    int insert_beat;
    logic retire_now;
    logic [1:0] grant_now;
    return_t return_now;
    load_beat_t load_now;
    logic load_now_valid;
    logic retire_panel_now;
    logic retire_panel_parity_now;
    k = cycle;

    next_requests = model_picks();
    if (next_requests.valid == 2'b01 && model_eligible_count() > 1) begin
      one_bank_cycles++;
    end

    // Requests on the pins
    for (int r = 0; r < 2; r++) begin
      if (req_valid[r] != expected_requests.valid[r]) begin
        fail($sformatf("request %0d valid %0b, expected %0b", r, req_valid[r], expected_requests.valid[r]));
      end else if (req_valid[r]) begin
        int entry;
        int b;
        entry = int'(req_entry[E*r +: E]);
        b = model_beat[entry];
        if (entry != int'(expected_requests.entry[r])) begin
          fail($sformatf("request %0d entry %0d, expected %0d", r, entry, expected_requests.entry[r]));
        end
        if (req_bank[3*r +: 3] != beats[b].column[2:0] || req_word[8*r +: 8] != beats[b].column[11:4]
            || req_half[r] != beats[b].column[3] || req_parity[r] != beats[b].parity) begin
          fail($sformatf("request %0d fields do not match column %0d of entry %0d", r, beats[b].column, entry));
        end
        if (beats[b].first_request_cycle < 0) begin
          beats[b].first_request_cycle = k;
        end else if (beats[b].second_request_cycle < 0) begin
          beats[b].second_request_cycle = k;
        end

        // Grant or deny, as one arbiter per bank would
        if (beats[b].deny_left > 0 || random_below(100) < deny_percent) begin
          if (beats[b].deny_left > 0) begin
            beats[b].deny_left--;
          end
          grant_plan[k + 1][r] = 1'b0;
          expected_denied++;
        end else begin
          grant_plan[k + 1][r] = 1'b1;
          expected_gathers++;
          beats[b].element = x_data[beats[b].parity][beats[b].column];
          if (bank_of(beats[b].column) == int'(lane_id)) begin
            bank_plan[k + 1] = '{1'b1, beats[b].column[11:4], beats[b].column[3], beats[b].parity};
            read_plan[k + 3] = '{1'b1, beats[b].element, 1'b1, 1'(r), E'(entry)};
          end else begin
            return_plan[k + 4].valid[r] = 1'b1;
            return_plan[k + 4].entry[r] = E'(entry);
            return_plan[k + 4].data[r] = beats[b].element;
          end
        end
      end
    end
    if (req_valid != 2'b00) begin
      request_cycles++;
    end

    // Bank read data
    if (read_plan.exists(k)) begin
      if (rd_data != read_plan[k].data) begin
        fail($sformatf("rd_data %h, expected %h", rd_data, read_plan[k].data));
      end
      checked_reads++;
      if (read_plan[k].route) begin
        return_plan[k + 1].valid[read_plan[k].port] = 1'b1;
        return_plan[k + 1].entry[read_plan[k].port] = read_plan[k].entry;
        return_plan[k + 1].data[read_plan[k].port] = rd_data;
      end
      read_plan.delete(k);
    end

    // Segmented chain output
    begin
      chain_t expected;
      expected = '0;
      if (chain_out_plan.exists(k)) begin
        expected = chain_out_plan[k];
      end
      if (chain_out_open_valid != expected.open.valid || chain_out_close != expected.close
          || chain_out_close_valid != expected.closed.valid) begin
        fail($sformatf("chain flags open %0b close %0b closed %0b, expected %0b %0b %0b",
                       chain_out_open_valid, chain_out_close, chain_out_close_valid,
                       expected.open.valid, expected.close, expected.closed.valid));
      end
      if ((expected.open.valid && chain_out_open != expected.open.value)
          || (expected.close && expected.closed.valid && chain_out_close_value != expected.closed.value)) begin
        int b;
        b = chain_out_beat[k];
        fail($sformatf("chain open %h closed %h, expected %h %h (value %h, element %h, upstream %h, tail %0b)",
                       chain_out_open, chain_out_close_value, expected.open.value, expected.closed.value,
                       beats[b].value, beats[b].element, beats[b].up_open, beats[b].tail));
      end
      if (chain_out_plan.exists(k)) begin
        chain_out_beat.delete(k);
        checked_chain++;
        if (first_chain_cycle < 0) begin
          first_chain_cycle = k;
        end
        chain_out_plan.delete(k);
      end
    end

    // Grants and bank accesses for this cycle
    grant_now = 2'b00;
    if (grant_plan.exists(k)) begin
      grant_now = grant_plan[k];
      grant_plan.delete(k);
    end
    gnt_grant = grant_now;

    if (bank_plan.exists(k)) begin
      {bank_valid, bank_word, bank_half, bank_parity} = bank_plan[k];
      bank_plan.delete(k);
    end else if (sweep_queue.size() > 0) begin
      bank_access_t access;
      access = sweep_queue.pop_front();
      {bank_valid, bank_word, bank_half, bank_parity} = access;
      read_plan[k + 2] = '{1'b1, x_data[access.parity][{access.word, access.half, lane_id}], 1'b0, 1'b0, '0};
    end else begin
      {bank_valid, bank_word, bank_half, bank_parity} = '0;
    end

    // Returns
    return_now = '0;
    if (return_plan.exists(k)) begin
      return_now = return_plan[k];
      return_plan.delete(k);
    end
    ret_valid = return_now.valid;
    ret_entry = return_now.entry;
    ret_data = return_now.data;
    if (return_now.valid == 2'b11) begin
      dual_return_cycles++;
    end

    // Retire when the head entry is complete
    retire_now = 1'b0;
    if (model_count > 0 && model_state[model_head] == M_RETURNED) begin
      int b;
      b = model_beat[model_head];
      if (beats[b].stall_left > 0) begin
        beats[b].stall_left--;
        expected_stalls++;
      end else begin
        retire_now = 1'b1;
        beats[b].retire_cycle = k;
        if (lane_id != 3'd0) begin
          chain_in_plan[k + 4 + 3 * int'(lane_id)] = '{beats[b].up_open, beats[b].up_close, beats[b].up_closed};
        end
        chain_out_plan[k + 7 + 3 * int'(lane_id)] = expected_chain(b);
        chain_out_beat[k + 7 + 3 * int'(lane_id)] = b;
        retired_beats++;
      end
    end
    retire_beat = retire_now;

    // Insert the next beat when the queue has room
    insert_now = 1'b0;
    insert_beat = 0;
    if (insert_queue.size() > 0 && model_count < DEPTH) begin
      insert_now = 1'b1;
      insert_beat = insert_queue.pop_front();
      beats[insert_beat].insert_cycle = k;
    end
    slot_insert = insert_now;
    slot_nonzero = insert_now && beats[insert_beat].nonzero;
    slot_tail = insert_now && beats[insert_beat].tail;
    slot_parity = beats[insert_beat].parity;
    slot_column = beats[insert_beat].column;
    slot_value = beats[insert_beat].value;

    // Panel load
    load_now_valid = 1'b0;
    load_now = '0;
    if (load_queue.size() > 0 && random_below(100) >= load_gap_percent) begin
      load_now_valid = 1'b1;
      load_now = load_queue.pop_front();
      if (load_now.last) begin
        last_load_cycle[load_now.parity] = k;
      end
    end
    load_valid = load_now_valid;
    load_data = load_now.data;
    load_last = load_now.last;
    load_parity = load_now.parity;

    retire_panel_now = retire_panel_request;
    retire_panel_parity_now = retire_panel_parity_request;
    retire_panel_request = 0;
    retire_panel = retire_panel_now;
    retire_parity = retire_panel_parity_now;

    // Chain input from the lane before
    if (chain_in_plan.exists(k)) begin
      {chain_in_open_valid, chain_in_open, chain_in_close, chain_in_close_valid, chain_in_close_value} = chain_in_plan[k];
      chain_in_plan.delete(k);
    end else begin
      {chain_in_open_valid, chain_in_open, chain_in_close, chain_in_close_valid, chain_in_close_value} = '0;
    end

    // Model state at the end of cycle k
    for (int r = 0; r < 2; r++) begin
      if (next_requests.valid[r]) begin
        model_state[next_requests.entry[r]] = M_PRESENTED;
      end
      if (pending_requests.valid[r]) begin
        model_state[pending_requests.entry[r]] = grant_now[r] ? M_ISSUED : M_WAITING;
      end
      if (return_now.valid[r]) begin
        model_state[return_now.entry[r]] = M_RETURNED;
        beats[model_beat[return_now.entry[r]]].return_cycle = k;
      end
    end
    if (insert_now) begin
      model_state[model_insert] = beats[insert_beat].nonzero ? M_WAITING : M_RETURNED;
      model_beat[model_insert] = insert_beat;
      model_insert = (model_insert + 1) % DEPTH;
      model_count++;
      if (model_count > largest_count) begin
        largest_count = model_count;
      end
    end
    if (retire_now) begin
      model_head = (model_head + 1) % DEPTH;
      model_count--;
    end
    if (last_load_cycle[0] == k - 1) begin
      model_loaded[0] = 1'b1;
    end
    if (last_load_cycle[1] == k - 1) begin
      model_loaded[1] = 1'b1;
    end
    if (retire_panel_now) begin
      model_loaded[retire_panel_parity_now] = 1'b0;
    end

    pending_requests.valid = req_valid;
    pending_requests.entry[0] = req_entry[E-1:0];
    pending_requests.entry[1] = req_entry[2*E-1:E];
    expected_requests = next_requests;
  endtask

  // Inputs are idle while the lane is in reset
  task automatic idle_inputs();
    slot_insert = 1'b0;
    slot_nonzero = 1'b0;
    slot_tail = 1'b0;
    gnt_grant = '0;
    bank_valid = 1'b0;
    ret_valid = '0;
    retire_beat = 1'b0;
    retire_panel = 1'b0;
    load_valid = 1'b0;
    load_last = 1'b0;
    {chain_in_open_valid, chain_in_open, chain_in_close, chain_in_close_valid, chain_in_close_value} = '0;
  endtask

  always @(negedge core_clk) begin
    if (model_on) begin
      step();
    end else begin
      idle_inputs();
    end
  end

  // The queue's eligibility and age-order registers must agree with the state, loaded marks
  // and head pointer that they are derived from.
  always @(negedge core_clk) begin
    if (model_on && !core_rst) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (dut.u_queue.eligible[e] != (dut.u_queue.state[e] == 2'd0 && dut.u_queue.loaded[dut.u_queue.parity[e]])) begin
          fail($sformatf("eligible bit of entry %0d disagrees with its state and loaded mark", e));
        end
        if (dut.u_queue.from_head[e] != (E'(e) >= dut.u_queue.head_ptr)) begin
          fail($sformatf("age-order bit of entry %0d disagrees with the head pointer", e));
        end
      end
    end
  end

  // Sequencing helpers, run on the rising edge so that they never race the bench's own step
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reset_lane(input int lane);
    model_on = 0;
    core_rst <= 1'b1;
    ring_rst <= 1'b1;
    lane_id <= 3'(lane);
    wait_cycles(40);
    grant_plan.delete();
    bank_plan.delete();
    read_plan.delete();
    return_plan.delete();
    chain_in_plan.delete();
    chain_out_plan.delete();
    chain_out_beat.delete();
    insert_queue.delete();
    load_queue.delete();
    sweep_queue.delete();
    for (int e = 0; e < DEPTH; e++) begin
      model_state[e] = M_RETURNED;
      model_beat[e] = 0;
    end
    model_head = 0;
    model_insert = 0;
    model_count = 0;
    model_loaded = '0;
    expected_requests = '0;
    pending_requests = '0;
    last_load_cycle[0] = -10;
    last_load_cycle[1] = -10;
    expected_gathers = 0;
    expected_denied = 0;
    expected_stalls = 0;
    first_chain_cycle = -1;
    core_rst <= 1'b0;
    ring_rst <= 1'b0;
    model_on = 1;
  endtask

  task automatic wait_until_idle();
    int start;
    start = cycle;
    while (insert_queue.size() > 0 || model_count > 0 || load_queue.size() > 0 || sweep_queue.size() > 0
           || chain_out_plan.size() > 0 || read_plan.size() > 0 || return_plan.size() > 0) begin
      @(posedge core_clk);
      if (cycle - start > 20000) begin
        fail("traffic did not drain");
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic queue_panel_load(input int parity);
    load_generation++;
    for (int beat = 0; beat < 512; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        int column;
        column = 8 * beat + lane;
        x_data[parity][column] = int_float(((column * 37 + load_generation * 101) % 255) - 127);
        if (column % 97 == 5) begin
          x_data[parity][column] = 32'h7F80_0000;
        end else if (column % 89 == 7) begin
          x_data[parity][column] = 32'hFF80_0000;
        end else if (column % 83 == 3) begin
          x_data[parity][column] = FP32_QNAN;
        end
      end
      load_queue.push_back('{1'(parity), x_data[parity][8 * beat + int'(lane_id)], beat == 511});
    end
  endtask

  task automatic queue_sweep(input int parity);
    for (int word = 0; word < 256; word++) begin
      for (int half = 0; half < 2; half++) begin
        sweep_queue.push_back('{1'b1, 8'(word), 1'(half), 1'(parity)});
      end
    end
  endtask

  function automatic int add_beat(input logic nonzero, input logic tail, input logic parity,
                                  input int column, input logic [31:0] value);
    beat_t beat;
    beat.nonzero = nonzero;
    beat.tail = tail;
    beat.parity = parity;
    beat.column = 12'(column);
    beat.value = value;
    beat.element = '0;
    beat.up_open = '{1'(random_below(2)), int_float(random_below(2001) - 1000)};
    if (random_below(8) == 0) begin
      beat.up_open = '{1'b1, NEGATIVE_ZERO};
    end
    beat.up_close = !tail && random_below(4) == 0;
    beat.up_closed = '{1'(random_below(2)), int_float(random_below(2001) - 1000)};
    beat.deny_left = 0;
    beat.stall_left = 0;
    beat.insert_cycle = -1;
    beat.first_request_cycle = -1;
    beat.second_request_cycle = -1;
    beat.return_cycle = -1;
    beat.retire_cycle = -1;
    beats.push_back(beat);
    return beats.size() - 1;
  endfunction

  function automatic int random_beat();
    int kind;
    int b;
    kind = random_below(10);
    b = add_beat(kind < 7, kind >= 6 && kind < 8, 1'(random_below(2)), random_below(4096),
                 random_below(20) == 0 ? NEGATIVE_ZERO : int_float(random_below(33) - 16));
    if (random_below(5) == 0) begin
      beats[b].stall_left = random_below(4);
    end
    return b;
  endfunction

  // Register ring access, on the ring clock
  task automatic ring_access(input logic write, input int node, input int register, input logic [31:0] wdata,
                             output logic [RING_BITS-1:0] answer);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 1'b0, wdata, 8'(node), 8'(register), write};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (!ring_out_valid) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 100) begin
        fail("no ring packet came back");
        answer = '0;
        return;
      end
    end
    answer = ring_out_data;
  endtask

  task automatic check_register(input int register, input logic [31:0] expected, input string name);
    logic [RING_BITS-1:0] answer;
    ring_access(1'b0, int'(lane_id) + 1, register, 32'h0, answer);
    if (!answer[RING_DONE] || answer[RING_ERROR] || answer[RING_DATA_LSB +: 32] != expected) begin
      fail($sformatf("%s read done %0b error %0b value %0d, expected %0d", name, answer[RING_DONE],
                     answer[RING_ERROR], answer[RING_DATA_LSB +: 32], expected));
    end else begin
      $display("  cycle %0d: %s reads %0d", cycle, name, expected);
    end
  endtask

  // One pass over every feature at one lane position
  task automatic run_lane(input int lane);
    int directed [6];
    int first;
    int reload_done;
    logic [RING_BITS-1:0] answer;
    int error_start;
    int retired_start;
    int chain_start;
    int reads_start;
    error_start = errors;
    retired_start = retired_beats;
    chain_start = checked_chain;
    reads_start = checked_reads;
    $display("lane %0d", lane);
    reset_lane(lane);
    $display("  cycle %0d: reset released", cycle);

    // Panel loads, with gaps in the load stream, then every element read back
    load_gap_percent = 10;
    queue_panel_load(0);
    queue_panel_load(1);
    wait_until_idle();
    $display("  cycle %0d / %0d: last load beat into SRAM 0 / 1", last_load_cycle[0], last_load_cycle[1]);
    first = cycle;
    queue_sweep(0);
    queue_sweep(1);
    wait_until_idle();
    $display("  cycles %0d to %0d: 1024 bank reads checked at rd_data two cycles after bank_valid", first, cycle);

    // Entries of an unloaded panel wait; a reload releases them oldest first to two banks
    retire_panel_parity_request = 0;
    retire_panel_request = 1;
    wait_cycles(2);
    directed[0] = add_beat(1, 0, 0, 16 * 5 + 2, int_float(3));
    directed[1] = add_beat(1, 0, 0, 16 * 9 + 8 + 2, int_float(-2));
    directed[2] = add_beat(1, 0, 0, 16 * 3 + 6, int_float(5));
    directed[3] = add_beat(0, 0, 0, 0, int_float(0));
    directed[4] = add_beat(1, 1, 0, 16 * 100 + 8 + 1, int_float(7));
    directed[5] = add_beat(1, 0, 0, 16 * 7 + 8 + lane, NEGATIVE_ZERO);
    beats[directed[2]].deny_left = 1;
    beats[directed[4]].stall_left = 2;
    for (int i = 0; i < 6; i++) begin
      insert_queue.push_back(directed[i]);
    end
    first = cycle;
    request_cycles = 0;
    wait_cycles(20);
    if (request_cycles != 0) begin
      fail("an entry of an unloaded panel was presented");
    end
    $display("  cycles %0d to %0d: six entries of parity 0 inserted, no request while SRAM 0 is not loaded",
             beats[directed[0]].insert_cycle, cycle);
    load_gap_percent = 0;
    queue_panel_load(0);
    wait_until_idle();
    reload_done = last_load_cycle[0];
    $display("  cycle %0d: last beat of the reload into SRAM 0", reload_done);
    if (beats[directed[0]].first_request_cycle != reload_done + 3 || beats[directed[2]].first_request_cycle != reload_done + 3) begin
      fail($sformatf("first requests at %0d and %0d, expected both at %0d", beats[directed[0]].first_request_cycle,
                     beats[directed[2]].first_request_cycle, reload_done + 3));
    end
    if (beats[directed[1]].first_request_cycle != reload_done + 4 || beats[directed[4]].first_request_cycle != reload_done + 4) begin
      fail("second pair of requests not one cycle later");
    end
    $display("  cycle %0d: requests for entries of beats 0 (bank 2) and 2 (bank 6); beat 2 denied",
             beats[directed[0]].first_request_cycle);
    if (beats[directed[2]].second_request_cycle != reload_done + 6) begin
      fail($sformatf("denied entry presented again at %0d, expected %0d", beats[directed[2]].second_request_cycle,
                     reload_done + 6));
    end
    $display("  cycle %0d: beat 2 presented again, three cycles after its denied request",
             beats[directed[2]].second_request_cycle);
    $display("  cycle %0d: requests for beats 1 (bank 2) and 4 (bank 1), both granted",
             beats[directed[1]].first_request_cycle);
    $display("  cycle %0d: request for beat 5 (own bank %0d)", beats[directed[5]].first_request_cycle, lane);
    for (int i = 0; i < 6; i++) begin
      $display("    beat %0d: inserted %0d, retired %0d", i, beats[directed[i]].insert_cycle, beats[directed[i]].retire_cycle);
    end
    $display("  cycle %0d: first chain output checked (retire + %0d)", first_chain_cycle, 7 + 3 * lane);
    if (first_chain_cycle != beats[directed[0]].retire_cycle + 7 + 3 * lane) begin
      fail("chain output not at retire + 7 + 3 x lane");
    end

    // One beat alone makes the round trip in nine cycles, G1 to G9
    wait_until_idle();
    first = add_beat(1, 1, 0, 16 * 200 + 8 * (lane % 2) + (lane + 3) % 8, int_float(-9));
    insert_queue.push_back(first);
    wait_until_idle();
    if (beats[first].first_request_cycle != beats[first].insert_cycle + 2 || beats[first].return_cycle != beats[first].insert_cycle + 6
        || beats[first].retire_cycle != beats[first].insert_cycle + 7) begin
      fail("round trip of a lone beat is not nine cycles");
    end
    $display("  round trip: insert (G1) %0d, request (G3) %0d, grant (G4) %0d, return (G7) %0d, retire (G8) %0d, chain out %0d",
             beats[first].insert_cycle, beats[first].first_request_cycle, beats[first].first_request_cycle + 1,
             beats[first].return_cycle, beats[first].retire_cycle, beats[first].retire_cycle + 7 + 3 * lane);

    // Random traffic over both panels, with denials and retire stalls
    deny_percent = 25;
    first = cycle;
    for (int i = 0; i < 400; i++) begin
      insert_queue.push_back(random_beat());
    end
    wait_until_idle();
    deny_percent = 0;
    $display("  cycles %0d to %0d: 400 random beats; %0d cycles with two returns, up to %0d entries in use",
             first, cycle, dual_return_cycles, largest_count);

    // Random traffic in two banks, so that the second request often finds no other bank
    deny_percent = 40;
    first = cycle;
    one_bank_cycles = 0;
    for (int i = 0; i < 200; i++) begin
      int b;
      b = random_beat();
      beats[b].column[2:0] = 3'(random_below(2) == 0 ? lane : lane + 5);
      insert_queue.push_back(b);
    end
    wait_until_idle();
    deny_percent = 0;
    if (one_bank_cycles == 0) begin
      fail("no cycle had waiting entries in one bank only");
    end
    $display("  cycles %0d to %0d: 200 random beats in banks %0d and %0d; %0d cycles with one request and more entries waiting",
             first, cycle, lane, (lane + 5) % 8, one_bank_cycles);

    // Both SRAMs hold their last load exactly
    queue_sweep(0);
    queue_sweep(1);
    wait_until_idle();

    // Counters through the register ring
    check_register(REG_GATHERS, 32'(expected_gathers), "GATHERS");
    check_register(REG_DENIED, 32'(expected_denied), "DENIED");
    check_register(REG_STALLS, 32'(expected_stalls), "STALLS");
    ring_access(1'b1, lane + 1, REG_DENIED, 32'hA5A5_0001, answer);
    if (!answer[RING_DONE] || answer[RING_ERROR]) begin
      fail("DENIED write failed");
    end
    check_register(REG_DENIED, 32'hA5A5_0001, "DENIED after write");
    ring_access(1'b0, lane + 1, 8'h13, 32'h0, answer);
    if (!answer[RING_DONE] || !answer[RING_ERROR]) begin
      fail("unknown register gave no error");
    end
    ring_access(1'b0, (lane + 2) % 9 + 10, REG_GATHERS, 32'h0, answer);
    if (answer[RING_DONE] || answer[RING_ERROR] || answer[16:1] != {8'((lane + 2) % 9 + 10), REG_GATHERS}) begin
      fail("packet for another node was not passed on unchanged");
    end
    // Leave traffic of panel 0 and a load of panel 1 in flight for the next reset
    retire_panel_parity_request = 1;
    retire_panel_request = 1;
    wait_cycles(2);
    for (int i = 0; i < 100; i++) begin
      int b;
      b = random_beat();
      beats[b].parity = 1'b0;
      insert_queue.push_back(b);
    end
    queue_panel_load(1);
    wait_cycles(60);
    $display("  cycle %0d: reset with %0d entries in the queue and a panel load in flight", cycle, model_count);

    $display("  lane %0d: %0d beats retired, %0d chain outputs and %0d reads checked, %0d errors",
             lane, retired_beats - retired_start, checked_chain - chain_start, checked_reads - reads_start,
             errors - error_start);
  endtask

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      run_lane(lane);
    end
    run_lane(0);
    if (errors == 0 && checked_chain > 0 && checked_reads > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "lane bench failed");
    end
  end

  initial begin
    wait_cycles(WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "lane bench timed out");
  end

endmodule
