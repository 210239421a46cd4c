// Buffer read select stage

module henc_buffer_select_stage (
  input  logic        select_a,
  input  logic [31:0] bank_a,
  input  logic        select_b,
  input  logic [31:0] bank_b,
  input  logic [31:0] bus_in,
  output logic [31:0] bus_out
);

  // Add this gap's two banks to the bus
  assign bus_out = bus_in | (bank_a & {32{select_a}}) | (bank_b & {32{select_b}});

endmodule
