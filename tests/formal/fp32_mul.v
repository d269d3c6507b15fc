// Stand-in for the multiplier in the reset proofs, with a free product in every cycle
module fp32_mul (clk, a, b, product);
  input clk;
  input [31:0] a;
  input [31:0] b;
  output [31:0] product;

  assign product = $anyseq;

endmodule
