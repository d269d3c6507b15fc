// Unit testbench of fp32_mul and fp32_add against the reference model's vectors
module fp32_tb;

  localparam int MUL_LATENCY = 3;
  localparam int ADD_LATENCY = 2;
  localparam int MAX_VECTORS = 1 << 20;
  localparam int REPORT_LIMIT = 20;

  logic clk;
  always #1 clk = ~clk;

  // Vectors, {a, b, expected} a line
  string cases;
  logic [31:0] counts [2];
  logic [95:0] mul_vectors [MAX_VECTORS];
  logic [95:0] add_vectors [MAX_VECTORS];
  int mul_count;
  int add_count;

  // Units
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] product;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] sum;

  fp32_mul u_mul (
    .clk(clk),
    .a(mul_a),
    .b(mul_b),
    .product(product)
  );

  fp32_add u_add (
    .clk(clk),
    .a(add_a),
    .b(add_b),
    .sum(sum)
  );

  // Expected results, delayed alongside each unit
  // Entry 0 belongs to the operands now on the unit's inputs, and the last entry to the
  // result register, so a latency other than the stated one shows as mismatches.
  logic [MUL_LATENCY:0] mul_valid;
  logic [95:0] mul_expected [MUL_LATENCY+1];
  logic [ADD_LATENCY:0] add_valid;
  logic [95:0] add_expected [ADD_LATENCY+1];
  int issued;
  int mul_checked;
  int mul_errors;
  int add_checked;
  int add_errors;

  initial begin
    clk = 1'b0;
    mul_valid = '0;
    add_valid = '0;
    issued = 0;
    mul_checked = 0;
    mul_errors = 0;
    add_checked = 0;
    add_errors = 0;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/fp32";
    end
    $readmemh({cases, "/count.hex"}, counts);
    mul_count = int'(counts[0]);
    add_count = int'(counts[1]);
    if (mul_count < 1 || add_count < 1) begin
      $fatal(1, "FAIL fp32: no vectors counted");
    end
    if (mul_count >= MAX_VECTORS || add_count >= MAX_VECTORS) begin
      $fatal(1, "FAIL fp32: more vectors than the testbench holds");
    end

    // A file of the wrong length leaves one of the marked entries unchanged or overwritten.
    // No vector is all ones, since a NaN result is 7fc00000.
    mul_vectors[mul_count - 1] = '1;
    mul_vectors[mul_count] = '1;
    add_vectors[add_count - 1] = '1;
    add_vectors[add_count] = '1;
    $readmemh({cases, "/mul.hex"}, mul_vectors);
    $readmemh({cases, "/add.hex"}, add_vectors);
    if (mul_vectors[mul_count - 1] == '1 || mul_vectors[mul_count] != '1) begin
      $fatal(1, "FAIL fp32: mul.hex does not hold %0d vectors", mul_count);
    end
    if (add_vectors[add_count - 1] == '1 || add_vectors[add_count] != '1) begin
      $fatal(1, "FAIL fp32: add.hex does not hold %0d vectors", add_count);
    end
  end

  // Stimulus
  always @(posedge clk) begin
    mul_valid <= {mul_valid[MUL_LATENCY-1:0], issued < mul_count};
    add_valid <= {add_valid[ADD_LATENCY-1:0], issued < add_count};
    mul_expected[0] <= mul_vectors[issued % MAX_VECTORS];
    add_expected[0] <= add_vectors[issued % MAX_VECTORS];
    for (int i = 1; i <= MUL_LATENCY; i++) begin
      mul_expected[i] <= mul_expected[i-1];
    end
    for (int i = 1; i <= ADD_LATENCY; i++) begin
      add_expected[i] <= add_expected[i-1];
    end
    mul_a <= mul_vectors[issued % MAX_VECTORS][95:64];
    mul_b <= mul_vectors[issued % MAX_VECTORS][63:32];
    add_a <= add_vectors[issued % MAX_VECTORS][95:64];
    add_b <= add_vectors[issued % MAX_VECTORS][63:32];
    issued <= issued + 1;
  end

  // Checks
  always @(posedge clk) begin
    if (mul_valid[MUL_LATENCY]) begin
      mul_checked <= mul_checked + 1;
      if (product !== mul_expected[MUL_LATENCY][31:0]) begin
        mul_errors <= mul_errors + 1;
        if (mul_errors < REPORT_LIMIT) begin
          $display("mul mismatch: %h x %h gave %h, expected %h", mul_expected[MUL_LATENCY][95:64],
                   mul_expected[MUL_LATENCY][63:32], product, mul_expected[MUL_LATENCY][31:0]);
        end
      end
    end
    if (add_valid[ADD_LATENCY]) begin
      add_checked <= add_checked + 1;
      if (sum !== add_expected[ADD_LATENCY][31:0]) begin
        add_errors <= add_errors + 1;
        if (add_errors < REPORT_LIMIT) begin
          $display("add mismatch: %h + %h gave %h, expected %h", add_expected[ADD_LATENCY][95:64],
                   add_expected[ADD_LATENCY][63:32], sum, add_expected[ADD_LATENCY][31:0]);
        end
      end
    end
  end

  // Verdict
  initial begin
    wait (issued > mul_count + MUL_LATENCY + 1 && issued > add_count + ADD_LATENCY + 1);
    @(negedge clk);
    if (mul_errors == 0 && add_errors == 0 && mul_checked == mul_count && add_checked == add_count) begin
      $display("PASS fp32: mul %0d of %0d, add %0d of %0d", mul_checked, mul_count, add_checked, add_count);
      $finish;
    end else begin
      $fatal(1, "FAIL fp32: mul %0d of %0d checked, %0d wrong; add %0d of %0d checked, %0d wrong",
             mul_checked, mul_count, mul_errors, add_checked, add_count, add_errors);
    end
  end

endmodule
