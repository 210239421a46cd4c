// Presort network of release 1.0.1, kept as the reference of the presort comparison bench

module henc_presort_v1_0_1 #(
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

  localparam int RUNS       = (256 + WIDTH - 1) / WIDTH;
  localparam int LAST       = 256 - (RUNS - 1) * WIDTH;
  localparam int ODD        = WIDTH % 2;
  localparam int PORTS      = WIDTH;
  localparam int LEVELS     = $clog2(PORTS);
  localparam int LAYERS     = LEVELS * (LEVELS + 1) / 2;
  localparam int RUN_WORDS  = (WIDTH + 1) / 2;
  localparam int OFFSET     = $clog2(WIDTH);
  localparam int KEY_BITS   = 11 + OFFSET;
  localparam int RUN_BITS   = $clog2(RUNS);

  if ((WIDTH < 8) || (WIDTH > 32)) begin : g_width_check
    $error("PRESORT_WIDTH must lie between 8 and 32");
  end

  // Layers of the odd-even merge network: merge size and compare distance
  function automatic int layer_size(input int layer);
    int n;
    n = 0;
    for (int p = 1; p < PORTS; p = p * 2) begin
      for (int k = p; k >= 1; k = k / 2) begin
        if (n == layer) begin
          return p;
        end
        n++;
      end
    end
    return 0;
  endfunction

  function automatic int layer_distance(input int layer);
    int n;
    n = 0;
    for (int p = 1; p < PORTS; p = p * 2) begin
      for (int k = p; k >= 1; k = k / 2) begin
        if (n == layer) begin
          return k;
        end
        n++;
      end
    end
    return 0;
  endfunction

  // Port x meets port x + k when both lie in one merge of 2p ports. A width
  // below the next power of two drops every compare that reaches past the
  // last port: the full network would see end keys there, which never move.
  function automatic bit compares(input int x, input int p, input int k);
    int first;
    first = k % p;
    return (x >= first) && (((x - first) % (2 * k)) < k) && (x + k < PORTS)
        && ((x / (2 * p)) == ((x + k) / (2 * p)));
  endfunction

  function automatic bit layer_registered(input int layer);
    return (layer % 2 == 1) || (layer == LAYERS - 1);
  endfunction

  function automatic int registered_layers();
    int n;
    n = 0;
    for (int s = 0; s < LAYERS; s++) begin
      if (layer_registered(s)) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic int registered_before(input int layer);
    int n;
    n = 0;
    for (int s = 0; s < layer; s++) begin
      if (layer_registered(s)) begin
        n++;
      end
    end
    return n;
  endfunction

  localparam int DEPTH = registered_layers();

  // Gather one run, two symbols a cycle
  logic [KEY_BITS-1:0]            gather [WIDTH];
  logic [4:0]                     slot;
  logic [5:0]                     slot_leaves;
  logic [5:0]                     run;
  logic                           launch;
  logic [5:0]                     launch_run;
  logic [5:0]                     launch_leaves;
  logic [KEY_BITS-1:0]            in_key0;
  logic [KEY_BITS-1:0]            in_key1;
  logic [1:0]                     in_leaves;
  logic                           run_full;
  logic [PORTS-1:0][KEY_BITS-1:0] network_in;
  logic                           filling;
  logic                           take;
  logic [10:0]                    weight0;
  logic [10:0]                    weight1;
  logic [OFFSET-1:0]              offset0;
  logic [OFFSET-1:0]              offset1;
  logic [5:0]                     full_leaves;
  logic [5:0]                     next_leaves;

  assign take      = in_valid || filling;
  assign weight0   = filling ? 11'd0 : in_weight0;
  assign weight1   = filling ? 11'd0 : in_weight1;
  assign in_leaves = 2'(weight0 != 11'd0) + 2'(weight1 != 11'd0);

  // Place each pair in the run by its symbol offset. An odd width leaves the
  // second symbol of every other run's last pair over, and it opens the next
  // run from a carry register.
  if (ODD == 0) begin : g_even_offsets
    assign run_full    = ({slot, 1'b0} == 6'(WIDTH - 2));
    assign offset0     = {slot[OFFSET-2:0], 1'b0};
    assign offset1     = {slot[OFFSET-2:0], 1'b1};
    assign full_leaves = slot_leaves + 6'(in_leaves);
    assign next_leaves = 6'd0;
  end else begin : g_odd_offsets
    logic straddle;

    assign straddle    = !run[0] && (slot == 5'(WIDTH / 2));
    assign run_full    = straddle || (run[0] && (slot == 5'(WIDTH / 2 - 1)));
    assign offset0     = OFFSET'({slot, 1'b0}) + OFFSET'(run[0]);
    assign offset1     = straddle ? '0 : offset0 + 1'b1;
    assign full_leaves = straddle ? slot_leaves + 6'(weight0 != 11'd0) : slot_leaves + 6'(in_leaves);
    assign next_leaves = straddle ? 6'(weight1 != 11'd0) : 6'd0;

    // Fill the last port with the first symbol of the straddling pair, or
    // with the carried symbol while the run ahead is launched
    logic                tail_clk;
    logic                carry_clk;
    logic [KEY_BITS-1:0] tail;
    logic [KEY_BITS-1:0] carry;

    henc_clock_gate u_tail_gate (
      .clk     (clk),
      .enable  ((take && straddle) || (launch && !launch_run[0])),
      .scan_en (scan_en),
      .gclk    (tail_clk)
    );

    henc_clock_gate u_carry_gate (
      .clk     (clk),
      .enable  (take && straddle),
      .scan_en (scan_en),
      .gclk    (carry_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail <= straddle ? in_key0 : carry;
    end

    always_ff @(posedge carry_clk) begin
      carry <= in_key1;
    end

    assign gather[WIDTH-1] = tail;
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

  // Fill a short last run with end keys at one pair a cycle, so that it
  // leaves the network no sooner after the run ahead than a full run would,
  // while that run's words are still being written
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

  // Gather registers, one gated clock for each pair
  for (genvar p = 0; p < WIDTH / 2; p++) begin : g_pair
    logic pair_clk;

    henc_clock_gate u_gate (
      .clk     (clk),
      .enable  (take && (slot == 5'(p))),
      .scan_en (scan_en),
      .gclk    (pair_clk)
    );

    logic [KEY_BITS-1:0] key0;
    logic [KEY_BITS-1:0] key1;

    always_ff @(posedge pair_clk) begin
      key0 <= in_key0;
      key1 <= in_key1;
    end

    assign gather[2*p]   = key0;
    assign gather[2*p+1] = key1;
  end

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      network_in[i] = gather[i];
    end
  end

  // Carry the run tag beside the network
  logic [DEPTH-1:0] tag_valid;
  logic [5:0]       tag_run    [DEPTH];
  logic [5:0]       tag_leaves [DEPTH];

  // Odd-even merge layers, registered every second layer on a clock gated by
  // the run tag, so that the last stage holds a run while it is written
  for (genvar s = 0; s < LAYERS; s++) begin : g_layer
    localparam int SIZE     = layer_size(s);
    localparam int DISTANCE = layer_distance(s);
    logic [PORTS-1:0][KEY_BITS-1:0] d;
    logic [PORTS-1:0][KEY_BITS-1:0] sorted;
    logic [PORTS-1:0][KEY_BITS-1:0] q;

    if (s == 0) begin : g_first
      assign d = network_in;
    end else begin : g_next
      assign d = g_layer[s-1].q;
    end

    always_comb begin
      sorted = d;
      for (int x = 0; x < PORTS; x++) begin
        if (compares(x, SIZE, DISTANCE)) begin
          if (d[x] > d[x + DISTANCE]) begin
            sorted[x]            = d[x + DISTANCE];
            sorted[x + DISTANCE] = d[x];
          end
        end
      end
    end

    if (layer_registered(s)) begin : g_reg
      localparam int STAGE = registered_before(s);
      logic stage_clk;

      henc_clock_gate u_gate (
        .clk     (clk),
        .enable  ((STAGE == 0) ? launch : tag_valid[(STAGE == 0) ? 0 : STAGE - 1]),
        .scan_en (scan_en),
        .gclk    (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        q <= sorted;
      end
    end else begin : g_wire
      assign q = sorted;
    end
  end


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-2:0], launch};
    end
  end

  always_ff @(posedge clk) begin
    tag_run[0]    <= launch_run;
    tag_leaves[0] <= launch_leaves;
    for (int i = 1; i < DEPTH; i++) begin
      tag_run[i]    <= tag_run[i-1];
      tag_leaves[i] <= tag_leaves[i-1];
    end
  end

  // Stored entries of the last stage: weight and offset in the run
  logic [PORTS-1:0][KEY_BITS-1:0] last_stage;
  logic [15:0]                    entry [WIDTH];

  assign last_stage = g_layer[LAYERS-1].q;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      entry[i] = {last_stage[i][KEY_BITS-1:OFFSET], 5'(last_stage[i][OFFSET-1:0])};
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
    assign new_words = (tag_leaves[DEPTH-1] + 6'd1) >> 1;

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
      end else if (tag_valid[DEPTH-1] && !tag_run[DEPTH-1][0]) begin
        hold_valid <= (tag_leaves[DEPTH-1] == 6'(WIDTH));
      end
    end

    always_ff @(posedge clk) begin
      if (tag_valid[DEPTH-1] && !tag_run[DEPTH-1][0]) begin
        hold <= entry[WIDTH-1];
      end
    end

    always_comb begin
      if (!tag_run[DEPTH-1][0]) begin
        new_words = (tag_leaves[DEPTH-1] == 6'(WIDTH)) ? 6'(WIDTH / 2) : (tag_leaves[DEPTH-1] + 6'd1) >> 1;
      end else if ((tag_leaves[DEPTH-1] == 6'd0) && !hold_valid) begin
        new_words = 6'd0;
      end else begin
        new_words = (tag_leaves[DEPTH-1] + 6'd2) >> 1;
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

  // Write each sorted run from the last stage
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
      if (tag_valid[DEPTH-1]) begin
        out_active <= (new_words > 6'd1);
        leaf_count <= leaf_count + 9'(tag_leaves[DEPTH-1]);
        if ((new_words <= 6'd1) && (tag_run[DEPTH-1] == 6'(RUNS - 1))) begin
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

  always_ff @(posedge clk) begin
    if (tag_valid[DEPTH-1]) begin
      out_run      <= tag_run[DEPTH-1];
      out_words    <= new_words;
      out_word     <= 6'd1;
      out_last_run <= (tag_run[DEPTH-1] == 6'(RUNS - 1));
      for (int r = 0; r < RUNS; r++) begin
        if (tag_run[DEPTH-1][RUN_BITS-1:0] == RUN_BITS'(r)) begin
          run_length[r] <= tag_leaves[DEPTH-1];
        end
      end
    end else if (out_active) begin
      out_word <= out_word + 6'd1;
    end
  end

  assign write_run  = tag_valid[DEPTH-1] ? tag_run[DEPTH-1] : out_run;
  assign write_word = tag_valid[DEPTH-1] ? 6'd0 : out_word;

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

  assign write_cs   = (tag_valid[DEPTH-1] && (new_words != 6'd0)) || out_active;
  assign write_addr = 8'((9'(write_run) * 9'(WIDTH)) >> 1) + 8'(write_word);
  assign write_data = {out_high, out_low};

endmodule
