// Intake testbench

`timescale 1ns/1ps

module henc_intake_tb;

  localparam int BUFFER_WORDS = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #6.25 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Literal port
  logic        lit_valid = 1'b0;
  logic [15:0] lit_data = '0;
  logic        lit_half = 1'b0;
  logic        lit_end = 1'b0;
  logic        lit_end_next = 1'b0;
  logic        lit_page = 1'b0;
  logic        lit_ready;

  // Engine model
  logic        eng_ready = 1'b0;
  logic        eng_next_bank_free = 1'b0;
  logic        header_offered = 1'b0;
  logic        word_freed = 1'b0;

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

  henc_intake u_intake (
    .clk                (clk),
    .rst_n              (rst_n),
    .lit_valid          (lit_valid),
    .lit_data           (lit_data),
    .lit_half           (lit_half),
    .lit_end            (lit_end),
    .lit_end_next       (lit_end_next),
    .lit_page           (lit_page),
    .lit_ready          (lit_ready),
    .eng_ready          (eng_ready),
    .eng_next_bank_free (eng_next_bank_free),
    .header_offered     (header_offered),
    .word_freed         (word_freed),
    .smp_valid          (smp_valid),
    .smp_byte0          (smp_byte0),
    .smp_byte1          (smp_byte1),
    .smp_half           (smp_half),
    .smp_first          (smp_first),
    .smp_page           (smp_page),
    .smp_last           (smp_last),
    .smp_count          (smp_count),
    .wr_valid           (wr_valid),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .blk_start          (blk_start),
    .ev_literals        (ev_literals)
  );

  int errors = 0;

  // Settings of the running phase
  int valid_percent = 100;
  int header_delay_low = 850;
  int header_delay_high = 870;
  int read_percent = 100;
  logic output_stalled = 1'b0;
  logic reads_stalled = 1'b0;
  int   clear_low = 40;
  int   clear_high = 40;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Source beats, each with its flags
  typedef struct {
    logic [15:0] data;
    logic        half;
    logic        ending;
    logic        page;
    logic        announce;
  } beat_t;

  beat_t source [$];

  // Expected samples and words
  typedef struct {
    logic [15:0] data;
    logic        half;
    logic        first;
    logic        last;
    logic        page;
    int          index;
  } sample_t;

  sample_t     expected_samples [$];
  logic [31:0] expected_words [$];
  int          expected_addr = 0;

  // Block tracking at the port
  int          block_beats = 0;
  int          blocks_started = 0;
  int          blocks_ended = 0;
  int          last_end_cycle = -100000;
  int          first_beat_cycle = -100;
  logic        previous_announced = 1'b0;
  logic        word_open = 1'b0;
  logic [15:0] word_low;
  int          end_cycle [int];
  int          block_words [int];
  int          words_in_block = 0;

  // Engine model state
  int          headers_offered = 0;
  int          last_header_cycle = -100000;
  logic        bank_busy [2];
  logic        engine_busy [2];
  logic        engine_free_stage = 1'b0;
  int          bank_free_cycle [2];
  int          words_used = 0;
  int          max_words_used = 0;
  int          smp_blocks_started = 0;
  int          ready_low_unexplained = 0;
  int          ending_taken = 0;
  int          ending_checked = 0;
  int          block_period_max = 0;
  int          ready_low_cycles = 0;

  // Drive the source between clock edges
  always @(negedge clk) begin
    if (source.size() > 0 && random_range(1, 100) <= valid_percent) begin
      lit_valid    <= 1'b1;
      lit_data     <= source[0].data;
      lit_half     <= source[0].half;
      lit_end      <= source[0].ending;
      lit_page     <= source[0].page;
      lit_end_next <= source[0].announce;
    end else begin
      lit_valid <= 1'b0;
      lit_data  <= 16'($urandom);
      lit_end   <= 1'($urandom);
      lit_half  <= 1'($urandom);
    end
  end

  // Take beats and check the pacing at the port
  always @(posedge clk) begin
    if (lit_valid && lit_ready) begin
      logic first;
      logic ending;
      sample_t sample;
      if (!rst_n || !eng_ready) begin
        $display("ERROR: beat taken before the engine is ready");
        errors++;
      end
      first  = block_beats == 0;
      ending = lit_end || block_beats == 1023;

      // A block opens only on a free histogram bank
      if (first) begin
        first_beat_cycle = cycle;
        if (bank_busy[blocks_started % 2]) begin
          $display("ERROR: block %0d opened on a bank still in use at cycle %0d", blocks_started, cycle);
          errors++;
        end
        bank_busy[blocks_started % 2] = 1'b1;
        blocks_started++;
      end

      // An announced ending beat waits for both pacing rules
      if (ending) begin
        ending_taken++;
        if (blocks_ended > 0 && (previous_announced || block_beats == 1023)) begin
          ending_checked++;
          if (cycle - last_end_cycle < 1024) begin
            $display("ERROR: ending beat %0d cycles after the previous one", cycle - last_end_cycle);
            errors++;
          end
          if (headers_offered < blocks_ended || cycle - last_header_cycle < 64) begin
            $display("ERROR: ending beat %0d cycles after the previous header (%0d of %0d offered)",
                     cycle - last_header_cycle, headers_offered, blocks_ended);
            errors++;
          end
        end
        if (blocks_ended > 1 && cycle - last_end_cycle > block_period_max) begin
          block_period_max = cycle - last_end_cycle;
        end
        end_cycle[blocks_ended] = cycle;
        last_end_cycle = cycle;
      end

      // Expected samples and words
      sample.data  = lit_data;
      sample.half  = lit_half & lit_end;
      sample.first = first;
      sample.last  = ending;
      sample.page  = first & (lit_page | blocks_started == 1);
      sample.index = block_beats;
      expected_samples.push_back(sample);
      if (first || !word_open) begin
        if (ending) begin
          expected_words.push_back({16'h0, lit_data});
          words_in_block++;
        end else begin
          word_low = lit_data;
          word_open = 1'b1;
        end
      end else begin
        expected_words.push_back({lit_data, word_low});
        words_in_block++;
        word_open = 1'b0;
      end
      if (ending) begin
        block_words[blocks_ended] = words_in_block;
        words_in_block = 0;
        blocks_ended++;
        block_beats = 0;
        word_open = 1'b0;
      end else begin
        block_beats++;
      end
      previous_announced = lit_end_next;
      void'(source.pop_front());
    end
  end

  // Explain every cycle with lit_ready low
  int bank_busy_cycle [2];

  always @(posedge clk) begin
    if (rst_n && eng_ready && !lit_ready && cycle > 400) begin
      logic next_first;
      logic next_ending;
      logic explained;
      ready_low_cycles++;
      next_first  = block_beats == 0;
      next_ending = previous_announced || block_beats == 1023;
      explained = 1'b0;
      if (words_used >= BUFFER_WORDS - 6) begin
        explained = 1'b1;
      end
      if (next_ending && blocks_ended > 0
          && (cycle - last_end_cycle < 1026 || headers_offered < blocks_ended || cycle - last_header_cycle < 66)) begin
        explained = 1'b1;
      end
      // A first beat waits for its bank and until 5 cycles after the first beat before it
      if (next_first && (bank_busy[blocks_started % 2] || cycle - bank_free_cycle[blocks_started % 2] < 3
                         || cycle - first_beat_cycle < 5)) begin
        explained = 1'b1;
      end
      if (!explained) begin
        ready_low_unexplained++;
        if (ready_low_unexplained < 10) begin
          $display("ERROR: lit_ready low without cause at cycle %0d (beats %0d, used %0d)", cycle, block_beats, words_used);
        end
        errors++;
      end
    end
  end

  // Model the engine's banks and the header of each ended block
  int header_due [$];

  always @(posedge clk) begin
    if (rst_n && smp_valid && smp_last) begin
      header_due.push_back(cycle + random_range(header_delay_low, header_delay_high));
    end
    header_offered <= 1'b0;
    if (header_due.size() > 0 && cycle >= header_due[0] && !output_stalled && !header_offered) begin
      void'(header_due.pop_front());
      header_offered <= 1'b1;
    end
    if (header_offered) begin
      last_header_cycle = cycle - 1;
      bank_free_cycle[headers_offered % 2] = cycle + random_range(clear_low, clear_high);
      headers_offered++;
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_busy[bank] && bank_free_cycle[bank] != 0 && cycle >= bank_free_cycle[bank]) begin
        bank_busy[bank] = 1'b0;
      end
    end
    // The engine sees a block only when its first sample arrives
    if (rst_n && smp_valid && smp_first) begin
      engine_busy[smp_blocks_started % 2] = 1'b1;
      smp_blocks_started++;
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (!bank_busy[bank]) begin
        engine_busy[bank] = 1'b0;
      end
    end
    // Answer two cycles after the sample, as the histogram unit does
    engine_free_stage  <= !engine_busy[smp_blocks_started % 2];
    eng_next_bank_free <= engine_free_stage;
  end

  // Read words back at the packer's rate once a block's header is out
  int read_block = 0;
  int read_left = 0;
  logic read_phase = 1'b0;

  always @(posedge clk) begin
    word_freed <= 1'b0;
    read_phase <= ~read_phase;
    if (rst_n && wr_valid) begin
      words_used++;
      if (words_used > max_words_used) begin
        max_words_used = words_used;
      end
      if (words_used > BUFFER_WORDS) begin
        $display("ERROR: %0d words held in a buffer of %0d", words_used, BUFFER_WORDS);
        errors++;
      end
    end
    if (read_left == 0 && read_block < headers_offered && block_words.exists(read_block)) begin
      read_left = block_words[read_block];
      read_block++;
    end
    if (read_left > 0 && read_phase && !output_stalled && !reads_stalled && random_range(1, 100) <= read_percent) begin
      read_left--;
      word_freed <= 1'b1;
    end
    if (word_freed) begin
      words_used--;
    end
  end

  // Check samples and words
  always @(posedge clk) begin
    if (rst_n && smp_valid) begin
      sample_t sample;
      sample = expected_samples.pop_front();
      if (smp_byte0 !== sample.data[7:0] || (!sample.half && smp_byte1 !== sample.data[15:8])
          || smp_half !== sample.half || smp_first !== sample.first || smp_last !== sample.last
          || (sample.first && smp_page !== sample.page)
          || (sample.last && smp_count !== 11'(2 * sample.index + (sample.half ? 0 : 1)))) begin
        $display("ERROR: sample %h/%0d/%0d/%0d/%0d count %0d, expected %h/%0d/%0d/%0d/%0d index %0d",
                 {smp_byte1, smp_byte0}, smp_half, smp_first, smp_last, smp_page, smp_count,
                 sample.data, sample.half, sample.first, sample.last, sample.page, sample.index);
        errors++;
      end
    end
    if (rst_n && wr_valid) begin
      logic [31:0] word;
      word = expected_words.pop_front();
      if (wr_addr !== 10'(expected_addr) || wr_data[15:0] !== word[15:0]
          || (word[31:16] != 16'h0 && wr_data[31:16] !== word[31:16])) begin
        $display("ERROR: word %08h at %0d, expected %08h at %0d", wr_data, wr_addr, word, expected_addr);
        errors++;
      end
      expected_addr = (expected_addr + 1) % BUFFER_WORDS;
    end
  end

  // Queue a block of beats
  task automatic add_block(int beats, logic announce, logic half, logic page);
    beat_t beat;
    for (int index = 0; index < beats; index++) begin
      beat.data     = 16'($urandom);
      beat.ending   = (index == beats - 1) && beats < 1024 ? 1'b1 : ((index == beats - 1) ? 1'($urandom) : 1'b0);
      beat.half     = beat.ending ? half : 1'($urandom % 8 == 0);
      beat.page     = index == 0 ? page : 1'($urandom);
      beat.announce = 1'b0;
      source.push_back(beat);
    end
    if (announce && source.size() >= 2) begin
      source[source.size() - 2].announce = 1'b1;
    end
  endtask

  task automatic drain(int limit);
    int guard;
    guard = 0;
    while (source.size() > 0 && guard < limit) begin
      @(posedge clk);
      guard++;
    end
    if (source.size() > 0) begin
      $display("ERROR: source not drained, %0d beats left", source.size());
      errors++;
    end
  endtask

  initial begin
    int seed;
    int start;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    bank_busy[0] = 1'b0;
    bank_busy[1] = 1'b0;
    engine_busy[0] = 1'b0;
    engine_busy[1] = 1'b0;
    bank_free_cycle[0] = 0;
    bank_free_cycle[1] = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    if (lit_ready) begin
      $display("ERROR: lit_ready high before the engine is ready");
      errors++;
    end
    repeat (230) @(posedge clk);
    eng_ready <= 1'b1;

    // Sustained full blocks
    $display("intake: sustained full blocks");
    for (int block = 0; block < 8; block++) begin
      add_block(1024, 1'b1, 1'b0, block == 3);
    end
    start = cycle;
    ready_low_cycles = 0;
    drain(20000);
    $display("intake: %0d blocks ended, lit_ready low in %0d cycles, longest block period %0d",
             blocks_ended, ready_low_cycles, block_period_max);
    $display("FIGURE intake_block_cycles %0d", block_period_max);
    if (block_period_max != 1024) begin
      $display("ERROR: sustained full blocks took %0d cycles", block_period_max);
      errors++;
    end

    // Short blocks right after full ones
    $display("intake: short blocks after full ones");
    for (int block = 0; block < 6; block++) begin
      add_block(1024, 1'b1, 1'b0, 1'b0);
      add_block(random_range(1, 3), 1'b1, 1'($urandom), 1'b0);
      add_block(random_range(1, 40), 1'b1, 1'($urandom), 1'b0);
    end
    drain(60000);

    // A late header after an output stall
    $display("intake: output stall");
    for (int block = 0; block < 5; block++) begin
      add_block(1024, 1'b1, 1'b0, 1'b0);
    end
    fork
      drain(60000);
      begin
        repeat (900) @(posedge clk);
        output_stalled <= 1'b1;
        repeat (2500) @(posedge clk);
        output_stalled <= 1'b0;
      end
    join

    // Stalled reads fill the buffer
    $display("intake: stalled reads");
    for (int block = 0; block < 5; block++) begin
      add_block(1024, 1'b1, 1'b0, 1'b0);
    end
    fork
      drain(60000);
      begin
        repeat (1500) @(posedge clk);
        reads_stalled <= 1'b1;
        repeat (2500) @(posedge clk);
        reads_stalled <= 1'b0;
      end
    join
    $display("intake: at most %0d words held", max_words_used);

    // Slow bank clearing behind tiny blocks
    $display("intake: tiny blocks and slow bank clearing");
    clear_low = 150;
    clear_high = 400;
    header_delay_low = 930;
    header_delay_high = 960;
    for (int block = 0; block < 30; block++) begin
      add_block(random_range(1, 4), 1'($urandom % 3 != 0), 1'($urandom), 1'b0);
    end
    drain(200000);

    // Random valid, random block sizes, some ends unannounced
    $display("intake: random blocks");
    valid_percent = 70;
    header_delay_low = 100;
    header_delay_high = 1500;
    read_percent = 60;
    for (int block = 0; block < 40; block++) begin
      add_block(random_range(1, 1100), 1'($urandom % 4 != 0), 1'($urandom), 1'($urandom % 4 == 0));
    end
    drain(200000);
    repeat (3000) @(posedge clk);

    $display("intake: %0d blocks, %0d ending beats checked for pacing, at most %0d words held",
             blocks_ended, ending_checked, max_words_used);
    if (expected_samples.size() != 0 || expected_words.size() != 0) begin
      $display("ERROR: %0d samples and %0d words missing", expected_samples.size(), expected_words.size());
      errors++;
    end
    if (errors == 0) begin
      $display("intake: PASS");
    end else begin
      $display("intake: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
