// Two-way merge node

module henc_merge_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,

  input  logic        a_valid,
  input  logic [19:0] a_key,
  output logic        a_pop,
  input  logic        b_valid,
  input  logic [19:0] b_key,
  output logic        b_pop,

  output logic        out_valid,
  output logic [19:0] out_key,
  input  logic        out_pop
);

  logic [19:0] entry [2];
  logic [1:0]  count;
  logic        finished;
  logic        fire;
  logic        take_a;
  logic        both_end;
  logic [19:0] push_key;

  // Take the smaller head while the output has room
  assign fire     = !finished && (count != 2'd2) && a_valid && b_valid;
  assign take_a   = (a_key <= b_key);
  assign both_end = a_key[19] && b_key[19];
  assign push_key = take_a ? a_key : b_key;
  assign a_pop    = fire && !both_end && take_a;
  assign b_pop    = fire && !both_end && !take_a;

  assign out_valid = (count != 2'd0);
  assign out_key   = entry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= 2'd0;
      finished <= 1'b0;
    end else if (start) begin
      count    <= 2'd0;
      finished <= 1'b0;
    end else begin
      count <= count + 2'(fire) - 2'(out_pop);
      if (fire && both_end) begin
        finished <= 1'b1;
      end
    end
  end

  // Output entries on gated clocks: the head takes the second entry or a
  // new key, the second entry only a new key
  logic        head_clk;
  logic        second_clk;
  logic [19:0] head_entry;
  logic [19:0] second_entry;

  henc_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (out_pop || (fire && (count == 2'd0))),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  henc_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (fire && (count == 2'd1) && !out_pop),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= (count == 2'd2) ? second_entry : push_key;
  end

  always_ff @(posedge second_clk) begin
    second_entry <= push_key;
  end

  assign entry[0] = head_entry;
  assign entry[1] = second_entry;

endmodule
