// Two-entry input register with its ready driven from a flop
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic spare_empty;
  logic [WIDTH-1:0] spare_data;

  assign in_ready = spare_empty && enable;

  wire take = in_valid && in_ready;
  wire out_free = !out_valid || out_ready;

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_empty <= 1'b1;
      out_valid <= 1'b0;
    end else if (!spare_empty) begin
      if (out_free) begin
        spare_empty <= 1'b1;
      end
    end else if (take) begin
      out_valid <= 1'b1;
      if (!out_free) begin
        spare_empty <= 1'b0;
      end
    end else if (out_free) begin
      out_valid <= 1'b0;
    end
  end

  // Data registers load freely while their contents are not needed
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= spare_empty ? in_data : spare_data;
    end
    if (spare_empty) begin
      spare_data <= in_data;
    end
  end

endmodule
