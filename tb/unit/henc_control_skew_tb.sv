// Bus reset near a core clock edge

`timescale 1ns/1ps

module henc_control_skew_tb;

  localparam logic [11:0] MODE_ADDR = 12'h004;
  localparam logic [11:0] CLEAR_ADDR = 12'h008;
  localparam logic [11:0] BLOCKS_ADDR = 12'h010;
  localparam logic [11:0] LITERALS_ADDR = 12'h014;
  localparam logic [11:0] STATUS_ADDR = 12'h030;

  // Literals counted between the CLEAR write and the bus reset
  localparam int COUNT_CYCLES = 40;

  // A read may return the count of up to 3 cycles before its start
  localparam int EVENT_LAG = 3;

  real CLK_NS = 12.5;
  real HCLK_NS = 20.0;
  real HCLK_PHASE_NS = 3.0;
  real RESET_NS;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic core_rst_n;
  logic core_hold_n;
  logic master_rst_n;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [2:0] mode;
  logic [1:0] ev_literals;
  bit         events_on;
  int         clk_edges;
  int         errors;

  // Clocks
  initial begin
    void'($value$plusargs("clk_ns=%f", CLK_NS));
    void'($value$plusargs("hclk_ns=%f", HCLK_NS));
    void'($value$plusargs("hclk_phase=%f", HCLK_PHASE_NS));
    RESET_NS = (16.0 * CLK_NS > 10.0 * HCLK_NS) ? 16.0 * CLK_NS : 10.0 * HCLK_NS;
    $display("[tb] clk %0.3f ns, hclk %0.3f ns at phase %0.3f ns, resets held %0.3f ns", CLK_NS, HCLK_NS,
             HCLK_PHASE_NS, RESET_NS);
  end

  initial begin
    clk = 1'b0;
    #(0.01);
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(1.0);
    #(HCLK_PHASE_NS);
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) begin
    clk_edges++;
  end

  // Synchronize the resets as the chip top and the bus master do
  henc_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  henc_sync_reset u_core_hold (
    .clk       (clk),
    .pin_n     (rst_n),
    .test_mode (1'b0),
    .rst_n     (core_hold_n)
  );

  henc_reset_sync u_master_reset (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (1'b0),
    .rst_n     (master_rst_n)
  );

  henc_control dut (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .core_hold_n   (core_hold_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .mode          (mode),
    .ev_literals   (ev_literals),
    .ev_word       (1'b0),
    .ev_block      (1'b0),
    .ev_choice     (1'b0),
    .ev_method     (2'd0),
    .ev_page       (1'b0)
  );

  // Count two literals in every cycle
  always @(negedge clk) begin
    ev_literals <= events_on ? 2'd2 : 2'd0;
  end

  task automatic fail(input string text);
    errors++;
    $display("[tb] ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  // One transfer at a time
  // Inputs change and HREADYOUT is sampled at the falling edge of hclk, so
  // nothing races the rising edge. The edge counts bracket the transfer.
  int core_transfers;

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output bit resp, output logic [31:0] rdata, output int start_edges, output int end_edges);
    int waits;
    @(negedge hclk);
    while (!ahb_hreadyout || !master_rst_n) begin
      @(negedge hclk);
    end
    start_edges = clk_edges;
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;

    // Data phase
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'd0;
    waits = 0;
    while (!ahb_hreadyout) begin
      waits++;
      if (waits > 40) begin
        fail($sformatf("transfer to 0x%03h hangs", addr));
        $display("BENCH FAIL (hang)");
        $fatal(1, "transfer hangs");
      end
      @(negedge hclk);
    end
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    @(posedge hclk);
    end_edges = clk_edges;
    if ((addr[5:2] != 4'd0) && (addr[5:2] != 4'd3) && (addr[5:2] != 4'd12)) begin
      core_transfers++;
    end
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] wdata, output int start_edges,
                            output int end_edges);
    bit          resp;
    logic [31:0] rdata;
    transfer(1'b1, addr, wdata, resp, rdata, start_edges, end_edges);
    if (resp) begin
      fail($sformatf("write of %0d to 0x%03h got ERROR", wdata, addr));
    end
  endtask

  task automatic read_okay(input logic [11:0] addr, output logic [31:0] rdata, output int start_edges,
                           output int end_edges);
    bit resp;
    transfer(1'b0, addr, 32'd0, resp, rdata, start_edges, end_edges);
    if (resp) begin
      fail($sformatf("read of 0x%03h got ERROR", addr));
    end
  endtask

  // Poll STATUS until the core is seen running
  task automatic wait_core_up();
    bit          resp;
    logic [31:0] rdata;
    int          start_edges;
    int          end_edges;
    for (int i = 0; i < 20; i++) begin
      transfer(1'b0, STATUS_ADDR, 32'd0, resp, rdata, start_edges, end_edges);
      if (!resp && (rdata == 32'd0)) begin
        return;
      end
    end
    fail("STATUS still shows the core in reset");
  endtask

  // Pulse the core reset alone
  // Both ends of the register handshake start from 0 after it, whether or
  // not a bus reset clears them.
  task automatic core_reset();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    wait_core_up();
    core_transfers = 0;
  endtask

  // One bus reset, falling a given time before a clk rising edge
  int rows_kept;

  task automatic bus_reset_row(input int lead_ps, input logic [2:0] mode_value);
    logic [31:0] rdata;
    logic [31:0] literals;
    int          start_edges;
    int          end_edges;
    int          clear_start;
    int          clear_end;
    int          fall_edges;
    int          read_start;
    int          read_end;
    longint      fall_low;
    longint      fall_high;
    longint      low;
    longint      high;
    real         fall;
    real         lead;
    int          row_errors;
    row_errors = errors;

    core_reset();

    // Leave three core register transfers, the last a CLEAR
    // The request toggle, its synchronized copy and the acknowledge then all
    // hold 1, and the CLEAR's request fields stay in place.
    write_okay(MODE_ADDR, {29'd0, mode_value}, start_edges, end_edges);
    read_okay(BLOCKS_ADDR, rdata, start_edges, end_edges);
    write_okay(CLEAR_ADDR, 32'd1, clear_start, clear_end);
    $display("[tb] %0d ps: CLEAR ended OKAY as core register transfer %0d since the core reset", lead_ps,
             core_transfers);
    if (core_transfers % 2 != 1) begin
      fail($sformatf("%0d core register transfers before the bus reset, expected an odd number",
                     core_transfers));
    end

    // Count, then drop hresetn alone just ahead of a clk rising edge
    repeat (COUNT_CYCLES) @(posedge clk);
    #(CLK_NS - real'(lead_ps) / 1000.0);
    hresetn = 1'b0;
    fall = $realtime;
    fall_edges = clk_edges;
    @(posedge clk);
    lead = ($realtime - fall) * 1000.0;
    fall_low = 2 * longint'(fall_edges - clear_end);
    fall_high = 2 * longint'(fall_edges - clear_start);
    $display("[tb] %0d ps: hresetn fell at %0.3f ns, %0.0f ps before the clk edge, LITERALS then %0d to %0d",
             lead_ps, fall, lead, fall_low, fall_high);
    if ((lead < real'(lead_ps) - 0.5) || (lead > real'(lead_ps) + 0.5)) begin
      fail($sformatf("hresetn fell %0.1f ps before the clk edge, expected %0d ps", lead, lead_ps));
    end

    // Hold the bus reset for the interface minimum
    #(RESET_NS - lead / 1000.0);
    hresetn = 1'b1;

    // Read back in the first cycle after the master leaves reset
    read_okay(LITERALS_ADDR, literals, read_start, read_end);
    read_okay(MODE_ADDR, rdata, start_edges, end_edges);

    // Check the counting went on across the bus reset
    // The CLEAR acted at some clk edge of its own transfer and the read
    // takes the count of some edge of its transfer, less the event lag.
    low = 2 * longint'(read_start - clear_end - EVENT_LAG);
    high = 2 * longint'(read_end - clear_start + 1);
    $display("[tb] %0d ps: LITERALS read %0d, expected %0d to %0d; MODE read %0d, written %0d", lead_ps, literals,
             low, high, rdata, mode_value);
    if (longint'(literals) <= fall_high) begin
      fail($sformatf("%0d ps: LITERALS read %0d after the bus reset, not above the %0d to %0d counted before it",
                     lead_ps, literals, fall_low, fall_high));
    end
    if ((longint'(literals) < low) || (longint'(literals) > high)) begin
      fail($sformatf("%0d ps: LITERALS read %0d, outside %0d to %0d", lead_ps, literals, low, high));
    end
    if (rdata !== {29'd0, mode_value}) begin
      fail($sformatf("%0d ps: MODE read %0d after the bus reset, written %0d", lead_ps, rdata, mode_value));
    end
    if (errors == row_errors) begin
      rows_kept++;
      $display("[tb] %0d ps: counting went on", lead_ps);
    end else begin
      $display("[tb] %0d ps: FAIL", lead_ps);
    end
  endtask

  // Sequence
  initial begin
    int leads[4] = '{500, 30, 20, 10};
    logic [2:0] modes[4] = '{3'd5, 3'd3, 3'd6, 3'd2};
    errors = 0;
    rows_kept = 0;
    clk_edges = 0;
    core_transfers = 0;
    events_on = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'd0;

    // Start in both resets
    // Run a few cycles from the random start state before the resets fall,
    // so that every asynchronous reset sees an edge.
    rst_n = 1'b1;
    hresetn = 1'b1;
    #(5.0 * HCLK_NS);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    events_on = 1'b1;
    wait_core_up();
    $display("[tb] out of reset at %0.3f ns, counting literals", $realtime);

    foreach (leads[i]) begin
      bus_reset_row(leads[i], modes[i]);
    end

    $display("[tb] %0d of %0d bus resets left the counters and MODE as they were", rows_kept, $size(leads));
    if ((errors != 0) || (rows_kept != $size(leads))) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "skew bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(1.0e6);
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule
