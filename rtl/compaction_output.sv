// Value window, value rotator and the slot beat output register.
// Two value beats wait in a window, with a pointer at the next unused value. A closed beat
// moves to the output register once the window holds all its values, taking them in slot
// order past its close-only slot. At a panel end the pointer returns to zero, which drops the
// rest of a partly used value beat.
module compaction_output (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  beat_valid,
  output logic                  beat_take,
  input  logic                  beat_end,
  input  logic [7:0]            beat_nonzero,
  input  logic [7:0]            beat_tail,
  input  logic [7:0][11:0]      beat_column,
  input  logic [3:0]            beat_values,
  input  logic                  row_full,

  input  logic                  value_valid,
  output logic                  value_ready,
  input  logic [256:0]          value_data,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_is_beat,
  output logic                  out_is_end,
  output logic [7:0]            out_nonzero,
  output logic [7:0]            out_tail,
  output logic [95:0]           out_column,
  output logic [255:0]          out_value,
  output logic                  stream_error
);

  // Window
  logic [1:0] window_count;
  logic [1:0][255:0] window_data;
  logic [1:0] window_last;
  logic [2:0] pointer;

  // Panel state for the error check
  logic panel_used;
  logic last_flag;

  wire [3:0] value_end = 4'(pointer) + beat_values;
  wire spans = (value_end > 4'd8);
  wire has_values = (beat_values != '0);
  wire has_tail = (beat_tail != '0);

  wire values_ok = !has_values || (spans ? (window_count == 2'd2) : (window_count != '0));
  wire out_free = !out_valid || out_ready;

  assign beat_take = beat_valid && out_free && values_ok && !(has_tail && row_full);

  // Window pops, rounded up at a panel end
  logic [1:0] pops;

  always_comb begin
    if (!beat_take) begin
      pops = '0;
    end else if (beat_end) begin
      pops = 2'(value_end[3]) + 2'(value_end[2:0] != '0);
    end else begin
      pops = 2'(value_end[3]);
    end
  end

  wire [1:0] remaining = window_count - pops;

  assign value_ready = (remaining != 2'd2);

  wire value_accept = value_valid && value_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= '0;
      pointer <= '0;
    end else begin
      window_count <= remaining + 2'(value_accept);
      if (beat_take) begin
        pointer <= beat_end ? 3'd0 : value_end[2:0];
      end
    end
  end

  // An entry that is empty after the pops loads the input whether or not it is valid
  always_ff @(posedge clk) begin
    if (remaining == '0) begin
      window_data[0] <= value_data[255:0];
      window_last[0] <= value_data[256];
    end else if (pops != '0) begin
      window_data[0] <= window_data[1];
      window_last[0] <= window_last[1];
    end
    if (remaining != 2'd2) begin
      window_data[1] <= value_data[255:0];
      window_last[1] <= value_data[256];
    end
  end

  // Stream error on a panel whose last value beat lacked nz_tlast
  wire beat_last = spans ? window_last[1] : window_last[0];
  wire used = panel_used || has_values;
  wire ended_last = has_values ? beat_last : last_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      panel_used <= 1'b0;
      last_flag <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      stream_error <= beat_take && beat_end && used && !ended_last;
      if (beat_take) begin
        panel_used <= used && !beat_end;
        last_flag <= ended_last;
      end
    end
  end

  // Value rotator, with later slots moved down one past a close-only slot
  logic [15:0][31:0] window_values;
  logic [7:0][31:0] rotated;
  logic [7:0] after_close;
  logic [7:0][31:0] slot_value;

  assign window_values = {window_data[1], window_data[0]};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rotated[j] = window_values[4'(pointer) + 4'(j)];
    end
    for (int j = 0; j < 8; j++) begin
      after_close[j] = 1'b0;
      for (int i = 0; i < j; i++) begin
        after_close[j] = after_close[j] || (beat_tail[i] && !beat_nonzero[i]);
      end
    end
    slot_value[0] = beat_nonzero[0] ? rotated[0] : '0;
    for (int j = 1; j < 8; j++) begin
      if (!beat_nonzero[j]) begin
        slot_value[j] = '0;
      end else if (after_close[j]) begin
        slot_value[j] = rotated[j-1];
      end else begin
        slot_value[j] = rotated[j];
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_is_beat <= 1'b0;
      out_is_end <= 1'b0;
      out_nonzero <= '0;
      out_tail <= '0;
    end else if (beat_take) begin
      out_valid <= 1'b1;
      out_is_beat <= (beat_nonzero | beat_tail) != '0;
      out_is_end <= beat_end;
      out_nonzero <= beat_nonzero;
      out_tail <= beat_tail;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // Slot data loads whenever the register is free, since it is only read with out_valid
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_column <= beat_column;
      out_value <= slot_value;
    end
  end

endmodule
