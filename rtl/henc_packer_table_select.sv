// Code table field select

module henc_packer_table_select (
  input  logic        pick,
  input  logic        odd0,
  input  logic        odd1,
  input  logic [29:0] word0,
  input  logic [29:0] word1,
  output logic [14:0] field0,
  output logic [14:0] field1
);

  // Take the symbol's half of each port's word, or nothing from an idle table
  assign field0 = (odd0 ? word0[29:15] : word0[14:0]) & {15{pick}};
  assign field1 = (odd1 ? word1[29:15] : word1[14:0]) & {15{pick}};

endmodule
