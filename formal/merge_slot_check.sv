// Merge slot write check

module merge_slot_check #(
  parameter int RUNS     = 16,
  parameter int SLOTS    = 2,
  parameter int RUN_BITS = 4
) (
  input logic                start,
  input logic [5:0]          run_length [RUNS],
  input logic [4:0]          fetched    [RUNS],
  input logic [4:0]          words      [RUNS],
  input logic [2:0]          count      [RUNS],
  input logic [1:0]          inflight   [RUNS],
  input logic                return1_valid,
  input logic [RUN_BITS-1:0] return1_run,
  input logic                return2_valid,
  input logic [RUN_BITS-1:0] return2_run
);

  for (genvar r = 0; r < RUNS; r++) begin : g_run
    logic [1:0] write_slot;
    logic [1:0] read_slot;
    logic       read_high;
    logic       single_done;
    logic [3:0] halves;
    logic [1:0] occupied;
    logic [2:0] slot_sum;

    assign write_slot = henc_merge.g_run[r].write_slot;
    assign read_slot  = henc_merge.g_run[r].read_slot;
    assign read_high  = henc_merge.g_run[r].read_high;

    // Count the halves that the slots hold from the read slot on, one more
    // for a consumed low half and one for the empty half of a last single
    assign single_done = (words[r] != 5'd0) && (fetched[r] == words[r]) && (inflight[r] == 2'd0)
                       && run_length[r][0];
    assign halves      = 4'(count[r]) + 4'(read_high) + 4'(single_done);
    assign occupied    = 2'(halves >> 1);
    assign slot_sum    = 3'(read_slot) + 3'(occupied);

    // Write no slot while it holds the head of a run that is not empty
    for (genvar w = 0; w < SLOTS; w++) begin : g_slot
      always_comb begin
        if (henc_merge.g_run[r].g_slot[w].u_gate.enable && (count[r] != 3'd0)) begin
          assert (read_slot != 2'(w));
        end
      end
    end

    // Strengthen the induction
    always_comb begin
      assert (inflight[r] == 2'(return1_valid && (return1_run == RUN_BITS'(r)))
                           + 2'(return2_valid && (return2_run == RUN_BITS'(r))));
      assert ((4'(count[r]) + 4'({inflight[r], 1'b0})) <= 4'(2 * SLOTS));
      assert (write_slot < 2'(SLOTS) && read_slot < 2'(SLOTS));
      assert (fetched[r] <= words[r]);
      if (!start) begin
        assert ((words[r] == 5'd0) || (words[r] == 5'((run_length[r] + 6'd1) >> 1)));
        assert (!halves[0]);
        assert (halves <= 4'(2 * SLOTS));
        assert (3'(write_slot) == ((slot_sum >= 3'(SLOTS)) ? slot_sum - 3'(SLOTS) : slot_sum));
      end
    end
  end

endmodule

bind henc_merge merge_slot_check #(.RUNS(RUNS), .SLOTS(SLOTS), .RUN_BITS(RUN_BITS)) u_slot_check (
  .start         (start),
  .run_length    (run_length),
  .fetched       (fetched),
  .words         (words),
  .count         (count),
  .inflight      (inflight),
  .return1_valid (return1_valid),
  .return1_run   (return1_run),
  .return2_valid (return2_valid),
  .return2_run   (return2_run)
);
