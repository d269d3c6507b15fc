// Beat register that collects fragments into slots and holds the closed beat
module compaction_beat (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  frag_valid,
  output logic                  frag_ready,
  input  logic                  frag_close,
  input  logic                  frag_end,
  input  logic [2:0]            frag_first,
  input  logic [2:0][3:0]       frag_bound,
  input  logic [3:0]            frag_base,
  input  logic                  frag_tail,
  input  logic [2:0]            frag_tail_slot,
  input  logic                  frag_tail_close,
  input  logic [31:0]           frag_row,
  input  logic [2:0][7:0]       frag_block,
  input  logic [2:0][63:0]      frag_offsets,

  output logic                  beat_valid,
  input  logic                  beat_take,
  output logic                  beat_end,
  output logic [7:0]            beat_nonzero,
  output logic [7:0]            beat_tail,
  output logic [7:0][11:0]      beat_column,
  output logic [3:0]            beat_values,
  output logic [31:0]           beat_row
);

  assign frag_ready = !beat_valid || beat_take;

  wire merge = frag_valid && frag_ready;
  wire fresh = (frag_first == '0);

  // Slot sources
  logic [7:0] written;
  logic [7:0] kept;
  logic [7:0] new_nonzero;
  logic [7:0] new_tail;
  logic [7:0][11:0] new_column;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [3:0] slot;
      logic [3:0] index;
      logic [3:0] offset;
      logic [7:0] block;
      logic close_here;

      slot = 4'(j);
      written[j] = (slot >= 4'(frag_first)) && (slot < frag_bound[2]);
      kept[j] = (slot < 4'(frag_first));

      if (slot < frag_bound[0]) begin
        index = frag_base + slot - 4'(frag_first);
        offset = frag_offsets[0][4*index +: 4];
        block = frag_block[0];
      end else if (slot < frag_bound[1]) begin
        index = slot - frag_bound[0];
        offset = frag_offsets[1][4*index +: 4];
        block = frag_block[1];
      end else begin
        index = slot - frag_bound[1];
        offset = frag_offsets[2][4*index +: 4];
        block = frag_block[2];
      end

      new_tail[j] = frag_tail && (frag_tail_slot == 3'(j));
      close_here = new_tail[j] && frag_tail_close;
      new_nonzero[j] = !close_here;
      new_column[j] = close_here ? 12'd0 : {block, offset};
    end
  end

  // Slots
  always_ff @(posedge clk) begin
    if (merge) begin
      for (int j = 0; j < 8; j++) begin
        if (written[j]) begin
          beat_nonzero[j] <= new_nonzero[j];
          beat_tail[j] <= new_tail[j];
          beat_column[j] <= new_column[j];
        end else if (!kept[j]) begin
          beat_nonzero[j] <= 1'b0;
          beat_tail[j] <= 1'b0;
          beat_column[j] <= '0;
        end
      end
    end
  end

  // Beat totals
  wire [3:0] frag_values = frag_bound[2] - 4'(frag_first) - 4'(frag_tail && frag_tail_close);

  always_ff @(posedge clk) begin
    if (merge) begin
      beat_values <= (fresh ? 4'd0 : beat_values) + frag_values;
      beat_end <= frag_end;
      if (frag_tail) begin
        beat_row <= frag_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (merge) begin
      beat_valid <= frag_close;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

endmodule
