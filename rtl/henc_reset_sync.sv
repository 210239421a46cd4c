// Reset synchronizer

module henc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Take the pin directly in test mode so that scan controls the reset.
  // The select is a cell of its own, so that the layout finds the root of
  // the reset tree at its output.
  sky130_fd_sc_hd__mux2_2 u_mux (
    .A0 (stage2),
    .A1 (arst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
