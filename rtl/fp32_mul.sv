// FP32 multiplier with a latency of three cycles, one operation a cycle.
// The first stage forms the 24 partial products of the significands and reduces them to
// three rows with a tree of carry-save adders. The second stage reduces the three rows to two
// and adds them, and the third normalizes, rounds to nearest even and applies the flush,
// overflow and special rules.
module fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  import spmv_pkg::FP32_QNAN;

  localparam int WIDTH = 48;
  localparam int LEVELS = 6;

  function automatic int rows_after(int level);
    int rows = 24;
    for (int step = 0; step < level; step++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  // Operand classes
  wire [7:0] exponent_a = a[30:23];
  wire [7:0] exponent_b = b[30:23];
  wire a_zero = exponent_a == 8'd0;
  wire b_zero = exponent_b == 8'd0;
  wire a_special = &exponent_a;
  wire b_special = &exponent_b;
  wire a_nan = a_special && (a[22:0] != 23'd0);
  wire b_nan = b_special && (b[22:0] != 23'd0);
  wire a_inf = a_special && (a[22:0] == 23'd0);
  wire b_inf = b_special && (b[22:0] == 23'd0);

  // Partial products
  // The hidden bits are tied high, because a zero or subnormal operand never uses the
  // significand product and this keeps the exponent decode off the tree's inputs.
  wire [23:0] significand_a = {1'b1, a[22:0]};
  wire [23:0] significand_b = {1'b1, b[22:0]};
  logic [WIDTH-1:0] partial [24];

  for (genvar i = 0; i < 24; i++) begin : g_partial
    assign partial[i] = WIDTH'(significand_a & {24{significand_b[i]}}) << i;
  end

  // Carry-save reduction, 24 rows to 3
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);
    logic [WIDTH-1:0] row [ROWS];

    if (level == 0) begin : g_leaf
      assign row = partial;
    end else begin : g_reduce
      localparam int IN_ROWS = rows_after(level - 1);
      localparam int GROUPS = IN_ROWS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        wire [WIDTH-1:0] x = g_level[level-1].row[3*group];
        wire [WIDTH-1:0] y = g_level[level-1].row[3*group+1];
        wire [WIDTH-1:0] z = g_level[level-1].row[3*group+2];
        assign row[2*group] = x ^ y ^ z;
        assign row[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
        assign row[r-GROUPS] = g_level[level-1].row[r];
      end
    end
  end

  // Stage 1 registers
  logic [WIDTH-1:0] s1_row [3];
  logic [9:0] s1_exponent;
  logic s1_sign;
  logic s1_nan;
  logic s1_inf;
  logic s1_zero;

  always_ff @(posedge clk) begin
    s1_row <= g_level[LEVELS].row;
    s1_exponent <= {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd127;
    s1_sign <= a[31] ^ b[31];
    s1_nan <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
    s1_inf <= a_inf || b_inf;
    s1_zero <= a_zero || b_zero;
  end

  // Last carry-save level and carry-propagate add
  wire [WIDTH-1:0] last_sum = s1_row[0] ^ s1_row[1] ^ s1_row[2];
  wire [WIDTH-1:0] last_majority = (s1_row[0] & s1_row[1]) | (s1_row[0] & s1_row[2]) | (s1_row[1] & s1_row[2]);
  wire [WIDTH-1:0] last_carry = last_majority << 1;
  wire [WIDTH-1:0] full_product = last_sum + last_carry;

  // Stage 2 registers
  // Only the top 26 bits are kept, the rest reduced to one sticky bit.
  logic [25:0] s2_high;
  logic s2_sticky;
  logic [9:0] s2_exponent;
  logic s2_sign;
  logic s2_nan;
  logic s2_inf;
  logic s2_zero;

  always_ff @(posedge clk) begin
    s2_high <= full_product[47:22];
    s2_sticky <= |full_product[21:0];
    s2_exponent <= s1_exponent;
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
  end

  // Normalize
  wire high_bit = s2_high[25];
  wire [22:0] fraction = high_bit ? s2_high[24:2] : s2_high[23:1];
  wire guard = high_bit ? s2_high[1] : s2_high[0];
  wire sticky = s2_sticky || (high_bit && s2_high[0]);

  // Round to nearest even
  wire round_up = guard && (sticky || fraction[0]);
  wire [23:0] rounded = {1'b0, fraction} + 24'(round_up);
  wire [9:0] exponent = s2_exponent + 10'(high_bit) + 10'(rounded[23]);
  wire overflow = !exponent[9] && (exponent >= 10'd255);
  wire underflow = exponent[9] || (exponent == 10'd0);

  // Specials and result
  logic [31:0] result;

  always_comb begin
    if (s2_nan) begin
      result = FP32_QNAN;
    end else if (s2_inf || (overflow && !s2_zero)) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else if (s2_zero || underflow) begin
      result = {s2_sign, 31'd0};
    end else begin
      result = {s2_sign, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    product <= result;
  end

endmodule
