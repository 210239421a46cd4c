// Merge search focus

module merge_focus #(
  parameter int RUNS = 16
) (
  input logic [5:0] run_length [RUNS],
  input logic       read_hold
);

  // Keep leaves in runs 2 and 3 only, and never hold the reads. This
  // narrows the search for a wrong copy's first output difference to a
  // depth that a bounded check reaches, and no proof reads this file.
  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      if (r != 2 && r != 3) begin
        assume (run_length[r] == 6'd0);
      end
    end
    assume (!read_hold);
  end

endmodule

bind merge_miter merge_focus #(.RUNS(RUNS)) u_focus (
  .run_length (run_length),
  .read_hold  (read_hold)
);
