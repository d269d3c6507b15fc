// Four-phase request and acknowledge handshake from the ring clock to the core register bank.
// The requester loads write, addr and wdata with start and holds them until done, so they reach
// the bank a ring clock ahead of the request. The core side strobes the bank once on the rising
// request and holds the answer, which the ring side reads after the acknowledge has fallen. A
// core reset seen on the ring side drops the request and ends the access with an error.
module ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_in_reset,
  input  logic        start,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic        error,

  input  logic        core_clk,
  input  logic        core_rst,
  output logic        creg_strobe,
  output logic        creg_write,
  output logic [7:0]  creg_addr,
  output logic [31:0] creg_wdata,
  input  logic [31:0] creg_rdata,
  input  logic        creg_error
);

  logic request;
  logic release_wait;
  logic aborted;
  logic ack_ring;
  logic request_core;
  logic acknowledge;
  logic [31:0] answer;
  logic answer_error;

  // Ring side
  wire idle = !request && !release_wait;
  wire request_end = request && (core_in_reset || ack_ring);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      release_wait <= 1'b0;
    end else begin
      if (idle && start && !core_in_reset) begin
        request <= 1'b1;
      end else if (request_end) begin
        request <= 1'b0;
      end

      if ((idle && start && core_in_reset) || request_end) begin
        release_wait <= 1'b1;
      end else if (done) begin
        release_wait <= 1'b0;
      end
    end
  end

  // The reason is taken on the edge that enters the release wait and held through it.
  always_ff @(posedge ring_clk) begin
    if (!release_wait) begin
      aborted <= core_in_reset;
    end
  end

  sync_2ff u_ack_sync (
    .clk(ring_clk),
    .d  (acknowledge),
    .q  (ack_ring)
  );

  assign done = release_wait && !ack_ring;
  assign error = aborted || answer_error;
  assign rdata = answer;

  // Core side
  sync_2ff u_request_sync (
    .clk(core_clk),
    .d  (request),
    .q  (request_core)
  );

  // The acknowledge is held low through a core reset, so no access is acknowledged that the
  // bank did not perform.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  assign creg_strobe = request_core && !acknowledge && !core_rst;
  assign creg_write = write;
  assign creg_addr = addr;
  assign creg_wdata = wdata;

  always_ff @(posedge core_clk) begin
    if (creg_strobe) begin
      answer <= creg_rdata;
      answer_error <= creg_error;
    end
  end

endmodule
