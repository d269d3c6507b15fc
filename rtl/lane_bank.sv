// Element bank of one lane, with the serving and the loading SRAM behind a role mux.
// Gathers from the crossbar reach the SRAM named by bank_parity with no flop in between,
// because the SRAM captures its own inputs at the end of G4. Panel load beats are registered
// and paired, even beat in the low half, into one 64-bit write on the odd beat. The read word
// is cut to its 32-bit half in the read register.
module lane_bank (
  input  logic        clk,
  input  logic        rst,

  input  logic        bank_valid,
  input  logic [7:0]  bank_word,
  input  logic        bank_half,
  input  logic        bank_parity,
  output logic [31:0] rd_data,

  input  logic        load_valid,
  input  logic [31:0] load_data,
  input  logic        load_last,
  input  logic        load_parity,

  output logic        panel_loaded,
  output logic        panel_loaded_parity
);

  // Panel load capture
  logic        load_valid_q;
  logic [31:0] load_data_q;
  logic        load_last_q;
  logic        load_parity_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_data_q <= load_data;
    load_last_q <= load_last;
    load_parity_q <= load_parity;
  end

  // Beat pairing
  logic [8:0]  load_beat;
  logic [31:0] low_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_beat <= '0;
    end else if (load_valid_q) begin
      load_beat <= load_last_q ? '0 : load_beat + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid_q && !load_beat[0]) begin
      low_half <= load_data_q;
    end
  end

  wire write_word = load_valid_q && load_beat[0];

  assign panel_loaded = load_valid_q && load_last_q;
  assign panel_loaded_parity = load_parity_q;

  // Role mux and SRAMs
  logic [1:0]  ram_write;
  logic [1:0]  ram_enable;
  logic [7:0]  ram_address [2];
  logic [63:0] ram_read_data [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ram_write[p] = write_word && (load_parity_q == 1'(p));
      ram_enable[p] = ram_write[p] || (bank_valid && (bank_parity == 1'(p)));
      ram_address[p] = ram_write[p] ? load_beat[8:1] : bank_word;
    end
  end

  sram_256x64 u_sram0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data ({load_data_q, low_half}),
    .read_data  (ram_read_data[0])
  );

  sram_256x64 u_sram1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data ({load_data_q, low_half}),
    .read_data  (ram_read_data[1])
  );

  // Read half select
  logic read_half_q;
  logic read_parity_q;

  always_ff @(posedge clk) begin
    read_half_q <= bank_half;
    read_parity_q <= bank_parity;
  end

  wire [63:0] read_word = read_parity_q ? ram_read_data[1] : ram_read_data[0];

  always_ff @(posedge clk) begin
    rd_data <= read_half_q ? read_word[63:32] : read_word[31:0];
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

  // A gather never reads the SRAM that is being loaded
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(bank_valid && load_valid_q && bank_parity == load_parity_q));
    end
  end
`endif

endmodule
