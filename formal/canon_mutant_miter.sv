// Canonical code miter against a mutant

module canon_mutant_miter (
  input logic       clk,
  input logic       rst_n,
  input logic       init,
  input logic [8:0] length_count [1:11],
  input logic       step,
  input logic [3:0] length0,
  input logic [3:0] length1
);

  logic [14:0] reference_field0;
  logic [14:0] reference_field1;
  logic [14:0] mutant_field0;
  logic [14:0] mutant_field1;

  // Drive both copies from the same inputs
  henc_canon reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .init         (init),
    .length_count (length_count),
    .step         (step),
    .length0      (length0),
    .length1      (length1),
    .field0       (reference_field0),
    .field1       (reference_field1)
  );

  henc_canon_mutant mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .init         (init),
    .length_count (length_count),
    .step         (step),
    .length0      (length0),
    .length1      (length1),
    .field0       (mutant_field0),
    .field1       (mutant_field1)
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

  // Power up the entries and fields alike, since no reset clears them
  for (genvar l = 1; l <= 11; l++) begin : g_power_up
    always_comb begin
      if (!started) begin
        assume (mutant.g_length[l].next_code == reference.g_length[l].next_code);
      end
    end
  end

  always_comb begin
    if (!started) begin
      assume (mutant_field0 == reference_field0);
      assume (mutant_field1 == reference_field1);
    end
  end

  // Compare the fields at every step
  always_comb begin
    field0_same: assert (mutant_field0 == reference_field0);
    field1_same: assert (mutant_field1 == reference_field1);
  end

`ifndef MITER_OUTPUTS_ONLY
  // Strengthen the induction
  always_comb begin
    init_index_equal: assert (mutant.init_index == reference.init_index);
    init_busy_equal:  assert (mutant.init_busy == reference.init_busy);
    outside_walk:     assert (reference.init_busy || (reference.init_index != 4'd3));
  end

  for (genvar l = 1; l <= 11; l++) begin : g_entry
    always_comb begin
      entry_equal: assert (mutant.g_length[l].next_code == reference.g_length[l].next_code);
    end
  end
`endif

endmodule
