// Four-state reset of the top

`timescale 1ns/1ps

module reset_four_state_tb;

  localparam int CoreResetCycles = 16;
  localparam int BusResetCycles = 10;
  localparam int SyncEdges = 2;

  real period_ns = 12.5;
  real hclk_ns = 20.0;
  real hclk_phase_ns = 3.3;
  int  run_cycles = 400;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        hresetn = 1'bx;
  wire         lit_ready;
  wire         out_valid;
  wire  [31:0] out_data;
  wire         out_last;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [8:0]  scan_out;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'h000),
    .scan_out      (scan_out)
  );

  // Run both clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycles=%d", run_cycles));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    #(hclk_phase_ns);
    forever #(hclk_ns / 2.0) hclk = ~hclk;
  end

  bit core_ended = 1'b0;
  bit bus_ended = 1'b0;
  int clk_checked = 0;
  int hclk_checked = 0;
  int unknowns = 0;

  // Assert both resets from the unknown start
  initial begin
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  // Release each reset after its minimum length, between edges
  initial begin
    @(negedge rst_n);
    repeat (CoreResetCycles) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    $display("%t: rst_n released after %0d clk cycles", $realtime, CoreResetCycles);
    repeat (SyncEdges) @(posedge clk);
    core_ended = 1'b1;
    $display("%t: core reset ended", $realtime);
  end

  initial begin
    @(negedge hresetn);
    repeat (BusResetCycles) @(posedge hclk);
    @(negedge hclk) hresetn = 1'b1;
    $display("%t: hresetn released after %0d hclk cycles", $realtime, BusResetCycles);
    repeat (SyncEdges) @(posedge hclk);
    bus_ended = 1'b1;
    $display("%t: bus reset ended", $realtime);
  end

  // Sample the control outputs at each falling edge once their reset has ended
  task automatic report(input string name, input logic value);
    if ($isunknown(value)) begin
      if (unknowns < 10) $display("%t: %s is %b", $realtime, name, value);
      unknowns++;
    end
  endtask

  always @(negedge clk) begin
    if (core_ended) begin
      report("lit_ready", lit_ready);
      report("out_valid", out_valid);
      report("out_last", out_last);
      clk_checked++;
    end
  end

  always @(negedge hclk) begin
    if (bus_ended) begin
      report("ahb_hreadyout", ahb_hreadyout);
      report("ahb_hresp", ahb_hresp);
      hclk_checked++;
    end
  end

  // Finish after the quiet run
  initial begin
    wait (core_ended && bus_ended);
    while (clk_checked < run_cycles) @(posedge clk);
    $display("%0d clk and %0d hclk cycles sampled, %0d unknown values", clk_checked, hclk_checked, unknowns);
    if (unknowns != 0 || hclk_checked == 0) begin
      $display("RESET FOUR-STATE FAIL");
      $error("control outputs unknown after reset");
      $finish;
    end
    $display("RESET FOUR-STATE PASS");
    $finish;
  end

endmodule
