// Intake miter against release 1.3

module intake_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        lit_valid,
  input logic [15:0] lit_data,
  input logic        lit_half,
  input logic        lit_end,
  input logic        lit_end_next,
  input logic        lit_page,
  input logic        eng_ready,
  input logic        eng_next_bank_free,
  input logic        header_offered,
  input logic        word_freed
);

  typedef struct packed {
    logic        lit_ready;
    logic        smp_valid;
    logic [7:0]  smp_byte0;
    logic [7:0]  smp_byte1;
    logic        smp_half;
    logic        smp_first;
    logic        smp_page;
    logic        smp_last;
    logic [10:0] smp_count;
    logic        wr_valid;
    logic [9:0]  wr_addr;
    logic [31:0] wr_data;
    logic [9:0]  blk_start;
    logic [1:0]  ev_literals;
  } outputs_t;

  outputs_t reference_out;
  outputs_t candidate_out;

  // Drive both copies from the same inputs
  henc_intake_v1_3 reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .lit_valid          (lit_valid),
    .lit_data           (lit_data),
    .lit_half           (lit_half),
    .lit_end            (lit_end),
    .lit_end_next       (lit_end_next),
    .lit_page           (lit_page),
    .lit_ready          (reference_out.lit_ready),
    .eng_ready          (eng_ready),
    .eng_next_bank_free (eng_next_bank_free),
    .header_offered     (header_offered),
    .word_freed         (word_freed),
    .smp_valid          (reference_out.smp_valid),
    .smp_byte0          (reference_out.smp_byte0),
    .smp_byte1          (reference_out.smp_byte1),
    .smp_half           (reference_out.smp_half),
    .smp_first          (reference_out.smp_first),
    .smp_page           (reference_out.smp_page),
    .smp_last           (reference_out.smp_last),
    .smp_count          (reference_out.smp_count),
    .wr_valid           (reference_out.wr_valid),
    .wr_addr            (reference_out.wr_addr),
    .wr_data            (reference_out.wr_data),
    .blk_start          (reference_out.blk_start),
    .ev_literals        (reference_out.ev_literals)
  );

  henc_intake candidate (
    .clk                (clk),
    .rst_n              (rst_n),
    .lit_valid          (lit_valid),
    .lit_data           (lit_data),
    .lit_half           (lit_half),
    .lit_end            (lit_end),
    .lit_end_next       (lit_end_next),
    .lit_page           (lit_page),
    .lit_ready          (candidate_out.lit_ready),
    .eng_ready          (eng_ready),
    .eng_next_bank_free (eng_next_bank_free),
    .header_offered     (header_offered),
    .word_freed         (word_freed),
    .smp_valid          (candidate_out.smp_valid),
    .smp_byte0          (candidate_out.smp_byte0),
    .smp_byte1          (candidate_out.smp_byte1),
    .smp_half           (candidate_out.smp_half),
    .smp_first          (candidate_out.smp_first),
    .smp_page           (candidate_out.smp_page),
    .smp_last           (candidate_out.smp_last),
    .smp_count          (candidate_out.smp_count),
    .wr_valid           (candidate_out.wr_valid),
    .wr_addr            (candidate_out.wr_addr),
    .wr_data            (candidate_out.wr_data),
    .blk_start          (candidate_out.blk_start),
    .ev_literals        (candidate_out.ev_literals)
  );

  // Start in reset and hold every reset for two rising edges
  // The core reset leaves its two-stage synchronizer no sooner than the
  // second rising edge after it is asserted, in the functional mode.
  logic       started = 1'b0;
  logic       flushed = 1'b0;
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    started     <= 1'b1;
    flushed     <= started;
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

  // Power up the three outputs that no reset clears alike
  // They keep their power-up contents until the first word and the first
  // block start are written, and the two units load them alike.
  always_comb begin
    if (!started) begin
      assume (candidate.wr_addr == reference.wr_addr);
      assume (candidate.wr_data == reference.wr_data);
      assume (candidate.blk_start == reference.blk_start);
    end
  end

  // Compare every output at every step once the first reset has flushed
  // the sample registers, but smp_count in reset
  // The first rising edge of a reset loads smp_count from release 1.3's
  // index register, which has no reset, while release 1.4's is cleared, so
  // smp_count can differ in a reset cycle, in which smp_valid is low.
  always_comb begin
    lit_ready_same:   assert (candidate_out.lit_ready == reference_out.lit_ready);
    smp_valid_same:   assert (candidate_out.smp_valid == reference_out.smp_valid);
    wr_valid_same:    assert (candidate_out.wr_valid == reference_out.wr_valid);
    ev_literals_same: assert (candidate_out.ev_literals == reference_out.ev_literals);
    wr_addr_same:     assert (candidate_out.wr_addr == reference_out.wr_addr);
    wr_data_same:     assert (candidate_out.wr_data == reference_out.wr_data);
    blk_start_same:   assert (candidate_out.blk_start == reference_out.blk_start);
    if (flushed) begin
      smp_byte0_same: assert (candidate_out.smp_byte0 == reference_out.smp_byte0);
      smp_byte1_same: assert (candidate_out.smp_byte1 == reference_out.smp_byte1);
      smp_half_same:  assert (candidate_out.smp_half == reference_out.smp_half);
      smp_first_same: assert (candidate_out.smp_first == reference_out.smp_first);
      smp_page_same:  assert (candidate_out.smp_page == reference_out.smp_page);
      smp_last_same:  assert (candidate_out.smp_last == reference_out.smp_last);
    end
    if (rst_n) begin
      smp_count_same: assert (candidate_out.smp_count == reference_out.smp_count);
    end
  end

`ifndef MITER_OUTPUTS_ONLY
  // Strengthen the induction
  // The units share every register but the beat counter, the end timer and
  // the bank guard. The beat count is rebuilt from the registered beat, and
  // the end timer and bank guard lag one cycle behind while the registered
  // beat blocks the pacing and bank rules.
  logic registered_end;
  logic registered_first;

  assign registered_end   = reference.take_q && reference.last_q;
  assign registered_first = reference.take_q && reference.first_q;

  always_comb begin
    if (!rst_n && reset_edges != 2'd0) begin
      reset_index: assert (reference.index_q == 10'd0);
    end
    if (started) begin
      data_q_equal:  assert (candidate.data_q == reference.data_q);
      half_q_equal:  assert (candidate.half_q == reference.half_q);
      end_q_equal:   assert (candidate.end_q == reference.end_q);
      page_q_equal:  assert (candidate.page_q == reference.page_q);
      first_q_equal: assert (candidate.first_q == reference.first_q);
      last_q_equal:  assert (candidate.last_q == reference.last_q);
    end
    if (rst_n) begin
      take_q_equal:        assert (candidate.take_q == reference.take_q);
      index_q_equal:       assert (candidate.index_q == reference.index_q);
      beat_count_equal:    assert (candidate.beat_count == reference.beat_count);
      end_announced_equal: assert (candidate.end_announced == reference.end_announced);
      header_timer_equal:  assert (candidate.header_timer == reference.header_timer);
      headers_owed_equal:  assert (candidate.headers_owed == reference.headers_owed);
      used_words_equal:    assert (candidate.used_words == reference.used_words);
      first_block_equal:   assert (candidate.first_block == reference.first_block);
      word_open_equal:     assert (candidate.word_open == reference.word_open);
      write_pointer_equal: assert (candidate.write_pointer == reference.write_pointer);
      if (reference.word_open) begin
        word_low_equal: assert (candidate.word_low == reference.word_low);
      end
      if (registered_end) begin
        end_timer_restart: assert (reference.end_timer == 11'd1);
      end else begin
        end_timer_lag: assert (candidate.end_timer == reference.end_timer);
      end
      if (registered_first) begin
        bank_guard_load: assert (reference.bank_guard == 2'd3);
      end else begin
        bank_guard_lag: assert (candidate.bank_guard == reference.bank_guard);
      end
    end
  end
`endif

endmodule
