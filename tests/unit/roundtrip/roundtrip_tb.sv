// Gather round trip of the cluster, timed on its own registers from G0 to the multiplier input
`timescale 1ns / 100fs

module roundtrip_tb;
  import spmv_pkg::*;

  // Limits under test
  localparam int ROUND_TRIP = 9;
  localparam int RETRY_DELAY = 3;

  localparam int PANEL_COLUMNS = 4096;
  localparam int LOAD_BEATS = 512;
  localparam int PANELS = 4;
  localparam int MAX_ROWS = 64;
  localparam int MAX_HEADERS = 512;
  localparam int DRAIN_LIMIT = 3000;
  localparam logic [63:0] PANEL_END = 64'h0600_0000_0000_0000;

  // Row kinds
  localparam int CLEAN = 0;
  localparam int CONFLICT = 1;
  localparam int DUAL = 2;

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
  logic         res_ready = 1'b1;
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

  // Probes in the top
  wire                               beat_take = dut.u_compaction.u_output.beat_take;
  wire [LANES-1:0]                   beat_slots = dut.u_compaction.u_output.beat_nonzero
                                                | dut.u_compaction.u_output.beat_tail;
  wire [ENTRY_BITS-1:0]              insert_entry = dut.u_retire.tail_ptr;
  wire [LANES-1:0][1:0]              arbiter_grant = dut.u_crossbar.granted;
  wire [LANES-1:0][1:0]              request_valid = dut.req_valid;
  wire [LANES-1:0][1:0][2:0]         request_bank = dut.req_bank;
  wire [LANES-1:0][1:0][7:0]         request_word = dut.req_word;
  wire [LANES-1:0][1:0]              request_half = dut.req_half;
  wire [LANES-1:0][1:0]              request_parity = dut.req_parity;
  wire [LANES-1:0][1:0][ENTRY_BITS-1:0] request_entry = dut.req_entry;
  wire [LANES-1:0][1:0]              return_valid = dut.ret_valid;
  wire [LANES-1:0][1:0][ENTRY_BITS-1:0] return_entry = dut.ret_entry;
  wire [LANES-1:0][1:0][31:0]        return_data = dut.ret_data;

  // Probes in the lanes
  wire [LANES-1:0] mult_nonzero = {
    dut.u_lane7.mult_nonzero, dut.u_lane6.mult_nonzero, dut.u_lane5.mult_nonzero,
    dut.u_lane4.mult_nonzero, dut.u_lane3.mult_nonzero, dut.u_lane2.mult_nonzero,
    dut.u_lane1.mult_nonzero, dut.u_lane0.mult_nonzero
  };
  wire [LANES-1:0] mult_tail = {
    dut.u_lane7.mult_tail, dut.u_lane6.mult_tail, dut.u_lane5.mult_tail,
    dut.u_lane4.mult_tail, dut.u_lane3.mult_tail, dut.u_lane2.mult_tail,
    dut.u_lane1.mult_tail, dut.u_lane0.mult_tail
  };
  wire [LANES-1:0][31:0] mult_value = {
    dut.u_lane7.mult_value, dut.u_lane6.mult_value, dut.u_lane5.mult_value,
    dut.u_lane4.mult_value, dut.u_lane3.mult_value, dut.u_lane2.mult_value,
    dut.u_lane1.mult_value, dut.u_lane0.mult_value
  };
  wire [LANES-1:0][31:0] mult_element = {
    dut.u_lane7.mult_element, dut.u_lane6.mult_element, dut.u_lane5.mult_element,
    dut.u_lane4.mult_element, dut.u_lane3.mult_element, dut.u_lane2.mult_element,
    dut.u_lane1.mult_element, dut.u_lane0.mult_element
  };
  wire [LANES-1:0][1:0] panel_loaded = {
    dut.u_lane7.u_queue.loaded, dut.u_lane6.u_queue.loaded, dut.u_lane5.u_queue.loaded,
    dut.u_lane4.u_queue.loaded, dut.u_lane3.u_queue.loaded, dut.u_lane2.u_queue.loaded,
    dut.u_lane1.u_queue.loaded, dut.u_lane0.u_queue.loaded
  };
  wire [LANES-1:0][1:0] sram_enable = {
    dut.u_lane7.u_bank.ram_enable, dut.u_lane6.u_bank.ram_enable, dut.u_lane5.u_bank.ram_enable,
    dut.u_lane4.u_bank.ram_enable, dut.u_lane3.u_bank.ram_enable, dut.u_lane2.u_bank.ram_enable,
    dut.u_lane1.u_bank.ram_enable, dut.u_lane0.u_bank.ram_enable
  };
  wire [LANES-1:0][1:0] sram_write = {
    dut.u_lane7.u_bank.ram_write, dut.u_lane6.u_bank.ram_write, dut.u_lane5.u_bank.ram_write,
    dut.u_lane4.u_bank.ram_write, dut.u_lane3.u_bank.ram_write, dut.u_lane2.u_bank.ram_write,
    dut.u_lane1.u_bank.ram_write, dut.u_lane0.u_bank.ram_write
  };
  wire [LANES-1:0][1:0][7:0] sram_address = {
    dut.u_lane7.u_bank.ram_address[1], dut.u_lane7.u_bank.ram_address[0],
    dut.u_lane6.u_bank.ram_address[1], dut.u_lane6.u_bank.ram_address[0],
    dut.u_lane5.u_bank.ram_address[1], dut.u_lane5.u_bank.ram_address[0],
    dut.u_lane4.u_bank.ram_address[1], dut.u_lane4.u_bank.ram_address[0],
    dut.u_lane3.u_bank.ram_address[1], dut.u_lane3.u_bank.ram_address[0],
    dut.u_lane2.u_bank.ram_address[1], dut.u_lane2.u_bank.ram_address[0],
    dut.u_lane1.u_bank.ram_address[1], dut.u_lane1.u_bank.ram_address[0],
    dut.u_lane0.u_bank.ram_address[1], dut.u_lane0.u_bank.ram_address[0]
  };

  // Panels of small integers, so every product and sum is exact
  int x_value [PANELS][PANEL_COLUMNS];

  function automatic logic [31:0] fp32_of(input int number);
    logic [31:0] magnitude;
    int          top;
    if (number == 0) begin
      return '0;
    end
    magnitude = (number < 0) ? 32'(-number) : 32'(number);
    top = 31;
    while (!magnitude[top]) begin
      top--;
    end
    return {number < 0, 8'(127 + top), 23'(magnitude << (23 - top))};
  endfunction

  function automatic logic [31:0] x_bits(input int panel, input int column);
    return fp32_of(x_value[panel][column]);
  endfunction

  // Rows, each of which makes exactly one beat here
  int          row_count = 0;
  logic [31:0] row_id [MAX_ROWS];
  int          row_panel [MAX_ROWS];
  int          row_kind [MAX_ROWS];
  int          row_size [MAX_ROWS];
  int          row_column [MAX_ROWS][LANES];
  int          row_value [MAX_ROWS][LANES];
  int          row_first_header [MAX_ROWS];
  int          row_headers [MAX_ROWS];
  logic [63:0] header_list [MAX_HEADERS];
  int          header_count = 0;
  logic [63:0] expected [$];

  // Slot s of the row goes to bank banks[s]. A header takes mask bits in ascending order, so
  // when both bits of the next bank are already behind, the row opens another block.
  task automatic make_row(input int panel, input int kind, input int size, input int banks [LANES]);
    int          row;
    int          block;
    int          last_bit;
    int          sum;
    logic [63:0] header;
    bit          used [256];

    row = row_count;
    row_count++;
    row_id[row] = 32'h0000_0100 + 32'(row);
    row_panel[row] = panel;
    row_kind[row] = kind;
    row_size[row] = size;
    row_first_header[row] = header_count;
    for (int b = 0; b < 256; b++) begin
      used[b] = 1'b0;
    end
    block = 0;
    last_bit = 16;
    header = '0;
    sum = 0;

    for (int slot = 0; slot < size; slot++) begin
      int bank;
      int bit_index;
      int value;
      bank = banks[slot];

      if (last_bit >= bank + 8) begin
        if (slot != 0) begin
          header_list[header_count] = header;
          header_count++;
        end
        do begin
          block = int'($urandom_range(255));
        end while (used[block]);
        used[block] = 1'b1;
        header = '0;
        header[31:0] = row_id[row];
        header[39:32] = 8'(block);
        header[58] = 1'b1;
        last_bit = -1;
      end
      bit_index = (last_bit < bank && $urandom_range(1) == 0) ? bank : bank + 8;
      header[40 + bit_index] = 1'b1;
      last_bit = bit_index;

      value = int'($urandom_range(9, 1));
      if ($urandom_range(1) == 1) begin
        value = -value;
      end
      row_column[row][slot] = 16 * block + bit_index;
      row_value[row][slot] = value;
      sum += value * x_value[panel][row_column[row][slot]];
    end

    header[56] = 1'b1;
    header_list[header_count] = header;
    header_count++;
    row_headers[row] = header_count - row_first_header[row];
    expected.push_back({row_id[row], fp32_of(sum)});
  endtask

  function automatic void shuffle_banks(output int banks [LANES]);
    for (int i = 0; i < LANES; i++) begin
      banks[i] = i;
    end
    for (int i = LANES - 1; i > 0; i--) begin
      int j;
      int swap;
      j = int'($urandom_range(i));
      swap = banks[i];
      banks[i] = banks[j];
      banks[j] = swap;
    end
  endfunction

  // Cycle count, read at the falling edge: a register seen there was loaded at rising edge
  // number edge_count, and a select seen there loads at edge_count + 1.
  int edge_count = 0;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  int errors = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL at edge %0d: %s", edge_count, message);
    errors++;
  endfunction

  // Beat records, indexed like the rows
  int   g0_queue [$];
  int   entry_row [GATHER_QUEUE_DEPTH];
  int   beats_inserted = 0;
  int   beats_retired = 0;
  int   beats_done = 0;
  int   loaded_check = -1;
  int   beat_g0 [MAX_ROWS];
  int   beat_insert [MAX_ROWS];
  bit   beat_loaded [MAX_ROWS];
  bit   beat_prev_pending [MAX_ROWS];
  int   beat_retire [MAX_ROWS];
  int   beat_pending [MAX_ROWS];
  bit   beat_clean [MAX_ROWS];
  int   beat_trip [MAX_ROWS];
  int   slot_request [MAX_ROWS][LANES];
  int   slot_presented [MAX_ROWS][LANES];
  int   slot_denied [MAX_ROWS][LANES];
  int   slot_sram [MAX_ROWS][LANES];
  int   slot_return [MAX_ROWS][LANES];
  int   slot_port [MAX_ROWS][LANES];
  int   slot_mult [MAX_ROWS][LANES];
  int   lane_next [LANES];
  int   lane_grants [LANES];
  int   lane_denials [LANES];
  int   dual_grants = 0;
  int   results_seen = 0;

  // SRAM reads due at the pins in the cycle after arbitration
  bit   access_due [LANES];
  int   access_row [LANES];
  int   access_lane [LANES];

  // G0 and insertion
  function automatic void observe_compaction();
    int row;

    if (loaded_check >= 0) begin
      row = loaded_check;
      beat_loaded[row] = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        beat_loaded[row] = beat_loaded[row] && panel_loaded[k][row_panel[row] % 2];
      end
      loaded_check = -1;
    end

    if (dut.slot_insert) begin
      if (g0_queue.size() == 0) begin
        fail("insert without a beat from the compaction output register");
      end else if (beats_inserted >= row_count) begin
        fail("insert of a beat that the bench never sent");
      end else begin
        row = beats_inserted;
        beats_inserted++;
        beat_g0[row] = g0_queue.pop_front();
        beat_insert[row] = edge_count + 1;
        beat_prev_pending[row] = (row > 0) && (beats_retired < row);
        beat_pending[row] = row_size[row];
        entry_row[insert_entry] = row;
        loaded_check = row;
        for (int k = 0; k < LANES; k++) begin
          slot_request[row][k] = -1;
          slot_presented[row][k] = 0;
          slot_denied[row][k] = 0;
          slot_sram[row][k] = -1;
          slot_return[row][k] = -1;
          slot_port[row][k] = -1;
          slot_mult[row][k] = -1;
        end
        if (dut.slot_parity != 1'(row_panel[row] % 2)) begin
          fail($sformatf("row %h inserted with parity %0d", row_id[row], dut.slot_parity));
        end
        for (int k = 0; k < LANES; k++) begin
          bit present;
          present = (k < row_size[row]);
          if (dut.out_nonzero[k] != present || dut.out_tail[k] != (k == row_size[row] - 1)) begin
            fail($sformatf("row %h slot %0d has nonzero %0d tail %0d", row_id[row], k,
                           dut.out_nonzero[k], dut.out_tail[k]));
          end else if (present && (int'(dut.out_column[k]) != row_column[row][k]
                                   || dut.out_value[k] != fp32_of(row_value[row][k]))) begin
            fail($sformatf("row %h slot %0d carries column %0d value %h", row_id[row], k,
                           dut.out_column[k], dut.out_value[k]));
          end
        end
      end
    end

    if (beat_take && beat_slots != '0) begin
      g0_queue.push_back(edge_count + 1);
    end
  endfunction

  // Requests at the lane pins, arbitrated in this cycle
  function automatic void observe_requests();
    for (int k = 0; k < LANES; k++) begin
      int rows [2];
      for (int r = 0; r < 2; r++) begin
        int row;
        int column;
        rows[r] = -1;
        if (request_valid[k][r]) begin
          row = entry_row[request_entry[k][r]];
          rows[r] = row;
          column = row_column[row][k];
          if (k >= row_size[row] || slot_return[row][k] >= 0) begin
            fail($sformatf("lane %0d requests entry %0d, which needs no gather", k,
                           request_entry[k][r]));
            continue;
          end
          if (int'(request_bank[k][r]) != column % 8 || int'(request_word[k][r]) != column / 16
              || int'(request_half[k][r]) != (column / 8) % 2
              || int'(request_parity[k][r]) != row_panel[row] % 2) begin
            fail($sformatf("lane %0d request for column %0d has bank %0d word %0d half %0d",
                           k, column, request_bank[k][r], request_word[k][r],
                           request_half[k][r]));
          end
          if (slot_request[row][k] < 0) begin
            slot_request[row][k] = edge_count;
          end
          slot_presented[row][k]++;
          if (arbiter_grant[k][r]) begin
            lane_grants[k]++;
            if (access_due[column % 8]) begin
              fail($sformatf("bank %0d granted twice in one cycle", column % 8));
            end
            access_due[column % 8] = 1'b1;
            access_row[column % 8] = row;
            access_lane[column % 8] = k;
          end else begin
            slot_denied[row][k]++;
            lane_denials[k]++;
          end
        end
      end
      if (request_valid[k] == 2'b11 && arbiter_grant[k] == 2'b11) begin
        dual_grants++;
        $display("lane %0d: both requests granted at edge %0d (rows %h and %h)", k, edge_count,
                 row_id[rows[0]], row_id[rows[1]]);
      end
    end
  endfunction

  // The SRAM takes the grant straight from the top's register and captures it at the next edge
  function automatic void observe_banks();
    for (int b = 0; b < LANES; b++) begin
      if (access_due[b]) begin
        int row;
        int k;
        int parity;
        row = access_row[b];
        k = access_lane[b];
        parity = row_panel[row] % 2;
        if (!sram_enable[b][parity] || sram_write[b][parity]
            || int'(sram_address[b][parity]) != row_column[row][k] / 16) begin
          fail($sformatf("SRAM %0d of bank %0d not read at word %0d for lane %0d", parity, b,
                         row_column[row][k] / 16, k));
        end
        slot_sram[row][k] = edge_count + 1;
        access_due[b] = 1'b0;
      end
    end
  endfunction

  // Return registers towards the requesting lane
  function automatic void observe_returns();
    for (int k = 0; k < LANES; k++) begin
      for (int r = 0; r < 2; r++) begin
        if (return_valid[k][r]) begin
          int row;
          row = entry_row[return_entry[k][r]];
          if (k >= row_size[row] || slot_return[row][k] >= 0) begin
            fail($sformatf("lane %0d: unexpected return to entry %0d", k, return_entry[k][r]));
          end else begin
            slot_return[row][k] = edge_count;
            slot_port[row][k] = r;
            if (return_data[k][r] != x_bits(row_panel[row], row_column[row][k])) begin
              fail($sformatf("lane %0d row %h: element %h returned for column %0d, want %h", k,
                             row_id[row], return_data[k][r], row_column[row][k],
                             x_bits(row_panel[row], row_column[row][k])));
            end
          end
        end
      end
    end
  endfunction

  // Lockstep retire strobe
  function automatic void observe_retire();
    if (dut.retire_beat) begin
      if (beats_retired >= beats_inserted) begin
        fail("retire strobe with no beat in the queue");
      end else begin
        beat_retire[beats_retired] = edge_count;
        beats_retired++;
      end
    end
  endfunction

  // A clean beat had none of its requests denied, found its panel loaded, went from the
  // output register into the queues at once, and had no unclean beat ahead of it in the queue.
  function automatic void judge_beat(input int row);
    int g0;
    int trip;
    int most_denied;
    bit on_time;
    string verdict;

    g0 = beat_g0[row];
    trip = slot_mult[row][0] - g0;
    beat_trip[row] = trip;
    on_time = beat_loaded[row] && beat_insert[row] == g0 + 1
           && (!beat_prev_pending[row] || beat_clean[row - 1]);
    most_denied = 0;
    for (int k = 0; k < row_size[row]; k++) begin
      if (slot_mult[row][k] != slot_mult[row][0]) begin
        fail($sformatf("row %h reached lane %0d's multiplier at edge %0d and lane 0's at %0d",
                       row_id[row], k, slot_mult[row][k], slot_mult[row][0]));
      end
      most_denied = (slot_denied[row][k] > most_denied) ? slot_denied[row][k] : most_denied;
    end
    beat_clean[row] = on_time && most_denied == 0;

    if (beat_clean[row]) begin
      assert (trip <= ROUND_TRIP)
        else $error("BENCH FAIL row %h took %0d cycles from G0 to the multiplier input, limit %0d",
                    row_id[row], trip, ROUND_TRIP);
      if (trip != ROUND_TRIP) begin
        fail($sformatf("row %h: round trip %0d cycles, want exactly %0d", row_id[row], trip,
                       ROUND_TRIP));
      end
      for (int k = 0; k < row_size[row]; k++) begin
        if (slot_request[row][k] != g0 + 2 || slot_sram[row][k] != g0 + 4
            || slot_return[row][k] != g0 + 6) begin
          fail($sformatf("row %h lane %0d: request +%0d, SRAM +%0d, return +%0d after G0",
                         row_id[row], k, slot_request[row][k] - g0, slot_sram[row][k] - g0,
                         slot_return[row][k] - g0));
        end
      end
      if (beat_retire[row] != g0 + 7) begin
        fail($sformatf("row %h: retire strobe +%0d after G0", row_id[row], beat_retire[row] - g0));
      end
    end else if (on_time) begin
      // Each bank serves its m requests in m different rounds, three cycles apart
      int banks_seen [LANES];
      int bank_size [LANES];
      for (int b = 0; b < LANES; b++) begin
        banks_seen[b] = 0;
        bank_size[b] = 0;
      end
      for (int k = 0; k < row_size[row]; k++) begin
        int b;
        b = row_column[row][k] % 8;
        bank_size[b]++;
        banks_seen[b] |= 1 << slot_denied[row][k];
        if (slot_presented[row][k] != slot_denied[row][k] + 1
            || slot_return[row][k] != g0 + 6 + RETRY_DELAY * slot_denied[row][k]) begin
          fail($sformatf("row %h lane %0d: %0d presentations, %0d denials, return +%0d",
                         row_id[row], k, slot_presented[row][k], slot_denied[row][k],
                         slot_return[row][k] - g0));
        end
      end
      for (int b = 0; b < LANES; b++) begin
        if (banks_seen[b] != (1 << bank_size[b]) - 1) begin
          fail($sformatf("row %h bank %0d: denial counts %b for %0d requests", row_id[row], b,
                         banks_seen[b], bank_size[b]));
        end
      end
      if (trip != ROUND_TRIP + RETRY_DELAY * most_denied) begin
        fail($sformatf("row %h: round trip %0d cycles after %0d denials, want %0d", row_id[row],
                       trip, most_denied, ROUND_TRIP + RETRY_DELAY * most_denied));
      end
    end

    if (row_kind[row] == CLEAN && !beat_clean[row]) begin
      fail($sformatf("row %h was meant to be conflict-free: %0d denials, loaded %0d, inserted +%0d",
                     row_id[row], most_denied, beat_loaded[row], beat_insert[row] - g0));
    end
    if (row_kind[row] == CONFLICT && !on_time) begin
      fail($sformatf("row %h met a wait other than its own conflicts", row_id[row]));
    end
    verdict = beat_clean[row] ? "clean" : on_time ? "own conflicts only" : "waited";
    $display("row %h: G0 at edge %0d, round trip %0d cycles, most denials %0d, %s",
             row_id[row], g0, trip, most_denied, verdict);
    beats_done++;
  endfunction

  // Multiplier input registers, loaded at the end of G9
  function automatic void observe_multipliers();
    for (int k = 0; k < LANES; k++) begin
      if (mult_nonzero[k] || mult_tail[k]) begin
        int row;
        row = lane_next[k];
        while (row < beats_inserted && k >= row_size[row]) begin
          row++;
        end
        if (row >= beats_inserted) begin
          fail($sformatf("lane %0d multiplier loaded with no beat due", k));
          continue;
        end
        lane_next[k] = row + 1;
        slot_mult[row][k] = edge_count;
        if (!mult_nonzero[k] || mult_tail[k] != (k == row_size[row] - 1)
            || mult_value[k] != fp32_of(row_value[row][k])
            || mult_element[k] != x_bits(row_panel[row], row_column[row][k])) begin
          fail($sformatf("lane %0d row %h: multiplier input %h x %h tail %0d", k, row_id[row],
                         mult_value[k], mult_element[k], mult_tail[k]));
        end
        beat_pending[row]--;
        if (beat_pending[row] == 0) begin
          judge_beat(row);
        end
      end
    end
  endfunction

  function automatic void observe_results();
    if (res_valid && res_ready) begin
      if (results_seen >= expected.size()) begin
        fail($sformatf("extra result %h", res_data));
      end else if (res_data != expected[results_seen]) begin
        fail($sformatf("result %0d is %h, want %h", results_seen, res_data,
                       expected[results_seen]));
      end
      results_seen++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (!dut.core_rst) begin
      observe_banks();
      observe_requests();
      observe_returns();
      observe_retire();
      observe_multipliers();
      observe_compaction();
      observe_results();
    end
  end

  // Stream drivers
  // Inputs change at the falling edge, and a ready sampled there holds until the rising edge.
  task automatic send_headers(input int first_row, input int last_row, input bit panel_end);
    logic [63:0] list [$];
    bit          taken;
    for (int h = row_first_header[first_row];
         h < row_first_header[last_row] + row_headers[last_row]; h++) begin
      list.push_back(header_list[h]);
    end
    if (panel_end) begin
      list.push_back(PANEL_END);
    end
    for (int i = 0; i < list.size(); i += 2) begin
      hdr_data = {(i + 1 < list.size()) ? list[i + 1] : 64'd0, list[i]};
      hdr_valid = 1'b1;
      do begin
        taken = hdr_ready;
        @(negedge core_clk);
      end while (!taken);
    end
    hdr_valid = 1'b0;
  endtask

  // Lanes past the last value carry a signalling NaN, which would show in any result that used one
  task automatic send_values(input int first_row, input int last_row, input bit panel_end);
    logic [31:0] list [$];
    bit          taken;
    for (int row = first_row; row <= last_row; row++) begin
      for (int slot = 0; slot < row_size[row]; slot++) begin
        list.push_back(fp32_of(row_value[row][slot]));
      end
    end
    for (int start = 0; start < list.size(); start += 8) begin
      for (int i = 0; i < 8; i++) begin
        nz_tdata[32 * i +: 32] = (start + i < list.size()) ? list[start + i] : 32'h7F80_0001;
      end
      nz_tlast = panel_end && (start + 8 >= list.size());
      nz_tvalid = 1'b1;
      do begin
        taken = nz_tready;
        @(negedge core_clk);
      end while (!taken);
    end
    nz_tvalid = 1'b0;
    nz_tlast = 1'b0;
  endtask

  task automatic send_rows(input int first_row, input int last_row, input bit panel_end);
    fork
      send_headers(first_row, last_row, panel_end);
      send_values(first_row, last_row, panel_end);
    join
  endtask

  task automatic send_panel(input int panel);
    bit taken;
    for (int j = 0; j < LOAD_BEATS; j++) begin
      for (int i = 0; i < 8; i++) begin
        panel_tdata[32 * i +: 32] = x_bits(panel, 8 * j + i);
      end
      panel_tlast = (j == LOAD_BEATS - 1);
      panel_tvalid = 1'b1;
      do begin
        taken = panel_tready;
        @(negedge core_clk);
      end while (!taken);
    end
    panel_tvalid = 1'b0;
    panel_tlast = 1'b0;
  endtask

  task automatic wait_loaded(input int parity);
    int waited;
    waited = 0;
    while (waited < DRAIN_LIMIT) begin
      bit all;
      all = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        all = all && panel_loaded[k][parity];
      end
      if (all) begin
        return;
      end
      @(negedge core_clk);
      waited++;
    end
    fail($sformatf("SRAM %0d never marked loaded in every lane", parity));
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while ((beats_done < row_count || results_seen < row_count) && waited < DRAIN_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (beats_done < row_count || results_seen < row_count) begin
      fail($sformatf("stuck with %0d of %0d beats through and %0d results", beats_done,
                     row_count, results_seen));
    end
  endtask

  // Conflict-free rows, one beat each, with random gaps
  task automatic clean_rows(input int panel, input int rows, input int gap, input bit panel_end);
    int banks [LANES];
    for (int i = 0; i < rows; i++) begin
      shuffle_banks(banks);
      make_row(panel, CLEAN, LANES, banks);
      send_rows(row_count - 1, row_count - 1, panel_end && i == rows - 1);
      repeat (int'($urandom_range(gap, 2))) @(negedge core_clk);
    end
  endtask

  task automatic conflict_row(input int panel, input int banks [LANES], input bit panel_end);
    make_row(panel, CONFLICT, LANES, banks);
    send_rows(row_count - 1, row_count - 1, panel_end);
    wait_drained();
  endtask

  // Register ring
  task automatic ring_read(input logic [15:0] address, output logic [31:0] data,
                           output logic error);
    bit taken;
    @(negedge ring_clk);
    ring_req_valid = 1'b1;
    ring_req_write = 1'b0;
    ring_req_addr = address;
    do begin
      taken = ring_req_ready;
      @(negedge ring_clk);
    end while (!taken);
    ring_req_valid = 1'b0;
    ring_rsp_ready = 1'b1;
    do begin
      taken = ring_rsp_valid;
      data = ring_rsp_rdata;
      error = ring_rsp_error;
      @(negedge ring_clk);
    end while (!taken);
    ring_rsp_ready = 1'b0;
  endtask

  // Sequence
  initial begin
    int seed;
    int banks [LANES];
    int first;
    int trips_min;
    int trips_max;
    int clean_count;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(32'(seed)));
    for (int p = 0; p < PANELS; p++) begin
      for (int c = 0; c < PANEL_COLUMNS; c++) begin
        x_value[p][c] = ((7 * c + 5 * p) % 15) + 1;
        if (((c / 8) + p) % 3 == 0) begin
          x_value[p][c] = -x_value[p][c];
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      lane_next[k] = 0;
      lane_grants[k] = 0;
      lane_denials[k] = 0;
      access_due[k] = 1'b0;
    end

    // Resets at the specification's minimum lengths, 4 and 8 ring_clk cycles
    #80;
    ring_rst_n = 1'b1;
    #80;
    core_rst_n = 1'b1;
    @(negedge core_clk);
    while (!panel_tready) begin
      @(negedge core_clk);
    end

    send_panel(0);
    send_panel(1);
    $display("panels 0 and 1 loaded by edge %0d", edge_count);
    wait_loaded(0);
    wait_loaded(1);

    // Eight banks a beat, gapped
    clean_rows(0, 24, 14, 1'b0);
    wait_drained();

    // One bank, pairs, two quads and a triple
    banks = '{3, 3, 3, 3, 3, 3, 3, 3};
    conflict_row(0, banks, 1'b0);
    banks = '{0, 2, 5, 7, 0, 2, 5, 7};
    conflict_row(0, banks, 1'b0);
    banks = '{1, 4, 1, 4, 1, 4, 1, 4};
    conflict_row(0, banks, 1'b0);
    banks = '{6, 0, 6, 1, 6, 2, 3, 4};
    conflict_row(0, banks, 1'b1);

    // Back-to-back beats never meet in arbitration, so a burst is conflict-free too
    first = row_count;
    for (int i = 0; i < 12; i++) begin
      shuffle_banks(banks);
      make_row(1, CLEAN, LANES, banks);
    end
    send_rows(first, row_count - 1, 1'b1);
    wait_drained();

    // Four one-nonzero rows put four entries in lane 0, which wait together for panel 2.
    // A lane presents two requests only when entries have piled up, so these beats are timed
    // from their shared request rather than from G0.
    first = row_count;
    banks = '{5, 0, 0, 0, 0, 0, 0, 0};
    make_row(2, DUAL, 1, banks);
    banks = '{2, 0, 0, 0, 0, 0, 0, 0};
    make_row(2, DUAL, 1, banks);
    banks = '{7, 0, 0, 0, 0, 0, 0, 0};
    make_row(2, DUAL, 1, banks);
    banks = '{0, 0, 0, 0, 0, 0, 0, 0};
    make_row(2, DUAL, 1, banks);
    send_rows(first, row_count - 1, 1'b1);
    while (beats_inserted < row_count) begin
      @(negedge core_clk);
    end
    repeat (20) @(negedge core_clk);
    for (int row = first; row < row_count; row++) begin
      if (slot_presented[row][0] != 0) begin
        fail($sformatf("row %h presented before its panel was loaded", row_id[row]));
      end
    end
    send_panel(2);
    wait_drained();

    // Both pairs went out together, were granted together and came back on both ports
    for (int row = first; row < row_count; row += 2) begin
      if (slot_request[row][0] != slot_request[row + 1][0]
          || slot_return[row][0] != slot_return[row + 1][0]
          || slot_port[row][0] == slot_port[row + 1][0]
          || slot_denied[row][0] != 0 || slot_denied[row + 1][0] != 0) begin
        fail($sformatf("rows %h and %h: requests at %0d and %0d, returns at %0d and %0d",
                       row_id[row], row_id[row + 1], slot_request[row][0],
                       slot_request[row + 1][0], slot_return[row][0],
                       slot_return[row + 1][0]));
      end
      for (int i = 0; i < 2; i++) begin
        if (slot_return[row + i][0] != slot_request[row + i][0] + 4) begin
          fail($sformatf("row %h: return +%0d after its request", row_id[row + i],
                         slot_return[row + i][0] - slot_request[row + i][0]));
        end
      end
      $display("rows %h and %h: requested at edge %0d, returned at edge %0d on ports %0d and %0d,",
               row_id[row], row_id[row + 1], slot_request[row][0], slot_return[row][0],
               slot_port[row][0], slot_port[row + 1][0]);
      $display("  multiplier inputs at edges %0d and %0d", slot_mult[row][0],
               slot_mult[row + 1][0]);
    end

    // One beat retires a cycle, so the four reach the multipliers on consecutive edges
    for (int i = 0; i < 4; i++) begin
      if (slot_mult[first + i][0] != slot_request[first][0] + 7 + i) begin
        fail($sformatf("row %h reached the multiplier +%0d after the first request",
                       row_id[first + i], slot_mult[first + i][0] - slot_request[first][0]));
      end
    end
    if (dual_grants != 2) begin
      fail($sformatf("%0d dual grants, want 2", dual_grants));
    end

    // Conflict-free again once panel 3 is in place
    send_panel(3);
    wait_loaded(1);
    clean_rows(3, 6, 14, 1'b1);
    wait_drained();

    // Denial and grant counters against what the bench saw
    for (int k = 0; k < LANES; k++) begin
      logic [31:0] data;
      logic        error;
      int          gathers;
      gathers = 0;
      for (int row = 0; row < row_count; row++) begin
        gathers += (k < row_size[row]) ? 1 : 0;
      end
      if (lane_grants[k] != gathers) begin
        fail($sformatf("lane %0d: %0d grants seen, want %0d", k, lane_grants[k], gathers));
      end
      ring_read(16'((k + 1) << 8) | 16'(REG_GATHERS), data, error);
      if (error || int'(data) != gathers) begin
        fail($sformatf("lane %0d GATHERS reads %0d error %0d, want %0d", k, data, error, gathers));
      end
      ring_read(16'((k + 1) << 8) | 16'(REG_DENIED), data, error);
      if (error || int'(data) != lane_denials[k]) begin
        fail($sformatf("lane %0d DENIED reads %0d error %0d, want %0d", k, data, error,
                       lane_denials[k]));
      end
    end

    // Summary
    trips_min = 1000;
    trips_max = 0;
    clean_count = 0;
    for (int row = 0; row < row_count; row++) begin
      if (beat_clean[row]) begin
        clean_count++;
        trips_min = (beat_trip[row] < trips_min) ? beat_trip[row] : trips_min;
        trips_max = (beat_trip[row] > trips_max) ? beat_trip[row] : trips_max;
      end
    end
    $display("conflict-free beats: %0d, round trip %0d to %0d cycles", clean_count, trips_min,
             trips_max);
    for (int k = 0; k < LANES; k++) begin
      $display("lane %0d: %0d gathers, %0d denials", k, lane_grants[k], lane_denials[k]);
    end
    $display("%0d rows, %0d results checked", row_count, results_seen);

    if (errors == 0 && results_seen == row_count && beats_done == row_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #60000;
    $display("BENCH FAIL watchdog at edge %0d: %0d of %0d beats through, %0d results", edge_count,
             beats_done, row_count, results_seen);
    $finish;
  end

endmodule
