// verilator lint_off UNUSEDPARAM
// Every unit imports the whole package and uses a few of its constants.
package spmv_pkg;

  // Sizing
  parameter int GATHER_QUEUE_DEPTH = 20;
  parameter int ENTRY_BITS = $clog2(GATHER_QUEUE_DEPTH);

  // Cluster shape
  parameter int LANES = 8;
  parameter int CHAIN_LATENCY = 3;
  parameter int DELAY_STAGES = (LANES - 1) * CHAIN_LATENCY;
  parameter int CARRY_WAYS = 3;
  parameter int RESULT_FIFO_DEPTH = 32;
  parameter int ROW_FIFO_DEPTH = 48;

  // Register ring packet
  parameter int RING_BITS = 51;
  parameter int RING_WRITE = 0;
  parameter int RING_ADDR_LSB = 1;
  parameter int RING_DATA_LSB = 17;
  parameter int RING_DONE = 49;
  parameter int RING_ERROR = 50;

  // Register map
  parameter logic [31:0] CLUSTER_ID = 32'h5350_4D56;
  parameter logic [7:0] REG_ID = 8'h00;
  parameter logic [7:0] REG_RING_STATUS = 8'h01;
  parameter logic [7:0] REG_BEATS = 8'h10;
  parameter logic [7:0] REG_ROWS = 8'h11;
  parameter logic [7:0] REG_STREAM_ERRORS = 8'h12;
  parameter logic [7:0] REG_GATHERS = 8'h10;
  parameter logic [7:0] REG_DENIED = 8'h11;
  parameter logic [7:0] REG_STALLS = 8'h12;

  // Quiet NaN returned by every operation that gives NaN
  parameter logic [31:0] FP32_QNAN = 32'h7FC0_0000;

endpackage
// verilator lint_on UNUSEDPARAM
