// Reset level gate

module henc_reset_gate (
  input  logic rst_n,
  input  logic enable,
  output logic gated
);

  assign gated = rst_n & enable;

endmodule
