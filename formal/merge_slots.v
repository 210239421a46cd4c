// Run merge slot writes

module merge_slots #(
  parameter RUNS = 16
) (
  input               rst_n,
  input               start,
  input  [RUNS*6-1:0] run_length,
  input               read_hold,
  input  [31:0]       read_data,
  input               leaf_pop
);

  wire        clk;
  wire        read_cs;
  wire [7:0]  read_addr;
  wire        leaf_valid;
  wire [10:0] leaf_weight;
  wire [7:0]  leaf_symbol;

  merge_env #(.RUNS(RUNS)) env (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .run_length (run_length),
    .read_hold  (read_hold),
    .read_data  (read_data),
    .leaf_pop   (leaf_pop),
    .leaf_valid (leaf_valid)
  );

  // Check the slots through the bind in merge_slot_check.sv
  henc_merge merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (start),
    .run_length  (run_length),
    .read_hold   (read_hold),
    .read_cs     (read_cs),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .leaf_valid  (leaf_valid),
    .leaf_weight (leaf_weight),
    .leaf_symbol (leaf_symbol),
    .leaf_pop    (leaf_pop)
  );

endmodule
