// Run merge

module henc_merge #(
  parameter int WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [5:0]  run_length [(256 + WIDTH - 1) / WIDTH],

  input  logic        read_hold,
  output logic        read_cs,
  output logic [7:0]  read_addr,
  input  logic [31:0] read_data,

  output logic        leaf_valid,
  output logic [10:0] leaf_weight,
  output logic [7:0]  leaf_symbol,
  input  logic        leaf_pop
);

  localparam int RUNS      = (256 + WIDTH - 1) / WIDTH;
  localparam int RUN_BITS  = $clog2(RUNS);
  localparam int SLOTS     = 2;

  // Node signals in heap order, runs at RUNS to 2*RUNS-1
  logic        node_valid [2*RUNS];
  logic [19:0] node_key   [2*RUNS];
  logic        node_pop   [2*RUNS];

  // Run readers
  logic [4:0]  fetched  [RUNS];
  logic [4:0]  words    [RUNS];
  logic [2:0]  count    [RUNS];
  logic [1:0]  inflight [RUNS];
  logic        request  [RUNS];
  logic        grant_valid;
  logic [RUN_BITS-1:0] grant;

  // Serve runs not yet read first, so that every run has a head early, then
  // runs with one entry or none, then the rest. A run asks for a word while
  // it holds two entries or fewer, counting words on their way, so a run
  // drained every cycle sees its next word arrive as it runs dry, and the two
  // slots always have room for it.
  logic urgent [RUNS];
  logic low    [RUNS];

  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      request[r] = !read_hold && (fetched[r] != words[r])
                && ((4'(count[r]) + 4'({inflight[r], 1'b0})) <= 4'd2);
      urgent[r]  = request[r] && (fetched[r] == 5'd0);
      low[r]     = request[r] && (count[r] <= 3'd1);
    end
    grant_valid = 1'b0;
    grant       = '0;
    for (int r = RUNS - 1; r >= 0; r--) begin
      if (request[r]) begin
        grant_valid = 1'b1;
        grant       = r[RUN_BITS-1:0];
      end
    end
    for (int r = RUNS - 1; r >= 0; r--) begin
      if (low[r]) begin
        grant = r[RUN_BITS-1:0];
      end
    end
    for (int r = RUNS - 1; r >= 0; r--) begin
      if (urgent[r]) begin
        grant = r[RUN_BITS-1:0];
      end
    end
  end

  // Runs lie back to back from half-word r * WIDTH, so with an odd width
  // every second run starts in a high half and its first word holds one leaf
  logic [4:0] grant_fetched;
  logic [4:0] grant_words;
  logic       grant_odd;
  logic       grant_high;
  logic       grant_first;
  logic       grant_last;

  always_comb begin
    grant_fetched = 5'd0;
    grant_words   = 5'd0;
    grant_odd     = 1'b0;
    for (int r = 0; r < RUNS; r++) begin
      if (grant == RUN_BITS'(r)) begin
        grant_fetched = fetched[r];
        grant_words   = words[r];
        grant_odd     = run_length[r][0];
      end
    end
  end

  assign grant_high  = (WIDTH % 2 == 1) && grant[0];
  assign grant_first = grant_high && (grant_fetched == 5'd0);
  assign grant_last  = (grant_fetched + 5'd1 == grant_words) && (grant_odd ^ grant_high);

  assign read_cs   = grant_valid;
  assign read_addr = 8'((9'(grant) * 9'(WIDTH)) >> 1) + 8'(grant_fetched);

  // Track each read until its data is captured
  logic                    return1_valid;
  logic [RUN_BITS-1:0]     return1_run;
  logic                    return1_single;
  logic                    return2_valid;
  logic [RUN_BITS-1:0]     return2_run;
  logic                    return2_single;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
    end else begin
      return1_valid <= grant_valid && !start;
      return2_valid <= return1_valid && !start;
    end
  end

  always_ff @(posedge clk) begin
    return1_run    <= grant;
    return1_single <= grant_first || grant_last;
    return2_run    <= return1_run;
    return2_single <= return1_single;
  end

  for (genvar r = 0; r < RUNS; r++) begin : g_run
    localparam bit HIGH = ((r * WIDTH) % 2) == 1;
    logic        push;
    logic        pop;
    logic [2:0]  push_count;
    logic        write_slot;
    logic        read_slot;
    logic        read_high;
    logic [31:0] slot_word [SLOTS];
    logic [15:0] stored_head;

    assign push       = return2_valid && (return2_run == r);
    assign pop        = node_pop[RUNS + r];
    assign push_count = push ? (return2_single ? 3'd1 : 3'd2) : 3'd0;

    // Count the words of the run, one more where it starts in a high half
    logic [4:0] run_words;

    if (HIGH) begin : g_high
      assign run_words = (run_length[r] == 6'd0) ? 5'd0 : 5'((run_length[r] + 6'd2) >> 1);
    end else begin : g_low
      assign run_words = 5'((run_length[r] + 6'd1) >> 1);
    end

    // Run state on a clock gated by the run's own requests and leaves
    logic       run_clk;
    logic [4:0] run_fetched;
    logic [4:0] run_total;
    logic [2:0] run_count;
    logic [1:0] run_inflight;

    henc_clock_gate u_run_gate (
      .clk     (clk),
      .enable  (start || (grant_valid && (grant == r)) || push || pop),
      .scan_en (scan_en),
      .gclk    (run_clk)
    );

    always_ff @(posedge run_clk or negedge rst_n) begin
      if (!rst_n) begin
        run_fetched  <= 5'd0;
        run_total    <= 5'd0;
        run_count    <= 3'd0;
        run_inflight <= 2'd0;
        write_slot   <= 1'b0;
        read_slot    <= 1'b0;
        read_high    <= 1'b0;
      end else if (start) begin
        run_fetched  <= 5'd0;
        run_total    <= run_words;
        run_count    <= 3'd0;
        run_inflight <= 2'd0;
        write_slot   <= 1'b0;
        read_slot    <= 1'b0;
        read_high    <= HIGH;
      end else begin
        if (grant_valid && (grant == r)) begin
          run_fetched <= run_fetched + 5'd1;
        end
        run_inflight <= run_inflight + 2'(grant_valid && (grant == r)) - 2'(push);
        run_count    <= run_count - 3'(pop) + push_count;
        if (push) begin
          write_slot <= ~write_slot;
        end
        if (pop) begin
          read_high <= ~read_high;
          if (read_high) begin
            read_slot <= ~read_slot;
          end
        end
      end
    end

    assign fetched[r]  = run_fetched;
    assign words[r]    = run_total;
    assign count[r]    = run_count;
    assign inflight[r] = run_inflight;

    // Word slots, each on its own gated clock
    for (genvar w = 0; w < SLOTS; w++) begin : g_slot
      logic        slot_clk;
      logic [31:0] word;

      henc_clock_gate u_gate (
        .clk     (clk),
        .enable  (push && (write_slot == 1'(w))),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word <= read_data;
      end

      assign slot_word[w] = word;
    end

    always_comb begin
      if (read_slot) begin
        stored_head = read_high ? slot_word[1][31:16] : slot_word[1][15:0];
      end else begin
        stored_head = read_high ? slot_word[0][31:16] : slot_word[0][15:0];
      end
    end

    // Present the head, straight from the read data while the run is empty,
    // or the end key once the run is used up
    logic        exhausted;
    logic [15:0] head;

    always_comb begin
      head = stored_head;
      if (count[r] == 3'd0) begin
        head = read_high ? read_data[31:16] : read_data[15:0];
      end
    end

    assign exhausted = (fetched[r] == words[r]) && (inflight[r] == 2'd0) && (count[r] == 3'd0);
    assign node_valid[RUNS + r] = (count[r] != 3'd0) || push || exhausted;
    assign node_key[RUNS + r]   = exhausted ? 20'hfffff
                                : {1'b0, head[15:5], 8'(r * WIDTH) + 8'(head[4:0])};
  end

  // Merge tree
  for (genvar n = 1; n < RUNS; n++) begin : g_node
    henc_merge_node u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .start     (start),
      .a_valid   (node_valid[2*n]),
      .a_key     (node_key[2*n]),
      .a_pop     (node_pop[2*n]),
      .b_valid   (node_valid[2*n+1]),
      .b_key     (node_key[2*n+1]),
      .b_pop     (node_pop[2*n+1]),
      .out_valid (node_valid[n]),
      .out_key   (node_key[n]),
      .out_pop   (node_pop[n])
    );
  end

  assign node_pop[0]   = 1'b0;
  assign node_valid[0] = 1'b0;
  assign node_key[0]   = 20'd0;
  assign node_pop[1]   = leaf_pop;
  assign leaf_valid    = node_valid[1] && !node_key[1][19];
  assign leaf_weight   = node_key[1][18:8];
  assign leaf_symbol   = node_key[1][7:0];

endmodule
