// Queue bookkeeping, lockstep retire and the panel sequence.
// We mirror the lanes' queue pointers, so a beat is inserted into entry tail_ptr of every lane
// and the scoreboard keeps one bit per lane and entry that is set when the element returns.
// The head beat retires when its column is full and, if it closes a row, a result credit is
// free. A panel retires in order once its end token, its beats and its load are all done.
module retire_ctrl
  import spmv_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic                                  out_valid,
  input  logic                                  out_is_beat,
  input  logic                                  out_is_end,
  input  logic [LANES-1:0]                      out_nonzero,
  input  logic [LANES-1:0]                      out_tail,
  output logic                                  out_ready,
  output logic                                  slot_insert,
  output logic                                  slot_parity,

  input  logic [LANES-1:0][1:0]                 score_valid,
  input  logic [LANES-1:0][1:0][ENTRY_BITS-1:0] score_entry,
  output logic [ENTRY_BITS-1:0]                 head,

  input  logic                                  load_complete,
  input  logic                                  result_sent,

  output logic                                  retire_beat,
  output logic                                  retire_panel,
  output logic                                  retire_parity
);

  localparam int DEPTH = GATHER_QUEUE_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(RESULT_FIFO_DEPTH + 1);

  function automatic logic [ENTRY_BITS-1:0] advance(input logic [ENTRY_BITS-1:0] pointer);
    return (pointer == ENTRY_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Tokens from the compaction
  logic out_ready_q;
  logic insert_parity;

  wire token_taken = out_valid && out_ready_q;
  wire insert = token_taken && out_is_beat;
  wire panel_end = token_taken && out_is_end;

  assign out_ready = out_ready_q;
  assign slot_insert = insert;
  assign slot_parity = insert_parity;

  // Entries
  logic [ENTRY_BITS-1:0]       tail_ptr;
  logic [ENTRY_BITS-1:0]       head_ptr;
  logic [DEPTH-1:0][LANES-1:0] scoreboard;
  logic [DEPTH-1:0]            beat_tail;
  logic [DEPTH-1:0]            beat_parity;

  assign head = head_ptr;

  // Retire decision (G7)
  logic [COUNT_BITS-1:0]  beats_queued;
  logic [CREDIT_BITS-1:0] credits;

  wire head_tail = beat_tail[head_ptr];
  wire head_parity = beat_parity[head_ptr];
  wire retire_now = (beats_queued != '0) && (&scoreboard[head_ptr])
                 && (!head_tail || credits != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_ptr <= '0;
      head_ptr <= '0;
      beats_queued <= '0;
    end else begin
      if (insert) begin
        tail_ptr <= advance(tail_ptr);
      end
      if (retire_now) begin
        head_ptr <= advance(head_ptr);
      end
      beats_queued <= beats_queued + COUNT_BITS'(insert) - COUNT_BITS'(retire_now);
    end
  end

  // Scoreboard
  // The whole column is written at insertion, with the bits of slots that need no gather
  // already set, so a retired column never needs clearing.
  logic [DEPTH-1:0][LANES-1:0] returned;

  always_comb begin
    returned = '0;
    for (int e = 0; e < DEPTH; e++) begin
      for (int k = 0; k < LANES; k++) begin
        for (int r = 0; r < 2; r++) begin
          returned[e][k] = returned[e][k]
                        || (score_valid[k][r] && score_entry[k][r] == ENTRY_BITS'(e));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (insert && tail_ptr == ENTRY_BITS'(e)) begin
        scoreboard[e] <= ~out_nonzero;
        beat_tail[e] <= |out_tail;
        beat_parity[e] <= insert_parity;
      end else begin
        scoreboard[e] <= scoreboard[e] | returned[e];
      end
    end
  end

  // Result credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(RESULT_FIFO_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(retire_now && head_tail) + CREDIT_BITS'(result_sent);
    end
  end

  // Retire strobe
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_beat <= 1'b0;
    end else begin
      retire_beat <= retire_now;
    end
  end

  // Panel sequence
  // panels_open counts the panels whose end token has passed and that have not retired, and
  // loads_done the panels whose load is complete and that have not retired. Both stay below
  // three because the tokens and the load of panel n+2 wait for panel n.
  logic [1:0]                 panels_open;
  logic [1:0]                 loads_done;
  logic                       oldest_parity;
  logic [1:0][COUNT_BITS-1:0] panel_beats;

  wire retire_panel_now = (panels_open != 2'd0) && (panel_beats[oldest_parity] == '0)
                       && (loads_done != 2'd0);

  wire [1:0] panels_open_next = panels_open + 2'(panel_end) - 2'(retire_panel_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      panels_open <= '0;
      loads_done <= '0;
      oldest_parity <= 1'b0;
      insert_parity <= 1'b0;
      panel_beats <= '0;
      retire_panel <= 1'b0;
    end else begin
      panels_open <= panels_open_next;
      loads_done <= loads_done + 2'(load_complete) - 2'(retire_panel_now);
      oldest_parity <= oldest_parity ^ retire_panel_now;
      insert_parity <= insert_parity ^ panel_end;
      for (int p = 0; p < 2; p++) begin
        panel_beats[p] <= panel_beats[p]
                        + COUNT_BITS'(insert && insert_parity == 1'(p))
                        - COUNT_BITS'(retire_now && head_parity == 1'(p));
      end
      retire_panel <= retire_panel_now;
    end
  end

  // The strobe names the panel that has just retired, the one before the new oldest
  assign retire_parity = !oldest_parity;

  // Compaction ready
  // The lane reads a retired entry out at the end of the cycle after retire_beat, and a new
  // beat written into that entry at the same edge leaves the read intact. So a beat that
  // retires now frees its entry for an insert two cycles later, and the registered ready
  // counts the queued beats and the beat inserted now, but not the retire. It also drops
  // for tokens of panel n+2 while panel n has not retired.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_ready_q <= 1'b0;
    end else begin
      out_ready_q <= (beats_queued + COUNT_BITS'(insert) < COUNT_BITS'(DEPTH))
                  && (panels_open_next != 2'd2);
    end
  end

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

  // Bookkeeping limits
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(insert && beats_queued + COUNT_BITS'(retire_beat) >= COUNT_BITS'(DEPTH)));
      assert (!(panel_end && panels_open == 2'd2));
      assert (!(load_complete && loads_done == 2'd2));
      assert (!(result_sent && credits == CREDIT_BITS'(RESULT_FIFO_DEPTH)));
    end
  end
`endif

endmodule
