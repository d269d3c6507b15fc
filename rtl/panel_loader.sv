// Panel load: the element broadcast to the lanes, with the hold of panel n+2.
// Lane i takes slice i of every beat. We accept a beat only when it may go to the lanes at
// once, so the broadcast registers are also the input registers and no skid buffer is needed.
module panel_loader
  import spmv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_enable,

  input  logic                   panel_tvalid,
  output logic                   panel_tready,
  input  logic [255:0]           panel_tdata,
  input  logic                   panel_tlast,

  input  logic                   retire_panel,

  output logic                   load_valid,
  output logic [LANES-1:0][31:0] load_data,
  output logic                   load_last,
  output logic                   load_parity,
  output logic                   load_complete
);

  // Hold of panel n+2
  // loads_ahead counts the panels whose last beat has gone out and that have not retired. The
  // next beat belongs to panel (retired + loads_ahead), which must stay below retired + 2, or
  // it would overwrite the SRAM that panel n still gathers from.
  logic       ready_q;
  logic [1:0] loads_ahead;
  logic       panel_parity;

  assign panel_tready = ready_q && port_enable;

  wire       accept = panel_tvalid && panel_tready;
  wire       panel_done = accept && panel_tlast;
  wire [1:0] loads_ahead_next = loads_ahead + 2'(panel_done) - 2'(retire_panel);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      loads_ahead <= '0;
      panel_parity <= 1'b0;
    end else begin
      ready_q <= loads_ahead_next != 2'd2;
      loads_ahead <= loads_ahead_next;
      panel_parity <= panel_parity ^ panel_done;
    end
  end

  // Broadcast registers
  // The lane sets its loaded mark at the end of the cycle after load_last reaches it, and a
  // set wins over a clear in the same cycle. load_complete rises with load_last and the
  // strobe that follows it comes two cycles later, so for an empty panel the clear still
  // comes after the set.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
      load_complete <= 1'b0;
    end else begin
      load_valid <= accept;
      load_complete <= panel_done;
    end
  end

  always_ff @(posedge clk) begin
    load_data <= panel_tdata;
    load_last <= panel_tlast;
    load_parity <= panel_parity;
  end

`ifndef SYNTHESIS
  // Simulation only: the checks below start once reset has been high for three cycles in a
  // row. For the first two cycles after power-up the units see power-up values of the
  // reset controller's two-stage reset pipeline, and their state is not yet reset.
  logic [1:0] reset_cycles;
  logic       checks_armed;
  initial begin
    reset_cycles = 2'd0;
    checks_armed = 1'b0;
  end
  always @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd2) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
    if (rst && reset_cycles == 2'd2) begin
      checks_armed <= 1'b1;
    end
  end

  // A panel retires only after its load has gone out
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(retire_panel && loads_ahead == 2'd0));
    end
  end
`endif

endmodule
