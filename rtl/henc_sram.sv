// SRAM wrapper

module henc_sram (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        p0_cs,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  input  logic        p1_cs,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // Block every access while scan shifts, since the address and data pins
  // then carry chain values.
  logic csb0;
  logic csb1;
  logic web0;

  assign csb0 = ~(p0_cs & ~scan_en);
  assign csb1 = ~(p1_cs & ~scan_en);
  assign web0 = ~p0_we;

  sky130_sram_1kbyte_1rw1r_32x256_8 #(
    .VERBOSE(0)
  ) u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
