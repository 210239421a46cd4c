// Sequencer testbench

`timescale 1ns/1ps

module henc_sequencer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #6.25 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        smp_valid = 1'b0;
  logic        smp_last = 1'b0;
  logic [9:0]  blk_start = '0;
  logic        eng_idle = 1'b1;
  logic        load_start;
  logic        choice_valid = 1'b0;
  logic [1:0]  choice_method = '0;
  logic        choice_half = 1'b0;
  logic        choice_table = 1'b0;
  logic [10:0] choice_count = '0;
  logic        choice_page = 1'b0;
  logic        job_valid;
  logic [9:0]  job_start;
  logic [10:0] job_count;
  logic [1:0]  job_method;
  logic        job_half;
  logic        job_table;
  logic        job_take = 1'b0;
  logic        pack_done = 1'b0;
  logic        ev_choice;
  logic [1:0]  ev_method;
  logic        ev_page;

  henc_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_last      (smp_last),
    .blk_start     (blk_start),
    .eng_idle      (eng_idle),
    .load_start    (load_start),
    .choice_valid  (choice_valid),
    .choice_method (choice_method),
    .choice_half   (choice_half),
    .choice_table  (choice_table),
    .choice_count  (choice_count),
    .choice_page   (choice_page),
    .job_valid     (job_valid),
    .job_start     (job_start),
    .job_count     (job_count),
    .job_method    (job_method),
    .job_half      (job_half),
    .job_table     (job_table),
    .job_take      (job_take),
    .pack_done     (pack_done),
    .ev_choice     (ev_choice),
    .ev_method     (ev_method),
    .ev_page       (ev_page)
  );

  int errors = 0;
  int blocks_ended = 0;
  int blocks_loaded = 0;
  int blocks_chosen = 0;
  int blocks_taken = 0;
  int blocks_packed = 0;
  int starts [int];
  int counts [int];
  int methods [int];
  int ended_cycle [int];
  int load_wait_max = 0;
  int choice_due = -1;
  int pack_due = -1;
  int engine_busy_until = 0;
  int ready_count = 0;
  int busy_low = 0;
  int busy_high = 20;
  int pack_high = 300;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Engine model: a load takes a random time, then the choice follows
  always @(posedge clk) begin
    choice_valid <= 1'b0;
    if (rst_n && load_start) begin
      if (!eng_idle) begin
        $display("ERROR: load started while the engine is busy");
        errors++;
      end
      if (blocks_loaded >= blocks_ended) begin
        $display("ERROR: load of block %0d started before it ended", blocks_loaded);
        errors++;
      end
      if (blocks_packed < blocks_loaded - 1) begin
        $display("ERROR: load of block %0d while block %0d is still packed", blocks_loaded, blocks_loaded - 2);
        errors++;
      end
      if (cycle - ended_cycle[blocks_loaded] > load_wait_max) begin
        load_wait_max = cycle - ended_cycle[blocks_loaded];
      end
      blocks_loaded++;
      eng_idle <= 1'b0;
      choice_due = cycle + random_range(3, 60);
    end
    if (choice_due >= 0 && cycle >= choice_due) begin
      choice_due = -1;
      choice_valid  <= 1'b1;
      choice_method <= 2'(methods[blocks_chosen]);
      choice_half   <= 1'(methods[blocks_chosen] == 1);
      choice_table  <= 1'(blocks_chosen % 2);
      choice_count  <= 11'(counts[blocks_chosen]);
      choice_page   <= 1'(blocks_chosen % 3 == 0);
      blocks_chosen++;
      engine_busy_until = cycle + random_range(busy_low, busy_high);
    end
    if (!eng_idle && choice_due < 0 && !choice_valid && cycle >= engine_busy_until && blocks_chosen == blocks_loaded) begin
      eng_idle <= 1'b1;
    end
  end

  // Packer model: take each job, finish its lookups after a random time
  always @(posedge clk) begin
    pack_done <= 1'b0;
    job_take  <= 1'b0;
    if (rst_n && job_valid && !job_take && pack_due < 0 && random_range(1, 100) <= ready_count) begin
      job_take <= 1'b1;
      if (job_start !== 10'(starts[blocks_taken]) || job_count !== 11'(counts[blocks_taken])
          || job_method !== 2'(methods[blocks_taken]) || job_table !== 1'(blocks_taken % 2)
          || job_half !== 1'(methods[blocks_taken] == 1)) begin
        $display("ERROR: job %0d start %0d count %0d method %0d table %0d", blocks_taken,
                 job_start, job_count, job_method, job_table);
        errors++;
      end
      blocks_taken++;
      pack_due = cycle + random_range(1, pack_high);
    end
    if (pack_due >= 0 && cycle >= pack_due) begin
      pack_due = -1;
      pack_done <= 1'b1;
      blocks_packed++;
    end
  end

  // Check the choice events one cycle behind the choice
  logic       choice_seen = 1'b0;
  logic [1:0] method_seen;

  always @(posedge clk) begin
    choice_seen <= choice_valid;
    method_seen <= choice_method;
    if (rst_n && (ev_choice !== choice_seen || (choice_seen && ev_method !== method_seen))) begin
      $display("ERROR: choice event %0d method %0d", ev_choice, ev_method);
      errors++;
    end
  end

  // Stop a run that hangs
  initial begin
    #(12.5 * 400000);
    $display("ERROR: timed out with %0d blocks ended and %0d packed", blocks_ended, blocks_packed);
    $display("sequencer: FAIL");
    $finish;
  end

  // End a block
  task automatic end_block(int start, int count);
    @(negedge clk);
    starts[blocks_ended]      = start;
    counts[blocks_ended]      = count;
    methods[blocks_ended]     = random_range(0, 3);
    ended_cycle[blocks_ended] = cycle;
    blocks_ended++;
    smp_valid <= 1'b1;
    smp_last  <= 1'b1;
    blk_start <= 10'(start);
    @(negedge clk);
    smp_valid <= 1'b0;
    smp_last  <= 1'b0;
  endtask

  initial begin
    int seed;
    int start;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Blocks end faster than they are packed, with a slow and a quick packer
    start = 0;
    for (int phase = 0; phase < 2; phase++) begin
      ready_count = phase == 0 ? 5 : 100;
      $display("sequencer: phase %0d, packer takes jobs at %0d%%", phase, ready_count);
      for (int block = 0; block < 30; block++) begin
        int count;
        count = random_range(0, 2047);
        while (blocks_ended - blocks_packed >= 3) begin
          @(posedge clk);
        end
        end_block(start, count);
        start = (start + count / 4 + 1) % 1024;
        repeat (random_range(0, 200)) @(posedge clk);
      end
      while (blocks_packed < blocks_ended) begin
        @(posedge clk);
      end
      $display("sequencer: %0d blocks ended, %0d loaded, %0d chosen, %0d packed",
               blocks_ended, blocks_loaded, blocks_chosen, blocks_packed);
    end

    // Two blocks end while the engine is busy and the packer is idle
    $display("sequencer: blocks queued behind a busy engine");
    busy_low = 50;
    busy_high = 100;
    pack_high = 10;
    for (int pair = 0; pair < 20; pair++) begin
      end_block(start, 100);
      start = (start + 26) % 1024;
      while (eng_idle) begin
        @(posedge clk);
      end
      end_block(start, 100);
      start = (start + 26) % 1024;
      end_block(start, 100);
      start = (start + 26) % 1024;
      while (blocks_packed < blocks_ended) begin
        @(posedge clk);
      end
    end
    $display("sequencer: %0d blocks ended, %0d loaded, %0d chosen, %0d packed",
             blocks_ended, blocks_loaded, blocks_chosen, blocks_packed);

    if (blocks_loaded != blocks_ended || blocks_packed != blocks_ended) begin
      $display("ERROR: blocks lost");
      errors++;
    end
    if (errors == 0) begin
      $display("sequencer: PASS");
    end else begin
      $display("sequencer: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
