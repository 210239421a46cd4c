// Statistics counter

module henc_control_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [1:0]  step,
  output logic [31:0] count
);

  logic gclk;

  // Gate the clock while nothing is counted
  henc_clock_gate u_gate (
    .clk     (clk),
    .enable  (clear | (step != 2'd0)),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Count, with the clear taking priority
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else if (clear) begin
      count <= 32'd0;
    end else begin
      count <= count + {30'd0, step};
    end
  end

endmodule
