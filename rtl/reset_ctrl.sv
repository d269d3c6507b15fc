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
  output logic [2:0] core_port_enable,
  output logic       ring_port_enable,
  output logic       core_rst_top,
  output logic [7:0] core_rst_lane,
  output logic       ring_rst_top,
  output logic [7:0] ring_rst_lane
);

  localparam int COPIES = 9;

  // Port gates
  logic core_raw_n;
  logic ring_raw_n;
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

  // Core port gates, one for each edge's port group (matrix streams, panel load, results)
  // Each group has its own synchronizer and release flop, placed beside its ports, because one
  // gate in the spine missed the matrix streams' 389 ps by 60 ps. The release flop also waits
  // for the top's pipelined reset, which lets go four cycles after the synchronizer does, so a
  // skid buffer still in reset never shows ready.
  for (genvar group = 0; group < 3; group++) begin : g_core_gate
    logic raw_n;
    logic open;

    reset_sync u_sync (
      .clk      (core_clk),
      .rst_in_n (core_rst_n),
      .bypass   (scan_mode),
      .rst_out_n(raw_n)
    );

    (* keep *)
    always_ff @(posedge core_clk) begin
      open <= !core_rst_top;
    end

    assign core_port_enable[group] = raw_n && open;
  end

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
