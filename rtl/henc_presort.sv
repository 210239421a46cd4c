// Presort network and run writer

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

  output logic [5:0]  run_length [256 / WIDTH],
  output logic [8:0]  leaf_count,
  output logic        done
);

  localparam int RUNS       = 256 / WIDTH;
  localparam int PORTS      = WIDTH;
  localparam int LEVELS     = $clog2(PORTS);
  localparam int LAYERS     = LEVELS * (LEVELS + 1) / 2;
  localparam int RUN_WORDS  = WIDTH / 2;
  localparam int OFFSET     = $clog2(WIDTH);
  localparam int KEY_BITS   = 11 + OFFSET;

  // Only a power of two fills the network and the runs exactly
  if ((WIDTH != 8) && (WIDTH != 16) && (WIDTH != 32)) begin : g_width_check
    $error("PRESORT_WIDTH must be 8, 16 or 32");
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

  // Port x meets port x + k when both lie in one merge of 2p ports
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

  assign run_full  = ({slot, 1'b0} == 6'(WIDTH - 2));
  assign in_leaves = 2'(in_weight0 != 11'd0) + 2'(in_weight1 != 11'd0);

  // Give a symbol without weight the largest weight, which no leaf reaches,
  // so that it sorts behind the leaves of its run
  always_comb begin
    in_key0 = {in_weight0, slot[OFFSET-2:0], 1'b0};
    in_key1 = {in_weight1, slot[OFFSET-2:0], 1'b1};
    if (in_weight0 == 11'd0) begin
      in_key0[KEY_BITS-1:OFFSET] = '1;
    end
    if (in_weight1 == 11'd0) begin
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
      end else if (in_valid) begin
        if (run_full) begin
          slot        <= 5'd0;
          slot_leaves <= 6'd0;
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
    if (in_valid && run_full) begin
      launch_run    <= run;
      launch_leaves <= slot_leaves + 6'(in_leaves);
    end
  end

  // Gather registers, one gated clock for each pair
  for (genvar p = 0; p < WIDTH / 2; p++) begin : g_pair
    logic pair_clk;

    henc_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid && (slot == 5'(p))),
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

  // Write each sorted run, two leaves a word, from the last stage
  logic [5:0]  out_run;
  logic [5:0]  out_words;
  logic [5:0]  out_word;
  logic        out_active;
  logic        out_last_run;
  logic [5:0]  write_run;
  logic [5:0]  write_word;
  logic [15:0] out_low;
  logic [15:0] out_high;
  logic [5:0]  new_words;

  assign new_words = (tag_leaves[DEPTH-1] + 6'd1) >> 1;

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
      run_length[tag_run[DEPTH-1][$clog2(RUNS)-1:0]] <= tag_leaves[DEPTH-1];
    end else if (out_active) begin
      out_word <= out_word + 6'd1;
    end
  end

  assign write_run  = tag_valid[DEPTH-1] ? tag_run[DEPTH-1] : out_run;
  assign write_word = tag_valid[DEPTH-1] ? 6'd0 : out_word;

  always_comb begin
    out_low  = 16'd0;
    out_high = 16'd0;
    for (int i = 0; i < PORTS / 2; i++) begin
      if (write_word == 6'(i)) begin
        out_low  = {g_layer[LAYERS-1].q[2*i][KEY_BITS-1:OFFSET], 5'(g_layer[LAYERS-1].q[2*i][OFFSET-1:0])};
        out_high = {g_layer[LAYERS-1].q[2*i+1][KEY_BITS-1:OFFSET], 5'(g_layer[LAYERS-1].q[2*i+1][OFFSET-1:0])};
      end
    end
  end

  assign write_cs   = (tag_valid[DEPTH-1] && (new_words != 6'd0)) || out_active;
  assign write_addr = 8'(write_run * RUN_WORDS) + 8'(write_word);
  assign write_data = {out_high, out_low};

endmodule
