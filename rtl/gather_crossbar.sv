// Gather crossbar between the lanes' request registers and the eight SRAM banks.
// Every bank has its own arbiter over the sixteen requests (lane k, port r). It grants the
// request of the oldest beat, and among requests of one beat the first in a rotating order
// that moves past each winner. A granted request keeps its bank and entry for three cycles
// and then takes that bank's read data into its lane's return register.
module gather_crossbar
  import spmv_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [ENTRY_BITS-1:0]                 head,

  input  logic [LANES-1:0][1:0]                 req_valid,
  input  logic [LANES-1:0][1:0][2:0]            req_bank,
  input  logic [LANES-1:0][1:0][7:0]            req_word,
  input  logic [LANES-1:0][1:0]                 req_half,
  input  logic [LANES-1:0][1:0]                 req_parity,
  input  logic [LANES-1:0][1:0][ENTRY_BITS-1:0] req_entry,

  output logic [LANES-1:0][1:0]                 gnt_grant,
  output logic [LANES-1:0]                      bank_valid,
  output logic [LANES-1:0][7:0]                 bank_word,
  output logic [LANES-1:0]                      bank_half,
  output logic [LANES-1:0]                      bank_parity,

  input  logic [LANES-1:0][31:0]                rd_data,
  output logic [LANES-1:0][1:0]                 ret_valid,
  output logic [LANES-1:0][1:0][ENTRY_BITS-1:0] ret_entry,
  output logic [LANES-1:0][1:0][31:0]           ret_data,

  output logic [LANES-1:0][1:0]                 score_valid,
  output logic [LANES-1:0][1:0][ENTRY_BITS-1:0] score_entry
);

  localparam int REQUESTERS = 2 * LANES;
  localparam int FLIGHT_STAGES = 3;

  // Requests by requester number, 2 x lane + port
  logic [REQUESTERS-1:0]                 request_valid;
  logic [REQUESTERS-1:0][2:0]            request_bank;
  logic [REQUESTERS-1:0][7:0]            request_word;
  logic [REQUESTERS-1:0]                 request_half;
  logic [REQUESTERS-1:0]                 request_parity;
  logic [REQUESTERS-1:0][ENTRY_BITS-1:0] request_entry;

  assign request_valid = req_valid;
  assign request_bank = req_bank;
  assign request_word = req_word;
  assign request_half = req_half;
  assign request_parity = req_parity;
  assign request_entry = req_entry;

  // Beat order
  // Entries at or past the head are older than entries that have wrapped below it, so
  // comparing the entries and the wrap flags gives the age order without a subtraction.
  logic [REQUESTERS-1:0]                 past_head;
  logic [REQUESTERS-1:0][REQUESTERS-1:0] older;
  logic [REQUESTERS-1:0][REQUESTERS-1:0] same_beat;

  always_comb begin
    older = '0;
    same_beat = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      past_head[i] = request_entry[i] >= head;
    end
    for (int i = 0; i < REQUESTERS; i++) begin
      for (int j = i + 1; j < REQUESTERS; j++) begin
        older[i][j] = (past_head[i] && !past_head[j])
                   || (past_head[i] == past_head[j] && request_entry[i] < request_entry[j]);
        same_beat[i][j] = request_entry[i] == request_entry[j];
      end
    end
  end

  // Candidates
  // A lane's two requests name different banks, so each bank sees at most one request from
  // each lane and arbitrates over eight candidates.
  logic [LANES-1:0][LANES-1:0] candidate;
  logic [LANES-1:0][LANES-1:0] candidate_port;

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      for (int k = 0; k < LANES; k++) begin
        logic [1:0] wants;
        for (int r = 0; r < 2; r++) begin
          wants[r] = request_valid[2 * k + r] && request_bank[2 * k + r] == 3'(b);
        end
        candidate[b][k] = |wants;
        candidate_port[b][k] = wants[1];
      end
    end
  end

  // Arbiters
  // after[b][i] marks the requesters above bank b's last winner. Of two requests of one beat,
  // the lower requester wins when it is marked or the higher one is not, and with none marked
  // requester 0 comes first. Every pair of candidates is compared at once, so the grant is
  // one wide AND after the compares.
  logic [LANES-1:0][REQUESTERS-1:0] after;
  logic [LANES-1:0][LANES-1:0]      wins;
  logic [LANES-1:0][REQUESTERS-1:0] wins_requester;

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      logic [LANES-1:0][LANES-1:0] first;
      logic [LANES-1:0]            rotated;

      for (int k = 0; k < LANES; k++) begin
        rotated[k] = candidate_port[b][k] ? after[b][2 * k + 1] : after[b][2 * k];
      end

      first = '0;
      for (int k = 0; k < LANES; k++) begin
        for (int m = k + 1; m < LANES; m++) begin
          logic [3:0] pair_older;
          logic [3:0] pair_same;
          logic [1:0] ports;
          for (int p = 0; p < 4; p++) begin
            pair_older[p] = older[2 * k + p / 2][2 * m + p % 2];
            pair_same[p] = same_beat[2 * k + p / 2][2 * m + p % 2];
          end
          ports = {candidate_port[b][k], candidate_port[b][m]};
          first[k][m] = pair_older[ports] || (pair_same[ports] && (rotated[k] || !rotated[m]));
          first[m][k] = !first[k][m];
        end
      end

      for (int k = 0; k < LANES; k++) begin
        wins[b][k] = candidate[b][k];
        for (int m = 0; m < LANES; m++) begin
          if (m != k) begin
            wins[b][k] = wins[b][k] && (!candidate[b][m] || first[k][m]);
          end
        end
        wins_requester[b][2 * k] = wins[b][k] && !candidate_port[b][k];
        wins_requester[b][2 * k + 1] = wins[b][k] && candidate_port[b][k];
      end
    end
  end

  // Rotation points move past each winner
  always_ff @(posedge clk) begin
    if (rst) begin
      after <= '0;
    end else begin
      for (int b = 0; b < LANES; b++) begin
        if (|wins[b]) begin
          for (int i = 0; i < REQUESTERS; i++) begin
            after[b][i] <= |(wins_requester[b] & ((REQUESTERS'(1) << i) - 1'b1));
          end
        end
      end
    end
  end

  // Winner fields
  logic [REQUESTERS-1:0]   granted;
  logic [LANES-1:0][7:0]   winner_word;
  logic [LANES-1:0]        winner_half;
  logic [LANES-1:0]        winner_parity;

  always_comb begin
    granted = '0;
    for (int b = 0; b < LANES; b++) begin
      winner_word[b] = '0;
      winner_half[b] = 1'b0;
      winner_parity[b] = 1'b0;
      for (int i = 0; i < REQUESTERS; i++) begin
        winner_word[b] = winner_word[b] | (wins_requester[b][i] ? request_word[i] : '0);
        winner_half[b] = winner_half[b] | (wins_requester[b][i] && request_half[i]);
        winner_parity[b] = winner_parity[b] | (wins_requester[b][i] && request_parity[i]);
        granted[i] = granted[i] | wins_requester[b][i];
      end
    end
  end

  // Bank request registers (end of G3)
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= '0;
    end else begin
      for (int b = 0; b < LANES; b++) begin
        bank_valid[b] <= |wins[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_word <= winner_word;
    bank_half <= winner_half;
    bank_parity <= winner_parity;
  end

  // Granted requests in flight, G4 to G6
  // A granted request returns exactly three cycles later, so each requester carries its own
  // bank and entry along instead of the bank carrying the winner. The first stage is the
  // grant register, and the bank is decoded on the way into the last stage.
  logic [FLIGHT_STAGES-1:0][REQUESTERS-1:0]                 flight_valid;
  logic [FLIGHT_STAGES-2:0][REQUESTERS-1:0][2:0]            flight_bank;
  logic [REQUESTERS-1:0][LANES-1:0]                         return_select;
  logic [FLIGHT_STAGES-1:0][REQUESTERS-1:0][ENTRY_BITS-1:0] flight_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[FLIGHT_STAGES-2:0], granted};
    end
  end

  always_ff @(posedge clk) begin
    flight_bank <= {flight_bank[FLIGHT_STAGES-3:0], request_bank};
    flight_entry <= {flight_entry[FLIGHT_STAGES-2:0], request_entry};
    for (int i = 0; i < REQUESTERS; i++) begin
      return_select[i] <= LANES'(1) << flight_bank[FLIGHT_STAGES-2][i];
    end
  end

  assign gnt_grant = flight_valid[0];

  // Return routing (G6)
  logic [REQUESTERS-1:0][31:0] return_data;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      return_data[i] = '0;
      for (int b = 0; b < LANES; b++) begin
        return_data[i] = return_data[i] | (return_select[i][b] ? rd_data[b] : '0);
      end
    end
  end

  assign score_valid = flight_valid[FLIGHT_STAGES-1];
  assign score_entry = flight_entry[FLIGHT_STAGES-1];

  // Return registers (end of G6)
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= '0;
    end else begin
      ret_valid <= flight_valid[FLIGHT_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    ret_entry <= flight_entry[FLIGHT_STAGES-1];
    ret_data <= return_data;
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

  // A lane's two requests name different banks, and each bank grants at most once
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      for (int k = 0; k < LANES; k++) begin
        assert (!(request_valid[2 * k] && request_valid[2 * k + 1]
                  && request_bank[2 * k] == request_bank[2 * k + 1]));
      end
      for (int b = 0; b < LANES; b++) begin
        assert ($onehot0(wins[b]));
      end
    end
  end
`endif

endmodule
