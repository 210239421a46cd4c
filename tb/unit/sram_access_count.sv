// SRAM access count

module sram_access_count (
  input logic clk,
  input logic clk0,
  input logic clk1,
  input logic csb0,
  input logic web0,
  input logic csb1
);

  longint cycles = 0;
  longint reads0 = 0;
  longint writes0 = 0;
  longint reads1 = 0;
  longint edges0 = 0;
  longint edges1 = 0;

  // Count the selects at the macro pins in each core cycle
  always @(posedge clk) begin
    cycles++;
    if (csb0 === 1'b0 && web0 === 1'b1) begin
      reads0++;
    end
    if (csb0 === 1'b0 && web0 !== 1'b1) begin
      writes0++;
    end
    if (csb1 === 1'b0) begin
      reads1++;
    end
  end

  // Count the edges that reach the macro's clock pins
  always @(posedge clk0) begin
    edges0++;
  end

  always @(posedge clk1) begin
    edges1++;
  end

  final begin
    $display("ACCESS %m port0 %0d %0d %0d %0d", cycles, reads0, writes0, edges0);
    $display("ACCESS %m port1 %0d %0d %0d %0d", cycles, reads1, 0, edges1);
  end

endmodule

bind henc_sram sram_access_count u_access_count (
  .clk  (clk),
  .clk0 (u_macro.clk0),
  .clk1 (u_macro.clk1),
  .csb0 (u_macro.csb0),
  .web0 (u_macro.web0),
  .csb1 (u_macro.csb1)
);
