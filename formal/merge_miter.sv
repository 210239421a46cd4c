// Run merge miter

module merge_miter #(
  parameter int RUNS         = 16,
  parameter int SLOTS        = 2,
  parameter int CHANGED_NODE = 0
) (
  input  logic              rst_n,
  input  logic              start,
  input  logic [5:0]        run_length [RUNS],
  input  logic              read_hold,
  input  logic [31:0]       read_data,
  input  logic              leaf_pop
);

  typedef logic [RUNS*6-1:0] lengths_t;

  logic        clk;
  logic        reference_cs,     changed_cs;
  logic [7:0]  reference_addr,   changed_addr;
  logic        reference_valid,  changed_valid;
  logic [10:0] reference_weight, changed_weight;
  logic [7:0]  reference_symbol, changed_symbol;

  merge_env env (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .run_length (lengths_t'(run_length)),
    .read_hold  (read_hold),
    .read_data  (read_data),
    .leaf_pop   (leaf_pop),
    .leaf_valid (reference_valid)
  );

  // Drive both copies from the same inputs in the functional mode
  henc_merge reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (start),
    .run_length  (run_length),
    .read_hold   (read_hold),
    .read_cs     (reference_cs),
    .read_addr   (reference_addr),
    .read_data   (read_data),
    .leaf_valid  (reference_valid),
    .leaf_weight (reference_weight),
    .leaf_symbol (reference_symbol),
    .leaf_pop    (leaf_pop)
  );

  henc_merge_changed changed (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (start),
    .run_length  (run_length),
    .read_hold   (read_hold),
    .read_cs     (changed_cs),
    .read_addr   (changed_addr),
    .read_data   (read_data),
    .leaf_valid  (changed_valid),
    .leaf_weight (changed_weight),
    .leaf_symbol (changed_symbol),
    .leaf_pop    (leaf_pop)
  );

  // Compare every output at every step, the leaf key while it is valid
  always_comb begin
    assert (changed_cs == reference_cs);
    assert (changed_addr == reference_addr);
    assert (changed_valid == reference_valid);
    if (reference_valid) begin
      assert (changed_weight == reference_weight);
      assert (changed_symbol == reference_symbol);
    end
  end

`ifndef MITER_OUTPUTS_ONLY
  // Strengthen the induction: equal control, and equal data wherever it
  // is still to be read
  always_comb begin
    assert (changed.return1_valid == reference.return1_valid);
    assert (changed.return2_valid == reference.return2_valid);
    if (reference.return1_valid) begin
      assert (changed.return1_run == reference.return1_run);
      assert (changed.return1_single == reference.return1_single);
    end
    if (reference.return2_valid) begin
      assert (changed.return2_run == reference.return2_run);
      assert (changed.return2_single == reference.return2_single);
    end
  end

  for (genvar r = 0; r < RUNS; r++) begin : g_run
    logic [1:0] occupied;
    logic [1:0] read_slot;

    assign occupied  = reference.u_slot_check.g_run[r].occupied;
    assign read_slot = reference.g_run[r].read_slot;

    always_comb begin
      assert (changed.fetched[r] == reference.fetched[r]);
      assert (changed.words[r] == reference.words[r]);
      assert (changed.count[r] == reference.count[r]);
      assert (changed.inflight[r] == reference.inflight[r]);
      assert (changed.g_run[r].write_slot == reference.g_run[r].write_slot);
      assert (changed.g_run[r].read_slot == reference.g_run[r].read_slot);
      assert (changed.g_run[r].read_high == reference.g_run[r].read_high);
    end

    for (genvar w = 0; w < SLOTS; w++) begin : g_slot
      logic [1:0] distance;

      assign distance = (2'(w) >= read_slot) ? 2'(w) - read_slot : 2'(w) + 2'(SLOTS) - read_slot;

      always_comb begin
        if (!start && (distance < occupied)) begin
          assert (changed.g_run[r].g_slot[w].word == reference.g_run[r].g_slot[w].word);
        end
      end
    end
  end

  for (genvar n = 1; n < RUNS; n++) begin : g_node
    if (n != CHANGED_NODE) begin : g_same
      always_comb begin
        assert (reference.g_node[n].u_node.count != 2'd3);
        assert (changed.g_node[n].u_node.count == reference.g_node[n].u_node.count);
        assert (changed.g_node[n].u_node.finished == reference.g_node[n].u_node.finished);
        if (reference.g_node[n].u_node.count != 2'd0) begin
          assert (changed.g_node[n].u_node.head_entry == reference.g_node[n].u_node.head_entry);
        end
        if (reference.g_node[n].u_node.count == 2'd2) begin
          assert (changed.g_node[n].u_node.second_entry == reference.g_node[n].u_node.second_entry);
        end
      end
    end else begin : g_changed
      // The changed node fires on after its end key. It matches the reference until that
      // key, and then may hold a second end key, which no parent pops. Its two runs stay
      // used up until the next start.
      logic        finished;
      logic [1:0]  count;
      logic [1:0]  changed_count;
      logic [19:0] head;
      logic [19:0] second;

      assign finished      = reference.g_node[n].u_node.finished;
      assign count         = reference.g_node[n].u_node.count;
      assign changed_count = changed.g_node[n].u_node.count;
      assign head          = reference.g_node[n].u_node.head_entry;
      assign second        = reference.g_node[n].u_node.second_entry;

      always_comb begin
        assert (count != 2'd3);
        assert (changed_count != 2'd3);
        assert (changed.g_node[n].u_node.finished == finished);
        if (!finished) begin
          assert (changed_count == count);
        end else begin
          assert (count != 2'd0);
          assert ((changed_count == count) || ((changed_count == 2'd2) && (count == 2'd1)));
          assert ((count != 2'd1) || (head == 20'hfffff));
          assert ((count != 2'd2) || (second == 20'hfffff));
          assert ((changed_count != 2'd2) || (changed.g_node[n].u_node.second_entry == 20'hfffff));
          assert (reference.g_run[2*n - RUNS].exhausted);
          assert (reference.g_run[2*n + 1 - RUNS].exhausted);
        end
        if (count != 2'd0) begin
          assert (changed.g_node[n].u_node.head_entry == head);
        end
        if (count == 2'd2) begin
          assert (changed.g_node[n].u_node.second_entry == second);
        end
      end
    end
  end
`endif

endmodule
