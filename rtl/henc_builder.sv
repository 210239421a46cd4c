// Table builder

module henc_builder #(
  parameter int PRESORT_WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // load pass
  input  logic        load_start,
  input  logic        load_valid,
  input  logic [10:0] load_weight0,
  input  logic [10:0] load_weight1,
  output logic        runs_done,

  // tree on the drained histogram bank
  input  logic        tree_start,
  output logic        counts_ready,
  output logic        tree_done,
  output logic        node_cs,
  output logic [3:0]  node_wmask,
  output logic [7:0]  node_addr,
  output logic [31:0] node_wdata,
  output logic        fetch_cs,
  output logic [7:0]  fetch_addr,
  input  logic [10:0] fetch_low,
  input  logic [10:0] fetch_high,

  // scratch access for the passes
  input  logic        read_cs,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_cs,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  // final pass
  output logic [8:0]  length_count [1:11],
  input  logic [14:0] field0,
  input  logic [14:0] field1,
  input  logic        final_valid,
  input  logic [6:0]  final_pair,
  input  logic [31:0] final_counts,
  input  logic        final_seen0,
  input  logic        final_seen1,
  output logic        length_valid,
  output logic [6:0]  length_pair,
  output logic [3:0]  length0,
  output logic [3:0]  length1,
  output logic [11:0] weight0,
  output logic [11:0] weight1,
  output logic        ct_we,
  output logic [7:0]  ct_addr,
  output logic [31:0] ct_wdata
);

  localparam int RUNS = (256 + PRESORT_WIDTH - 1) / PRESORT_WIDTH;

  logic [8:0] leaf_count;

  // Presort into runs
  logic        presort_cs;
  logic [7:0]  presort_addr;
  logic [31:0] presort_data;
  logic [5:0]  run_length [RUNS];

  henc_presort #(
    .WIDTH (PRESORT_WIDTH)
  ) u_presort (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (load_start),
    .in_valid   (load_valid),
    .in_weight0 (load_weight0),
    .in_weight1 (load_weight1),
    .write_cs   (presort_cs),
    .write_addr (presort_addr),
    .write_data (presort_data),
    .run_length (run_length),
    .leaf_count (leaf_count),
    .done       (runs_done)
  );

  // Merge the runs into one leaf stream
  logic        merge_cs;
  logic [7:0]  merge_addr;
  logic        leaf_valid;
  logic [10:0] leaf_weight;
  logic [7:0]  leaf_symbol;
  logic        leaf_pop;

  henc_merge #(
    .WIDTH (PRESORT_WIDTH)
  ) u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (tree_start),
    .run_length  (run_length),
    .read_hold   (read_cs),
    .read_cs     (merge_cs),
    .read_addr   (merge_addr),
    .read_data   (read_data),
    .leaf_valid  (leaf_valid),
    .leaf_weight (leaf_weight),
    .leaf_symbol (leaf_symbol),
    .leaf_pop    (leaf_pop)
  );

  // Build the tree and the length counts
  logic        rank_cs;
  logic [3:0]  rank_wmask;
  logic [7:0]  rank_addr;
  logic [31:0] rank_wdata;
  logic [8:0]  rank_limit   [1:11];

  henc_tree u_tree (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (tree_start),
    .leaf_total   (leaf_count),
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
    .done         (tree_done)
  );

  // Scratch memory ports
  logic        p0_cs;
  logic [3:0]  p0_wmask;
  logic [7:0]  p0_addr;
  logic [31:0] p0_wdata;
  logic        p1_cs;
  logic [7:0]  p1_addr;
  logic [31:0] sram_rdata1;

  always_comb begin
    p0_cs    = presort_cs || rank_cs || write_cs;
    p0_wmask = 4'hf;
    p0_addr  = write_addr;
    p0_wdata = write_data;
    if (presort_cs) begin
      p0_addr  = presort_addr;
      p0_wdata = presort_data;
    end else if (rank_cs) begin
      p0_wmask = rank_wmask;
      p0_addr  = rank_addr;
      p0_wdata = rank_wdata;
    end
    p1_cs   = merge_cs || read_cs;
    p1_addr = read_cs ? read_addr : merge_addr;
  end

  henc_sram build_scratch (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_cs    (p0_cs),
    .p0_we    (p0_cs),
    .p0_wmask (p0_wmask),
    .p0_addr  (p0_addr),
    .p0_wdata (p0_wdata),
    .p0_rdata (),
    .p1_cs    (p1_cs),
    .p1_addr  (p1_addr),
    .p1_rdata (sram_rdata1)
  );

  always_ff @(posedge clk) begin
    read_data <= sram_rdata1;
  end

  // Lengths by rank: a rank below the limit of length l is at least l long,
  // and the limits fall with l, so the comparisons form a thermometer code
  logic [15:0] count0;
  logic [15:0] count1;
  logic [7:0]  rank0;
  logic [7:0]  rank1;
  logic        leaf0;
  logic        leaf1;
  logic [3:0]  rank_length0;
  logic [3:0]  rank_length1;

  assign count0 = final_counts[15:0];
  assign count1 = final_counts[31:16];
  assign rank0  = final_pair[0] ? read_data[23:16] : read_data[7:0];
  assign rank1  = final_pair[0] ? read_data[31:24] : read_data[15:8];
  assign leaf0  = (count0 != 16'd0) || final_seen0;
  assign leaf1  = (count1 != 16'd0) || final_seen1;

  function automatic logic [3:0] thermometer_length(input logic [11:1] below);
    logic [3:0] length;
    length[3] = below[8];
    length[2] = below[4] & ~below[8];
    length[1] = (below[2] & ~below[4]) | (below[6] & ~below[8]) | below[10];
    length[0] = (below[1] & ~below[2]) | (below[3] & ~below[4]) | (below[5] & ~below[6])
              | (below[7] & ~below[8]) | (below[9] & ~below[10]) | below[11];
    return length;
  endfunction

  logic [11:1] below0;
  logic [11:1] below1;

  always_comb begin
    for (int l = 1; l <= 11; l++) begin
      below0[l] = (9'(rank0) < rank_limit[l]);
      below1[l] = (9'(rank1) < rank_limit[l]);
    end
    rank_length0 = thermometer_length(below0);
    rank_length1 = thermometer_length(below1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_valid <= 1'b0;
    end else begin
      length_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    length_pair <= final_pair;
    length0     <= leaf0 ? rank_length0 : 4'd0;
    length1     <= leaf1 ? rank_length1 : 4'd0;
    weight0     <= (count0 != 16'd0) ? {count0[10:0], 1'b0} : 12'(final_seen0);
    weight1     <= (count1 != 16'd0) ? {count1[10:0], 1'b0} : 12'(final_seen1);
  end

  // Code-table words of the new table, one cycle behind the lengths
  logic       field_valid;
  logic [6:0] field_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= length_valid;
    end
  end

  always_ff @(posedge clk) begin
    field_pair <= length_pair;
  end

  assign ct_we    = field_valid;
  assign ct_addr  = {1'b0, field_pair};
  assign ct_wdata = {2'b00, field1, field0};

endmodule
