// Bus reset at the edge that takes a core read

`timescale 1ns/1ps

module henc_control_tear_tb;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] MODE_ADDR = 12'h004;
  localparam logic [11:0] CLEAR_ADDR = 12'h008;
  localparam logic [11:0] LITERALS_ADDR = 12'h014;
  localparam logic [11:0] STATUS_ADDR = 12'h030;

  localparam logic [31:0] ID_VALUE = 32'h4845_4E43;
  localparam logic [3:0]  MODE_INDEX = 4'd1;
  localparam logic [3:0]  LITERALS_INDEX = 4'd5;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Literals counted before the first LITERALS read of a row
  localparam int COUNT_CYCLES = 100;

  // A counter takes in a beat within 3 cycles of it
  localparam int EVENT_LAG = 3;

  // The master drops the read's address phase this long after the edge
  localparam real DROP_NS = 0.05;

  real CLK_NS = 12.5;
  real HCLK_NS = 20.0;
  real HCLK_PHASE_NS = 3.0;
  real RESET_NS;
  int  toggle_delay_ps;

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

  // Count the CLEARs and MODE writes that the core applies
  // A CLEAR repeated a few cycles after the one written leaves LITERALS
  // within the bounds that the interface allows, so the bus alone cannot
  // show it. Each access is high for one clk cycle and is sampled mid-cycle.
  int clears_applied;
  int mode_writes_applied;

  always @(negedge clk) begin
    if (dut.u_regs.clear === 1'b1) begin
      clears_applied++;
    end
    if ((dut.u_regs.access === 1'b1) && (dut.u_regs.req_write === 1'b1) && (dut.u_regs.req_index === MODE_INDEX)) begin
      mode_writes_applied++;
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
  // Every row then starts from the same handshake state with MODE and the
  // counters at their reset values, and a row that breaks them does not
  // carry over into the next.
  task automatic core_reset();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    wait_core_up();
  endtask

  // Check a LITERALS read against a count known earlier
  // Each read returns the count at some clk edge of its own transfer, and a
  // beat is counted within EVENT_LAG cycles, so the difference lies within
  // two literals per cycle of the span between the two, widened by the lag.
  // A CLEAR counts as a read of 0 over its own transfer.
  task automatic check_literals(input string row, input string when, input logic [31:0] earlier,
                                input int earlier_start, input int earlier_end, input logic [31:0] later,
                                input int later_start, input int later_end);
    longint low;
    longint high;
    low = longint'(earlier) + 2 * longint'(later_start - earlier_end - EVENT_LAG);
    high = longint'(earlier) + 2 * longint'(later_end - earlier_start + EVENT_LAG);
    $display("[tb] %s: LITERALS %s read %0d, expected %0d to %0d", row, when, later, low, high);
    if (later <= earlier) begin
      fail($sformatf("%s: LITERALS read %0d %s, not above the %0d known before the bus reset", row, later, when,
                     earlier));
    end
    if ((longint'(later) < low) || (longint'(later) > high)) begin
      fail($sformatf("%s: LITERALS read %0d %s, outside %0d to %0d", row, later, when, low, high));
    end
  endtask

  // Put an address phase on the bus
  task automatic drive_address(input logic [11:0] addr, input bit write);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
  endtask

  // Wait for HREADYOUT at falling edges, at most 40 cycles
  task automatic wait_ready(input string row, input string what, output bit ready);
    int waits;
    waits = 0;
    ready = 1'b1;
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > 40) begin
        ready = 1'b0;
        fail($sformatf("%s: %s hangs", row, what));
        return;
      end
      @(negedge hclk);
    end
  endtask

  // One bus reset at the edge that takes a LITERALS read
  // The master pipelines the read behind a CLEAR write (behind_clear) or
  // behind an ID read that follows a MODE write. HREADYOUT is sampled at the
  // falling edge, so the next rising edge is the one that takes the read's
  // address phase. hresetn falls lead_ps before that edge, and the master
  // drops the read DROP_NS after it.
  int    rows_kept;
  int    torn_launches;
  string missed[$];

  task automatic tear_row(input bit behind_clear, input int lead_ps, input logic [2:0] mode_value);
    string       row;
    logic [31:0] decoy;
    logic [31:0] literals_before;
    logic [31:0] literals_after;
    logic [31:0] mode_after;
    int          before_start;
    int          before_end;
    int          clear_start;
    int          clear_end;
    int          after_start;
    int          after_end;
    int          start_edges;
    int          end_edges;
    int          rise_edge;
    int          clears_expected;
    bit          reached;
    bit          ready;
    bit          decoded;
    bit          req_before;
    bit          launched;
    bit          launch_expected;
    logic [3:0]  launch_index;
    logic        launch_write;
    logic [2:0]  launch_wdata;
    real         fall;
    real         lead;
    real         rise;
    int          row_errors;
    decoy = {29'd0, ~mode_value};
    if (behind_clear) begin
      row = $sformatf("%0d ps, LITERALS behind CLEAR", lead_ps);
    end else begin
      row = $sformatf("%0d ps, LITERALS behind ID after MODE %0d", lead_ps, mode_value);
    end
    row_errors = errors;
    reached = 1'b1;

    // Start from a core reset with a known MODE, counting literals
    core_reset();
    clears_applied = 0;
    mode_writes_applied = 0;
    if (behind_clear) begin
      write_okay(MODE_ADDR, {29'd0, mode_value});
    end
    repeat (COUNT_CYCLES) @(posedge clk);
    read_okay(LITERALS_ADDR, literals_before, before_start, before_end);
    $display("[tb] %s: LITERALS read %0d before the bus reset", row, literals_before);
    if (literals_before == 32'd0) begin
      reached = 1'b0;
      fail($sformatf("%s: no literals counted before the bus reset", row));
    end

    // Start the CLEAR or MODE write on an idle bus
    @(negedge hclk);
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    clear_start = clk_edges;
    drive_address(behind_clear ? CLEAR_ADDR : MODE_ADDR, 1'b1);

    // Pipeline the next address phase into the write's data phase
    @(negedge hclk);
    ahb_hwdata = behind_clear ? 32'd1 : {29'd0, mode_value};
    drive_address(behind_clear ? LITERALS_ADDR : ID_ADDR, 1'b0);
    wait_ready(row, behind_clear ? "CLEAR write" : "MODE write", ready);
    reached &= ready;
    if (ahb_hresp !== 1'b0) begin
      reached = 1'b0;
      fail($sformatf("%s: the write ended with ERROR", row));
    end

    // Pipeline the LITERALS read into the ID read's data phase
    // The ID read has no wait state. Its data phase carries an HWDATA that
    // no MODE write of the row uses, so a MODE write launched with it shows.
    if (!behind_clear) begin
      @(negedge hclk);
      ahb_hwdata = decoy;
      drive_address(LITERALS_ADDR, 1'b0);
      if ((ahb_hreadyout !== 1'b1) || (ahb_hresp !== 1'b0) || (ahb_hrdata !== ID_VALUE)) begin
        reached = 1'b0;
        fail($sformatf("%s: the ID read was not answered in its first data cycle (hreadyout %b, hresp %b, hrdata 0x%08h)",
                       row, ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
    end

    // Drop hresetn alone just ahead of the edge that takes the read
    #(HCLK_NS / 2.0 - real'(lead_ps) / 1000.0);
    decoded = dut.u_slave.core_read;
    req_before = dut.u_slave.req;
    hresetn = 1'b0;
    fall = $realtime;
    if (!decoded) begin
      reached = 1'b0;
      fail($sformatf("%s: the slave did not decode a core read ahead of the fall", row));
    end
    @(posedge hclk);
    lead = $realtime - fall;
    clear_end = clk_edges;
    if ((ahb_hsel !== 1'b1) || (ahb_htrans !== NONSEQ) || (ahb_haddr !== LITERALS_ADDR) || (ahb_hwrite !== 1'b0)
        || (ahb_hreadyout !== 1'b1)) begin
      reached = 1'b0;
      fail($sformatf("%s: the LITERALS address phase was not on the bus with HREADY high at the edge", row));
    end
    if ((lead < real'(lead_ps) / 1000.0 - 0.0005) || (lead > real'(lead_ps) / 1000.0 + 0.0005)) begin
      reached = 1'b0;
      fail($sformatf("%s: hresetn fell %0.1f ps before the edge, expected %0d ps", row, lead * 1000.0, lead_ps));
    end

    // See whether the late decode launched a request at that edge
    // The toggle and its fields settle within the 10 ps looked at here,
    // well before the master drops the read.
    #(0.01);
    launched = (dut.u_slave.req !== req_before);
    launch_index = dut.u_slave.req_index;
    launch_write = dut.u_slave.req_write;
    launch_wdata = dut.u_slave.req_wdata;
    #(DROP_NS - 0.01);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    if (launched) begin
      torn_launches++;
      $display("[tb] %s: request launched at the edge with index %0d, write %b, data %0d", row, launch_index,
               launch_write, launch_wdata);
      if ((launch_index !== LITERALS_INDEX) || (launch_write !== 1'b0)) begin
        fail($sformatf("%s: request launched with the fields of an earlier transfer (index %0d, write %b, data %0d)",
                       row, launch_index, launch_write, launch_wdata));
      end
    end else begin
      $display("[tb] %s: no request launched at the edge", row);
    end

    // Check the late decode acted as modelled
    // The toggle must move exactly when the decode reaches it after the edge.
    launch_expected = (lead_ps < toggle_delay_ps);
    if (launched != launch_expected) begin
      reached = 1'b0;
      fail($sformatf("%s: request toggle %s at the edge with the decode %0d ps late to it", row,
                     launched ? "moved" : "held", toggle_delay_ps));
    end

    // Hold the bus reset for the interface minimum, then release it midway between hclk edges
    #(RESET_NS - ($realtime - fall));
    @(negedge hclk);
    #(HCLK_NS / 4.0);
    hresetn = 1'b1;
    rise = $realtime;
    rise_edge = hclk_edges;
    $display("[tb] %s: hresetn fell at %0.3f ns, %0.0f ps before the edge, and was held low %0.3f ns", row, fall,
             lead * 1000.0, rise - fall);

    // Read back in the first cycle after the slave leaves reset
    read_okay(LITERALS_ADDR, literals_after, after_start, after_end);
    if (phase_edge - rise_edge != 2) begin
      fail($sformatf("%s: first read's address phase started at hclk edge %0d after the rise, expected 2", row,
                     phase_edge - rise_edge));
    end
    read_okay(MODE_ADDR, mode_after, start_edges, end_edges);

    // Check that counting went on and MODE kept the value written
    if (behind_clear) begin
      check_literals(row, "after the bus reset", 32'd0, clear_start, clear_end, literals_after, after_start,
                     after_end);
    end else begin
      check_literals(row, "after the bus reset", literals_before, before_start, before_end, literals_after,
                     after_start, after_end);
    end
    clears_expected = behind_clear ? 1 : 0;
    $display("[tb] %s: MODE read %0d, expected %0d; core applied %0d CLEAR and %0d MODE writes, expected %0d and 1",
             row, mode_after, mode_value, clears_applied, mode_writes_applied, clears_expected);
    if (mode_after !== {29'd0, mode_value}) begin
      fail($sformatf("%s: MODE read %0d, last written %0d", row, mode_after, mode_value));
    end
    if (clears_applied != clears_expected) begin
      fail($sformatf("%s: core applied %0d CLEAR for %0d written", row, clears_applied, clears_expected));
    end
    if (mode_writes_applied != 1) begin
      fail($sformatf("%s: core applied %0d MODE writes for 1 written", row, mode_writes_applied));
    end

    // Write and read once more to show the handshake still works
    write_okay(MODE_ADDR, decoy);
    read_okay(MODE_ADDR, mode_after, start_edges, end_edges);
    if (mode_after !== decoy) begin
      fail($sformatf("%s: MODE read %0d after writing %0d", row, mode_after, decoy));
    end

    if (!reached) begin
      missed.push_back({row, " (not reached)"});
      $display("[tb] %s: FAIL, the case was not reached", row);
    end else if (errors != row_errors) begin
      missed.push_back(row);
      $display("[tb] %s: FAIL", row);
    end else begin
      rows_kept++;
      $display("[tb] %s: pass", row);
    end
  endtask

  // Sequence
  initial begin
    int         leads[5] = '{100, 60, 40, 20, 5};
    logic [2:0] modes[5] = '{3'd5, 3'd6, 3'd3, 3'd1, 3'd4};
    int         rows;
    string      summary;
    errors = 0;
    rows_kept = 0;
    torn_launches = 0;
    clk_edges = 0;
    hclk_edges = 0;
    events_on = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'd0;

    // Take the decode's delay to the request toggle from the runner
    // The bench cannot see the delay in the copy, and it needs it to tell a
    // launch that the model makes from one that it should not.
    if (!$value$plusargs("toggle_delay_ps=%d", toggle_delay_ps)) begin
      $display("BENCH FAIL (no +toggle_delay_ps given)");
      $fatal(1, "no toggle delay");
    end
    $display("[tb] the read decode reaches the request toggle %0d ps late", toggle_delay_ps);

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
      tear_row(1'b1, leads[i], modes[i]);
    end
    foreach (leads[i]) begin
      tear_row(1'b0, leads[i], modes[i]);
    end
    rows = 2 * $size(leads);

    $display("[tb] %0d of %0d rows kept the counters and MODE, %0d requests launched at the torn edge", rows_kept,
             rows, torn_launches);
    foreach (missed[i]) begin
      $display("[tb] missed: %s", missed[i]);
    end
    if ((errors != 0) || (rows_kept != rows)) begin
      summary = "";
      foreach (missed[i]) begin
        summary = {summary, (i == 0) ? "" : "; ", missed[i]};
      end
      $display("BENCH FAIL (%0d errors in %0d rows: %s)", errors, missed.size(), summary);
      $fatal(1, "tear bench failed");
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
