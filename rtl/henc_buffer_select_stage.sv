// Buffer read select stage

module henc_buffer_select_stage (
  input  logic        select,
  input  logic [31:0] bank_data,
  input  logic [31:0] bus_in,
  output logic [31:0] bus_out
);

  // Add this bank's word to the bus from the west
  assign bus_out = bus_in | (bank_data & {32{select}});

endmodule
