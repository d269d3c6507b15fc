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

  // One-hot of the lowest set bit, with a log-depth prefix OR
  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < DEPTH; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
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
  logic [E-1:0] insert_ptr;
  logic         insert_lap;
  logic [E-1:0] head_ptr;
  logic         head_lap;
  logic [E-1:0] read_ptr;
  logic         retire_q;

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
  // its end, after the read-out.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_ptr <= '0;
      head_lap <= 1'b0;
      retire_q <= 1'b0;
    end else begin
      retire_q <= retire_beat;
      if (retire_beat) begin
        head_ptr <= advance(head_ptr);
        head_lap <= head_lap ^ (head_ptr == E'(DEPTH - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    read_ptr <= head_ptr;
  end

  // Loaded marks
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (panel_loaded && panel_loaded_parity == 1'(p)) begin
          loaded[p] <= 1'b1;
        end else if (retire_panel && retire_parity == 1'(p)) begin
          loaded[p] <= 1'b0;
        end
      end
    end
  end

  // Issue select
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] from_head;
  logic [7:0]       bank_onehot [DEPTH];
  logic [DEPTH-1:0] first_pick;
  logic [DEPTH-1:0] second_pick;
  logic [7:0]       first_bank;
  logic [DEPTH-1:0] same_bank;
  logic [DEPTH-1:0] upper;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      eligible[e] = (state[e] == WAITING) && loaded[parity[e]];
      from_head[e] = (E'(e) >= head_ptr);
      bank_onehot[e] = 8'b1 << column[e][2:0];
    end

    upper = eligible & from_head;
    first_pick = (|upper) ? lowest(upper) : lowest(eligible);

    first_bank = '0;
    for (int e = 0; e < DEPTH; e++) begin
      first_bank = first_bank | (first_pick[e] ? bank_onehot[e] : 8'b0);
    end
    for (int e = 0; e < DEPTH; e++) begin
      same_bank[e] = |(bank_onehot[e] & first_bank);
    end

    upper = eligible & ~same_bank & from_head;
    second_pick = (|upper) ? lowest(upper) : lowest(eligible & ~same_bank);
  end

  // Request registers
  logic [11:0]  pick_column [2];
  logic [E-1:0] pick_entry [2];
  logic [1:0]   pick_parity;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      pick_column[r] = '0;
      pick_entry[r] = '0;
      pick_parity[r] = 1'b0;
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (first_pick[e]) begin
        pick_column[0] = pick_column[0] | column[e];
        pick_entry[0] = pick_entry[0] | E'(e);
        pick_parity[0] = pick_parity[0] | parity[e];
      end
      if (second_pick[e]) begin
        pick_column[1] = pick_column[1] | column[e];
        pick_entry[1] = pick_entry[1] | E'(e);
        pick_parity[1] = pick_parity[1] | parity[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= '0;
    end else begin
      req_valid <= {|second_pick, |first_pick};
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

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (rst) begin
        state[e] <= RETURNED;
      end else if (insert_hit[e] && slot_nonzero) begin
        state[e] <= WAITING;
      end else if (insert_hit[e]) begin
        state[e] <= RETURNED;
      end else if (first_pick[e] || second_pick[e]) begin
        state[e] <= PRESENTED;
      end else if (grant_hit[e]) begin
        state[e] <= ISSUED;
      end else if (deny_hit[e]) begin
        state[e] <= WAITING;
      end else if (return_hit[0][e] || return_hit[1][e]) begin
        state[e] <= RETURNED;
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
      if (return_hit[0][e]) begin
        element[e] <= ret_data[31:0];
      end else if (return_hit[1][e]) begin
        element[e] <= ret_data[63:32];
      end
    end
  end

  // Retire read-out
  // A slot without a nonzero multiplies -0.0 by +0.0, so its product is the -0.0 that the
  // segmented adder takes as an empty operand.
  wire head_nonzero = nonzero[read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      mult_nonzero <= 1'b0;
      mult_tail <= 1'b0;
    end else begin
      mult_nonzero <= retire_q && head_nonzero;
      mult_tail <= retire_q && tail[read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    mult_value <= head_nonzero ? value[read_ptr] : NEGATIVE_ZERO;
    mult_element <= head_nonzero ? element[read_ptr] : '0;
  end

  // Stall event
  wire queue_empty = (head_ptr == insert_ptr) && (head_lap == insert_lap);

  assign stalled = !queue_empty && state[head_ptr] == RETURNED && !retire_beat;

  // Protocol checks
  always_ff @(posedge clk) begin
    if (!rst) begin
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

endmodule
