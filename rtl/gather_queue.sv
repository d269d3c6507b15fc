// Gather request queue of one lane.
// Beats enter and retire in lockstep with the other lanes, so entry e holds the same beat in
// every lane. Each cycle the two oldest waiting entries of a loaded panel, in two different
// banks, go to the request registers, and their grants two cycles later either issue them or
// let them wait again. Returns write the element, and a retired head entry is read into the
// multiplier input register.
module gather_queue
  import spmv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    slot_insert,
  input  logic                    slot_nonzero,
  input  logic                    slot_tail,
  input  logic                    slot_parity,
  input  logic [11:0]             slot_column,
  input  logic [31:0]             slot_value,

  output logic [1:0]              req_valid,
  output logic [5:0]              req_bank,
  output logic [15:0]             req_word,
  output logic [1:0]              req_half,
  output logic [1:0]              req_parity,
  output logic [2*ENTRY_BITS-1:0] req_entry,
  input  logic [1:0]              gnt_grant,

  input  logic [1:0]              ret_valid,
  input  logic [2*ENTRY_BITS-1:0] ret_entry,
  input  logic [63:0]             ret_data,

  input  logic                    retire_beat,
  input  logic                    retire_panel,
  input  logic                    retire_parity,
  input  logic                    panel_loaded,
  input  logic                    panel_loaded_parity,

  output logic [31:0]             mult_value,
  output logic [31:0]             mult_element,
  output logic                    mult_nonzero,
  output logic                    mult_tail,

  output logic [1:0]              granted,
  output logic [1:0]              denied,
  output logic                    stalled
);

  localparam int DEPTH = GATHER_QUEUE_DEPTH;
  localparam int E = ENTRY_BITS;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  typedef enum logic [1:0] {
    WAITING,
    PRESENTED,
    ISSUED,
    RETURNED
  } entry_state_t;

  // OR of every lower bit, with a log-depth prefix
  function automatic logic [2*DEPTH-1:0] prefix_or(input logic [2*DEPTH-1:0] bits);
    logic [2*DEPTH-1:0] result;
    result = bits << 1;
    for (int shift = 1; shift < 2 * DEPTH; shift = shift * 2) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  // Whether any marked entry is older. The entries at or above the head come first, so the
  // prefix runs over the marked entries of that group followed by all marked entries.
  function automatic logic [DEPTH-1:0] any_older(input logic [DEPTH-1:0] bits, input logic [DEPTH-1:0] from_head);
    logic [2*DEPTH-1:0] prefix;
    prefix = prefix_or({bits, bits & from_head});
    return (from_head & prefix[DEPTH-1:0]) | (~from_head & prefix[2*DEPTH-1:DEPTH]);
  endfunction

  function automatic logic [E-1:0] advance(input logic [E-1:0] pointer);
    return (pointer == E'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Entries
  entry_state_t     state [DEPTH];
  logic [31:0]      value [DEPTH];
  logic [31:0]      element [DEPTH];
  logic [11:0]      column [DEPTH];
  logic [DEPTH-1:0] nonzero;
  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] parity;
  logic [1:0]       loaded;

  // Pointers
  logic [E-1:0]     insert_ptr;
  logic             insert_lap;
  logic [E-1:0]     head_ptr;
  logic             head_lap;
  logic [DEPTH-1:0] from_head;
  logic [DEPTH-1:0] read_select;
  logic             retire_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_ptr <= '0;
      insert_lap <= 1'b0;
    end else if (slot_insert) begin
      insert_ptr <= advance(insert_ptr);
      insert_lap <= insert_lap ^ (insert_ptr == E'(DEPTH - 1));
    end
  end

  // The head moves when the strobe is captured and the read-out in the next cycle uses the
  // old head, so the stall test below always looks at the entry that retires next. The top
  // may insert into the retired entry from that next cycle on, because the write lands at
  // its end, after the read-out. from_head marks the entries at or above the head and moves
  // with it, so the issue select needs no compare against the pointer.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_ptr <= '0;
      head_lap <= 1'b0;
      from_head <= '1;
      retire_q <= 1'b0;
    end else begin
      retire_q <= retire_beat;
      if (retire_beat) begin
        head_ptr <= advance(head_ptr);
        head_lap <= head_lap ^ (head_ptr == E'(DEPTH - 1));
        from_head <= (head_ptr == E'(DEPTH - 1)) ? '1 : from_head << 1;
      end
    end
  end

  // The read-out selects the old head one-hot, so that no pointer bit fans out to every
  // entry's value and element.
  always_ff @(posedge clk) begin
    read_select <= from_head & ~(from_head << 1);
  end

  // Loaded marks
  logic [1:0] loaded_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (panel_loaded && panel_loaded_parity == 1'(p)) begin
        loaded_next[p] = 1'b1;
      end else if (retire_panel && retire_parity == 1'(p)) begin
        loaded_next[p] = 1'b0;
      end else begin
        loaded_next[p] = loaded[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= '0;
    end else begin
      loaded <= loaded_next;
    end
  end

  // Issue select
  // An entry is the second pick when every older eligible entry lies in one bank and that bank
  // is not its own. We test this one bank bit at a time, with a prefix OR over the eligible
  // entries whose bit is set and another over those whose bit is clear, so the second pick
  // never waits for the first.
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] column_bit [12];
  logic [DEPTH-1:0] entry_bit [E];
  logic [DEPTH-1:0] older_set [3];
  logic [DEPTH-1:0] older_clear [3];
  logic [DEPTH-1:0] older;
  logic [DEPTH-1:0] one_bank;
  logic [DEPTH-1:0] other_bank;
  logic [DEPTH-1:0] first_pick;
  logic [DEPTH-1:0] second_pick;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int b = 0; b < 12; b++) begin
        column_bit[b][e] = column[e][b];
      end
      for (int b = 0; b < E; b++) begin
        entry_bit[b][e] = 1'(e >> b);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      older_set[k] = any_older(eligible & column_bit[k], from_head);
      older_clear[k] = any_older(eligible & ~column_bit[k], from_head);
    end

    older = any_older(eligible, from_head);
    one_bank = '1;
    other_bank = '0;
    for (int k = 0; k < 3; k++) begin
      one_bank = one_bank & ~(older_set[k] & older_clear[k]);
      other_bank = other_bank | (column_bit[k] ^ older_set[k]);
    end

    first_pick = eligible & ~older;
    second_pick = eligible & older & one_bank & other_bank;
  end

  // Request registers
  logic [DEPTH-1:0] picks [2];
  logic [11:0]      pick_column [2];
  logic [E-1:0]     pick_entry [2];
  logic [1:0]       pick_parity;

  always_comb begin
    picks[0] = first_pick;
    picks[1] = second_pick;
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 12; b++) begin
        pick_column[r][b] = |(picks[r] & column_bit[b]);
      end
      for (int b = 0; b < E; b++) begin
        pick_entry[r][b] = |(picks[r] & entry_bit[b]);
      end
      pick_parity[r] = |(picks[r] & parity);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= '0;
    end else begin
      req_valid <= {|second_pick, |eligible};
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      req_bank[3*r +: 3] <= pick_column[r][2:0];
      req_half[r] <= pick_column[r][3];
      req_word[8*r +: 8] <= pick_column[r][11:4];
      req_entry[E*r +: E] <= pick_entry[r];
    end
    req_parity <= pick_parity;
  end

  // Requests on the pins, waiting for their grants
  logic [1:0]   pending_valid;
  logic [E-1:0] pending_entry [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      pending_entry[r] <= req_entry[E*r +: E];
    end
  end

  assign granted = pending_valid & gnt_grant;
  assign denied = pending_valid & ~gnt_grant;

  // Entry state
  logic [DEPTH-1:0] insert_hit;
  logic [DEPTH-1:0] grant_hit;
  logic [DEPTH-1:0] deny_hit;
  logic [DEPTH-1:0] return_hit [2];

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      insert_hit[e] = slot_insert && (insert_ptr == E'(e));
      grant_hit[e] = 1'b0;
      deny_hit[e] = 1'b0;
      for (int r = 0; r < 2; r++) begin
        grant_hit[e] = grant_hit[e] || (granted[r] && pending_entry[r] == E'(e));
        deny_hit[e] = deny_hit[e] || (denied[r] && pending_entry[r] == E'(e));
        return_hit[r][e] = ret_valid[r] && (ret_entry[E*r +: E] == E'(e));
      end
    end
  end

  // Each event reaches an entry only in the one state it leaves, so no two meet on an entry and
  // their order is free. Returns and grants come first, because they arrive late from the
  // ports.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (rst) begin
        state[e] <= RETURNED;
      end else if (return_hit[0][e] || return_hit[1][e]) begin
        state[e] <= RETURNED;
      end else if (grant_hit[e]) begin
        state[e] <= ISSUED;
      end else if (deny_hit[e]) begin
        state[e] <= WAITING;
      end else if (insert_hit[e] && slot_nonzero) begin
        state[e] <= WAITING;
      end else if (insert_hit[e]) begin
        state[e] <= RETURNED;
      end else if (first_pick[e] || second_pick[e]) begin
        state[e] <= PRESENTED;
      end
    end
  end

  // Eligibility
  // The eligible bits are the next cycle's waiting state and loaded mark combined, so that the
  // issue select starts from flops. Grants and returns never reach a waiting entry, so they
  // are left out, which keeps the return ports off this path.
  logic [DEPTH-1:0] waiting_next;
  logic [DEPTH-1:0] parity_next;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (insert_hit[e]) begin
        waiting_next[e] = slot_nonzero;
        parity_next[e] = slot_parity;
      end else begin
        waiting_next[e] = (state[e] == WAITING && !first_pick[e] && !second_pick[e]) || deny_hit[e];
        parity_next[e] = parity[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (rst) begin
        eligible[e] <= 1'b0;
      end else begin
        eligible[e] <= waiting_next[e] && loaded_next[parity_next[e]];
      end
    end
  end

  // Entry contents
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (insert_hit[e]) begin
        value[e] <= slot_value;
        column[e] <= slot_column;
        nonzero[e] <= slot_nonzero;
        tail[e] <= slot_tail;
        parity[e] <= slot_parity;
      end
    end
  end

  // The element takes an AND-OR of both return ports and its own value, so that the late
  // entry decode passes one gate. The ports never return the same entry in one cycle.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      element[e] <= (return_hit[0][e] ? ret_data[31:0] : '0)
                  | (return_hit[1][e] ? ret_data[63:32] : '0)
                  | (return_hit[0][e] || return_hit[1][e] ? '0 : element[e]);
    end
  end

  // Retire read-out
  // A slot without a nonzero multiplies -0.0 by +0.0, so its product is the -0.0 that the
  // segmented adder takes as an empty operand.
  logic        head_nonzero;
  logic        head_tail;
  logic [31:0] head_value;
  logic [31:0] head_element;

  always_comb begin
    head_nonzero = |(read_select & nonzero);
    head_tail = |(read_select & tail);
    head_value = '0;
    head_element = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_select[e]) begin
        head_value = head_value | value[e];
        head_element = head_element | element[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mult_nonzero <= 1'b0;
      mult_tail <= 1'b0;
    end else begin
      mult_nonzero <= retire_q && head_nonzero;
      mult_tail <= retire_q && head_tail;
    end
  end

  always_ff @(posedge clk) begin
    mult_value <= head_nonzero ? head_value : NEGATIVE_ZERO;
    mult_element <= head_nonzero ? head_element : '0;
  end

  // Stall event
  wire queue_empty = (head_ptr == insert_ptr) && (head_lap == insert_lap);

  assign stalled = !queue_empty && state[head_ptr] == RETURNED && !retire_beat;

`ifndef SYNTHESIS
  // Simulation only: the checks below start once reset has been high for three cycles in a
  // row. For the first two cycles after power-up the units see power-up values of the
  // reset controller's two-stage reset pipeline, and their state is not yet reset.
  logic [1:0] reset_cycles;
  logic       checks_armed;
  initial begin
    reset_cycles = 2'd0;
    checks_armed = 1'b0;
  end
  always @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd2) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
    if (rst && reset_cycles == 2'd2) begin
      checks_armed <= 1'b1;
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (insert_hit[e]) begin
          assert (state[e] == RETURNED);
        end
        if (grant_hit[e] || deny_hit[e]) begin
          assert (state[e] == PRESENTED);
        end
        if (return_hit[0][e] || return_hit[1][e]) begin
          assert (state[e] == ISSUED);
        end
      end
      assert (!(ret_valid[0] && ret_valid[1] && ret_entry[E-1:0] == ret_entry[2*E-1:E]));
    end
  end
`endif

endmodule
