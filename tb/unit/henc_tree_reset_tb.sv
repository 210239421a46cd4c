// Tree reset testbench

`timescale 1ns/1ps

module henc_tree_reset_tb;

  localparam logic [7:0] NODE_BASE = 8'd128;
  localparam logic [7:0] RANK_BASE = 8'd160;
  localparam int MAX_DEPTH = 14;
  localparam int MAX_LENGTH = 11;
  localparam int BLOCKS = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  int  cycle = 0;

  always #6.25 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        start = 1'b0;
  logic [8:0]  leaf_total = '0;
  logic        leaf_valid = 1'b0;
  logic [10:0] leaf_weight = '0;
  logic [7:0]  leaf_symbol = '0;
  logic        leaf_pop;
  logic        node_cs;
  logic [3:0]  node_wmask;
  logic [7:0]  node_addr;
  logic [31:0] node_wdata;
  logic        fetch_cs;
  logic [7:0]  fetch_addr;
  logic [10:0] fetch_low = '0;
  logic [10:0] fetch_high = '0;
  logic        rank_cs;
  logic [3:0]  rank_wmask;
  logic [7:0]  rank_addr;
  logic [31:0] rank_wdata;
  logic [8:0]  length_count [1:11];
  logic [8:0]  rank_limit   [1:11];
  logic        counts_ready;
  logic        done;

  henc_tree u_tree (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .leaf_total   (leaf_total),
    .leaf_valid   (leaf_valid),
    .leaf_weight  (leaf_weight),
    .leaf_symbol  (leaf_symbol),
    .leaf_pop     (leaf_pop),
    .node_cs      (node_cs),
    .node_wmask   (node_wmask),
    .node_addr    (node_addr),
    .node_wdata   (node_wdata),
    .fetch_cs     (fetch_cs),
    .fetch_addr   (fetch_addr),
    .fetch_low    (fetch_low),
    .fetch_high   (fetch_high),
    .rank_cs      (rank_cs),
    .rank_wmask   (rank_wmask),
    .rank_addr    (rank_addr),
    .rank_wdata   (rank_wdata),
    .length_count (length_count),
    .rank_limit   (rank_limit),
    .counts_ready (counts_ready),
    .done         (done)
  );

  int    errors = 0;
  string trial = "power-up";

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("henc_tree_reset: ERROR %s: %s in cycle %0d", trial, message, cycle);
    end
  endtask

  // Current block, leaves sorted by weight and then symbol as the merge gives them
  string block_name;
  int    block_count;
  int    block_weight [256];
  int    block_symbol [256];

  // Expected writes and counts from the reference tree
  logic [43:0] model_node [$];
  logic [43:0] model_rank [$];
  int          model_length [1:11];
  int          model_limit  [1:11];
  int          model_depth;
  int          model_limit_steps;

  // Writes and counts of the clean build of the block
  logic [43:0] clean_node [$];
  logic [43:0] clean_rank [$];
  int          clean_length [1:11];
  int          clean_limit  [1:11];
  int          clean_cycles;

  // Writes and counts of the build in progress
  logic [43:0] seen_node [$];
  logic [43:0] seen_rank [$];
  int          seen_length [1:11];
  int          seen_limit  [1:11];
  bit          recording = 1'b0;
  bit          build_done = 1'b0;

  // Strobes must stay low from a reset, and from the end of a build, up to
  // the next start
  bit quiet = 1'b1;
  int quiet_checks = 0;
  int quiet_failures = 0;

  task automatic check_quiet(input string where);
    quiet_checks++;
    if ($isunknown({node_cs, rank_cs, fetch_cs}) || node_cs || rank_cs || fetch_cs) begin
      quiet_failures++;
      error($sformatf("%s node_cs %b rank_cs %b fetch_cs %b (node_addr %0d)",
                      where, node_cs, rank_cs, fetch_cs, node_addr));
    end
  endtask

  // Make a block of one of the bench's shapes
  task automatic make_block(input int index);
    int order [256];
    int swap;
    int other;

    for (int s = 0; s < 256; s++) begin
      order[s] = s;
    end
    for (int s = 255; s > 0; s--) begin
      other = $urandom_range(0, s);
      swap = order[s];
      order[s] = order[other];
      order[other] = swap;
    end

    case (index)
      0: begin
        block_name  = "1 leaf";
        block_count = 1;
        block_weight[0] = $urandom_range(1, 1000);
      end
      1: begin
        block_name  = "2 leaves";
        block_count = 2;
        for (int l = 0; l < 2; l++) block_weight[l] = $urandom_range(1, 500);
      end
      2: begin
        block_name  = "3 leaves";
        block_count = 3;
        for (int l = 0; l < 3; l++) block_weight[l] = $urandom_range(1, 300);
      end
      3: begin
        block_name  = "17 leaves";
        block_count = 17;
        for (int l = 0; l < 17; l++) block_weight[l] = $urandom_range(1, 60);
      end
      4: begin
        // Weights whose tree is 12 deep, so that the limit step runs
        int deep [17] = '{1, 1, 1, 3, 4, 7, 13, 19, 39, 71, 71, 72, 106, 109, 134, 226, 251};
        block_name  = "17 leaves, limited";
        block_count = 17;
        for (int l = 0; l < 17; l++) block_weight[l] = deep[l];
      end
      default: begin
        block_name  = "256 leaves";
        block_count = 256;
        for (int l = 0; l < 256; l++) block_weight[l] = $urandom_range(1, 4);
      end
    endcase
    for (int l = 0; l < block_count; l++) begin
      block_symbol[l] = order[l];
    end

    // Sort by weight, then symbol
    for (int i = 1; i < block_count; i++) begin
      for (int j = i; j > 0; j--) begin
        if ((block_weight[j] < block_weight[j-1])
            || ((block_weight[j] == block_weight[j-1]) && (block_symbol[j] < block_symbol[j-1]))) begin
          swap = block_weight[j];
          block_weight[j] = block_weight[j-1];
          block_weight[j-1] = swap;
          swap = block_symbol[j];
          block_symbol[j] = block_symbol[j-1];
          block_symbol[j-1] = swap;
        end
      end
    end
  endtask

  // Reference two-queue tree, leaf first on equal weights, then the limit
  task automatic model_block();
    int node_weight [256];
    int child [256][2];
    int node_level [256];
    int depth [1:MAX_DEPTH];
    int leaf_head;
    int node_head;
    int total;
    int donor;
    logic [7:0] rank_byte;

    model_node.delete();
    model_rank.delete();
    model_depth = 0;
    model_limit_steps = 0;
    for (int d = 1; d <= MAX_DEPTH; d++) begin
      depth[d] = 0;
    end

    // Build the nodes
    if (block_count == 1) begin
      depth[1] = 1;
      model_depth = 1;
    end else begin
      leaf_head = 0;
      node_head = 0;
      for (int n = 0; n < block_count - 1; n++) begin
        total = 0;
        for (int c = 0; c < 2; c++) begin
          if ((leaf_head < block_count)
              && ((node_head == n) || (block_weight[leaf_head] <= node_weight[node_head]))) begin
            child[n][c] = leaf_head;
            total += block_weight[leaf_head];
            leaf_head++;
          end else begin
            child[n][c] = -1 - node_head;
            total += node_weight[node_head];
            node_head++;
          end
        end
        node_weight[n] = total;
        model_node.push_back({NODE_BASE + 8'(n / 2), (n % 2 == 1) ? 4'b1100 : 4'b0011,
                              5'd0, 11'(total), 5'd0, 11'(total)});
      end

      // Count leaves by depth from the root down
      node_level[block_count - 2] = 0;
      for (int n = block_count - 2; n >= 0; n--) begin
        for (int c = 0; c < 2; c++) begin
          if (child[n][c] < 0) begin
            node_level[-1 - child[n][c]] = node_level[n] + 1;
          end else if (node_level[n] + 1 > MAX_DEPTH) begin
            error($sformatf("bench block %s is deeper than %0d", block_name, MAX_DEPTH));
          end else begin
            depth[node_level[n] + 1]++;
            if (node_level[n] + 1 > model_depth) model_depth = node_level[n] + 1;
          end
        end
      end
    end

    // Limit the lengths
    for (int i = MAX_DEPTH; i > MAX_LENGTH; i--) begin
      while (depth[i] > 0) begin
        donor = i - 2;
        while (depth[donor] == 0) donor--;
        depth[i] -= 2;
        depth[i - 1] += 1;
        depth[donor + 1] += 2;
        depth[donor] -= 1;
        model_limit_steps++;
      end
    end
    for (int l = MAX_LENGTH; l >= 1; l--) begin
      model_length[l] = depth[l];
      model_limit[l] = depth[l] + ((l < MAX_LENGTH) ? model_limit[l + 1] : 0);
    end

    // Rank of each symbol in weight order
    for (int r = 0; r < block_count; r++) begin
      rank_byte = 8'(r);
      model_rank.push_back({RANK_BASE + 8'(block_symbol[r] / 4), 4'b0001 << (block_symbol[r] % 4),
                            {4{rank_byte}}});
    end
  endtask

  // Node queue memory: a write lands at the rising edge, and read data
  // arrives registered, for the cycle two after the request
  logic [31:0] node_memory [128];
  logic        read_stage_valid = 1'b0;
  logic [31:0] read_stage = '0;

  // Leaf stream of the merge
  bit source_on = 1'b0;
  bit source_ready = 1'b0;
  int source_index = 0;
  int source_wait = 0;
  bit gaps = 1'b0;

  // Values seen at the falling edge, acted on after the next rising edge
  logic        sampled_pop = 1'b0;
  logic        sampled_write = 1'b0;
  logic [7:0]  sampled_write_addr;
  logic [3:0]  sampled_write_mask;
  logic [31:0] sampled_write_data;
  logic        sampled_read = 1'b0;
  logic [7:0]  sampled_read_addr;

  bit start_request = 1'b0;
  bit start_taken = 1'b0;

  // Drive the inputs just after each rising edge
  always @(posedge clk) begin
    logic [31:0] read_word;

    #1;

    // Deliver the read of two cycles back, noise otherwise
    if (read_stage_valid) begin
      fetch_low  = read_stage[10:0];
      fetch_high = read_stage[26:16];
    end else begin
      fetch_low  = 11'($urandom);
      fetch_high = 11'($urandom);
    end
    read_word = node_memory[sampled_read_addr[6:0]];
    read_stage_valid = sampled_read;
    read_stage = read_word;

    // Write the node
    if (sampled_write) begin
      for (int b = 0; b < 4; b++) begin
        if (sampled_write_mask[b]) begin
          node_memory[sampled_write_addr[6:0]][8*b +: 8] = sampled_write_data[8*b +: 8];
        end
      end
    end

    // Start a build on request; the first leaf comes a few cycles later
    start_taken = start && rst_n;
    if (start_taken) begin
      quiet = 1'b0;
    end
    start = 1'b0;
    if (start_request && rst_n) begin
      start_request = 1'b0;
      start        = 1'b1;
      source_on    = 1'b1;
      source_ready = 1'b0;
      source_index = 0;
      source_wait  = $urandom_range(1, 4);
      seen_node.delete();
      seen_rank.delete();
      recording  = 1'b1;
      build_done = 1'b0;
    end
    leaf_total = start ? 9'(block_count) : 9'($urandom);

    // Step the leaf stream
    if (rst_n && source_on) begin
      if (sampled_pop) begin
        source_index++;
        source_ready = 1'b0;
      end
      if (source_wait > 0) begin
        source_wait--;
      end else if (!source_ready && (source_index < block_count)) begin
        source_ready = !gaps || ($urandom_range(0, 2) == 0);
      end
    end
    leaf_valid = source_on && source_ready && (source_index < block_count);
    if (leaf_valid) begin
      leaf_weight = 11'(block_weight[source_index]);
      leaf_symbol = 8'(block_symbol[source_index]);
    end else begin
      leaf_weight = 11'($urandom);
      leaf_symbol = 8'($urandom);
    end
  end

  // Sample and check at each falling edge
  always @(negedge clk) begin
    sampled_pop        = leaf_pop;
    sampled_write      = node_cs;
    sampled_write_addr = node_addr;
    sampled_write_mask = node_wmask;
    sampled_write_data = node_wdata;
    sampled_read       = fetch_cs;
    sampled_read_addr  = fetch_addr;

    if (quiet) begin
      check_quiet(rst_n ? "after reset" : "in reset");
    end
    if (rst_n) begin
      if (leaf_pop && !leaf_valid) begin
        error("leaf popped while no leaf is valid");
      end
      if (node_cs && (node_addr < NODE_BASE)) begin
        error($sformatf("node write at %0d, below the node queue", node_addr));
      end
      if (fetch_cs && (fetch_addr < NODE_BASE)) begin
        error($sformatf("node fetch at %0d, below the node queue", fetch_addr));
      end
      if (node_cs && fetch_cs && (node_addr == fetch_addr)) begin
        error($sformatf("node write and fetch of address %0d in one cycle", node_addr));
      end
      if (recording) begin
        if (node_cs) seen_node.push_back({node_addr, node_wmask, node_wdata});
        if (rank_cs) seen_rank.push_back({rank_addr, rank_wmask, rank_wdata});
        if (done) begin
          for (int l = 1; l <= MAX_LENGTH; l++) begin
            seen_length[l] = int'(length_count[l]);
            seen_limit[l] = int'(rank_limit[l]);
          end
          recording  = 1'b0;
          build_done = 1'b1;
          quiet      = 1'b1;
        end
      end
    end
  end

  // Stop the leaf stream at a core reset, as the merge does. Fill the node
  // queue with noise too, so that a build that reads a node before writing
  // it cannot pass on the data of the build that the reset cut.
  always @(negedge rst_n) begin
    quiet        = 1'b1;
    recording    = 1'b0;
    source_on    = 1'b0;
    source_ready = 1'b0;
    leaf_valid   = 1'b0;
    for (int w = 0; w < 128; w++) begin
      node_memory[w] = $urandom;
    end
  end

  // Start a build in the next cycle and return once start is asserted
  task automatic start_build(input bit with_gaps);
    gaps = with_gaps;
    start_request = 1'b1;
    @(posedge clk);
    #1.5;
  endtask

  // Run the started build to done, returning its cycle count
  task automatic finish_build(output int cycles);
    cycles = 0;
    while (!build_done && (cycles < 20000)) begin
      @(posedge clk);
      cycles++;
    end
    #1.5;
    if (!build_done) begin
      error("build did not finish in 20000 cycles");
    end
  endtask

  // Assert the core reset inside the current cycle, hold it and release it
  // between clock edges, then wait with the strobes checked
  int resets = 0;
  int resets_writing = 0;

  task automatic core_reset(input realtime delay);
    #delay;
    resets++;
    if (node_cs === 1'b1) resets_writing++;
    rst_n = 1'b0;
    #0.5;
    check_quiet("at reset");
    repeat ($urandom_range(1, 4)) @(posedge clk);
    @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat ($urandom_range(1, 6)) @(posedge clk);
    #1.5;
  endtask

  // Compare a build with the expected writes and counts
  int builds_compared = 0;
  int builds_differing = 0;

  task automatic compare_build(input string against, input bit with_model);
    int node_count;
    int rank_count;
    int errors_before;

    errors_before = errors;
    builds_compared++;

    node_count = with_model ? model_node.size() : clean_node.size();
    rank_count = with_model ? model_rank.size() : clean_rank.size();
    if (seen_node.size() != node_count) begin
      error($sformatf("%0d node writes, %s has %0d", seen_node.size(), against, node_count));
    end
    if (seen_rank.size() != rank_count) begin
      error($sformatf("%0d rank writes, %s has %0d", seen_rank.size(), against, rank_count));
    end
    for (int n = 0; (n < node_count) && (n < seen_node.size()); n++) begin
      if (seen_node[n] !== (with_model ? model_node[n] : clean_node[n])) begin
        error($sformatf("node write %0d is %h, %s has %h", n, seen_node[n], against,
                        with_model ? model_node[n] : clean_node[n]));
        break;
      end
    end
    for (int r = 0; (r < rank_count) && (r < seen_rank.size()); r++) begin
      if (seen_rank[r] !== (with_model ? model_rank[r] : clean_rank[r])) begin
        error($sformatf("rank write %0d is %h, %s has %h", r, seen_rank[r], against,
                        with_model ? model_rank[r] : clean_rank[r]));
        break;
      end
    end
    for (int l = 1; l <= MAX_LENGTH; l++) begin
      if (seen_length[l] != (with_model ? model_length[l] : clean_length[l])) begin
        error($sformatf("length_count[%0d] is %0d, %s has %0d", l, seen_length[l], against,
                        with_model ? model_length[l] : clean_length[l]));
      end
      if (seen_limit[l] != (with_model ? model_limit[l] : clean_limit[l])) begin
        error($sformatf("rank_limit[%0d] is %0d, %s has %0d", l, seen_limit[l], against,
                        with_model ? model_limit[l] : clean_limit[l]));
      end
    end
    if (errors != errors_before) begin
      builds_differing++;
    end
  endtask

  // One trial: a build cut by a reset, then the same block built again
  task automatic rebuild();
    int cycles;

    start_build($urandom_range(0, 1) == 1);
    finish_build(cycles);
    compare_build("the clean build", 1'b0);
  endtask

  task automatic reset_at_cycle(input int offset);
    trial = $sformatf("%s, reset %0d cycles after start", block_name, offset);
    start_build($urandom_range(0, 1) == 1);
    repeat (offset) @(posedge clk);
    core_reset(1.5 + 0.5 * $urandom_range(0, 5));
    rebuild();
  endtask

  task automatic reset_at_write(input int write);
    int count;

    trial = $sformatf("%s, reset at node write %0d", block_name, write);
    start_build($urandom_range(0, 1) == 1);
    count = 0;
    while (count < write) begin
      @(posedge clk);
      #1.5;
      if (node_cs === 1'b1) count++;
      if (build_done) break;
    end
    if (count < write) begin
      error("build ended before the node write");
    end
    core_reset(0.5 * $urandom_range(0, 5));
    rebuild();
  endtask

  initial begin
    int seed;
    int step;
    int block_resets;
    int block_writing;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("henc_tree_reset: seed %0d", seed);

    // Power up in reset
    #1;
    rst_n = 1'b0;
    #0.5;
    check_quiet("at power-up reset");
    repeat (3) @(posedge clk);
    @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1.5;

    for (int index = 0; index < BLOCKS; index++) begin
      make_block(index);
      model_block();

      // Clean build after a reset in idle
      trial = $sformatf("%s, clean build", block_name);
      core_reset(1.5);
      start_build(1'b0);
      finish_build(clean_cycles);
      compare_build("the reference tree", 1'b1);
      clean_node = seen_node;
      clean_rank = seen_rank;
      clean_length = seen_length;
      clean_limit = seen_limit;

      // Resets at cycle offsets through the whole build and just past it,
      // then at node writes
      block_resets = resets;
      block_writing = resets_writing;
      step = (block_count > 17) ? 3 : 1;
      for (int offset = 0; offset <= clean_cycles + 2; offset += step) begin
        reset_at_cycle(offset);
      end
      for (int write = 1; write < block_count; write += step) begin
        reset_at_write(write);
      end
      $display("henc_tree_reset: block of %s: clean build %0d cycles, tree depth %0d, %0d limit steps, %0d resets (%0d with node_cs set), %0d errors so far",
               block_name, clean_cycles, model_depth, model_limit_steps,
               resets - block_resets, resets_writing - block_writing, errors);
    end

    $display("henc_tree_reset: %0d resets, %0d with node_cs set, %0d builds compared, %0d differed",
             resets, resets_writing, builds_compared, builds_differing);
    $display("henc_tree_reset: %0d strobe checks from a reset or a build end to the next start, %0d set or unknown",
             quiet_checks, quiet_failures);
    if (errors == 0) begin
      $display("henc_tree_reset: PASS");
    end else begin
      $display("henc_tree_reset: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
