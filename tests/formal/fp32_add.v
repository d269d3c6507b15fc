// Stand-in for the two-stage adder in the reset proofs, with a free sum in every cycle
module fp32_add (clk, a, b, sum);
  input clk;
  input [31:0] a;
  input [31:0] b;
  output [31:0] sum;

  assign sum = $anyseq;

endmodule
