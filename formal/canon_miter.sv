// Canonical code miter against release 1.3

module canon_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        init,
  input logic [8:0]  length_count [1:11],
  input logic        step,
  input logic [3:0]  length0,
  input logic [3:0]  length1
);

  logic [8:0] held_count [1:11];

  logic [14:0] reference_field0;
  logic [14:0] reference_field1;
  logic [14:0] candidate_field0;
  logic [14:0] candidate_field1;

  // Drive both copies from the same inputs
  henc_canon_v1_3 reference (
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

  henc_canon candidate (
    .clk          (clk),
    .rst_n        (rst_n),
    .init         (init),
    .length_count (length_count),
    .step         (step),
    .length0      (length0),
    .length1      (length1),
    .field0       (candidate_field0),
    .field1       (candidate_field1)
  );

  // Start in reset and hold every reset for two rising edges
  // The core reset leaves its two-stage synchronizer no sooner than the
  // second rising edge after it is asserted, in the functional mode.
  logic       started = 1'b0;
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    started     <= 1'b1;
    reset_edges <= rst_n ? 2'd0 : (reset_edges == 2'd2) ? 2'd2 : reset_edges + 2'd1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (rst_n) begin
      assume (reset_edges != 2'd1);
    end
  end

  // Hold the counts from init through the walk
  // Release 1.4's unit reads the counts in the init cycle alone and release
  // 1.3's reads each as the walk reaches it, so the two agree only on counts
  // that the engine holds through the walk.
  always_ff @(posedge clk) begin
    if (init) begin
      held_count <= length_count;
    end
  end

  always_comb begin
    if (reference.init_busy && !init) begin
      for (int l = 1; l <= 11; l++) begin
        assume (length_count[l] == held_count[l]);
      end
    end
  end

  // Compare the fields once a walk has ended since the reset
  // A field taken in a cycle of the walk is left out, since the entries
  // still to be walked hold the counts in release 1.4 and the last table's
  // codes in release 1.3.
  logic initialized;
  logic compare;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initialized <= 1'b0;
      compare     <= 1'b0;
    end else begin
      if (init) begin
        initialized <= 1'b1;
      end
      compare <= initialized && !reference.init_busy;
    end
  end

  always_comb begin
    if (compare) begin
      field0_same: assert (candidate_field0 == reference_field0);
      field1_same: assert (candidate_field1 == reference_field1);
    end
  end

`ifndef MITER_OUTPUTS_ONLY
  // Strengthen the induction
  // An entry agrees with the low bits of release 1.3's entry once the walk
  // has passed it, and holds the count of the length below until then.
  always_comb begin
    init_index_equal: assert (candidate.init_index == reference.init_index);
    init_busy_equal:  assert (candidate.init_busy == reference.init_busy);
    if (reference.init_busy) begin
      walk_started: assert (initialized);
      walk_index:   assert ((reference.init_index >= 4'd2) && (reference.init_index <= 4'd11));
    end
  end

  for (genvar l = 1; l <= 11; l++) begin : g_entry
    logic [l-1:0] entry;
    logic         walked;

    assign entry  = candidate.g_length[l].next_code;
    assign walked = !reference.init_busy || (4'(l) < reference.init_index);

    always_comb begin
      if (initialized && walked) begin
        entry_equal: assert (entry == reference.next_code[l][l-1:0]);
      end
    end

    if (l > 1) begin : g_waiting
      always_comb begin
        if (initialized && !walked) begin
          entry_count: assert (entry == {1'b0, (l-1)'(held_count[l-1])});
        end
      end
    end
  end
`endif

endmodule
