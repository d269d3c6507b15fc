// Register ring node of one lane.
// A packet for another node is passed on one ring clock later. A packet for this node stays in
// the output register while the bridge performs the core access, and then leaves with done set
// and the read data or error filled in.
module ring_node (
  input  logic                           ring_clk,
  input  logic                           ring_rst,
  input  logic                           core_clk,
  input  logic                           core_rst,
  input  logic [7:0]                     node_id,
  input  logic                           ring_in_valid,
  input  logic [spmv_pkg::RING_BITS-1:0] ring_in_data,
  output logic                           ring_out_valid,
  output logic [spmv_pkg::RING_BITS-1:0] ring_out_data,
  output logic                           creg_strobe,
  output logic                           creg_write,
  output logic [7:0]                     creg_addr,
  output logic [31:0]                    creg_wdata,
  input  logic [31:0]                    creg_rdata,
  input  logic                           creg_error
);

  import spmv_pkg::RING_BITS;
  import spmv_pkg::RING_WRITE;
  import spmv_pkg::RING_ADDR_LSB;
  import spmv_pkg::RING_DATA_LSB;
  import spmv_pkg::RING_DONE;
  import spmv_pkg::RING_ERROR;

  logic core_in_reset;
  logic start;
  logic finish;
  logic [31:0] access_rdata;
  logic access_error;
  logic [RING_BITS-1:0] packet;

  sync_2ff u_core_rst_sync (
    .clk(ring_clk),
    .d  (core_rst),
    .q  (core_in_reset)
  );

  // Claim or pass on. The done bit needs no check, because node numbers are unique and the
  // master takes every packet off the ring.
  wire [7:0] target = ring_in_data[RING_ADDR_LSB+8 +: 8];
  wire claim = ring_in_valid && target == node_id;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      start <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      start <= claim;
      ring_out_valid <= (ring_in_valid && !claim) || finish;
    end
  end

  // A claimed packet is held here, and its fields drive the bridge.
  always_ff @(posedge ring_clk) begin
    if (finish) begin
      packet[RING_DONE] <= 1'b1;
      packet[RING_ERROR] <= access_error;
      packet[RING_DATA_LSB +: 32] <= access_rdata;
    end else if (ring_in_valid) begin
      packet <= ring_in_data;
    end
  end

  assign ring_out_data = packet;

  ring_bridge u_bridge (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .core_in_reset(core_in_reset),
    .start        (start),
    .write        (packet[RING_WRITE]),
    .addr         (packet[RING_ADDR_LSB +: 8]),
    .wdata        (packet[RING_DATA_LSB +: 32]),
    .done         (finish),
    .rdata        (access_rdata),
    .error        (access_error),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .creg_strobe  (creg_strobe),
    .creg_write   (creg_write),
    .creg_addr    (creg_addr),
    .creg_wdata   (creg_wdata),
    .creg_rdata   (creg_rdata),
    .creg_error   (creg_error)
  );

endmodule
