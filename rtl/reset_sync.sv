// Reset synchronizer: asserts asynchronously, releases after two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic bypass,
  output logic rst_out_n
);

  logic meta_n;
  logic sync_n;

  // These flops use the kit's asynchronous clear and stay off the scan chains. The keep
  // attribute stops synthesis from merging copies that serve different port groups.
  (* keep *)
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Scan mode hands the reset port straight to the logic
  assign rst_out_n = bypass ? rst_in_n : sync_n;

endmodule
