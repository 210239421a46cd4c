// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 9;
  localparam int ClkChains = 8;
  localparam int MaxCycles = 4096;
  localparam real PeriodNs = 50.0;
  localparam real HclkPhaseNs = 10.0;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;
  wire         lit_ready;
  wire         out_valid;
  wire         out_last;
  wire  [31:0] out_data;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  henc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .lit_valid     (1'b0),
    .lit_data      (16'h0000),
    .lit_half      (1'b0),
    .lit_end       (1'b0),
    .lit_end_next  (1'b0),
    .lit_page      (1'b0),
    .lit_ready     (lit_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_ready     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0000_0000),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [Chains];
  int extra = 256;
  int cycles [Chains];
  int compared [Chains];
  int wrong [Chains];
  int unknown [Chains];
  int filling [Chains];
  bit pattern [Chains][MaxCycles];
  bit done [Chains];

  // Take plusarg names as literals, which every simulator reads
  function automatic bit read_length(input int chain, output int value);
    case (chain)
      0: return $value$plusargs("length0=%d", value);
      1: return $value$plusargs("length1=%d", value);
      2: return $value$plusargs("length2=%d", value);
      3: return $value$plusargs("length3=%d", value);
      4: return $value$plusargs("length4=%d", value);
      5: return $value$plusargs("length5=%d", value);
      6: return $value$plusargs("length6=%d", value);
      7: return $value$plusargs("length7=%d", value);
      8: return $value$plusargs("length8=%d", value);
      default: return 1'b0;
    endcase
  endfunction

  // Read the chain lengths and draw each chain's pattern
  initial begin
    int unsigned state;
    void'($value$plusargs("extra=%d", extra));
    for (int chain = 0; chain < Chains; chain++) begin
      if (!read_length(chain, length[chain]) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $fatal(1, "missing +length%0d", chain);
      end
      cycles[chain] = length[chain] + extra;
      if (cycles[chain] > MaxCycles) $fatal(1, "chain %0d: %0d cycles exceed %0d", chain, cycles[chain], MaxCycles);
      state = 32'h1234_5677 + 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle < MaxCycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[31];
      end
      $display("chain %0d: length %0d, %0d shift cycles", chain, length[chain], cycles[chain]);
    end
  end

  // Run both clocks at the shift period
  initial forever #(PeriodNs / 2.0) clk = ~clk;
  initial begin
    #(HclkPhaseNs);
    forever #(PeriodNs / 2.0) hclk = ~hclk;
  end

  // Compare scan_out with the pattern sent length cycles earlier, then drive the next bit
  task automatic shift_edge(input int chain, input int cycle);
    if (cycle >= cycles[chain]) begin
      done[chain] = 1'b1;
      return;
    end
    if (cycle < length[chain] && $isunknown(scan_out[chain])) filling[chain]++;
    if (cycle >= length[chain]) begin
      compared[chain]++;
      if ($isunknown(scan_out[chain])) begin
        unknown[chain]++;
      end else if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
        if (wrong[chain] < 3)
          $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain],
                   pattern[chain][cycle - length[chain]]);
        wrong[chain]++;
      end
    end
    scan_in[chain] = pattern[chain][cycle];
  endtask

  int clk_cycle = 0;
  int hclk_cycle = 0;

  always @(negedge clk) begin
    for (int chain = 0; chain < ClkChains; chain++) shift_edge(chain, clk_cycle);
    clk_cycle++;
    if (clk_cycle % 500 == 0) $display("clk: %0d shift cycles", clk_cycle);
  end

  always @(negedge hclk) begin
    shift_edge(ClkChains, hclk_cycle);
    hclk_cycle++;
  end

  function automatic bit all_done();
    for (int chain = 0; chain < Chains; chain++) if (!done[chain]) return 1'b0;
    return 1'b1;
  endfunction

  // Report every chain once all have shifted
  initial begin
    int failures = 0;
    do @(posedge clk); while (!all_done());
    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d: length %0d, %0d unknown while filling, %0d bits compared, %0d wrong, %0d unknown",
               chain, length[chain], filling[chain], compared[chain], wrong[chain], unknown[chain]);
      if (wrong[chain] != 0 || unknown[chain] != 0 || compared[chain] != extra) failures++;
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, Chains);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
