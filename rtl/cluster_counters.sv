// Cluster counters on the core side of the ring master
module cluster_counters
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        beat_retired,
  input  logic        row_sent,
  input  logic        stream_error,

  input  logic        creg_strobe,
  input  logic        creg_write,
  input  logic [7:0]  creg_addr,
  input  logic [31:0] creg_wdata,
  output logic [31:0] creg_rdata,
  output logic        creg_error
);

  logic [31:0] beats;
  logic [31:0] rows;
  logic [31:0] stream_errors;

  wire write = creg_strobe && creg_write;

  // A ring write wins over an increment in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      beats <= '0;
      rows <= '0;
      stream_errors <= '0;
    end else begin
      if (write && creg_addr == REG_BEATS) begin
        beats <= creg_wdata;
      end else if (beat_retired) begin
        beats <= beats + 1'b1;
      end

      if (write && creg_addr == REG_ROWS) begin
        rows <= creg_wdata;
      end else if (row_sent) begin
        rows <= rows + 1'b1;
      end

      if (write && creg_addr == REG_STREAM_ERRORS) begin
        stream_errors <= creg_wdata;
      end else if (stream_error) begin
        stream_errors <= stream_errors + 1'b1;
      end
    end
  end

  // Register read
  always_comb begin
    creg_rdata = '0;
    creg_error = 1'b0;
    case (creg_addr)
      REG_BEATS: creg_rdata = beats;
      REG_ROWS: creg_rdata = rows;
      REG_STREAM_ERRORS: creg_rdata = stream_errors;
      default: creg_error = 1'b1;
    endcase
  end

endmodule
