// Reset level gate

module henc_reset_gate (
  input  logic rst_n,
  input  logic enable,
  output logic gated
);

  sky130_fd_sc_hd__and2_2 u_cell (
    .A (rst_n),
    .B (enable),
    .X (gated)
  );

endmodule
