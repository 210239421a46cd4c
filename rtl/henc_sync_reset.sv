// Reset synchronizer for synchronous clears

module henc_sync_reset (
  input  logic clk,
  input  logic pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Follow both edges of the pin
  always_ff @(posedge clk) begin
    stage1 <= pin_n;
    stage2 <= stage1;
  end

  // Take the pin directly in test mode so that scan controls the reset.
  assign rst_n = test_mode ? pin_n : stage2;

endmodule
