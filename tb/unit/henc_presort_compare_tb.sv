// Presort comparison with release 1.0.1

`timescale 1ns/1ps

module henc_presort_compare_tb #(
  parameter int PRESORT_WIDTH = 16
);

  localparam int WIDTH     = PRESORT_WIDTH;
  localparam int RUNS      = (256 + WIDTH - 1) / WIDTH;
  localparam int SIDES     = 2;
  localparam int REFERENCE = 0;
  localparam int TIMEOUT   = 2000;
  localparam int SHOWN     = 20;
  localparam int FIXED     = 13;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = ~clk;

  // Block kinds
  typedef enum int {
    ALL_RANDOM,
    ALL_ONE,
    ALL_LARGEST,
    FIRST_SYMBOL,
    LAST_SYMBOL,
    ONE_SYMBOL,
    EVEN_RUNS,
    ODD_RUNS,
    RUNS_RANDOM,
    PRESENCE,
    TIES,
    SPARSE,
    HISTOGRAM,
    MIXED,
    NO_SYMBOL
  } kind_t;

  // Stimulus shared by both presorts
  int          blocks;
  int          seed;
  logic [10:0] weights [];
  int          lead [];
  int          idle [];
  int          gap [];
  bit          gapped [];
  string       label [];
  bit          stimulus_ready = 1'b0;

  // Results of each presort
  logic [39:0] writes [SIDES][$];
  int          write_end [SIDES][$];
  logic [5:0]  lengths [SIDES][$];
  logic [8:0]  leaves [SIDES][$];
  int          latency [SIDES][$];
  int          finished [SIDES] = '{0, 0};
  string       side_name [SIDES];

  int errors = 0;

  task automatic report(string text);
    if (errors < SHOWN) begin
      $display("presort_compare: ERROR %s", text);
    end else if (errors == SHOWN) begin
      $display("presort_compare: further errors not shown");
    end
    errors++;
  endtask

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [10:0] random_weight(int largest);
    return 11'(random_range(1, largest));
  endfunction

  // Build one block's weights
  task automatic make_block(int index, kind_t kind);
    int base;
    int symbol;
    int largest;
    int zero_percent;
    int one_percent;
    int pattern;
    int samples;
    int alphabet;
    int members [256];
    int pick;

    base = index * 256;
    for (int s = 0; s < 256; s++) begin
      weights[base + s] = 11'd0;
    end
    case (kind)
      ALL_RANDOM: begin
        label[index] = "all 256 symbols present, weights 1 to 1024";
        for (int s = 0; s < 256; s++) begin
          weights[base + s] = random_weight(1024);
        end
      end
      ALL_ONE: begin
        label[index] = "all 256 symbols present at weight 1";
        for (int s = 0; s < 256; s++) begin
          weights[base + s] = 11'd1;
        end
      end
      ALL_LARGEST: begin
        label[index] = "all 256 symbols present at weight 1024";
        for (int s = 0; s < 256; s++) begin
          weights[base + s] = 11'd1024;
        end
      end
      FIRST_SYMBOL, LAST_SYMBOL, ONE_SYMBOL: begin
        case (kind)
          FIRST_SYMBOL: symbol = 0;
          LAST_SYMBOL: symbol = 255;
          default: symbol = random_range(0, 255);
        endcase
        case (kind)
          FIRST_SYMBOL: weights[base + symbol] = 11'd1024;
          LAST_SYMBOL: weights[base + symbol] = 11'd1;
          default: weights[base + symbol] = random_weight(random_range(0, 1) ? 1024 : 2);
        endcase
        label[index] = $sformatf("one symbol, %0d at weight %0d", symbol, weights[base + symbol]);
      end
      EVEN_RUNS, ODD_RUNS: begin
        pattern = (kind == EVEN_RUNS) ? 0 : 1;
        label[index] = (kind == EVEN_RUNS) ? "even runs full, the others empty" : "odd runs full, the others empty";
        for (int s = 0; s < 256; s++) begin
          if ((s / WIDTH) % 2 == pattern) begin
            weights[base + s] = random_weight(random_range(0, 1) ? 1024 : 3);
          end
        end
      end
      RUNS_RANDOM: begin
        label[index] = "each run empty, full or partly present";
        for (int r = 0; r < RUNS; r++) begin
          pattern = random_range(0, 2);
          largest = random_range(0, 1) ? 1024 : 4;
          for (int s = r * WIDTH; s < 256 && s < (r + 1) * WIDTH; s++) begin
            if (pattern == 1 || (pattern == 2 && random_range(0, 1) == 1)) begin
              weights[base + s] = random_weight(largest);
            end
          end
        end
      end
      PRESENCE: begin
        label[index] = "weights 0 and 1 only";
        for (int s = 0; s < 256; s++) begin
          weights[base + s] = 11'(random_range(0, 1));
        end
      end
      TIES: begin
        label[index] = "weights 0, 1, 2, 3 and 1024";
        for (int s = 0; s < 256; s++) begin
          case (random_range(0, 4))
            0: weights[base + s] = 11'd0;
            1: weights[base + s] = 11'd1;
            2: weights[base + s] = 11'd2;
            3: weights[base + s] = 11'd3;
            default: weights[base + s] = 11'd1024;
          endcase
        end
      end
      SPARSE: begin
        pick = random_range(2, 8);
        label[index] = $sformatf("%0d symbols drawn at random", pick);
        for (int n = 0; n < pick; n++) begin
          weights[base + random_range(0, 255)] = random_weight(random_range(0, 1) ? 1024 : 2);
        end
      end
      HISTOGRAM: begin
        // Draw samples from a skewed alphabet, as a block of beats gives them,
        // and mark a few symbols as seen without a counted sample
        samples = random_range(1, 1024);
        alphabet = random_range(1, 256);
        for (int s = 0; s < 256; s++) begin
          members[s] = s;
        end
        for (int s = 255; s > 0; s--) begin
          pick = random_range(0, s);
          symbol = members[s];
          members[s] = members[pick];
          members[pick] = symbol;
        end
        for (int n = 0; n < samples; n++) begin
          pick = (random_range(0, alphabet - 1) * random_range(0, alphabet - 1)) / alphabet;
          weights[base + members[pick]] = weights[base + members[pick]] + 11'd1;
        end
        for (int n = random_range(0, 4); n > 0; n--) begin
          symbol = random_range(0, 255);
          if (weights[base + symbol] == 11'd0) begin
            weights[base + symbol] = 11'd1;
          end
        end
        label[index] = $sformatf("histogram of %0d samples over %0d symbols", samples, alphabet);
      end
      MIXED: begin
        zero_percent = random_range(0, 100);
        one_percent = random_range(0, 100 - zero_percent);
        largest = (random_range(0, 2) == 0) ? 8 : 1024;
        label[index] = $sformatf("%0d%% absent, %0d%% at weight 1, the rest 1 to %0d",
                                 zero_percent, one_percent, largest);
        for (int s = 0; s < 256; s++) begin
          pick = random_range(1, 100);
          if (pick <= zero_percent) begin
            weights[base + s] = 11'd0;
          end else if (pick <= zero_percent + one_percent) begin
            weights[base + s] = 11'd1;
          end else begin
            weights[base + s] = random_weight(largest);
          end
        end
      end
      default: begin
        label[index] = "no symbol present, which the load pass never gives";
      end
    endcase
  endtask

  // Pick the cycles around a block. The load pass sends its 128 pairs
  // without a gap, 2 idle cycles after the start, or a few more while the
  // last samples of the block settle in the histogram bank. Gaps between
  // pairs go beyond the load pass.
  task automatic make_timing(int index, bit with_gaps);
    int roll;

    gapped[index] = with_gaps;
    lead[index] = random_range(0, 3) == 0 ? random_range(3, 5) : 2;
    roll = random_range(1, 100);
    if (roll <= 40) begin
      idle[index] = 0;
    end else if (roll <= 70) begin
      idle[index] = random_range(1, 3);
    end else if (roll <= 90) begin
      idle[index] = random_range(4, 20);
    end else begin
      idle[index] = random_range(21, 200);
    end
    for (int p = 0; p < 128; p++) begin
      gap[index * 128 + p] = 0;
    end
    if (with_gaps) begin
      lead[index] = random_range(0, 6);
      for (int p = 0; p < 128; p++) begin
        if (random_range(1, 100) <= 30) begin
          gap[index * 128 + p] = random_range(1, 3);
        end
      end
    end
  endtask

  // Both presorts, each with its own driver and write log
  for (genvar side = 0; side < SIDES; side++) begin : g_side
    logic        start = 1'b0;
    logic        in_valid = 1'b0;
    logic [10:0] in_weight0 = '0;
    logic [10:0] in_weight1 = '0;
    logic        write_cs;
    logic [7:0]  write_addr;
    logic [31:0] write_data;
    logic [5:0]  run_length [RUNS];
    logic [8:0]  leaf_count;
    logic        done;

    if (side == REFERENCE) begin : g_reference
      henc_presort_v1_0_1 #(
        .WIDTH (WIDTH)
      ) u_presort (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .start      (start),
        .in_valid   (in_valid),
        .in_weight0 (in_weight0),
        .in_weight1 (in_weight1),
        .write_cs   (write_cs),
        .write_addr (write_addr),
        .write_data (write_data),
        .run_length (run_length),
        .leaf_count (leaf_count),
        .done       (done)
      );
    end else begin : g_design
      henc_presort #(
        .WIDTH (WIDTH)
      ) u_presort (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .start      (start),
        .in_valid   (in_valid),
        .in_weight0 (in_weight0),
        .in_weight1 (in_weight1),
        .write_cs   (write_cs),
        .write_addr (write_addr),
        .write_data (write_data),
        .run_length (run_length),
        .leaf_count (leaf_count),
        .done       (done)
      );
    end

    task automatic check_not_done(int b);
      if (done) begin
        report($sformatf("block %0d: %s presort done before its last pair", b, side_name[side]));
      end
    endtask

    // Log every scratch write
    always @(posedge clk) begin
      if (rst_n && write_cs) begin
        writes[side].push_back({write_addr, write_data});
        if (done) begin
          report($sformatf("%s presort writes %02h while done is high", side_name[side], write_addr));
        end
      end
    end

    // Drive the blocks: a start pulse, the pairs in symbol order, then wait
    // for done. Weights are random while in_valid is low. Inputs change on
    // the falling edge, because when this process drove them on the rising
    // edge they reached the clock gates of both presorts in the wrong cycle
    // in the simulator, and both wrote wrong words for a block's first run.
    initial begin
      int waited;

      while (!stimulus_ready) begin
        @(negedge clk);
      end
      for (int b = 0; b < blocks; b++) begin
        repeat (idle[b]) @(negedge clk);
        start <= 1'b1;
        @(negedge clk);
        start <= 1'b0;
        for (int n = 0; n < lead[b]; n++) begin
          in_weight0 <= 11'($urandom);
          in_weight1 <= 11'($urandom);
          @(negedge clk);
          check_not_done(b);
        end
        for (int p = 0; p < 128; p++) begin
          for (int n = 0; n < gap[b * 128 + p]; n++) begin
            in_valid   <= 1'b0;
            in_weight0 <= 11'($urandom);
            in_weight1 <= 11'($urandom);
            @(negedge clk);
            check_not_done(b);
          end
          in_valid   <= 1'b1;
          in_weight0 <= weights[b * 256 + 2 * p];
          in_weight1 <= weights[b * 256 + 2 * p + 1];
          @(negedge clk);
          check_not_done(b);
        end
        in_valid   <= 1'b0;
        in_weight0 <= 11'($urandom);
        in_weight1 <= 11'($urandom);

        waited = 0;
        while (!done && waited < TIMEOUT) begin
          @(negedge clk);
          waited++;
        end
        if (!done) begin
          report($sformatf("block %0d: %s presort not done %0d cycles after its last pair",
                           b, side_name[side], TIMEOUT));
        end

        // Keep the block's results
        write_end[side].push_back(writes[side].size());
        for (int r = 0; r < RUNS; r++) begin
          lengths[side].push_back(run_length[r]);
        end
        leaves[side].push_back(leaf_count);
        latency[side].push_back(waited);
        finished[side] = b + 1;
      end
    end
  end

  // Expected writes: each run's entries in order of weight, then offset,
  // two to a word, laid out as release 1.0.1 lays them. An absent symbol, or
  // an offset past the last symbol, takes the largest weight.
  logic [39:0] expected [$];
  logic [39:0] left [$];
  logic [39:0] right [$];
  int          expected_leaves [RUNS];

  task automatic expect_block(int b);
    logic [15:0] entry [WIDTH];
    logic [15:0] moved;
    logic [15:0] hold;
    logic [15:0] high;
    logic [15:0] low;
    logic [7:0]  address;
    bit          hold_valid;
    int          symbol;
    int          present;
    int          words;
    int          position;

    expected.delete();
    hold = '0;
    hold_valid = 1'b0;
    for (int r = 0; r < RUNS; r++) begin
      present = 0;
      for (int offset = 0; offset < WIDTH; offset++) begin
        symbol = r * WIDTH + offset;
        if (symbol < 256 && weights[b * 256 + symbol] != 11'd0) begin
          entry[offset] = {weights[b * 256 + symbol], 5'(offset)};
          present++;
        end else begin
          entry[offset] = {11'h7ff, 5'(offset)};
        end
      end
      expected_leaves[r] = present;

      // Sort by insertion
      for (int i = 1; i < WIDTH; i++) begin
        moved = entry[i];
        position = i;
        while (position > 0 && entry[position - 1] > moved) begin
          entry[position] = entry[position - 1];
          position--;
        end
        entry[position] = moved;
      end

      // An odd width starts every odd run in a high half, after the last
      // entry of the run ahead
      if (WIDTH % 2 == 0 || r % 2 == 0) begin
        words = (WIDTH % 2 == 1 && present == WIDTH) ? WIDTH / 2 : (present + 1) / 2;
      end else begin
        words = (present == 0 && !hold_valid) ? 0 : (present + 2) / 2;
      end
      for (int i = 0; i < words; i++) begin
        address = 8'((r * WIDTH) / 2 + i);
        if (WIDTH % 2 == 0 || r % 2 == 0) begin
          low  = entry[2 * i];
          high = (2 * i + 1 < WIDTH) ? entry[2 * i + 1] : 16'd0;
        end else begin
          low  = (i == 0) ? hold : entry[2 * i - 1];
          high = entry[2 * i];
        end
        expected.push_back({address, high, low});
      end
      if (WIDTH % 2 == 1 && r % 2 == 0) begin
        hold = entry[WIDTH - 1];
        hold_valid = (present == WIDTH);
      end
    end
  endtask

  // Compare two write lists in order
  int writes_compared = 0;

  task automatic compare_writes(int b, string left_name, string right_name);
    int shown;

    if (left.size() != right.size()) begin
      report($sformatf("block %0d: %0d writes from %s, %0d from %s",
                       b, left.size(), left_name, right.size(), right_name));
    end
    shown = 0;
    for (int i = 0; i < left.size() && i < right.size(); i++) begin
      if (left[i] !== right[i]) begin
        if (shown < 3) begin
          report($sformatf("block %0d write %0d: %s %02h %08h, %s %02h %08h", b, i,
                           left_name, left[i][39:32], left[i][31:0],
                           right_name, right[i][39:32], right[i][31:0]));
        end else begin
          errors++;
        end
        shown++;
      end
    end
  endtask

  // Compare one block's writes, run lengths and leaf count, between the two
  // presorts and against the weights
  task automatic compare_block(int b);
    int first;
    int present;
    int count;

    expect_block(b);
    left.delete();
    right.delete();
    for (int side = 0; side < SIDES; side++) begin
      first = (b == 0) ? 0 : write_end[side][b - 1];
      for (int i = first; i < write_end[side][b]; i++) begin
        if (side == REFERENCE) begin
          left.push_back(writes[side][i]);
        end else begin
          right.push_back(writes[side][i]);
        end
      end
    end
    compare_writes(b, side_name[0], side_name[1]);
    writes_compared += right.size();
    count = right.size();
    right = left;
    left = expected;
    compare_writes(b, "the weights", side_name[REFERENCE]);

    present = 0;
    for (int r = 0; r < RUNS; r++) begin
      present += expected_leaves[r];
      for (int side = 0; side < SIDES; side++) begin
        if (int'(lengths[side][b * RUNS + r]) != expected_leaves[r]) begin
          report($sformatf("block %0d run %0d: %s run_length %0d, %0d symbols present", b, r,
                           side_name[side], lengths[side][b * RUNS + r], expected_leaves[r]));
        end
      end
    end
    for (int side = 0; side < SIDES; side++) begin
      if (int'(leaves[side][b]) != present) begin
        report($sformatf("block %0d: %s leaf_count %0d, %0d symbols present", b, side_name[side],
                         leaves[side][b], present));
      end
    end
    $display("presort_compare: block %0d, %s: %0d leaves, %0d writes, done after %0d and %0d cycles",
             b, label[b], present, count, latency[0][b], latency[1][b]);
  endtask

  // Reset, make the blocks, then compare each block once both have done it
  initial begin
    int width_seed;
    int gapped_blocks;
    int tight_blocks;
    int latency_low [SIDES];
    int latency_high [SIDES];
    kind_t kind;
    kind_t fixed [FIXED] = '{ALL_RANDOM, ALL_ONE, ALL_LARGEST, FIRST_SYMBOL, LAST_SYMBOL, ONE_SYMBOL,
                             EVEN_RUNS, ODD_RUNS, RUNS_RANDOM, PRESENCE, TIES, HISTOGRAM, NO_SYMBOL};

    side_name[0] = "release 1.0.1";
    side_name[1] = "new";
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 40;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (blocks < 1) begin
      $display("presort_compare: FAIL, no block to run");
      $finish;
    end
    width_seed = seed * 64 + WIDTH;
    void'($urandom(width_seed));
    $display("presort_compare: PRESORT_WIDTH %0d, %0d runs, %0d blocks, seed %0d", WIDTH, RUNS, blocks, seed);

    weights = new[blocks * 256];
    gap = new[blocks * 128];
    lead = new[blocks];
    idle = new[blocks];
    gapped = new[blocks];
    label = new[blocks];
    gapped_blocks = 0;
    for (int b = 0; b < blocks; b++) begin
      if (b < FIXED) begin
        make_block(b, fixed[b]);
        make_timing(b, 1'b0);
      end else begin
        kind = kind_t'(random_range(int'(ALL_RANDOM), int'(MIXED)));
        if (random_range(0, 1) == 0) begin
          kind = MIXED;
        end
        make_block(b, kind);
        make_timing(b, random_range(1, 6) == 1);
      end
      if (gapped[b]) begin
        gapped_blocks++;
        label[b] = {label[b], ", gaps in in_valid"};
      end
    end
    idle[0] = 5;
    tight_blocks = 0;
    for (int b = 1; b < blocks; b++) begin
      tight_blocks += (idle[b] == 0) ? 1 : 0;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    stimulus_ready = 1'b1;

    for (int b = 0; b < blocks; b++) begin
      while (finished[0] <= b || finished[1] <= b) begin
        @(posedge clk);
      end
      compare_block(b);
    end

    for (int side = 0; side < SIDES; side++) begin
      latency_low[side] = TIMEOUT;
      latency_high[side] = 0;
      for (int b = 0; b < blocks; b++) begin
        latency_low[side] = (latency[side][b] < latency_low[side]) ? latency[side][b] : latency_low[side];
        latency_high[side] = (latency[side][b] > latency_high[side]) ? latency[side][b] : latency_high[side];
      end
    end
    $display("presort_compare: width %0d, %0d blocks (%0d started at the first edge after done, %0d with gaps in in_valid), %0d writes compared, done %0d to %0d cycles after the last pair (%s: %0d to %0d)",
             WIDTH, blocks, tight_blocks, gapped_blocks, writes_compared, latency_low[1], latency_high[1],
             side_name[0], latency_low[0], latency_high[0]);
    if (errors == 0 && writes_compared > 0) begin
      $display("presort_compare: PASS");
    end else begin
      $display("presort_compare: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
