// Bus reset under a held address phase

`timescale 1ns/1ps

module henc_control_held_tb;

  localparam logic [11:0] MODE_ADDR = 12'h004;
  localparam logic [11:0] CLEAR_ADDR = 12'h008;
  localparam logic [11:0] BLOCKS_ADDR = 12'h010;
  localparam logic [11:0] LITERALS_ADDR = 12'h014;
  localparam logic [11:0] STATUS_ADDR = 12'h030;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Literals counted before the first LITERALS read of a row
  localparam int COUNT_CYCLES = 100;

  // A counter takes in a beat within 3 cycles of it
  localparam int EVENT_LAG = 3;

  // hresetn falls this long before an hclk edge
  localparam real LEAD_NS = 0.05;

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
  int         hclk_edges;
  int         errors;

  // Clocks
  initial begin
    void'($value$plusargs("clk_ns=%f", CLK_NS));
    void'($value$plusargs("hclk_ns=%f", HCLK_NS));
    void'($value$plusargs("hclk_phase=%f", HCLK_PHASE_NS));
    RESET_NS = (16.0 * CLK_NS > 10.0 * HCLK_NS) ? 16.0 * CLK_NS : 10.0 * HCLK_NS;
    $display("[tb] clk %0.3f ns, hclk %0.3f ns at phase %0.3f ns, resets held at least %0.3f ns", CLK_NS,
             HCLK_NS, HCLK_PHASE_NS, RESET_NS);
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

  always @(posedge hclk) begin
    hclk_edges++;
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

  // Watch the bus side through a bus reset
  // The request toggle to the core is the one internal signal checked. It
  // changes only at a rising edge of hclk, so its value at the falling edge
  // before is the value ahead of the edge.
  bit    watching;
  string watched_row;
  logic  req_before;

  always @(negedge hclk) begin
    req_before = dut.u_slave.req;
  end

  always @(posedge hclk) begin
    bit in_reset;
    in_reset = watching && (hresetn === 1'b0);
    #(0.01);
    if (in_reset && (dut.u_slave.req !== req_before)) begin
      fail($sformatf("%s: request toggle moved from %b to %b at an hclk edge inside the bus reset", watched_row,
                     req_before, dut.u_slave.req));
    end
    if (in_reset && ((ahb_hreadyout !== 1'b1) || (ahb_hresp !== 1'b0))) begin
      fail($sformatf("%s: slave not idle inside the bus reset (hreadyout %b, hresp %b)", watched_row,
                     ahb_hreadyout, ahb_hresp));
    end
  end

  // Free the bus after a hang
  task automatic bus_reset_pulse();
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    #(RESET_NS);
    hresetn = 1'b1;
  endtask

  // One transfer at a time
  // Inputs change and HREADYOUT is sampled at the falling edge of hclk, so
  // nothing races the rising edge. The edge counts bracket the transfer.
  int phase_edge;

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output bit resp, output logic [31:0] rdata, output int start_edges, output int end_edges);
    int waits;
    @(negedge hclk);
    while (!ahb_hreadyout || !master_rst_n) begin
      @(negedge hclk);
    end
    start_edges = clk_edges;
    phase_edge = hclk_edges;
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;

    // Data phase
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = write ? wdata : 32'd0;
    waits = 0;
    while (!ahb_hreadyout) begin
      waits++;
      if (waits > 40) begin
        fail($sformatf("transfer to 0x%03h hangs, bus reset to free it", addr));
        bus_reset_pulse();
        resp = 1'b1;
        rdata = 'x;
        end_edges = clk_edges;
        return;
      end
      @(negedge hclk);
    end
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    @(posedge hclk);
    end_edges = clk_edges;
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] wdata);
    bit          resp;
    logic [31:0] rdata;
    int          start_edges;
    int          end_edges;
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
  // Every row then starts from the same handshake state, and a row that
  // breaks the handshake does not carry over into the next.
  task automatic core_reset();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    wait_core_up();
  endtask

  // Check a LITERALS read against one taken before it
  // Each read returns the count at some clk edge of its own transfer, and a
  // beat is counted within EVENT_LAG cycles, so the difference lies within
  // two literals per cycle of the span between the reads, widened by the lag.
  task automatic check_literals(input string row, input string when, input logic [31:0] earlier,
                                input int earlier_start, input int earlier_end, input logic [31:0] later,
                                input int later_start, input int later_end);
    longint low;
    longint high;
    low = longint'(earlier) + 2 * longint'(later_start - earlier_end - EVENT_LAG);
    high = longint'(earlier) + 2 * longint'(later_end - earlier_start + EVENT_LAG);
    $display("[tb] %s: LITERALS %s read %0d, expected %0d to %0d", row, when, later, low, high);
    if (later <= earlier) begin
      fail($sformatf("%s: LITERALS read %0d %s, not above the %0d read before the bus reset", row, later, when,
                     earlier));
    end
    if ((longint'(later) < low) || (longint'(later) > high)) begin
      fail($sformatf("%s: LITERALS read %0d %s, outside %0d to %0d", row, later, when, low, high));
    end
  endtask

  // One bus reset behind a MODE write with the next address phase held
  // The MODE write's address phase is taken at edge A. The master then holds
  // a CLEAR write (or a BLOCKS read) while HREADYOUT is low, and hresetn falls
  // LEAD_NS before edge A+fall_edge. A late master keeps the held phase until
  // LEAD_NS after that edge, a prompt one drops it as the reset falls.
  int    rows_kept;
  string missed[$];

  task automatic held_row(input int fall_edge, input bit late, input bit held_read, input logic [2:0] old_mode,
                          input logic [2:0] new_mode);
    string       row;
    string       master;
    string       held;
    logic [31:0] rdata;
    logic [31:0] literals_before;
    logic [31:0] literals_after;
    logic [31:0] mode_after;
    logic [2:0]  expected_mode;
    int          before_start;
    int          before_end;
    int          after_start;
    int          after_end;
    int          start_edges;
    int          end_edges;
    int          rise_edge;
    bit          reached;
    real         edge_a;
    real         fall;
    real         lead;
    real         rise;
    int          row_errors;
    master = late ? "late master" : "prompt master";
    held = held_read ? "BLOCKS read" : "CLEAR";
    row = $sformatf("A+%0d %s, %s held, data %0d", fall_edge, master, held, new_mode);
    row_errors = errors;

    // Start from a core reset with the old MODE and counting literals
    core_reset();
    write_okay(MODE_ADDR, {29'd0, old_mode});
    repeat (COUNT_CYCLES) @(posedge clk);
    read_okay(LITERALS_ADDR, literals_before, before_start, before_end);
    $display("[tb] %s: MODE %0d, LITERALS read %0d before the bus reset", row, old_mode, literals_before);

    // Put the MODE write's address phase on an idle bus
    @(negedge hclk);
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    ahb_hsel = 1'b1;
    ahb_haddr = MODE_ADDR;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    @(posedge hclk);
    edge_a = $realtime;

    // Drive the write data and hold the next address phase behind it
    @(negedge hclk);
    ahb_hwdata = {29'd0, new_mode};
    ahb_haddr = held_read ? BLOCKS_ADDR : CLEAR_ADDR;
    ahb_hwrite = !held_read;

    // Check the write still waits at every edge up to the fall
    // If HREADYOUT were high before the fall, the held phase would be taken
    // normally and the row would not show the case at all.
    reached = 1'b1;
    for (int step = 1; step <= fall_edge; step++) begin
      if (step > 1) begin
        @(negedge hclk);
      end
      if (ahb_hreadyout !== 1'b0) begin
        reached = 1'b0;
        fail($sformatf("%s: the MODE write ended at edge A+%0d, before the bus reset", row, step));
      end
    end

    // Drop hresetn alone just ahead of edge A+fall_edge
    #(HCLK_NS / 2.0 - LEAD_NS);
    hresetn = 1'b0;
    watched_row = row;
    watching = 1'b1;
    fall = $realtime;
    if (!late) begin
      ahb_hsel = 1'b0;
      ahb_htrans = IDLE;
    end
    @(posedge hclk);
    lead = $realtime - fall;
    if ((lead < LEAD_NS - 0.0005) || (lead > LEAD_NS + 0.0005)) begin
      fail($sformatf("%s: hresetn fell %0.1f ps before the edge, expected %0.1f ps", row, lead * 1000.0,
                     LEAD_NS * 1000.0));
    end
    if (late) begin
      #(LEAD_NS);
      ahb_hsel = 1'b0;
      ahb_htrans = IDLE;
    end
    $display("[tb] %s: edge A at %0.3f ns, hresetn fell at %0.3f ns (%0.0f ps before edge A+%0d), held phase dropped at %0.3f ns",
             row, edge_a, fall, lead * 1000.0, fall_edge, late ? $realtime : fall);

    // Hold the bus reset for the interface minimum, then release it midway between hclk edges
    #(RESET_NS - ($realtime - fall));
    @(negedge hclk);
    #(HCLK_NS / 4.0);
    hresetn = 1'b1;
    rise = $realtime;
    rise_edge = hclk_edges;
    watching = 1'b0;
    $display("[tb] %s: hresetn held low %0.3f ns (%0.2f hclk cycles)", row, rise - fall, (rise - fall) / HCLK_NS);

    // Read back in the first cycle after the slave leaves reset
    read_okay(LITERALS_ADDR, literals_after, after_start, after_end);
    if (phase_edge - rise_edge != 2) begin
      fail($sformatf("%s: first read's address phase started at hclk edge %0d after the rise, expected 2", row,
                     phase_edge - rise_edge));
    end
    read_okay(MODE_ADDR, mode_after, start_edges, end_edges);
    read_okay(BLOCKS_ADDR, rdata, start_edges, end_edges);

    // Check that counting went on and MODE took the value the Resets table gives
    // A write cut in the first cycle of its data phase, before edge A+1, is
    // dropped, and one cut in a later wait state takes effect.
    check_literals(row, "after the bus reset", literals_before, before_start, before_end, literals_after,
                   after_start, after_end);
    expected_mode = (fall_edge == 1) ? old_mode : new_mode;
    $display("[tb] %s: MODE read %0d, expected %0d; BLOCKS read %0d, expected 0", row, mode_after,
             expected_mode, rdata);
    if (mode_after !== {29'd0, expected_mode}) begin
      fail($sformatf("%s: MODE read %0d, expected %0d (old %0d, new %0d)", row, mode_after, expected_mode,
                     old_mode, new_mode));
    end
    if (rdata !== 32'd0) begin
      fail($sformatf("%s: BLOCKS read %0d with no block coded", row, rdata));
    end

    // Write and read once more to show the handshake still works and nothing was repeated
    write_okay(MODE_ADDR, 32'd7);
    read_okay(MODE_ADDR, mode_after, start_edges, end_edges);
    if (mode_after !== 32'd7) begin
      fail($sformatf("%s: MODE read %0d after writing 7", row, mode_after));
    end
    read_okay(LITERALS_ADDR, rdata, after_start, after_end);
    check_literals(row, "at the end of the row", literals_before, before_start, before_end, rdata, after_start,
                   after_end);

    if (reached && (errors == row_errors)) begin
      rows_kept++;
      $display("[tb] %s: pass", row);
    end else begin
      missed.push_back(row);
      $display("[tb] %s: FAIL", row);
    end
  endtask

  // Sequence
  initial begin
    int         fall_edges[8] = '{1, 2, 2, 2, 2, 3, 4, 2};
    bit         lates[8] = '{1, 1, 1, 1, 0, 1, 1, 1};
    bit         held_reads[8] = '{0, 0, 0, 0, 0, 0, 0, 1};
    logic [2:0] old_modes[8] = '{3'd6, 3'd2, 3'd4, 3'd6, 3'd2, 3'd4, 3'd6, 3'd2};
    logic [2:0] new_modes[8] = '{3'd1, 3'd1, 3'd3, 3'd5, 3'd3, 3'd5, 3'd1, 3'd5};
    string      summary;
    errors = 0;
    rows_kept = 0;
    clk_edges = 0;
    hclk_edges = 0;
    watching = 1'b0;
    events_on = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = IDLE;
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

    foreach (fall_edges[i]) begin
      held_row(fall_edges[i], lates[i], held_reads[i], old_modes[i], new_modes[i]);
    end

    $display("[tb] %0d of %0d rows kept the counters and MODE through the bus reset", rows_kept, $size(fall_edges));
    foreach (missed[i]) begin
      $display("[tb] missed: %s", missed[i]);
    end
    if ((errors != 0) || (rows_kept != $size(fall_edges))) begin
      summary = "";
      foreach (missed[i]) begin
        summary = {summary, (i == 0) ? "" : "; ", missed[i]};
      end
      $display("BENCH FAIL (%0d errors in %0d rows: %s)", errors, missed.size(), summary);
      $fatal(1, "held bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2.0e6);
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule
