// Reset controller for the core and ring domains.
// Each port reset asserts asynchronously through reset_sync, whose output only gates the port
// readys and valids. A second synchronizer behind it gives the synchronous reset, which every
// synchronous-reset flop of the domain sees on the same edge. Nine separate two-flop pipelines
// (one per lane and one for the top) then carry it, so all logic of a domain leaves reset in the
// same cycle and each lane's copy can be placed beside its lane.
module reset_ctrl (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  input  logic       scan_mode,
  output logic       core_port_enable,
  output logic       ring_port_enable,
  output logic       core_rst_top,
  output logic [7:0] core_rst_lane,
  output logic       ring_rst_top,
  output logic [7:0] ring_rst_lane
);

  localparam int COPIES = 9;

  // Port gates
  // The asynchronous signal releases four cycles before the pipelines do, so the gates also
  // wait for the top's pipelined reset. Otherwise a skid buffer still in reset would show ready
  // and drop the first beats.
  logic core_raw_n;
  logic ring_raw_n;
  assign core_port_enable = core_raw_n && !core_rst_top;
  assign ring_port_enable = ring_raw_n && !ring_rst_top;

  // Core domain
  logic core_sync_n;

  reset_sync u_core_async (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .bypass   (scan_mode),
    .rst_out_n(core_raw_n)
  );

  sync_2ff u_core_sync (
    .clk(core_clk),
    .d  (core_raw_n),
    .q  (core_sync_n)
  );

  // The keep attribute stops synthesis from merging the nine copies, which share one input.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_core_pipe
    logic stage1;
    logic stage2;

    (* keep *)
    always_ff @(posedge core_clk) begin
      stage1 <= ~core_sync_n;
      stage2 <= stage1;
    end

    if (copy < 8) begin : g_lane
      assign core_rst_lane[copy] = stage2;
    end else begin : g_top
      assign core_rst_top = stage2;
    end
  end

  // Ring domain
  logic ring_sync_n;

  reset_sync u_ring_async (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .bypass   (scan_mode),
    .rst_out_n(ring_raw_n)
  );

  sync_2ff u_ring_sync (
    .clk(ring_clk),
    .d  (ring_raw_n),
    .q  (ring_sync_n)
  );

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_ring_pipe
    logic stage1;
    logic stage2;

    (* keep *)
    always_ff @(posedge ring_clk) begin
      stage1 <= ~ring_sync_n;
      stage2 <= stage1;
    end

    if (copy < 8) begin : g_lane
      assign ring_rst_lane[copy] = stage2;
    end else begin : g_top
      assign ring_rst_top = stage2;
    end
  end

endmodule
