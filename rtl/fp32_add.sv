// FP32 adder with a latency of two cycles, one operation a cycle.
// The first stage aligns the operand with the smaller exponent, keeping guard, round and
// sticky bits, and adds it to or subtracts it from the other. The second stage rounds a sum
// whose leading one is in its top three places, and shifts any other sum left by its
// leading-zero count, which is exact. Both then meet the flush, overflow and special rules.
module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  import spmv_pkg::FP32_QNAN;

  // Right shift of a significand frame, with every bit shifted out kept in the low bit
  function automatic logic [26:0] align(logic [26:0] frame, logic [7:0] distance);
    logic [26:0] shifted;
    logic [26:0] lost;
    shifted = (distance[7:5] != 3'd0) ? 27'd0 : frame >> distance[4:0];
    for (int i = 0; i < 27; i++) begin
      lost[i] = distance > 8'(i);
    end
    return {shifted[26:1], shifted[0] | (|(frame & lost))};
  endfunction

  // Operand classes
  wire [7:0] exponent_a = a[30:23];
  wire [7:0] exponent_b = b[30:23];
  wire a_normal = exponent_a != 8'd0;
  wire b_normal = exponent_b != 8'd0;
  wire a_special = &exponent_a;
  wire b_special = &exponent_b;
  wire a_nan = a_special && (a[22:0] != 23'd0);
  wire b_nan = b_special && (b[22:0] != 23'd0);
  wire a_inf = a_special && (a[22:0] == 23'd0);
  wire b_inf = b_special && (b[22:0] == 23'd0);
  wire subtract = a[31] ^ b[31];

  // Exponent difference
  // The two distances share one sum, since b - a = ~(a + ~b), to keep the load on the
  // exponent bits low.
  wire [8:0] a_minus_b = {1'b0, exponent_a} - {1'b0, exponent_b};
  wire [7:0] b_minus_a = ~(exponent_a + ~exponent_b);
  wire b_exponent_greater = a_minus_b[8];

  // Align
  // Both operands are shifted, each by its own distance, and the exponent compare picks one
  // afterwards. This keeps the compare and the swap off the shifter's input.
  wire [26:0] frame_a = {a_normal, a[22:0] & {23{a_normal}}, 3'b000};
  wire [26:0] frame_b = {b_normal, b[22:0] & {23{b_normal}}, 3'b000};
  wire [26:0] aligned_a = align(frame_a, b_minus_a);
  wire [26:0] aligned_b = align(frame_b, a_minus_b[7:0]);
  wire [26:0] greater_frame = b_exponent_greater ? frame_b : frame_a;
  wire [26:0] lesser_frame = b_exponent_greater ? aligned_a : aligned_b;

  // Add or subtract
  wire [27:0] total;

  fp32_prefix_add #(.WIDTH(27)) u_significand (
    .x(greater_frame),
    .y(lesser_frame ^ {27{subtract}}),
    .carry_in(subtract),
    .total(total)
  );

  // Magnitude order, for the sign and the equal-exponent case
  wire a_greater = !b_exponent_greater && ((a_minus_b[7:0] != 8'd0) || (a[22:0] >= b[22:0]));

  // Equal exponents and b larger
  // The main difference is negative only here. No shift is involved, so b - a is formed
  // directly from the operands in parallel.
  wire [23:0] reverse = frame_b[26:3] - frame_a[26:3];
  wire use_reverse = subtract && !a_greater && !b_exponent_greater;

  // Stage 1 registers
  logic [27:0] s1_total;
  logic [7:0] s1_exponent;
  logic s1_sign;
  logic s1_zero_sign;
  logic s1_nan;
  logic s1_inf;
  logic s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_total <= use_reverse ? {1'b0, reverse, 3'b000} : {total[27] && !subtract, total[26:0]};
    s1_exponent <= b_exponent_greater ? exponent_b : exponent_a;
    s1_sign <= a_greater ? a[31] : b[31];
    s1_zero_sign <= a[31] && b[31];
    s1_nan <= a_nan || b_nan || (a_inf && b_inf && subtract);
    s1_inf <= a_inf || b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
  end

  // Round path, leading one in bit 27, 26 or 25
  // Each of the three places is rounded in parallel straight from the stage registers, and
  // the place is chosen afterwards. This keeps the high fanout of the top bits off the
  // incrementers. Place p has its leading one in bit 27 - p and an exponent of e + 1 - p.
  wire [9:0] exponent_wide = {2'b00, s1_exponent};
  logic [23:0] rounded [3];
  logic [9:0] place_exponent [3];
  logic [2:0] place_overflow;
  logic [2:0] place_underflow;

  for (genvar place = 0; place < 3; place++) begin : g_place
    wire [22:0] fraction = s1_total[26-place:4-place];
    wire guard = s1_total[3-place];
    wire sticky = |s1_total[2-place:0];
    wire round_up = guard && (sticky || fraction[0]);
    wire [9:0] base = exponent_wide + 10'd1 - 10'(place);

    fp32_prefix_add #(.WIDTH(23)) u_round (
      .x(fraction),
      .y(23'd0),
      .carry_in(round_up),
      .total(rounded[place])
    );

    // A carry out of the fraction moves the exponent up by one, with the flags chosen alike
    assign place_exponent[place] = rounded[place][23] ? base + 10'd1 : base;
    assign place_overflow[place] = rounded[place][23] ? (base >= 10'd254) : (base >= 10'd255);
    assign place_underflow[place] = !rounded[place][23] && (base == 10'd0);
  end

  // Place of the leading one
  wire round_path = |s1_total[27:25];
  logic [22:0] round_fraction;
  logic [7:0] round_exponent;
  logic round_overflow;
  logic round_underflow;

  always_comb begin
    if (s1_total[27]) begin
      round_fraction = rounded[0][22:0];
      round_exponent = place_exponent[0][7:0];
      round_overflow = place_overflow[0];
      round_underflow = place_underflow[0];
    end else if (s1_total[26]) begin
      round_fraction = rounded[1][22:0];
      round_exponent = place_exponent[1][7:0];
      round_overflow = place_overflow[1];
      round_underflow = place_underflow[1];
    end else begin
      round_fraction = rounded[2][22:0];
      round_exponent = place_exponent[2][7:0];
      round_overflow = place_overflow[2];
      round_underflow = place_underflow[2];
    end
  end

  // Shift path, leading one in bit 24 or below
  // Such a sum comes from a cancellation with an alignment of at most one place, so its
  // bits below the significand are zero and it needs no rounding.
  wire [4:0] leading;
  wire shift_nonzero;

  fp32_lzc u_lzc (
    .value({s1_total[24:1], 8'd0}),
    .count(leading),
    .nonzero(shift_nonzero)
  );

  wire [22:0] normalized = 23'(s1_total[24:1] << leading);
  wire [9:0] shift_exponent = {2'b00, s1_exponent} - 10'd2 - 10'(leading);
  wire shift_underflow = shift_exponent[9] || (shift_exponent == 10'd0);

  // Specials and result
  logic [31:0] result;

  always_comb begin
    if (s1_nan) begin
      result = FP32_QNAN;
    end else if (s1_inf) begin
      result = {s1_inf_sign, 8'hFF, 23'd0};
    end else if (round_path) begin
      if (round_overflow) begin
        result = {s1_sign, 8'hFF, 23'd0};
      end else if (round_underflow) begin
        result = {s1_sign, 31'd0};
      end else begin
        result = {s1_sign, round_exponent, round_fraction};
      end
    end else if (shift_nonzero && !shift_underflow) begin
      result = {s1_sign, shift_exponent[7:0], normalized};
    end else if (shift_nonzero) begin
      result = {s1_sign, 31'd0};
    end else begin
      result = {s1_zero_sign, 31'd0};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
