// Merge cover points

module merge_cover #(
  parameter int RUNS  = 16,
  parameter int SLOTS = 2
) (
  input logic       leaf_valid,
  input logic [2:0] count [RUNS]
);

  // Reach a write of the changed slot while its run holds data, a full
  // run, and a valid leaf
  always_comb begin
    cover (henc_merge.g_run[2].g_slot[1].u_gate.enable && (count[2] != 3'd0));
    cover (count[2] == 3'(2 * SLOTS));
    cover (leaf_valid);
  end

endmodule

bind henc_merge merge_cover #(.RUNS(RUNS), .SLOTS(SLOTS)) u_cover (
  .leaf_valid (leaf_valid),
  .count      (count)
);
