// Carry accumulator: closes the rows that are still open past lane 7.
// The open row adds its n-th non-empty partial into carry n mod 3 through one shared adder,
// so each carry is updated at most every third cycle and the two-cycle add keeps up. A close
// reads the row's carries and combines them with the closed segment S as
// (c0 + c1) + (c2 + S) in a fixed tree, so every row takes the same latency and results leave
// in row order. Rows alternate between two banks of carries.
module carry_accum
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        chain_open_valid,
  input  logic [31:0] chain_open,
  input  logic        chain_close,
  input  logic        chain_close_valid,
  input  logic [31:0] chain_close_value,

  output logic        result_valid,
  output logic [31:0] result_value
);

  // Empty operands are -0.0, which every add passes through unchanged
  localparam logic [31:0] EMPTY = 32'h8000_0000;

  // Input register (crossing)
  logic        open_valid_q;
  logic [31:0] open_q;
  logic        close_q;
  logic        segment_valid_q;
  logic [31:0] segment_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid_q <= 1'b0;
      close_q <= 1'b0;
    end else begin
      open_valid_q <= chain_open_valid;
      close_q <= chain_close;
    end
  end

  always_ff @(posedge clk) begin
    open_q <= chain_open;
    segment_valid_q <= chain_close_valid;
    segment_q <= chain_close_value;
  end

  // Open row
  // row_tag counts rows mod 4. Its low bit picks the carry bank, and the high bit is only
  // read by the checks below. row_written saturates at three and row_next is n mod 3.
  logic [1:0] row_tag;
  logic [1:0] row_written;
  logic [1:0] row_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_tag <= '0;
      row_written <= '0;
      row_next <= '0;
    end else if (close_q) begin
      row_tag <= row_tag + 1'b1;
      row_written <= 2'(open_valid_q);
      row_next <= 2'(open_valid_q);
    end else if (open_valid_q) begin
      row_written <= (row_written == 2'(CARRY_WAYS)) ? row_written : row_written + 1'b1;
      row_next <= (row_next == 2'(CARRY_WAYS - 1)) ? 2'd0 : row_next + 1'b1;
    end
  end

  // Carry update
  // In a beat with a close the open partial starts the next row in the other bank. Such a
  // partial always starts from empty, so the carry read ahead of the adder is selected by
  // the open row alone and close_q only gates it.
  logic [1:0][CARRY_WAYS-1:0][31:0] carry;

  wire [1:0]  update_tag = close_q ? row_tag + 1'b1 : row_tag;
  wire [1:0]  update_index = close_q ? 2'd0 : row_next;
  wire        update_fresh = close_q || row_written != 2'(CARRY_WAYS);
  wire [31:0] update_base = update_fresh ? EMPTY : carry[row_tag[0]][row_next];
  wire [31:0] update_sum;

  fp32_add u_update (
    .clk (clk),
    .a   (update_base),
    .b   (open_q),
    .sum (update_sum)
  );

  logic [1:0]      update_valid_pipe;
  logic [1:0][1:0] update_tag_pipe;
  logic [1:0][1:0] update_index_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid_pipe <= '0;
    end else begin
      update_valid_pipe <= {update_valid_pipe[0], open_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    update_tag_pipe <= {update_tag_pipe[0], update_tag};
    update_index_pipe <= {update_index_pipe[0], update_index};
  end

  wire       land = update_valid_pipe[1];
  wire [1:0] land_tag = update_tag_pipe[1];
  wire [1:0] land_index = update_index_pipe[1];

  always_ff @(posedge clk) begin
    if (land) begin
      carry[land_tag[0]][land_index] <= update_sum;
    end
  end

  // Close timing
  // A close arrives in cycle U and reads its carries in U+2. The closing row's last update
  // was issued in U-1 at the latest and lands at the end of U+1. The next row in the same
  // bank is two rows later, so its first update is issued in U+1 at the earliest and lands
  // at the end of U+3. The read therefore sees every update of its row and none of the next.
  logic [1:0]       close_pipe;
  logic [1:0][1:0]  close_tag_pipe;
  logic [1:0][1:0]  close_written_pipe;
  logic [1:0]       segment_valid_pipe;
  logic [1:0][31:0] segment_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_pipe <= '0;
    end else begin
      close_pipe <= {close_pipe[0], close_q};
    end
  end

  always_ff @(posedge clk) begin
    close_tag_pipe <= {close_tag_pipe[0], row_tag};
    close_written_pipe <= {close_written_pipe[0], row_written};
    segment_valid_pipe <= {segment_valid_pipe[0], segment_valid_q};
    segment_pipe <= {segment_pipe[0], segment_q};
  end

  wire       read = close_pipe[1];
  wire [1:0] read_tag = close_tag_pipe[1];
  wire [1:0] read_written = close_written_pipe[1];

  // Close tree
  // Carries that the row never wrote still hold an older row's sums and read as empty.
  wire [31:0] carry0 = (read_written != 2'd0) ? carry[read_tag[0]][0] : EMPTY;
  wire [31:0] carry1 = (read_written >= 2'd2) ? carry[read_tag[0]][1] : EMPTY;
  wire [31:0] carry2 = (read_written == 2'd3) ? carry[read_tag[0]][2] : EMPTY;
  wire [31:0] segment = segment_valid_pipe[1] ? segment_pipe[1] : EMPTY;
  wire [31:0] low_sum;
  wire [31:0] high_sum;
  wire [31:0] row_sum;

  fp32_add u_close_low (
    .clk (clk),
    .a   (carry0),
    .b   (carry1),
    .sum (low_sum)
  );

  fp32_add u_close_high (
    .clk (clk),
    .a   (carry2),
    .b   (segment),
    .sum (high_sum)
  );

  fp32_add u_close_final (
    .clk (clk),
    .a   (low_sum),
    .b   (high_sum),
    .sum (row_sum)
  );

  // A row with no non-empty partial gives +0.0, while -0.0 is a real sum
  logic [3:0] result_pipe;
  logic [3:0] nonempty_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_pipe <= '0;
    end else begin
      result_pipe <= {result_pipe[2:0], read};
    end
  end

  always_ff @(posedge clk) begin
    nonempty_pipe <= {nonempty_pipe[2:0], read_written != 2'd0 || segment_valid_pipe[1]};
  end

  assign result_valid = result_pipe[3];
  assign result_value = nonempty_pipe[3] ? row_sum : 32'h0000_0000;

  // Bank timing checks
  // landed_tag holds the row of the last update that landed in each bank.
  logic [1:0][1:0] landed_tag;

  always_ff @(posedge clk) begin
    if (land) begin
      landed_tag[land_tag[0]] <= land_tag;
    end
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

  always_ff @(posedge clk) begin
    if (checks_armed && !rst && read) begin
      assert (!(update_valid_pipe[0] && update_tag_pipe[0] == read_tag));
      assert (!(update_valid_pipe[1] && update_tag_pipe[1] == read_tag));
      assert (read_written == 2'd0 || landed_tag[read_tag[0]] == read_tag);
    end
  end
`endif

endmodule
