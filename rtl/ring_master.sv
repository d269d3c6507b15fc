// Register ring master, on the ring clock.
// It takes one request at a time and answers the ring registers of node 0 itself, the core
// registers of node 0 through its own bridge, and every other node by sending a packet round
// the lanes. While the core domain is in reset, any access to a core register is refused at
// once, and a packet that comes back unclaimed is answered with an error.
module ring_master (
  input  logic                           ring_clk,
  input  logic                           ring_rst,
  input  logic                           ring_port_enable,
  input  logic                           core_clk,
  input  logic                           core_rst,

  input  logic                           ring_req_valid,
  output logic                           ring_req_ready,
  input  logic                           ring_req_write,
  input  logic [15:0]                    ring_req_addr,
  input  logic [31:0]                    ring_req_wdata,
  output logic                           ring_rsp_valid,
  input  logic                           ring_rsp_ready,
  output logic [31:0]                    ring_rsp_rdata,
  output logic                           ring_rsp_error,

  output logic                           ring_out_valid,
  output logic [spmv_pkg::RING_BITS-1:0] ring_out_data,
  input  logic                           ring_in_valid,
  input  logic [spmv_pkg::RING_BITS-1:0] ring_in_data,

  output logic                           creg_strobe,
  output logic                           creg_write,
  output logic [7:0]                     creg_addr,
  output logic [31:0]                    creg_wdata,
  input  logic [31:0]                    creg_rdata,
  input  logic                           creg_error
);

  import spmv_pkg::RING_WRITE;
  import spmv_pkg::RING_ADDR_LSB;
  import spmv_pkg::RING_DATA_LSB;
  import spmv_pkg::RING_DONE;
  import spmv_pkg::RING_ERROR;
  import spmv_pkg::CLUSTER_ID;
  import spmv_pkg::REG_ID;
  import spmv_pkg::REG_RING_STATUS;

  logic core_in_reset;
  logic ready;
  logic wait_core;
  logic wait_ring;
  logic response;
  logic start;
  logic finish;
  logic [31:0] bridge_rdata;
  logic bridge_error;
  logic [RING_DONE-1:0] packet;

  sync_2ff u_core_rst_sync (
    .clk(ring_clk),
    .d  (core_rst),
    .q  (core_in_reset)
  );

  // Request decode
  wire [7:0] node = ring_req_addr[15:8];
  wire [7:0] register_number = ring_req_addr[7:0];
  wire own_node = node == 8'h00;
  wire ring_register = own_node && (register_number == REG_ID || register_number == REG_RING_STATUS);
  // Port enable as sampled on the last edge
  // The accept takes the sampled enable, never the port enable itself, which falls
  // asynchronously and could leave the packet and start flops disagreeing. The ready flop
  // alone is not enough, since the synchronous reset reaches it four edges after the port
  // closes. Only a request valid as the ring reset asserts can still be taken, and performed
  // without a response.
  logic port_open;

  always_ff @(posedge ring_clk) begin
    port_open <= ring_port_enable;
  end

  wire accept = ready && port_open && ring_req_valid;
  wire answer_now = accept && (ring_register || core_in_reset);
  wire to_bridge = accept && own_node && !ring_register && !core_in_reset;
  wire to_ring = accept && !own_node && !core_in_reset;

  wire returned = wait_ring && ring_in_valid;
  wire failed = !ring_in_data[RING_DONE] || ring_in_data[RING_ERROR];
  wire taken = response && ring_rsp_ready;

  // Sequence
  wire wait_core_next = (wait_core && !finish) || to_bridge;
  wire wait_ring_next = (wait_ring && !ring_in_valid) || to_ring;
  wire response_next = (response && !taken) || answer_now || finish || returned;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ready <= 1'b0;
      wait_core <= 1'b0;
      wait_ring <= 1'b0;
      response <= 1'b0;
      start <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      ready <= !(wait_core_next || wait_ring_next || response_next);
      wait_core <= wait_core_next;
      wait_ring <= wait_ring_next;
      response <= response_next;
      start <= to_bridge;
      ring_out_valid <= to_ring;
    end
  end

  assign ring_req_ready = ready && ring_port_enable;
  assign ring_rsp_valid = response && ring_port_enable;

  // Outgoing packet, also held for the bridge. Done and error leave clear.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      packet <= {ring_req_wdata, ring_req_addr, ring_req_write};
    end
  end

  assign ring_out_data = {2'b00, packet};

  // Response
  wire local_error = !ring_register || ring_req_write;
  wire [31:0] local_rdata = (register_number == REG_ID) ? CLUSTER_ID : {31'd0, core_in_reset};

  // The error flag is gated like the valid, because its synchronous reset reaches it only
  // a few ring cycles into a minimum-length reset, so the flop can still be unknown when
  // the port opens.
  logic response_error;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      response_error <= 1'b0;
    end else if (answer_now) begin
      response_error <= local_error;
    end else if (finish) begin
      response_error <= bridge_error;
    end else if (returned) begin
      response_error <= failed;
    end
  end

  assign ring_rsp_error = response_error && ring_port_enable;

  always_ff @(posedge ring_clk) begin
    if (answer_now) begin
      ring_rsp_rdata <= local_error ? 32'd0 : local_rdata;
    end else if (finish) begin
      ring_rsp_rdata <= (bridge_error || packet[RING_WRITE]) ? 32'd0 : bridge_rdata;
    end else if (returned) begin
      ring_rsp_rdata <= (failed || ring_in_data[RING_WRITE]) ? 32'd0 : ring_in_data[RING_DATA_LSB +: 32];
    end
  end

  ring_bridge u_bridge (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .core_in_reset(core_in_reset),
    .start        (start),
    .write        (packet[RING_WRITE]),
    .addr         (packet[RING_ADDR_LSB +: 8]),
    .wdata        (packet[RING_DATA_LSB +: 32]),
    .done         (finish),
    .rdata        (bridge_rdata),
    .error        (bridge_error),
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
