// Header queue and the decision of which items each beat takes.
// Expanded headers wait in a six-entry queue whose first three entries form the window. Every
// cycle the end position of each window header in the beat being filled is summed in
// parallel, and the first header that fills the beat, meets a second tail or ends the panel
// decides the cut. The result leaves as a fragment (slot boundaries, the tail and copies of
// the three headers), which the beat stage turns into columns one cycle later.
module compaction_packer (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [117:0]          in_data,

  output logic                  frag_valid,
  input  logic                  frag_ready,
  output logic                  frag_close,
  output logic                  frag_end,
  output logic [2:0]            frag_first,
  output logic [2:0][3:0]       frag_bound,
  output logic [3:0]            frag_base,
  output logic                  frag_tail,
  output logic [2:0]            frag_tail_slot,
  output logic                  frag_tail_close,
  output logic [31:0]           frag_row,
  output logic [2:0][7:0]       frag_block,
  output logic [2:0][63:0]      frag_offsets
);

  localparam int DEPTH = 6;

  // Header expansion
  logic [1:0] new_keep;
  logic [1:0] new_end_panel;
  logic [1:0] new_end_row;
  logic [1:0] new_close_only;
  logic [1:0][4:0] new_count;
  logic [1:0][55:0] new_data;

  for (genvar h = 0; h < 2; h++) begin : g_expand
    compaction_header u_header (
      .valid      (in_data[59*h + 58]),
      .eor        (in_data[59*h + 56]),
      .eop        (in_data[59*h + 57]),
      .mask       (in_data[59*h + 40 +: 16]),
      .keep       (new_keep[h]),
      .end_panel  (new_end_panel[h]),
      .end_row    (new_end_row[h]),
      .close_only (new_close_only[h]),
      .count      (new_count[h])
    );
    assign new_data[h] = in_data[59*h +: 56];
  end

  // The decision reads only the small fields, which shift so that the window sits in entries 0
  // to 2. Mask, block and row stay in place in a ring to keep the wide select off the decision
  // path.
  logic [2:0] occupancy;
  logic [DEPTH-1:0][7:0] queue_control;

  // Window fields, with a fourth empty header that stands for no cut
  logic [3:0] window_end_panel;
  logic [3:0] window_end_row;
  logic [3:0] window_close_only;
  logic [2:0][4:0] window_count;

  always_comb begin
    for (int h = 0; h < 3; h++) begin
      {window_close_only[h], window_end_row[h], window_end_panel[h], window_count[h]} = queue_control[h];
    end
    {window_close_only[3], window_end_row[3], window_end_panel[3]} = '0;
  end

  // Ring pointers are one-hot so that the window select needs no decode
  logic [DEPTH-1:0] read_hot;
  logic [DEPTH-1:0] write_hot;
  logic [DEPTH-1:0][55:0] ring_data;

  // Beat being filled, and the items of the first header not yet taken
  logic [4:0] rest;
  logic [2:0] fill;
  logic tail_held;

  // End position of each window header if taken whole
  wire [5:0] end1 = 6'(fill) + 6'(rest);
  wire [5:0] end2 = 6'(fill) + 6'(rest) + 6'(window_count[1]);
  wire [5:0] end3 = 6'(fill) + 6'(rest) + 6'(window_count[1]) + 6'(window_count[2]);

  logic [3:0][5:0] start_at;
  logic [3:0][5:0] end_at;
  logic [3:0] present;
  logic [3:0] blocked;
  logic [3:0] full;
  logic [3:0] exact;
  logic [2:0] stop;

  always_comb begin
    start_at = {end3, end2, end1, 6'(fill)};
    end_at = {end3, end3, end2, end1};
    for (int h = 0; h < 3; h++) begin
      present[h] = (occupancy > 3'(h));
    end
    present[3] = 1'b0;
    blocked[0] = window_end_row[0] && tail_held;
    blocked[1] = window_end_row[1] && (tail_held || window_end_row[0]);
    blocked[2] = window_end_row[2] && (tail_held || window_end_row[0] || window_end_row[1]);
    blocked[3] = 1'b0;
    full[3] = 1'b0;
    exact[3] = 1'b0;
    for (int h = 0; h < 3; h++) begin
      // The beat fills inside header h, keeping back its tail when blocked
      full[h] = blocked[h] ? (end_at[h] > 6'd8) : (end_at[h] >= 6'd8);
      exact[h] = !blocked[h] && (end_at[h] == 6'd8);
      stop[h] = !present[h] || window_end_panel[h] || blocked[h] || full[h];
    end
  end

  // First header that stops the fragment (3 when none does)
  logic [1:0] cut;

  always_comb begin
    if (stop[0]) begin
      cut = 2'd0;
    end else if (stop[1]) begin
      cut = 2'd1;
    end else if (stop[2]) begin
      cut = 2'd2;
    end else begin
      cut = 2'd3;
    end
  end

  wire cut_present = present[cut];
  wire close = cut_present;
  wire end_panel = cut_present && window_end_panel[cut];
  wire cut_popped = cut_present && (window_end_panel[cut] || exact[cut]);

  // Position after the fragment
  logic [5:0] final_at;

  always_comb begin
    if (cut == 2'd3) begin
      final_at = end3;
    end else if (!present[cut] || window_end_panel[cut]) begin
      final_at = start_at[cut];
    end else if (full[cut]) begin
      final_at = 6'd8;
    end else begin
      final_at = end_at[cut] - 6'd1;
    end
  end

  logic [2:0][3:0] bound;
  logic tail_taken;
  logic [1:0] tail_header;

  always_comb begin
    for (int h = 0; h < 3; h++) begin
      bound[h] = (2'(h) < cut) ? end_at[h][3:0] : final_at[3:0];
    end
    tail_taken = 1'b0;
    tail_header = '0;
    for (int h = 0; h < 3; h++) begin
      if (window_end_row[h] && ((2'(h) < cut) || (2'(h) == cut && cut_popped))) begin
        tail_taken = 1'b1;
        tail_header = 2'(h);
      end
    end
  end

  wire [1:0] pop = cut + 2'(cut_popped);
  wire partial = cut_present && !cut_popped;
  wire [4:0] left_over = 5'(end_at[cut] - final_at);

  wire fire = (occupancy != '0) && (!frag_valid || frag_ready);

  // Beat state
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      tail_held <= 1'b0;
    end else if (fire) begin
      fill <= close ? 3'd0 : final_at[2:0];
      tail_held <= !close && (tail_held || tail_taken);
    end
  end

  // Window copies for the beat stage
  logic [2:0][55:0] window_data;
  logic [2:0][15:0][3:0] window_offsets;

  always_comb begin
    for (int h = 0; h < 3; h++) begin
      window_data[h] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (read_hot[(i + DEPTH - h) % DEPTH]) begin
          window_data[h] = window_data[h] | ring_data[i];
        end
      end
    end
  end

  for (genvar h = 0; h < 3; h++) begin : g_offsets
    compaction_offsets u_offsets (
      .mask    (window_data[h][55:40]),
      .offsets (window_offsets[h])
    );
  end

  // Fragment
  always_ff @(posedge clk) begin
    if (rst) begin
      frag_valid <= 1'b0;
    end else if (fire) begin
      frag_valid <= 1'b1;
    end else if (frag_ready) begin
      frag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      frag_close <= close;
      frag_end <= end_panel;
      frag_first <= fill;
      frag_bound <= bound;
      frag_base <= 4'(window_count[0] - rest);
      frag_tail <= tail_taken;
      frag_tail_slot <= 3'(bound[tail_header] - 4'd1);
      frag_tail_close <= window_close_only[tail_header];
      frag_row <= window_data[tail_header][31:0];
      for (int h = 0; h < 3; h++) begin
        frag_block[h] <= window_data[h][39:32];
        frag_offsets[h] <= window_offsets[h];
      end
    end
  end

  // Queue shift and insertion
  wire [1:0] shift = fire ? pop : 2'd0;

  assign in_ready = (occupancy <= 3'(DEPTH - 2));

  wire accept = in_valid && in_ready;
  wire [1:0] insert_count = accept ? 2'(new_keep[0]) + 2'(new_keep[1]) : 2'd0;

  // Only the second header can follow a dropped first one
  wire first_source = !new_keep[0];
  wire [7:0] first_control = {new_close_only[first_source], new_end_row[first_source], new_end_panel[first_source], new_count[first_source]};
  wire [7:0] second_control = {new_close_only[1], new_end_row[1], new_end_panel[1], new_count[1]};

  // Every entry's next value is formed for each possible shift, so that the decision only
  // drives the last select.
  logic [3:0][DEPTH-1:0][7:0] shifted;
  logic [3:0][DEPTH-1:0] read_rotated;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < DEPTH; i++) begin
        shifted[s][i] = queue_control[i];
        if (i + s < DEPTH && 3'(i + s) < occupancy) begin
          shifted[s][i] = queue_control[(i + s) % DEPTH];
        end else if (3'(i + s) == occupancy && insert_count != '0) begin
          shifted[s][i] = first_control;
        end else if (3'(i + s) == occupancy + 3'd1 && insert_count == 2'd2) begin
          shifted[s][i] = second_control;
        end
        read_rotated[s][i] = read_hot[(i + DEPTH - s) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_control <= shifted[shift];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      read_hot <= DEPTH'(1);
      write_hot <= DEPTH'(1);
    end else begin
      occupancy <= occupancy - 3'(shift) + 3'(insert_count);
      read_hot <= read_rotated[shift];
      if (insert_count == 2'd1) begin
        write_hot <= {write_hot[DEPTH-2:0], write_hot[DEPTH-1]};
      end else if (insert_count == 2'd2) begin
        write_hot <= {write_hot[DEPTH-3:0], write_hot[DEPTH-1:DEPTH-2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_hot[i] && insert_count != '0) begin
        ring_data[i] <= new_data[first_source];
      end else if (write_hot[(i + DEPTH - 1) % DEPTH] && insert_count == 2'd2) begin
        ring_data[i] <= new_data[1];
      end
    end
  end

  // Items left in the first header. A header that reaches the head untouched starts with its
  // full count, so the register follows the head's count unless a cut falls inside it.
  always_ff @(posedge clk) begin
    if (fire && partial) begin
      rest <= left_over;
    end else if (fire || occupancy == '0) begin
      rest <= shifted[shift][0][4:0];
    end
  end

endmodule
