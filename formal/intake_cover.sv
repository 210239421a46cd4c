// Intake cover points

module intake_cover (
  input logic clk,
  input logic rst_n,
  input logic smp_valid,
  input logic smp_first,
  input logic smp_last,
  input logic smp_page,
  input logic word_pair,
  input logic bank_guard_busy,
  input logic eng_next_bank_free,
  input logic count_differs
);

  // Count the resets that have ended
  logic [1:0] resets = 2'd0;
  logic       rst_n_before = 1'b0;

  always_ff @(posedge clk) begin
    rst_n_before <= rst_n;
    if (rst_n && !rst_n_before && resets != 2'd3) begin
      resets <= resets + 2'd1;
    end
  end

  // Reach a block of one beat, a block after the first without a page
  // start, a word of two beats, a wait on the bank guard, a beat after a
  // second reset, and smp_count apart in a reset
  always_comb begin
    one_beat_block:    cover (smp_valid && smp_first && smp_last);
    later_block:       cover (smp_valid && smp_first && !smp_page);
    two_beat_word:     cover (word_pair);
    bank_guard_wait:   cover (bank_guard_busy && eng_next_bank_free && rst_n);
    beat_after_resets: cover (smp_valid && resets == 2'd2);
    reset_count_apart: cover (!rst_n && count_differs);
  end

endmodule

bind intake_miter intake_cover u_cover (
  .clk                (clk),
  .rst_n              (rst_n),
  .smp_valid          (reference_out.smp_valid),
  .smp_first          (reference_out.smp_first),
  .smp_last           (reference_out.smp_last),
  .smp_page           (reference_out.smp_page),
  .word_pair          (reference.write_now && reference.word_open && !reference.first_q),
  .bank_guard_busy    (candidate.bank_guard != 2'd0),
  .eng_next_bank_free (eng_next_bank_free),
  .count_differs      (flushed && (candidate_out.smp_count != reference_out.smp_count))
);
