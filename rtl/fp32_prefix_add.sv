// Kogge-Stone adder, written out so that synthesis keeps its logarithmic carry depth
module fp32_prefix_add #(
  parameter int WIDTH = 27
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic             carry_in,
  output logic [WIDTH:0]   total
);

  localparam int LEVELS = $clog2(WIDTH);

  wire [WIDTH-1:0] half = x ^ y;

  // Group generate and propagate
  // After level k, carry[i] is the carry out of bit i for every i below 2^k, and pass[i]
  // is kept only where a later level still reads it.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    logic [WIDTH-1:0] carry;
    logic [WIDTH-1:SPAN] pass;

    if (level == 0) begin : g_bit
      assign carry = (x & y) | WIDTH'(half[0] & carry_in);
      assign pass = half[WIDTH-1:1];
    end else begin : g_merge
      localparam int REACH = SPAN / 2;
      wire [WIDTH-1:0] carry_below = g_level[level-1].carry;
      wire [WIDTH-1:REACH] pass_below = g_level[level-1].pass;
      assign carry[REACH-1:0] = carry_below[REACH-1:0];
      assign carry[WIDTH-1:REACH] = carry_below[WIDTH-1:REACH] | (pass_below & carry_below[WIDTH-1-REACH:0]);
      assign pass = pass_below[WIDTH-1:SPAN] & pass_below[WIDTH-1-REACH:SPAN-REACH];
    end
  end

  // Last level and sum
  localparam int REACH = 1 << (LEVELS - 1);
  wire [WIDTH-1:0] carry_below = g_level[LEVELS-1].carry;
  wire [WIDTH-1:REACH] pass_below = g_level[LEVELS-1].pass;
  wire [WIDTH-1:0] carry_out;

  assign carry_out[REACH-1:0] = carry_below[REACH-1:0];
  assign carry_out[WIDTH-1:REACH] = carry_below[WIDTH-1:REACH] | (pass_below & carry_below[WIDTH-1-REACH:0]);
  assign total = {carry_out[WIDTH-1], half ^ {carry_out[WIDTH-2:0], carry_in}};

endmodule
