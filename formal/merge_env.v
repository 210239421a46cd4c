// Merge environment

module merge_env #(
  parameter RUNS = 16
) (
  output reg              clk,
  input                   rst_n,
  input                   start,
  input  [RUNS*6-1:0]     run_length,
  input                   read_hold,
  input  [31:0]           read_data,
  input                   leaf_pop,
  input                   leaf_valid
);

  // Toggle the core clock every solver step
  reg running;

  initial begin
    clk     = 1'b0;
    running = 1'b0;
  end

  always @($global_clock) begin
    clk     <= !clk;
    running <= 1'b1;
  end

  // Start in reset
  initial assume (!rst_n);

  // Hold the inputs between rising edges, as the core clock's registers
  // that drive them do, except around a reset, which comes at any time
  always @($global_clock) begin
    if (running && !clk && rst_n && $past(rst_n)) begin
      assume ($stable(start));
      assume ($stable(run_length));
      assume ($stable(read_hold));
      assume ($stable(read_data));
      assume ($stable(leaf_pop));
    end
  end

  // Change the run lengths only with a start, since the presort writes
  // them in the load pass, which never overlaps a tree build
  always @($global_clock) begin
    if (running && rst_n && $past(rst_n) && !start) begin
      assume ($stable(run_length));
    end
  end

  // Pop only a valid leaf, since the tree takes a leaf only while
  // leaf_valid is asserted
  always @* begin
    if (leaf_pop) begin
      assume (leaf_valid);
    end
  end

endmodule
