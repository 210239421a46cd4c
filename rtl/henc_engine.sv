// Table engine

module henc_engine #(
  parameter int PRESORT_WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [7:0]  smp_byte0,
  input  logic [7:0]  smp_byte1,
  input  logic        smp_half,
  input  logic        smp_first,
  input  logic        smp_page,
  input  logic        smp_last,
  input  logic [10:0] smp_count,
  output logic        eng_ready,
  output logic        eng_next_bank_free,

  input  logic        load_start,
  output logic        eng_idle,
  input  logic [2:0]  mode,
  output logic        choice_valid,
  output logic [1:0]  choice_method,
  output logic        choice_half,
  output logic        choice_table,
  output logic [10:0] choice_count,
  output logic        choice_page,
  output logic        ct_we,
  output logic        ct_sel,
  output logic [7:0]  ct_addr,
  output logic [31:0] ct_wdata,

  output logic        hdr_valid,
  output logic [31:0] hdr_data,
  output logic [5:0]  hdr_bits,
  output logic        hdr_last,
  input  logic        hdr_ready
);

  // The scratch memory holds the presort runs from word 0, the rank of each
  // symbol (four a word) from word 160 and the new lengths (eight a word)
  // from word 224, which the next block's load reads before they are
  // rewritten. The drained histogram bank keeps its counts in words 0-127
  // until the final pass, and its free half holds the internal nodes (two a
  // word) and then the header's lengths from word 128 and change maps from
  // word 160.
  localparam logic [7:0] NEXT_BASE = 8'd224;
  localparam logic [7:0] RANK_BASE = 8'd160;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    BUILD,
    FINAL,
    CHOOSE
  } phase_t;

  phase_t      phase;
  logic        bank;
  logic        next_bank;
  logic [8:0]  index;
  logic [3:0]  wait_count;
  logic        tree_started;
  logic        tree_finished;
  logic        codes_ready;
  logic        codes_pending;
  logic        updating;
  logic        update_counted;
  logic        best_started;
  logic        expand_busy;
  logic        expand_started;

  // Unit connections
  logic        hist_p0_cs;
  logic [3:0]  hist_p0_wmask;
  logic [7:0]  hist_p0_addr;
  logic [31:0] hist_p0_wdata;
  logic        hist_p1_cs;
  logic [7:0]  hist_p1_addr;
  logic [31:0] hist_rdata;
  logic [6:0]  seen_pair;
  logic        seen0;
  logic        seen1;
  logic [10:0] block_count;
  logic        block_page;
  logic        settling;
  logic        header_bank;
  logic        header_cs;
  logic [7:0]  header_addr;
  logic [31:0] header_rdata;
  logic        clear_start;
  logic        clear_bank;

  logic        cache_p0_cs;
  logic        cache_p0_we;
  logic [7:0]  cache_p0_addr;
  logic [31:0] cache_p0_wdata;
  logic        cache_p1_cs;
  logic [7:0]  cache_p1_addr;
  logic [31:0] cache_rdata0;
  logic [31:0] cache_rdata1;
  logic [7:0]  cache_valid;
  logic        update_pending;
  logic [2:0]  update_entry;

  logic        runs_done;
  logic        counts_ready;
  logic        tree_done;
  logic        node_cs;
  logic [3:0]  node_wmask;
  logic [7:0]  node_addr;
  logic [31:0] node_wdata;
  logic        fetch_cs;
  logic [7:0]  fetch_addr;
  logic        scratch_cs;
  logic [7:0]  scratch_addr;
  logic [31:0] scratch_rdata;
  logic        lengths_cs;
  logic [7:0]  lengths_addr;
  logic [31:0] lengths_data;
  logic        length_valid;
  logic [6:0]  length_pair;
  logic [3:0]  length0;
  logic [3:0]  length1;
  logic [11:0] weight0;
  logic [11:0] weight1;
  logic        build_ct_we;
  logic [7:0]  build_ct_addr;
  logic [31:0] build_ct_wdata;

  logic        best_ready;
  logic        best_valid;
  logic [2:0]  best_entry;
  logic [7:0]  change0;
  logic [7:0]  change1;
  logic        choice_ready;
  logic [1:0]  scorer_method;
  logic [2:0]  scorer_entry;

  logic        expand_cs;
  logic [7:0]  expand_addr0;
  logic [7:0]  expand_addr1;
  logic        expand_ct_we;
  logic [7:0]  expand_ct_addr;
  logic [31:0] expand_ct_wdata;
  logic        expand_done;
  logic        expand_code_init;
  logic [8:0]  expand_code_count [1:11];
  logic        expand_code_step;
  logic [3:0]  expand_code_length0;
  logic [3:0]  expand_code_length1;
  logic [8:0]  length_count [1:11];
  logic [14:0] field0;
  logic [14:0] field1;

  logic        store_cs;
  logic [7:0]  store_addr;
  logic [31:0] store_data;

  // Step pulses
  logic tree_start;
  logic codes_init;
  logic expand_start;
  logic load_begin;
  logic load_done;
  logic update_done;
  logic final_start;
  logic final_done;

  // Pass pipeline: read in cycle 0, registered data in cycle 2
  logic        issue;
  logic        stage1_valid;
  logic [7:0]  stage1_index;
  logic        data_valid;
  logic [7:0]  data_index;
  logic        final_valid_e;
  logic [31:0] cached0_e;
  logic [31:0] cached1_e;

  always_comb begin
    case (phase)
      LOAD:    issue = !index[7] && !settling;
      BUILD:   issue = updating && best_started && !index[8];
      FINAL:   issue = !index[7];
      default: issue = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      stage1_valid <= issue;
      data_valid   <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_index <= index[7:0];
    data_index   <= stage1_index;
  end

  // Block phases
  logic load_drained;
  logic update_drained;
  logic final_ready;
  logic final_drained;

  assign load_drained   = index[7] && !stage1_valid && !data_valid && runs_done;
  assign update_drained = updating && index[8] && !stage1_valid && !data_valid;
  assign final_ready    = tree_finished && codes_ready && !updating && best_started
                       && (!best_valid || expand_started) && !expand_busy;
  assign final_drained  = index[7] && !stage1_valid && !data_valid && !length_valid
                       && !final_valid_e && (wait_count == 4'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= IDLE;
      bank           <= 1'b0;
      next_bank      <= 1'b0;
      index          <= 9'd0;
      wait_count     <= 4'd0;
      tree_started   <= 1'b0;
      tree_finished  <= 1'b0;
      codes_ready    <= 1'b0;
      updating       <= 1'b0;
      update_counted <= 1'b0;
      best_started   <= 1'b0;
      expand_busy    <= 1'b0;
      codes_pending  <= 1'b0;
    end else begin
      if (counts_ready) begin
        codes_pending <= 1'b1;
      end else if (codes_init) begin
        codes_pending <= 1'b0;
      end
      case (phase)
        IDLE: begin
          index <= 9'd0;
          if (load_start) begin
            phase     <= LOAD;
            bank      <= next_bank;
            next_bank <= ~next_bank;
          end
        end
        LOAD: begin
          if (issue) begin
            index <= index + 9'd1;
          end
          if (load_drained) begin
            phase          <= BUILD;
            index          <= 9'd0;
            wait_count     <= 4'd0;
            tree_started   <= 1'b0;
            tree_finished  <= 1'b0;
            codes_ready    <= 1'b0;
            updating       <= update_pending;
            update_counted <= update_pending;
            best_started   <= 1'b0;
          end
        end
        BUILD: begin
          tree_started <= 1'b1;
          if (updating && best_started && !index[8]) begin
            index <= index + 9'd1;
          end
          if (update_drained) begin
            updating <= 1'b0;
          end
          if (tree_done) begin
            tree_finished <= 1'b1;
          end
          if (codes_init) begin
            wait_count <= 4'd1;
          end else if (wait_count != 4'd0) begin
            wait_count <= wait_count + 4'd1;
          end
          if (wait_count == 4'd12) begin
            codes_ready <= 1'b1;
            wait_count  <= 4'd0;
          end
          if (best_ready && !best_started) begin
            best_started <= 1'b1;
          end
          if (expand_start) begin
            expand_busy <= 1'b1;
          end else if (expand_done) begin
            expand_busy <= 1'b0;
          end
          if (final_ready) begin
            phase      <= FINAL;
            index      <= 9'd0;
            wait_count <= 4'd0;
          end
        end
        FINAL: begin
          if (!index[7]) begin
            index <= index + 9'd1;
          end else if (wait_count != 4'd3) begin
            wait_count <= wait_count + 4'd1;
          end
          if (final_drained) begin
            phase <= CHOOSE;
          end
        end
        default: begin
          if (choice_ready) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Expand the best cached table once the cache update has been written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_started <= 1'b0;
    end else if (load_done) begin
      expand_started <= 1'b0;
    end else if (expand_start) begin
      expand_started <= 1'b1;
    end
  end

  assign load_begin   = (phase == IDLE) && load_start;
  assign load_done    = (phase == LOAD) && load_drained;
  assign update_done  = (phase == BUILD) && update_drained;
  assign tree_start   = (phase == BUILD) && !tree_started;
  assign expand_start = (phase == BUILD) && best_started && best_valid && !updating && !expand_started;
  assign codes_init   = (phase == BUILD) && codes_pending && best_started
                     && (!best_valid || expand_started) && !expand_busy;
  assign final_start  = (phase == BUILD) && final_ready;
  assign final_done   = (phase == FINAL) && final_drained;

  assign eng_idle = (phase == IDLE) && eng_ready;

  // Clear the cache once the new bank is selected
  logic load_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_first <= 1'b0;
    end else begin
      load_first <= load_begin;
    end
  end

  // Load pass data: weights, presence and the cache words with the pending table
  logic [15:0] load_count0;
  logic [15:0] load_count1;
  logic [10:0] build_weight0;
  logic [10:0] build_weight1;
  logic [11:0] cost_weight0;
  logic [11:0] cost_weight1;
  logic [3:0]  next_length0;
  logic [3:0]  next_length1;
  logic [31:0] cache_word0;
  logic [31:0] cache_word1;
  logic        load_valid;

  assign load_valid    = data_valid && (phase == LOAD);
  assign load_count0   = hist_rdata[15:0];
  assign load_count1   = hist_rdata[31:16];
  assign build_weight0 = (load_count0 != 16'd0) ? load_count0[10:0] : 11'(seen0);
  assign build_weight1 = (load_count1 != 16'd0) ? load_count1[10:0] : 11'(seen1);
  assign cost_weight0  = (load_count0 != 16'd0) ? {load_count0[10:0], 1'b0} : 12'(seen0);
  assign cost_weight1  = (load_count1 != 16'd0) ? {load_count1[10:0], 1'b0} : 12'(seen1);
  assign next_length0  = scratch_rdata[8*data_index[1:0] +: 4];
  assign next_length1  = scratch_rdata[8*data_index[1:0] + 4 +: 4];

  always_comb begin
    cache_word0 = cache_rdata0;
    cache_word1 = cache_rdata1;
    if (update_pending) begin
      for (int e = 0; e < 8; e++) begin
        if (update_entry == 3'(e)) begin
          cache_word0[4*e +: 4] = next_length0;
          cache_word1[4*e +: 4] = next_length1;
        end
      end
    end
  end

  // Cache update: one symbol a cycle while the tree is built
  logic [31:0] update_lengths;
  logic [31:0] update_source;
  logic [31:0] update_word;

  assign update_source = (data_index[2:0] == 3'd0) ? scratch_rdata : update_lengths;

  always_ff @(posedge clk) begin
    if (data_index[2:0] == 3'd0) begin
      update_lengths <= scratch_rdata;
    end
  end

  always_comb begin
    update_word = cache_rdata1;
    for (int e = 0; e < 8; e++) begin
      if (update_entry == 3'(e)) begin
        update_word[4*e +: 4] = update_source[4*data_index[2:0] +: 4];
      end
    end
  end

  // Memory requests by phase
  always_comb begin
    hist_p0_cs     = 1'b0;
    hist_p0_wmask  = 4'hf;
    hist_p0_addr   = 8'd0;
    hist_p0_wdata  = 32'd0;
    hist_p1_cs     = 1'b0;
    hist_p1_addr   = 8'd0;
    scratch_cs     = 1'b0;
    scratch_addr   = 8'd0;
    cache_p0_cs    = 1'b0;
    cache_p0_we    = 1'b0;
    cache_p0_addr  = 8'd0;
    cache_p0_wdata = update_word;
    cache_p1_cs    = 1'b0;
    cache_p1_addr  = 8'd0;
    seen_pair      = index[6:0];
    case (phase)
      LOAD: begin
        hist_p1_cs    = issue;
        hist_p1_addr  = {1'b0, index[6:0]};
        scratch_cs    = issue;
        scratch_addr  = NEXT_BASE + {3'd0, index[6:2]};
        cache_p0_cs   = issue;
        cache_p0_addr = {index[6:0], 1'b0};
        cache_p1_cs   = issue;
        cache_p1_addr = {index[6:0], 1'b1};
      end
      BUILD: begin
        hist_p0_cs    = node_cs;
        hist_p0_wmask = node_wmask;
        hist_p0_addr  = node_addr;
        hist_p0_wdata = node_wdata;
        hist_p1_cs    = fetch_cs;
        hist_p1_addr  = fetch_addr;
        if (updating) begin
          scratch_cs    = issue && (index[2:0] == 3'd0);
          scratch_addr  = NEXT_BASE + {3'd0, index[7:3]};
          cache_p1_cs   = issue;
          cache_p1_addr = index[7:0];
          cache_p0_cs   = data_valid;
          cache_p0_we   = data_valid;
          cache_p0_addr = data_index;
        end else begin
          cache_p0_cs   = expand_cs;
          cache_p0_addr = expand_addr0;
          cache_p1_cs   = expand_cs;
          cache_p1_addr = expand_addr1;
        end
      end
      default: begin
        hist_p0_cs    = store_cs;
        hist_p0_addr  = store_addr;
        hist_p0_wdata = store_data;
        hist_p1_cs    = issue;
        hist_p1_addr  = {1'b0, index[6:0]};
        scratch_cs    = issue;
        scratch_addr  = RANK_BASE + {2'd0, index[6:1]};
        cache_p0_cs   = issue;
        cache_p0_addr = {index[6:0], 1'b0};
        cache_p1_cs   = issue;
        cache_p1_addr = {index[6:0], 1'b1};
      end
    endcase
  end

  // Histogram banks and presence maps
  henc_hist u_hist (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_byte0      (smp_byte0),
    .smp_byte1      (smp_byte1),
    .smp_half       (smp_half),
    .smp_first      (smp_first),
    .smp_page       (smp_page),
    .smp_last       (smp_last),
    .smp_count      (smp_count),
    .ready          (eng_ready),
    .next_bank_free (eng_next_bank_free),
    .build_bank     (bank),
    .build_p0_cs    (hist_p0_cs),
    .build_p0_wmask (hist_p0_wmask),
    .build_p0_addr  (hist_p0_addr),
    .build_p0_wdata (hist_p0_wdata),
    .build_p1_cs    (hist_p1_cs),
    .build_p1_addr  (hist_p1_addr),
    .build_rdata    (hist_rdata),
    .seen_pair      (seen_pair),
    .seen0          (seen0),
    .seen1          (seen1),
    .build_count    (block_count),
    .build_page     (block_page),
    .build_settling (settling),
    .header_bank    (header_bank),
    .header_p1_cs   (header_cs),
    .header_p1_addr (header_addr),
    .header_rdata   (header_rdata),
    .clear_start    (clear_start),
    .clear_bank     (clear_bank)
  );

  // Table cache
  logic use_valid;
  logic insert_valid;

  assign use_valid    = choice_ready && (scorer_method == 2'd1);
  assign insert_valid = choice_ready && scorer_method[1];

  henc_cache u_cache (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .p0_cs          (cache_p0_cs),
    .p0_we          (cache_p0_we),
    .p0_addr        (cache_p0_addr),
    .p0_wdata       (cache_p0_wdata),
    .p1_cs          (cache_p1_cs),
    .p1_addr        (cache_p1_addr),
    .rdata0         (cache_rdata0),
    .rdata1         (cache_rdata1),
    .page_clear     (load_first && block_page),
    .update_done    (update_done),
    .use_valid      (use_valid),
    .use_entry      (scorer_entry),
    .insert_valid   (insert_valid),
    .valid          (cache_valid),
    .update_pending (update_pending),
    .update_entry   (update_entry)
  );

  // Builder
  henc_builder #(
    .PRESORT_WIDTH (PRESORT_WIDTH)
  ) u_builder (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load_start   (load_begin),
    .load_valid   (load_valid),
    .load_weight0 (build_weight0),
    .load_weight1 (build_weight1),
    .runs_done    (runs_done),
    .tree_start   (tree_start),
    .counts_ready (counts_ready),
    .tree_done    (tree_done),
    .node_cs      (node_cs),
    .node_wmask   (node_wmask),
    .node_addr    (node_addr),
    .node_wdata   (node_wdata),
    .fetch_cs     (fetch_cs),
    .fetch_addr   (fetch_addr),
    .fetch_low    (hist_rdata[10:0]),
    .fetch_high   (hist_rdata[26:16]),
    .read_cs      (scratch_cs),
    .read_addr    (scratch_addr),
    .read_data    (scratch_rdata),
    .write_cs     (lengths_cs),
    .write_addr   (lengths_addr),
    .write_data   (lengths_data),
    .length_count (length_count),
    .field0       (field0),
    .field1       (field1),
    .final_valid  (data_valid && (phase == FINAL)),
    .final_pair   (data_index[6:0]),
    .final_counts (hist_rdata),
    .final_seen0  (seen0),
    .final_seen1  (seen1),
    .length_valid (length_valid),
    .length_pair  (length_pair),
    .length0      (length0),
    .length1      (length1),
    .weight0      (weight0),
    .weight1      (weight1),
    .ct_we        (build_ct_we),
    .ct_addr      (build_ct_addr),
    .ct_wdata     (build_ct_wdata)
  );

  // Hold the cache words beside the new lengths
  always_ff @(posedge clk) begin
    cached0_e <= cache_rdata0;
    cached1_e <= cache_rdata1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid_e <= 1'b0;
    end else begin
      final_valid_e <= data_valid && (phase == FINAL);
    end
  end

  // Scorer
  henc_scorer u_scorer (
    .clk           (clk),
    .rst_n         (rst_n),
    .load_start    (load_begin),
    .load_valid    (load_valid),
    .load_weight0  (cost_weight0),
    .load_weight1  (cost_weight1),
    .load_seen0    (seen0),
    .load_seen1    (seen1),
    .load_lengths0 (cache_word0),
    .load_lengths1 (cache_word1),
    .load_done     (load_done),
    .cache_valid   (cache_valid),
    .best_ready    (best_ready),
    .best_valid    (best_valid),
    .best_entry    (best_entry),
    .final_valid   (length_valid),
    .final_weight0 (weight0),
    .final_weight1 (weight1),
    .final_length0 (length0),
    .final_length1 (length1),
    .final_cached0 (cached0_e),
    .final_cached1 (cached1_e),
    .change0       (change0),
    .change1       (change1),
    .final_done    (final_done),
    .mode          (mode),
    .literal_count (block_count),
    .choice_ready  (choice_ready),
    .choice_method (scorer_method),
    .choice_entry  (scorer_entry)
  );

  // Cached table expansion
  henc_expander u_expander (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (expand_start),
    .counted      (update_counted),
    .entry        (best_entry),
    .count_clear  (load_done),
    .count_valid  (data_valid && (phase == BUILD) && best_valid),
    .count_length (update_word[4*best_entry +: 4]),
    .read_cs      (expand_cs),
    .read_addr0   (expand_addr0),
    .read_addr1   (expand_addr1),
    .read_data0   (cache_rdata0),
    .read_data1   (cache_rdata1),
    .code_init    (expand_code_init),
    .code_count   (expand_code_count),
    .code_step    (expand_code_step),
    .code_length0 (expand_code_length0),
    .code_length1 (expand_code_length1),
    .field0       (field0),
    .field1       (field1),
    .ct_we        (expand_ct_we),
    .ct_addr      (expand_ct_addr),
    .ct_wdata     (expand_ct_wdata),
    .done         (expand_done)
  );

  // Header source
  henc_header u_header (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .final_start   (final_start),
    .final_valid   (length_valid),
    .final_pair    (length_pair),
    .final_length0 (length0),
    .final_length1 (length1),
    .final_change0 (change0),
    .final_change1 (change1),
    .store_cs      (store_cs),
    .store_addr    (store_addr),
    .store_data    (store_data),
    .lengths_cs    (lengths_cs),
    .lengths_addr  (lengths_addr),
    .lengths_data  (lengths_data),
    .choice_valid  (choice_valid),
    .choice_method (choice_method),
    .choice_entry  (scorer_entry),
    .choice_page   (choice_page),
    .choice_count  (choice_count),
    .choice_bank   (bank),
    .read_bank     (header_bank),
    .read_cs       (header_cs),
    .read_addr     (header_addr),
    .read_data     (header_rdata),
    .clear_start   (clear_start),
    .clear_bank    (clear_bank),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_bits      (hdr_bits),
    .hdr_last      (hdr_last),
    .hdr_ready     (hdr_ready)
  );

  // Canonical codes for the cached expansion, then for the new table
  logic [8:0] code_count [1:11];

  always_comb begin
    for (int l = 1; l <= 11; l++) begin
      code_count[l] = expand_busy ? expand_code_count[l] : length_count[l];
    end
  end

  henc_canon u_canon (
    .clk          (clk),
    .rst_n        (rst_n),
    .init         (expand_busy ? expand_code_init : codes_init),
    .length_count (code_count),
    .step         (expand_busy ? expand_code_step : length_valid),
    .length0      (expand_busy ? expand_code_length0 : length0),
    .length1      (expand_busy ? expand_code_length1 : length1),
    .field0       (field0),
    .field1       (field1)
  );

  // Choice
  assign choice_valid  = (phase == CHOOSE) && choice_ready;
  assign choice_method = scorer_method;
  assign choice_half   = (scorer_method == 2'd1);
  assign choice_table  = bank;
  assign choice_count  = block_count;
  assign choice_page   = block_page;

  // Code table writes
  assign ct_sel   = bank;
  assign ct_we    = build_ct_we || expand_ct_we;
  assign ct_addr  = expand_ct_we ? expand_ct_addr : build_ct_addr;
  assign ct_wdata = expand_ct_we ? expand_ct_wdata : build_ct_wdata;

endmodule
