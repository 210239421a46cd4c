// Presort of runs and run writer

module henc_presort #(
  parameter int WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        in_valid,
  input  logic [10:0] in_weight0,
  input  logic [10:0] in_weight1,

  output logic        write_cs,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,

  output logic [5:0]  run_length [(256 + WIDTH - 1) / WIDTH],
  output logic [8:0]  leaf_count,
  output logic        done
);

  localparam int RUNS      = (256 + WIDTH - 1) / WIDTH;
  localparam int LAST      = 256 - (RUNS - 1) * WIDTH;
  localparam int ODD       = WIDTH % 2;
  localparam int RUN_WORDS = (WIDTH + 1) / 2;
  localparam int OFFSET    = $clog2(WIDTH);
  localparam int KEY_BITS  = 11 + OFFSET;
  localparam int RUN_BITS  = $clog2(RUNS);

  if ((WIDTH < 8) || (WIDTH > 32)) begin : g_width_check
    $error("PRESORT_WIDTH must lie between 8 and 32");
  end

  // Gather one run, two symbols a cycle
  logic [4:0]          slot;
  logic [5:0]          slot_leaves;
  logic [5:0]          run;
  logic                launch;
  logic [5:0]          launch_run;
  logic [5:0]          launch_leaves;
  logic [KEY_BITS-1:0] in_key0;
  logic [KEY_BITS-1:0] in_key1;
  logic [KEY_BITS-1:0] insert_key1;
  logic [KEY_BITS-1:0] next_first;
  logic [1:0]          in_leaves;
  logic                run_full;
  logic                filling;
  logic                take;
  logic [10:0]         weight0;
  logic [10:0]         weight1;
  logic [OFFSET-1:0]   offset0;
  logic [OFFSET-1:0]   offset1;
  logic [5:0]          full_leaves;
  logic [5:0]          next_leaves;

  assign take      = in_valid || filling;
  assign weight0   = filling ? 11'd0 : in_weight0;
  assign weight1   = filling ? 11'd0 : in_weight1;
  assign in_leaves = 2'(weight0 != 11'd0) + 2'(weight1 != 11'd0);

  // Place each pair in the run by its symbol offset. An odd width leaves the
  // second symbol of every other run's last pair over, and it opens the next
  // run's list instead of joining this one.
  if (ODD == 0) begin : g_even_offsets
    assign run_full    = ({slot, 1'b0} == 6'(WIDTH - 2));
    assign offset0     = {slot[OFFSET-2:0], 1'b0};
    assign offset1     = {slot[OFFSET-2:0], 1'b1};
    assign full_leaves = slot_leaves + 6'(in_leaves);
    assign next_leaves = 6'd0;
    assign insert_key1 = in_key1;
    assign next_first  = '1;
  end else begin : g_odd_offsets
    logic straddle;

    assign straddle    = !run[0] && (slot == 5'(WIDTH / 2));
    assign run_full    = straddle || (run[0] && (slot == 5'(WIDTH / 2 - 1)));
    assign offset0     = OFFSET'({slot, 1'b0}) + OFFSET'(run[0]);
    assign offset1     = straddle ? '0 : offset0 + 1'b1;
    assign full_leaves = straddle ? slot_leaves + 6'(weight0 != 11'd0) : slot_leaves + 6'(in_leaves);
    assign next_leaves = straddle ? 6'(weight1 != 11'd0) : 6'd0;
    assign insert_key1 = straddle ? '1 : in_key1;
    assign next_first  = straddle ? in_key1 : '1;
  end

  // Give a symbol without weight the largest weight, which no leaf reaches,
  // so that it sorts behind the leaves of its run
  always_comb begin
    in_key0 = {weight0, offset0};
    in_key1 = {weight1, offset1};
    if (weight0 == 11'd0) begin
      in_key0[KEY_BITS-1:OFFSET] = '1;
    end
    if (weight1 == 11'd0) begin
      in_key1[KEY_BITS-1:OFFSET] = '1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= 5'd0;
      slot_leaves <= 6'd0;
      run         <= 6'd0;
      launch      <= 1'b0;
    end else begin
      launch <= 1'b0;
      if (start) begin
        slot        <= 5'd0;
        slot_leaves <= 6'd0;
        run         <= 6'd0;
      end else if (take) begin
        if (run_full) begin
          slot        <= 5'd0;
          slot_leaves <= next_leaves;
          run         <= run + 6'd1;
          launch      <= 1'b1;
        end else begin
          slot        <= slot + 5'd1;
          slot_leaves <= slot_leaves + 6'(in_leaves);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && run_full) begin
      launch_run    <= run;
      launch_leaves <= full_leaves;
    end
  end

  // Fill a short last run with end keys at one pair a cycle, so that it is
  // finished no sooner after the run ahead than a full run would be, while
  // that run's words are still being written
  if (LAST == WIDTH) begin : g_no_fill
    assign filling = 1'b0;
  end else begin : g_fill
    localparam int LAST_PAIRS = LAST / 2;
    logic fill_begin;

    if (LAST == 1) begin : g_carry_only
      assign fill_begin = in_valid && (run == 6'(RUNS - 2)) && (slot == 5'(WIDTH / 2));
    end else begin : g_pairs
      assign fill_begin = in_valid && (run == 6'(RUNS - 1)) && (slot == 5'(LAST_PAIRS - 1));
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filling <= 1'b0;
      end else if (start || (filling && run_full)) begin
        filling <= 1'b0;
      end else if (fill_begin) begin
        filling <= 1'b1;
      end
    end
  end

  // Sort the run as it arrives: each pair goes into a list kept in order,
  // which starts full of end keys, so a run of WIDTH keys pushes them all out
  logic [KEY_BITS-1:0] list      [WIDTH];
  logic [KEY_BITS-1:0] list_next [WIDTH];
  logic [KEY_BITS-1:0] low_key;
  logic [KEY_BITS-1:0] high_key;
  logic                swap;
  logic [WIDTH-1:0]    low_ahead;
  logic [WIDTH-2:0]    high_ahead;
  logic [WIDTH-1:0]    low_ahead_one;
  logic [WIDTH-1:0]    high_ahead_one;
  logic [WIDTH-1:0]    high_ahead_two;

  assign swap     = (insert_key1 < in_key0);
  assign low_key  = swap ? insert_key1 : in_key0;
  assign high_key = swap ? in_key0 : insert_key1;

  // Compare both keys with every entry at once, then order the results. A
  // high key behind the last entry falls out of the list unseen.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      low_ahead[i] = swap ? (insert_key1 < list[i]) : (in_key0 < list[i]);
    end
    for (int i = 0; i < WIDTH - 1; i++) begin
      high_ahead[i] = swap ? (in_key0 < list[i]) : (insert_key1 < list[i]);
    end
  end

  assign low_ahead_one  = {low_ahead[WIDTH-2:0], 1'b0};
  assign high_ahead_one = {high_ahead[WIDTH-2:0], 1'b0};
  assign high_ahead_two = {high_ahead[WIDTH-3:0], 2'b00};

  // Keep each entry ahead of the low key, move the entries between the new
  // keys on by one and those behind the high key on by two
  for (genvar i = 0; i < WIDTH; i++) begin : g_entry
    localparam int ONE_BACK = (i > 0) ? i - 1 : 0;
    localparam int TWO_BACK = (i > 1) ? i - 2 : 0;

    always_comb begin
      if (!low_ahead[i]) begin
        list_next[i] = list[i];
      end else if (!low_ahead_one[i]) begin
        list_next[i] = low_key;
      end else if (!high_ahead_one[i]) begin
        list_next[i] = list[ONE_BACK];
      end else if (!high_ahead_two[i]) begin
        list_next[i] = high_key;
      end else begin
        list_next[i] = list[TWO_BACK];
      end
    end
  end

  // Hand the finished run to the writer and open the next one
  logic                list_clk;
  logic                finished_clk;
  logic [KEY_BITS-1:0] finished [WIDTH];

  henc_clock_gate u_list_gate (
    .clk     (clk),
    .enable  (start || take),
    .scan_en (scan_en),
    .gclk    (list_clk)
  );

  henc_clock_gate u_finished_gate (
    .clk     (clk),
    .enable  (take && run_full),
    .scan_en (scan_en),
    .gclk    (finished_clk)
  );

  always_ff @(posedge list_clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (start) begin
        list[i] <= '1;
      end else if (run_full) begin
        list[i] <= (i == 0) ? next_first : '1;
      end else begin
        list[i] <= list_next[i];
      end
    end
  end

  always_ff @(posedge finished_clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      finished[i] <= list_next[i];
    end
  end

  // Stored entries: weight and offset in the run
  logic [15:0] entry [WIDTH];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      entry[i] = {finished[i][KEY_BITS-1:OFFSET], 5'(finished[i][OFFSET-1:0])};
    end
  end

  // Runs lie back to back, run r from half-word r * WIDTH, two leaves a word.
  // With an odd width every second run begins in a high half, and its first
  // word also takes the last leaf of the full run ahead, which waits in a
  // hold register: a run of all leaves then needs no more words than the
  // cycles before the next run arrives.
  logic [15:0] run_low  [RUN_WORDS];
  logic [15:0] run_high [RUN_WORDS];
  logic [5:0]  new_words;
  logic [5:0]  write_run;

  if (ODD == 0) begin : g_even_words
    assign new_words = (launch_leaves + 6'd1) >> 1;

    for (genvar i = 0; i < RUN_WORDS; i++) begin : g_word
      assign run_low[i]  = entry[2*i];
      assign run_high[i] = entry[2*i+1];
    end
  end else begin : g_odd_words
    logic [15:0] hold;
    logic        hold_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid <= 1'b0;
      end else if (launch && !launch_run[0]) begin
        hold_valid <= (launch_leaves == 6'(WIDTH));
      end
    end

    always_ff @(posedge clk) begin
      if (launch && !launch_run[0]) begin
        hold <= entry[WIDTH-1];
      end
    end

    always_comb begin
      if (!launch_run[0]) begin
        new_words = (launch_leaves == 6'(WIDTH)) ? 6'(WIDTH / 2) : (launch_leaves + 6'd1) >> 1;
      end else if ((launch_leaves == 6'd0) && !hold_valid) begin
        new_words = 6'd0;
      end else begin
        new_words = (launch_leaves + 6'd2) >> 1;
      end
    end

    // Select the word by where the run starts: a run that starts low never
    // writes its last word, whose leaf waits in the hold register
    for (genvar i = 0; i < RUN_WORDS; i++) begin : g_word
      logic [15:0] aligned_high;
      logic [15:0] shifted_low;

      if (2 * i + 1 < WIDTH) begin : g_pair
        assign aligned_high = entry[2*i+1];
      end else begin : g_held
        assign aligned_high = 16'd0;
      end

      if (i == 0) begin : g_first
        assign shifted_low = hold;
      end else begin : g_next
        assign shifted_low = entry[2*i-1];
      end

      assign run_low[i]  = write_run[0] ? shifted_low : entry[2*i];
      assign run_high[i] = write_run[0] ? entry[2*i] : aligned_high;
    end
  end

  // Write each finished run from the cycle after its last pair
  logic [5:0]  out_run;
  logic [5:0]  out_words;
  logic [5:0]  out_word;
  logic        out_active;
  logic        out_last_run;
  logic [5:0]  write_word;
  logic [15:0] out_low;
  logic [15:0] out_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      done       <= 1'b0;
      leaf_count <= 9'd0;
    end else begin
      if (start) begin
        done       <= 1'b0;
        leaf_count <= 9'd0;
      end
      if (launch) begin
        out_active <= (new_words > 6'd1);
        leaf_count <= leaf_count + 9'(launch_leaves);
        if ((new_words <= 6'd1) && (launch_run == 6'(RUNS - 1))) begin
          done <= 1'b1;
        end
      end else if (out_active && (out_word + 6'd1 == out_words)) begin
        out_active <= 1'b0;
        if (out_last_run) begin
          done <= 1'b1;
        end
      end
    end
  end

  logic out_clk;

  henc_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (launch || out_active),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (launch) begin
      out_run      <= launch_run;
      out_words    <= new_words;
      out_word     <= 6'd1;
      out_last_run <= (launch_run == 6'(RUNS - 1));
      for (int r = 0; r < RUNS; r++) begin
        if (launch_run[RUN_BITS-1:0] == RUN_BITS'(r)) begin
          run_length[r] <= launch_leaves;
        end
      end
    end else if (out_active) begin
      out_word <= out_word + 6'd1;
    end
  end

  assign write_run  = launch ? launch_run : out_run;
  assign write_word = launch ? 6'd0 : out_word;

  always_comb begin
    out_low  = 16'd0;
    out_high = 16'd0;
    for (int i = 0; i < RUN_WORDS; i++) begin
      if (write_word == 6'(i)) begin
        out_low  = run_low[i];
        out_high = run_high[i];
      end
    end
  end

  assign write_cs   = (launch && (new_words != 6'd0)) || out_active;
  assign write_addr = 8'((9'(write_run) * 9'(WIDTH)) >> 1) + 8'(write_word);
  assign write_data = {out_high, out_low};

endmodule
