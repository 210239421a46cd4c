// Walk index of the canonical code unit

module canon_index (
  input logic       clk,
  input logic       rst_n,
  input logic       init,
  input logic [8:0] length_count [1:11],
  input logic       step,
  input logic [3:0] length0,
  input logic [3:0] length1
);

  logic [14:0] field0;
  logic [14:0] field1;

  henc_canon unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .init         (init),
    .length_count (length_count),
    .step         (step),
    .length0      (length0),
    .length1      (length1),
    .field0       (field0),
    .field1       (field1)
  );

  // Start in reset, which may come again at any step
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Keep the walk index off entry 3 outside the walk
  always_comb begin
    outside_walk: assert (unit.init_busy || (unit.init_index != 4'd3));
  end

endmodule
