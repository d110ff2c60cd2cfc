// Reset synchronizer with asynchronous assertion and two-flop release.
module hreg_reset_sync (
  input  logic clk,
  input  logic rst_n,        // reset pin
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan controls the reset from the pin
  assign rst_n_sync = test_mode ? rst_n : stage2;

endmodule
