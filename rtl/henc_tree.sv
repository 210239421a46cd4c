// Huffman tree and code lengths

module henc_tree (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [8:0]  leaf_total,

  input  logic        leaf_valid,
  input  logic [10:0] leaf_weight,
  input  logic [7:0]  leaf_symbol,
  output logic        leaf_pop,

  output logic        node_cs,
  output logic [3:0]  node_wmask,
  output logic [7:0]  node_addr,
  output logic [31:0] node_wdata,
  output logic        fetch_cs,
  output logic [7:0]  fetch_addr,
  input  logic [10:0] fetch_low,
  input  logic [10:0] fetch_high,

  output logic        rank_cs,
  output logic [3:0]  rank_wmask,
  output logic [7:0]  rank_addr,
  output logic [31:0] rank_wdata,

  output logic [8:0]  length_count [1:11],
  output logic [8:0]  rank_limit   [1:11],
  output logic        counts_ready,
  output logic        done
);

  localparam logic [7:0] NODE_BASE = 8'd128;
  localparam logic [7:0] RANK_BASE = 8'd160;

  // Queue heads held in registers: two in use and three reads of two in flight
  localparam int WINDOW = 10;

  typedef enum logic [2:0] {
    IDLE,
    BUILD,
    PAD,
    SCAN,
    LIMIT,
    PREP,
    FINISHED
  } phase_t;

  phase_t phase;

  // Tree state
  logic [8:0]  leaves_left;
  logic [7:0]  created;
  logic [10:0] window [WINDOW];
  logic [3:0]  window_count;
  logic [7:0]  fetch_next;
  logic [3:0]  inflight;
  logic        pending;
  logic [10:0] pending_weight;
  logic [15:0] child_group [32];
  logic [7:0]  rank;

  logic        write_valid;
  logic [7:0]  write_index;
  logic [10:0] write_weight;

  logic        fetch1_valid;
  logic [1:0]  fetch1_count;
  logic        fetch1_odd;
  logic        fetch2_valid;
  logic [1:0]  fetch2_count;
  logic        fetch2_odd;

  // Queue heads and the choice between leaf and internal node
  logic [7:0]  queued;
  logic [7:0]  nodes_left;
  logic        leaves_open;
  logic        single;
  logic        ready;
  logic        leaf_le0;
  logic        leaf_le1;
  logic        first_leaf;
  logic        second_leaf;
  logic        take_leaf;
  logic        make_node;
  logic [10:0] node_weight;
  logic [1:0]  node_children;
  logic [1:0]  take_internal;

  assign leaves_open = (leaves_left != 9'd0);
  assign leaf_le0    = (leaf_weight <= window[0]);
  assign leaf_le1    = (leaf_weight <= window[1]);

  always_comb begin
    ready = (phase == BUILD)
         && (!leaves_open || leaf_valid)
         && ((queued == 8'd0) || (window_count != 4'd0))
         && ((queued < 8'd2) || (window_count > 4'd1));
    if (single) begin
      ready = (phase == BUILD) && leaves_open && leaf_valid;
    end else if (nodes_left == 8'd0) begin
      ready = 1'b0;
    end
    first_leaf    = leaves_open && ((queued == 8'd0) || leaf_le0);
    second_leaf   = leaves_open && ((queued == 8'd1) || leaf_le1);
    take_leaf     = 1'b0;
    make_node     = 1'b0;
    node_weight   = 11'd0;
    node_children = 2'd0;
    take_internal = 2'd0;
    if (ready) begin
      if (single) begin
        take_leaf = 1'b1;
      end else if (pending) begin
        make_node = 1'b1;
        if (first_leaf) begin
          take_leaf   = 1'b1;
          node_weight = pending_weight + leaf_weight;
        end else begin
          take_internal = 2'd1;
          node_weight   = pending_weight + window[0];
          node_children = 2'd1;
        end
      end else if (first_leaf) begin
        take_leaf = 1'b1;
      end else begin
        make_node = 1'b1;
        if (second_leaf) begin
          take_leaf     = 1'b1;
          take_internal = 2'd1;
          node_weight   = window[0] + leaf_weight;
          node_children = 2'd1;
        end else begin
          take_internal = 2'd2;
          node_weight   = window[0] + window[1];
          node_children = 2'd2;
        end
      end
    end
  end

  assign leaf_pop = take_leaf;

  // Fetch queued nodes from memory ahead of the head
  logic [7:0] readable;
  logic       fetch_clash;
  logic       fetch;
  logic [1:0] fetch_count;
  logic       direct;

  assign readable    = created - 8'(write_valid);
  assign fetch_clash = write_valid && (write_index[7:1] == fetch_next[7:1]);
  assign fetch       = (phase == BUILD) && (fetch_next < readable) && !fetch_clash
                    && ((5'(window_count) + 5'(inflight)) <= 5'(WINDOW - 2));
  assign fetch_count = (!fetch_next[0] && (fetch_next + 8'd1 < readable)) ? 2'd2 : 2'd1;
  assign direct      = make_node && (fetch_next == created) && (inflight == 4'd0)
                    && ((window_count - 4'(take_internal)) != 4'(WINDOW));

  assign fetch_cs   = fetch;
  assign fetch_addr = NODE_BASE + {1'b0, fetch_next[7:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch1_valid <= 1'b0;
      fetch2_valid <= 1'b0;
    end else begin
      fetch1_valid <= fetch;
      fetch2_valid <= fetch1_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch1_count <= fetch_count;
    fetch1_odd   <= fetch_next[0];
    fetch2_count <= fetch1_count;
    fetch2_odd   <= fetch1_odd;
  end

  // Shift out taken heads, then append fetched or new nodes
  logic [10:0] window_next [WINDOW];
  logic [3:0]  window_count_next;
  logic [3:0]  kept;

  always_comb begin
    kept = window_count - 4'(take_internal);
    for (int i = 0; i < WINDOW; i++) begin
      window_next[i] = window[i];
      if ((take_internal == 2'd1) && (i < WINDOW - 1)) begin
        window_next[i] = window[i+1];
      end else if ((take_internal == 2'd2) && (i < WINDOW - 2)) begin
        window_next[i] = window[i+2];
      end
    end
    window_count_next = kept;
    if (fetch2_valid) begin
      if (fetch2_odd) begin
        window_next[kept] = fetch_high;
      end else begin
        window_next[kept] = fetch_low;
        if (fetch2_count == 2'd2) begin
          window_next[kept + 4'd1] = fetch_high;
        end
      end
      window_count_next = kept + 4'(fetch2_count);
    end else if (direct) begin
      window_next[kept] = node_weight;
      window_count_next = kept + 4'd1;
    end
  end

  // Internal-child counts, eight nodes a group, shifted in as nodes are made
  // and padded after the last node, so that node 8g + i sits in lane i
  logic       shift_valid;
  logic [1:0] shift_value;

  assign shift_valid = ((phase == BUILD) && make_node) || (phase == PAD);
  assign shift_value = (phase == PAD) ? 2'd0 : node_children;

  for (genvar g = 0; g < 32; g++) begin : g_children
    logic        group_clk;
    logic [15:0] group;

    henc_clock_gate u_gate (
      .clk     (clk),
      .enable  (shift_valid && (created[7:3] == 5'(g))),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group <= {shift_value, group[15:2]};
    end

    assign child_group[g] = group;
  end

  // Length scan state
  logic [7:0]  scan_pos;
  logic [7:0]  scan_sum_base;
  logic [7:0]  level_start;
  logic [3:0]  level;
  logic [7:0]  level_nodes;
  logic [8:0]  depth [1:14];
  logic [3:0]  limit_index;
  logic [3:0]  prep_index;

  // Sum internal-child counts down to the group start or level start
  logic [7:0] group_low;
  logic [7:0] scan_low;
  logic [4:0] scan_sum;
  logic [7:0] scan_rest;
  logic       boundary;
  logic [8:0] next_nodes;

  assign group_low = {scan_pos[7:3], 3'b000};
  assign scan_low  = (level_start > group_low) ? level_start : group_low;
  assign boundary  = (scan_low == level_start);

  logic [15:0] scan_group;

  assign scan_group = child_group[scan_pos[7:3]];

  always_comb begin
    scan_sum = 5'd0;
    for (int i = 0; i < 8; i++) begin
      if (((group_low + 8'(i)) >= scan_low) && ((group_low + 8'(i)) <= scan_pos)) begin
        scan_sum = scan_sum + 5'(scan_group[2*i +: 2]);
      end
    end
  end

  assign scan_rest  = scan_sum_base - 8'(scan_sum);
  assign next_nodes = 9'(level_start) - 9'(scan_rest);

  // Deepest length that still has leaves, for the limit step
  logic [3:0] donor;

  always_comb begin
    donor = 4'd1;
    for (int j = 1; j <= 12; j++) begin
      if ((4'(j) <= limit_index - 4'd2) && (depth[j] != 9'd0)) begin
        donor = 4'(j);
      end
    end
  end

  // Leaves at the length being limited
  logic [8:0] limit_depth;

  always_comb begin
    limit_depth = 9'd0;
    for (int d = 1; d <= 14; d++) begin
      if (limit_index == 4'(d)) begin
        limit_depth = depth[d];
      end
    end
  end

  // Phase control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= BUILD;
          end
        end
        BUILD: begin
          if (single && take_leaf) begin
            phase <= PREP;
          end else if (!single && make_node && (nodes_left == 8'd1)) begin
            phase <= (created[2:0] == 3'd7) ? SCAN : PAD;
          end
        end
        PAD: begin
          if (created[2:0] == 3'd7) begin
            phase <= SCAN;
          end
        end
        SCAN: begin
          if (boundary && (next_nodes == 9'd0)) begin
            phase <= LIMIT;
          end
        end
        LIMIT: begin
          if ((limit_index == 4'd12) && (depth[12] == 9'd0)) begin
            phase <= PREP;
          end
        end
        PREP: begin
          if (prep_index == 4'd1) begin
            phase <= FINISHED;
          end
        end
        default: begin
          if (start) begin
            phase <= BUILD;
          end
        end
      endcase
    end
  end

  // Pulse when the last step completes
  phase_t phase_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_before <= IDLE;
    end else begin
      phase_before <= phase;
    end
  end

  assign done         = (phase == FINISHED) && (phase_before != FINISHED);
  assign counts_ready = (phase == PREP) && (phase_before != PREP);

  // Step registers on a clock that runs from the start to the last step
  logic work_clk;

  henc_clock_gate u_work_gate (
    .clk     (clk),
    .enable  (start || ((phase != IDLE) && (phase != FINISHED))),
    .scan_en (scan_en),
    .gclk    (work_clk)
  );

  always_ff @(posedge work_clk) begin
    case (phase)
      IDLE, FINISHED: begin
        if (start) begin
          leaves_left  <= leaf_total;
          single       <= (leaf_total == 9'd1);
          nodes_left   <= 8'(leaf_total - 9'd1);
          queued       <= 8'd0;
          created      <= 8'd0;
          window_count <= 4'd0;
          fetch_next   <= 8'd0;
          inflight     <= 4'd0;
          pending      <= 1'b0;
          rank         <= 8'd0;
          for (int d = 1; d <= 14; d++) begin
            depth[d] <= 9'd0;
          end
          if (leaf_total == 9'd1) begin
            depth[1] <= 9'd1;
          end
          scan_pos      <= 8'(leaf_total - 9'd2);
          scan_sum_base <= 8'(leaf_total - 9'd2);
          level_start   <= 8'(leaf_total - 9'd2);
          level         <= 4'd0;
          level_nodes   <= 8'd1;
          limit_index   <= 4'd14;
          prep_index    <= 4'd11;
        end
      end
      BUILD: begin
        for (int i = 0; i < WINDOW; i++) begin
          window[i] <= window_next[i];
        end
        window_count <= window_count_next;
        fetch_next   <= fetch_next + (fetch ? 8'(fetch_count) : 8'd0) + 8'(direct);
        inflight     <= inflight + (fetch ? 4'(fetch_count) : 4'd0) - (fetch2_valid ? 4'(fetch2_count) : 4'd0);
        queued       <= queued + 8'(make_node) - 8'(take_internal);
        if (take_leaf) begin
          leaves_left <= leaves_left - 9'd1;
          rank        <= rank + 8'd1;
        end
        if (take_leaf && !make_node) begin
          pending        <= !single;
          pending_weight <= leaf_weight;
        end else if (make_node) begin
          pending <= 1'b0;
        end
        if (make_node) begin
          nodes_left                   <= nodes_left - 8'd1;
          created                      <= created + 8'd1;
          write_index                  <= created;
          write_weight                 <= node_weight;
        end
      end
      PAD: begin
        created <= created + 8'd1;
      end
      SCAN: begin
        scan_pos      <= scan_low - 8'd1;
        scan_sum_base <= scan_rest;
        if (boundary) begin
          level_start   <= scan_rest;
          level_nodes   <= next_nodes[7:0];
          level         <= level + 4'd1;
          depth[level + 4'd1] <= {level_nodes, 1'b0} - next_nodes;
        end
      end
      LIMIT: begin
        if (limit_depth != 9'd0) begin
          for (int d = 1; d <= 14; d++) begin
            depth[d] <= depth[d]
                      - ((4'(d) == limit_index) ? 9'd2 : 9'd0)
                      + ((4'(d) == limit_index - 4'd1) ? 9'd1 : 9'd0)
                      + ((4'(d) == donor + 4'd1) ? 9'd2 : 9'd0)
                      - ((4'(d) == donor) ? 9'd1 : 9'd0);
          end
        end else begin
          limit_index <= limit_index - 4'd1;
        end
      end
      PREP: begin
        prep_index <= prep_index - 4'd1;
        if (prep_index == 4'd11) begin
          rank_limit[11] <= depth[11];
        end else begin
          for (int r = 1; r <= 10; r++) begin
            if (prep_index == 4'(r)) begin
              rank_limit[r] <= rank_limit[r + 1] + depth[r];
            end
          end
        end
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    for (int l = 1; l <= 11; l++) begin
      length_count[l] = depth[l];
    end
  end

  // Node and rank writes, one cycle after the decision
  // The node write flag has a reset of its own, so that a core reset in the
  // middle of the tree leaves no write pending for the next block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= (phase == BUILD) && make_node;
    end
  end

  logic       rank_valid;
  logic [7:0] rank_value;
  logic [7:0] rank_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= take_leaf;
    end
  end

  always_ff @(posedge clk) begin
    rank_value  <= rank;
    rank_symbol <= leaf_symbol;
  end

  assign node_cs    = write_valid;
  assign node_wmask = write_index[0] ? 4'b1100 : 4'b0011;
  assign node_addr  = NODE_BASE + {1'b0, write_index[7:1]};
  assign node_wdata = {5'd0, write_weight, 5'd0, write_weight};

  assign rank_cs    = rank_valid;
  assign rank_wmask = 4'b0001 << rank_symbol[1:0];
  assign rank_addr  = RANK_BASE + {2'b00, rank_symbol[7:2]};
  assign rank_wdata = {4{rank_value}};

endmodule
