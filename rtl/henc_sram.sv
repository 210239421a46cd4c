// SRAM wrapper

module henc_sram #(
  parameter bit READ_PORT = 1'b1
) (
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
  logic select0;
  logic select1;

  assign select0 = p0_cs & ~scan_en;
  assign select1 = p1_cs & ~scan_en & READ_PORT;

  // Port clocks, open only in the cycles that access the port
  // The test enable of these gates is tied low. The macros are on no chain
  // and their selects are blocked while scan shifts, so the gates stay shut.
  logic clk0;
  logic clk1;

  henc_clock_gate u_gate0 (
    .clk     (clk),
    .enable  (select0),
    .scan_en (1'b0),
    .gclk    (clk0)
  );

  if (READ_PORT) begin : g_read
    henc_clock_gate u_gate1 (
      .clk     (clk),
      .enable  (select1),
      .scan_en (1'b0),
      .gclk    (clk1)
    );
  end else begin : g_no_read
    // Hold the clock of a port that is never used low
    assign clk1 = 1'b0;
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 #(
    .VERBOSE(0)
  ) u_macro (
    .clk0   (clk0),
    .csb0   (~select0),
    .web0   (~p0_we),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk1),
    .csb1   (~select1),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
