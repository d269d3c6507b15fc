// Lane event counters behind the ring node's core-side register port
module lane_counters
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [1:0]  granted,
  input  logic [1:0]  denied,
  input  logic        stalled,

  input  logic        creg_strobe,
  input  logic        creg_write,
  input  logic [7:0]  creg_addr,
  input  logic [31:0] creg_wdata,
  output logic [31:0] creg_rdata,
  output logic        creg_error
);

  // Event capture
  logic [1:0] granted_q;
  logic [1:0] denied_q;
  logic       stalled_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_q <= '0;
      denied_q <= '0;
      stalled_q <= 1'b0;
    end else begin
      granted_q <= granted;
      denied_q <= denied;
      stalled_q <= stalled;
    end
  end

  // Register decode
  wire select_gathers = creg_addr == REG_GATHERS;
  wire select_denied = creg_addr == REG_DENIED;
  wire select_stalls = creg_addr == REG_STALLS;
  wire register_write = creg_strobe && creg_write;

  // Counters, where a register write wins over that cycle's events
  wire [1:0] granted_count = {1'b0, granted_q[0]} + {1'b0, granted_q[1]};
  wire [1:0] denied_count = {1'b0, denied_q[0]} + {1'b0, denied_q[1]};

  logic [31:0] gathers;
  logic [31:0] denials;
  logic [31:0] stalls;

  always_ff @(posedge clk) begin
    if (rst) begin
      gathers <= '0;
      denials <= '0;
      stalls <= '0;
    end else begin
      if (register_write && select_gathers) begin
        gathers <= creg_wdata;
      end else begin
        gathers <= gathers + 32'(granted_count);
      end

      if (register_write && select_denied) begin
        denials <= creg_wdata;
      end else begin
        denials <= denials + 32'(denied_count);
      end

      if (register_write && select_stalls) begin
        stalls <= creg_wdata;
      end else begin
        stalls <= stalls + 32'(stalled_q);
      end
    end
  end

  // Read port
  always_comb begin
    creg_rdata = '0;
    if (select_gathers) begin
      creg_rdata = gathers;
    end
    if (select_denied) begin
      creg_rdata = denials;
    end
    if (select_stalls) begin
      creg_rdata = stalls;
    end
  end

  assign creg_error = !(select_gathers || select_denied || select_stalls);

endmodule
