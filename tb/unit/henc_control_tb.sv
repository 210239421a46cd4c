// Control block unit testbench

`timescale 1ns/1ps

module henc_control_tb;

  localparam logic [31:0] ID_VALUE = 32'h4845_4E43;
  `include "tb/henc_revision.svh"
  localparam logic [31:0] REVISION_VALUE = `HENC_REVISION_VALUE;

  // Clock periods, from plusargs
  real CLK_NS = 12.5;
  real HCLK_NS = 20.0;

  // Hold each reset for the interface minimum, 16 clk and 10 hclk cycles.
  real RESET_NS;

  // A core reset is seen in hclk after at most two hclk edges, so an OKAY
  // ends no later than the third edge and a waiting transfer ends its ERROR
  // by the fifth. The release is seen between one clk and one hclk edge and
  // three of each after rst_n rises.
  real SEEN_NS;
  real ERROR_END_NS;
  real EARLY_UP_NS;
  real RELEASE_NS;

  // The interface allows 12 hclk cycles for a core register at the
  // functional clocks. At other clock ratios the bound is taken from seven
  // clk cycles (release of the core end and the handshake) and six hclk
  // cycles.
  int MAX_WAITS;
  int MAX_WAITS_IN_RESET;

  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        foreign_waits;
  } xfer_t;

  // Clocks
  logic clk;
  logic hclk;
  real  hclk_phase;

  // Resets
  logic rst_n;
  logic hresetn;
  logic core_rst_n;
  logic core_hold_n;
  logic master_rst_n;
  logic test_mode;

  // Bus
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Core side
  logic [2:0] mode;
  logic [1:0] ev_literals;
  logic       ev_word;
  logic       ev_block;
  logic       ev_choice;
  logic [1:0] ev_method;
  logic       ev_page;
  bit         events_on;

  int errors;
  bit trace;
  int transfers;
  int okay_count;
  int error_count;
  int max_core_waits;
  int waiting_errors;
  int first_accesses;
  int revision_reads;
  int status_reads;
  int status_set;

  // Start the clocks at a random phase
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_ns=%f", CLK_NS));
    void'($value$plusargs("hclk_ns=%f", HCLK_NS));
    RESET_NS = (16.0 * CLK_NS > 10.0 * HCLK_NS) ? 16.0 * CLK_NS : 10.0 * HCLK_NS;
    SEEN_NS = 3.0 * HCLK_NS + 0.5;
    ERROR_END_NS = 5.0 * HCLK_NS + 0.5;
    EARLY_UP_NS = CLK_NS + HCLK_NS;
    RELEASE_NS = 3.0 * CLK_NS + 3.0 * HCLK_NS;
    if ((CLK_NS == 12.5) && (HCLK_NS == 20.0)) begin
      MAX_WAITS = 11;
    end else begin
      MAX_WAITS = int'($ceil(7.0 * CLK_NS / HCLK_NS)) + 5;
    end
    MAX_WAITS_IN_RESET = MAX_WAITS + 5;
    void'($urandom(seed));
    hclk_phase = real'($urandom_range(0, 1999)) / 100.0;
    $display("[tb] seed %0d, clk %0.2f ns, hclk %0.2f ns at phase %0.2f ns, resets %0.1f ns", seed, CLK_NS, HCLK_NS, hclk_phase, RESET_NS);
  end

  initial begin
    clk = 1'b0;
    #(0.01);
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(1.0);
    #(hclk_phase);
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  // Synchronize the resets as the chip top and the bus master do
  henc_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  henc_sync_reset u_core_hold (
    .clk       (clk),
    .pin_n     (rst_n),
    .test_mode (test_mode),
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
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .core_hold_n   (core_hold_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .mode          (mode),
    .ev_literals   (ev_literals),
    .ev_word       (ev_word),
    .ev_block      (ev_block),
    .ev_choice     (ev_choice),
    .ev_method     (ev_method),
    .ev_page       (ev_page)
  );

  task automatic fail(input string text);
    errors++;
    $display("[tb] ERROR at %0.2f ns: %s", $realtime, text);
  endtask

  // Core reset history
  real core_fall[$];
  real core_rise[$];
  bit  core_rise_test[$];

  // With the synchronizers bypassed the slave's two stages alone hold the
  // release back, which can be sooner than one clk and one hclk cycle.
  function automatic real early_up(input int index);
    if ((index < core_rise_test.size()) && core_rise_test[index] && (2.0 * HCLK_NS < EARLY_UP_NS)) begin
      return 2.0 * HCLK_NS;
    end
    return EARLY_UP_NS;
  endfunction

  function automatic bit core_reset_low_at(input real t);
    for (int i = 0; i < core_fall.size(); i++) begin
      if ((core_fall[i] <= t) && ((i >= core_rise.size()) || (core_rise[i] > t))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A core reset that ERROR may answer: it falls before the end and its
  // release may not yet be seen at the address phase.
  function automatic bit core_reset_near(input real t_addr, input real t_end);
    real rise;
    for (int i = 0; i < core_fall.size(); i++) begin
      rise = (i < core_rise.size()) ? core_rise[i] : 1.0e12;
      if ((core_fall[i] <= t_end) && (t_addr <= rise + RELEASE_NS)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A core reset that forbids OKAY: seen before the end, and not possibly
  // released by the address phase.
  function automatic bit core_reset_forbids_okay(input real t_addr, input real t_end);
    real rise;
    for (int i = 0; i < core_fall.size(); i++) begin
      rise = (i < core_rise.size()) ? core_rise[i] : 1.0e12;
      if ((core_fall[i] + SEEN_NS < t_end) && (t_addr < rise + early_up(i))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A transfer taken before the core reset was seen must end soon after it
  function automatic bit core_error_late(input real t_addr, input real t_end);
    foreach (core_fall[i]) begin
      if ((t_addr < core_fall[i] + SEEN_NS) && (core_fall[i] + ERROR_END_NS < t_end)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A transfer that starts with the core reset seen gets the bare ERROR
  function automatic bit core_down_at(input real t_addr);
    real rise;
    for (int i = 0; i < core_fall.size(); i++) begin
      rise = (i < core_rise.size()) ? core_rise[i] : 1.0e12;
      if ((core_fall[i] + SEEN_NS < t_addr) && (t_addr < rise + early_up(i))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit core_fell_between(input real t_from, input real t_to);
    foreach (core_fall[i]) begin
      if ((core_fall[i] >= t_from) && (core_fall[i] <= t_to)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Mode model
  logic [2:0] mode_model;
  bit         mode_pending;
  logic [2:0] mode_pending_value;
  bit         clear_pending;
  longint count_low[8];
  longint count_high[8];
  longint count_since_clear[8];

  always @(negedge rst_n) begin
    core_fall.push_back($realtime);
    mode_model = 3'b111;
    mode_pending = 1'b0;
    clear_pending = 1'b0;
  end

  always @(posedge rst_n) begin
    if (core_rise.size() < core_fall.size()) begin
      core_rise.push_back($realtime);
      core_rise_test.push_back(test_mode);
    end
  end

  // Check that a core reset clears the core end of the handshake
  // By the fourth clk edge after rst_n falls both toggles of the core end
  // read 0, before the bus side's clear of the request can reach them.
  always @(negedge rst_n) begin
    if (checking) begin
      repeat (4) @(posedge clk);
      #(0.01);
      if ((rst_n === 1'b0) && ((dut.u_regs.req_sync !== 1'b0) || (dut.u_regs.ack !== 1'b0))) begin
        fail($sformatf("core end of the handshake not cleared by the core reset (req_sync %b, ack %b)", dut.u_regs.req_sync, dut.u_regs.ack));
      end
    end
  end

  // Settle a write dropped by a bus reset on whatever the core shows
  // The core finishes a request launched before the reset, and the minimum
  // reset length covers its round trip, so a dropped write has taken effect
  // by the time the slave leaves reset or never will.
  always @(posedge master_rst_n) begin
    #(0.01);
    if (mode_pending) begin
      if ((mode != mode_model) && (mode != mode_pending_value)) begin
        fail($sformatf("mode %0d after a dropped write is neither %0d nor %0d", mode, mode_model, mode_pending_value));
      end
      mode_model = mode;
      mode_pending = 1'b0;
    end
    if (clear_pending) begin
      for (int i = 0; i < 8; i++) begin
        count_low[i] = 0;
      end
      clear_pending = 1'b0;
    end
  end

  // Check that the mode changes only through a write or a core reset
  bit checking;

  always @(posedge clk) begin
    if (checking && (mode !== mode_model) && !(mode_pending && (mode === mode_pending_value))) begin
      fail($sformatf("mode output %0d, expected %0d", mode, mode_model));
    end
  end

  // Drive the statistics events
  always @(negedge clk) begin
    if (events_on) begin
      ev_literals <= 2'($urandom_range(0, 2));
      ev_word <= ($urandom_range(0, 2) == 0);
      ev_block <= ($urandom_range(0, 7) == 0);
      ev_choice <= ($urandom_range(0, 5) == 0);
      ev_method <= 2'($urandom_range(0, 3));
      ev_page <= $urandom_range(0, 1) == 1;
    end else begin
      ev_literals <= 2'd0;
      ev_word <= 1'b0;
      ev_block <= 1'b0;
      ev_choice <= 1'b0;
      ev_method <= 2'($urandom_range(0, 3));
      ev_page <= $urandom_range(0, 1) == 1;
    end
  end

  // Counter model
  // Each counter is bounded below by the count since the latest point at
  // which a CLEAR may have acted, and above by the count since the earliest
  // point at which the last completed CLEAR may have acted.

  function automatic int counter_step(input int index);
    case (index)
      0: return int'(ev_block);
      1: return int'(ev_literals);
      2: return int'(ev_word);
      3: return int'(ev_choice & ev_page);
      4: return int'(ev_choice & (ev_method == 2'd0));
      5: return int'(ev_choice & (ev_method == 2'd1));
      6: return int'(ev_choice & (ev_method == 2'd2));
      default: return int'(ev_choice & (ev_method == 2'd3));
    endcase
  endfunction

  always @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!core_rst_n) begin
        count_low[i] = 0;
        count_high[i] = 0;
        count_since_clear[i] = 0;
      end else begin
        count_low[i] += counter_step(i);
        count_high[i] += counter_step(i);
        count_since_clear[i] += counter_step(i);
      end
    end
  end

  // Classify addresses
  function automatic bit legal_shape(input xfer_t x);
    return (x.size == 3'b010) && (x.addr[1:0] == 2'b00);
  endfunction

  function automatic bit mapped(input bit [11:0] addr);
    if (addr[11:6] != 6'd0) begin
      return 1'b0;
    end
    return addr[5:2] <= 4'd12;
  endfunction

  function automatic bit read_only(input bit [11:0] addr);
    return (addr[5:2] == 4'd0) || (addr[5:2] == 4'd3) || (addr[5:2] >= 4'd4);
  endfunction

  // Answers kept for the order checks
  bit          log_on;
  bit [11:0]   log_addr[$];
  bit          log_write[$];
  bit          log_resp[$];
  logic [31:0] log_data[$];

  // AHB-Lite master
  xfer_t queue[$];
  xfer_t address_item;
  bit    address_valid;
  xfer_t data_item;
  bit    data_valid;
  real   data_start;
  int    data_waits;
  int    foreign_left;
  bit    data_foreign;
  longint data_low[8];
  logic  data_core_up;

  assign ahb_hready = data_foreign ? (foreign_left == 0) : ahb_hreadyout;

  task automatic drive_address();
    if (address_valid) begin
      ahb_hsel = address_item.sel;
      ahb_haddr = address_item.addr;
      ahb_htrans = address_item.trans;
      ahb_hwrite = address_item.write;
      ahb_hsize = address_item.size;
    end else begin
      ahb_hsel = 1'($urandom_range(0, 1));
      ahb_haddr = 12'($urandom);
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'($urandom_range(0, 1));
      ahb_hsize = 3'($urandom_range(0, 7));
    end
  endtask

  // Judge a finished transfer
  task automatic finish(input xfer_t x, input real t_addr, input int waits, input bit resp, input logic [31:0] rdata,
                        input logic core_up);
    real   t_end;
    bit    core_register;
    bit    near;
    int    index;
    string name;
    t_end = $realtime;
    transfers++;
    if (resp) begin
      error_count++;
    end else begin
      okay_count++;
    end
    name = $sformatf("%s 0x%03h size %0d trans %0d sel %0d", x.write ? "write" : "read", x.addr, x.size, x.trans, x.sel);
    if (trace) begin
      $display("[tb] %0.2f to %0.2f ns: %s, %0d waits, %s, data %08h", t_addr, t_end, name, waits, resp ? "ERROR" : "OKAY", rdata);
    end
    if (log_on && x.sel && x.trans[1]) begin
      log_addr.push_back(x.addr);
      log_write.push_back(x.write);
      log_resp.push_back(resp);
      log_data.push_back(rdata);
    end
    if (!x.sel || !x.trans[1]) begin
      if (x.sel && ((waits != 0) || resp)) begin
        fail($sformatf("%s: idle or busy got %0d waits, resp %0d", name, waits, resp));
      end
      return;
    end
    if (!legal_shape(x) || !mapped(x.addr) || (x.write && read_only(x.addr))) begin
      if (!resp || (waits != 1)) begin
        fail($sformatf("%s: expected the two-cycle ERROR, got resp %0d after %0d waits", name, resp, waits));
      end
      return;
    end
    if (x.addr[5:2] == 4'd0) begin
      if (resp || (waits != 0) || (rdata !== ID_VALUE)) begin
        fail($sformatf("%s: ID gave resp %0d, %0d waits, data %08h", name, resp, waits, rdata));
      end
      return;
    end
    if (x.addr[5:2] == 4'd3) begin
      revision_reads++;
      if (resp || (waits != 0) || (rdata !== REVISION_VALUE)) begin
        fail($sformatf("%s: REVISION gave resp %0d, %0d waits, data %08h", name, resp, waits, rdata));
      end
      return;
    end

    // STATUS: the core reset as the slave's synchronizer showed it at the
    // address phase, and outside test mode also within the reset windows
    if (x.addr[5:2] == 4'd12) begin
      status_reads++;
      if (resp || (waits != 0) || (rdata !== {31'd0, ~core_up})) begin
        fail($sformatf("%s: STATUS gave resp %0d, %0d waits, data %08h with core_up %0d", name, resp, waits, rdata, core_up));
      end else begin
        status_set += int'(rdata[0]);
      end
      if (!test_mode && core_down_at(t_addr) && (rdata !== 32'd1)) begin
        fail($sformatf("%s: STATUS read %08h with the core reset seen (address phase %0.2f)", name, rdata, t_addr));
      end
      if (!test_mode && !core_reset_near(t_addr, t_end) && (rdata !== 32'd0)) begin
        fail($sformatf("%s: STATUS read %08h with the core running (address phase %0.2f)", name, rdata, t_addr));
      end
      return;
    end

    // Core registers
    core_register = 1'b1;
    near = core_reset_near(t_addr, t_end);
    if (!near && (waits > max_core_waits)) begin
      max_core_waits = waits;
    end
    if (waits > (near ? MAX_WAITS_IN_RESET : MAX_WAITS)) begin
      fail($sformatf("%s: %0d waits", name, waits));
    end
    if (resp) begin
      if (core_error_late(t_addr, t_end)) begin
        fail($sformatf("%s: ERROR came late after the core reset (address phase %0.2f)", name, t_addr));
      end
      if (core_down_at(t_addr) && (waits != 1)) begin
        fail($sformatf("%s: %0d waits before the ERROR in a core reset", name, waits));
      end
      if (core_fell_between(t_addr, t_end)) begin
        waiting_errors++;
      end
      if (!near) begin
        fail($sformatf("%s: ERROR with the core running (address phase %0.2f, %0d core resets)", name, t_addr, core_fall.size()));
      end
      if (x.write && (x.addr[5:2] == 4'd1)) begin
        mode_pending = 1'b0;
      end
      if (x.write && (x.addr[5:2] == 4'd2)) begin
        clear_pending = 1'b0;
      end
      return;
    end
    if (core_reset_forbids_okay(t_addr, t_end)) begin
      fail($sformatf("%s: OKAY although the core reset was seen (address phase %0.2f)", name, t_addr));
    end

    // Apply the write or check the read
    if (x.write) begin
      if (x.addr[5:2] == 4'd1) begin
        if (mode_pending && !core_fell_between(t_addr, t_end)) begin
          mode_model = mode_pending_value;
        end
        mode_pending = 1'b0;
      end else if ((x.addr[5:2] == 4'd2) && x.wdata[0] && !core_fell_between(t_addr, t_end)) begin
        for (int i = 0; i < 8; i++) begin
          count_low[i] = 0;
          count_high[i] = count_since_clear[i];
        end
      end
      clear_pending = 1'b0;
      return;
    end
    if (near) begin
      return;
    end
    case (x.addr[5:2])
      4'd1: begin
        if (rdata !== {29'd0, mode_model}) begin
          fail($sformatf("%s: MODE read %08h, expected %0d", name, rdata, mode_model));
        end
      end
      4'd2: begin
        if (rdata !== 32'd0) begin
          fail($sformatf("%s: CLEAR read %08h", name, rdata));
        end
      end
      default: begin
        index = int'(x.addr[5:2]) - 4;
        if ((longint'(rdata) < data_low[index]) || (longint'(rdata) > count_high[index])) begin
          fail($sformatf("%s: counter %0d read %0d outside %0d to %0d", name, index, rdata, data_low[index], count_high[index]));
        end
      end
    endcase
  endtask

  // Note the effects that an accepted address phase may have
  task automatic accept(input xfer_t x);
    for (int i = 0; i < 8; i++) begin
      data_low[i] = count_low[i];
    end
    if (!x.sel || !x.trans[1] || !legal_shape(x) || !mapped(x.addr) || !x.write) begin
      return;
    end
    if ((x.addr[5:2] == 4'd1) && !core_reset_low_at($realtime)) begin
      mode_pending = 1'b1;
      mode_pending_value = x.wdata[2:0];
    end
    if ((x.addr[5:2] == 4'd2) && x.wdata[0]) begin
      for (int i = 0; i < 8; i++) begin
        count_since_clear[i] = 0;
      end
      clear_pending = !core_reset_low_at($realtime);
    end
  endtask

  bit last_error_first;
  logic [31:0] last_rdata;

  always @(posedge hclk or negedge master_rst_n) begin
    bit ready;
    bit resp;
    logic [31:0] rdata;
    if (!master_rst_n) begin
      address_valid = 1'b0;
      data_valid = 1'b0;
      data_foreign = 1'b0;
      foreign_left = 0;
      last_error_first = 1'b0;
      last_rdata = ahb_hrdata;
      drive_address();
    end else begin
      ready = ahb_hready;
      resp = ahb_hresp;
      rdata = ahb_hrdata;

      // Check the response shape of this slave
      if (checking && last_error_first && !(ahb_hresp && ahb_hreadyout)) begin
        fail("ERROR response without its second cycle");
      end
      if (checking && ahb_hresp && ahb_hreadyout && !last_error_first) begin
        fail("second ERROR cycle without the first");
      end
      last_error_first = ahb_hresp && !ahb_hreadyout;

      // Check that the read data changes only for a read
      if (checking && (rdata !== last_rdata)) begin
        if (!(ready && data_valid && data_item.sel && data_item.trans[1] && !data_item.write && !resp)) begin
          fail($sformatf("HRDATA changed to %08h outside a read", rdata));
        end
      end
      last_rdata = rdata;

      if (ready) begin
        if (data_valid) begin
          finish(data_item, data_start, data_waits, data_foreign ? 1'b0 : resp, rdata, data_core_up);
        end
        data_item = address_item;
        data_valid = address_valid;
        data_start = $realtime;
        data_core_up = dut.core_up;
        data_waits = 0;
        data_foreign = address_valid && !address_item.sel && address_item.trans[1];
        foreign_left = data_foreign ? address_item.foreign_waits : 0;
        if (address_valid) begin
          accept(address_item);
        end
        address_valid = 1'b0;
      end else begin
        data_waits++;
        if (foreign_left > 0) begin
          foreign_left--;
        end
        if (data_waits > 40) begin
          fail("transfer hangs");
          $finish;
        end
      end
    end

    // Present the next address phase once this edge has settled
    #1;
    if (master_rst_n) begin
      if (!address_valid && (queue.size() != 0)) begin
        address_item = queue.pop_front();
        address_valid = 1'b1;
      end
      drive_address();
      if (data_valid && data_item.write) begin
        ahb_hwdata = data_item.wdata;
      end else begin
        ahb_hwdata = $urandom;
      end
    end
  end

  // Check that no control output is unknown once the resets have acted
  always @(posedge hclk) begin
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp, mode})) begin
      fail("unknown control output");
    end
  end

  // Check the outputs during a bus reset
  always @(posedge hclk) begin
    if (checking && !hresetn && !master_rst_n && (!ahb_hreadyout || ahb_hresp)) begin
      fail("HREADYOUT low or HRESP high during the bus reset");
    end
  end

  // Build transfers
  function automatic xfer_t make(input bit write, input bit [11:0] addr, input bit [31:0] wdata);
    xfer_t x;
    x.sel = 1'b1;
    x.trans = 2'b10;
    x.write = write;
    x.addr = addr;
    x.size = 3'b010;
    x.wdata = wdata;
    x.foreign_waits = 0;
    return x;
  endfunction

  task automatic push(input xfer_t x);
    queue.push_back(x);
  endtask

  task automatic write_word(input bit [11:0] addr, input bit [31:0] wdata);
    push(make(1'b1, addr, wdata));
  endtask

  task automatic read_word(input bit [11:0] addr);
    push(make(1'b0, addr, 32'd0));
  endtask

  task automatic idle_transfer(input bit [1:0] trans);
    xfer_t x;
    x = make(1'($urandom_range(0, 1)), 12'($urandom_range(0, 15) * 4), $urandom);
    x.trans = trans;
    push(x);
  endtask

  task automatic wait_done();
    while (address_valid || data_valid || (queue.size() != 0)) begin
      @(posedge hclk);
    end
    @(posedge hclk);
  endtask

  function automatic xfer_t random_transfer();
    xfer_t x;
    int pick;
    pick = $urandom_range(0, 19);
    x = make(1'($urandom_range(0, 1)), 12'($urandom_range(0, 12) * 4), $urandom);
    if (x.write && (x.addr[5:2] == 4'd2)) begin
      x.wdata[0] = ($urandom_range(0, 3) == 0);
    end
    if (pick == 0) begin
      x.trans = 2'($urandom_range(0, 1));
    end else if (pick == 1) begin
      x.trans = 2'b11;
    end else if (pick == 2) begin
      x.size = 3'($urandom_range(0, 7));
    end else if (pick == 3) begin
      x.addr = 12'($urandom);
    end else if (pick == 4) begin
      x.sel = 1'b0;
      x.foreign_waits = $urandom_range(0, 4);
    end
    return x;
  endfunction

  // Pulse a reset at the minimum length
  task automatic pulse_resets(input bit core, input bit bus, input real length);
    if (core) begin
      rst_n = 1'b0;
    end
    if (bus) begin
      hresetn = 1'b0;
    end
    #(length);
    if (core) begin
      rst_n = 1'b1;
    end
    if (bus) begin
      hresetn = 1'b1;
    end
  endtask

  task automatic wait_core_up();
    while (dut.core_up !== 1'b1) begin
      @(posedge hclk);
    end
  endtask

  // Reset one transfer at a chosen cycle, then access in the first cycle
  task automatic reset_in_transfer(input int kind, input int target, input int cycle, input real offset);
    bit          core;
    bit          bus;
    logic [2:0]  value;
    xfer_t       x;
    core = (kind != 1);
    bus = (kind != 0);
    value = 3'($urandom);
    case (target)
      0: x = make(1'b1, 12'h004, {29'd0, value});
      1: x = make(1'b0, 12'h010 + 12'($urandom_range(0, 7) * 4), 32'd0);
      2: x = make(1'b1, 12'h008, 32'd1);
      default: x = make(1'b0, 12'h004, 32'd0);
    endcase
    // Vary the toggle level at which the transfer crosses
    if ($urandom_range(0, 1) == 1) begin
      read_word(12'h004);
      wait_done();
    end
    @(posedge hclk);
    #2;
    push(x);
    @(posedge hclk);
    #(real'(cycle) * HCLK_NS + offset);
    pulse_resets(core, bus, RESET_NS);

    // Queue the first access while the master is still in reset
    value = 3'($urandom);
    if (bus) begin
      if (core) begin
        read_word(12'h000);
        read_word(12'h004);
      end else begin
        write_word(12'h004, {29'd0, value});
      end
      while (master_rst_n !== 1'b1) begin
        @(posedge hclk);
      end
    end

    // Aim a write at the first cycle in which the core is seen running
    if (core) begin
      if (dut.core_up !== 1'b1) begin
        @(posedge dut.core_up);
      end
      write_word(12'h004, {29'd0, value});
    end
    read_word(12'h004);
    read_word(12'h000);
    read_word(12'h00C);
    read_word(12'h014);
    wait_done();
    first_accesses++;
    if (mode !== value) begin
      fail($sformatf("write in the first cycle after reset kind %0d lost: mode %0d, written %0d", kind, mode, value));
    end
  endtask

  // STATUS refusals: every write, every other size and every unaligned
  // address, each followed by a word read that must answer
  task automatic check_status_refusals();
    xfer_t x;
    write_word(12'h030, 32'd1);
    read_word(12'h030);
    write_word(12'h030, 32'hFFFF_FFFF);
    read_word(12'h030);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        x = make(1'b0, 12'h030, 32'd0);
        x.size = 3'(size);
        push(x);
        read_word(12'h030);
        x = make(1'b1, 12'h030, 32'd1);
        x.size = 3'(size);
        push(x);
        read_word(12'h030);
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      read_word(12'h030 + 12'(offset));
      read_word(12'h030);
      x = make(1'b0, 12'h030 + 12'(offset), 32'd0);
      x.size = (offset == 2) ? 3'd1 : 3'd0;
      push(x);
      read_word(12'h030);
      write_word(12'h030 + 12'(offset), 32'd1);
      read_word(12'h030);
    end
    wait_done();
  endtask

  // Check the answers logged around one release of the core reset
  // Every core register transfer before a STATUS read of 1 must have had
  // ERROR and every one after a read of 0 OKAY, and the reads must go from
  // 1 to 0 once.
  task automatic check_status_order(input string what, output bit crossed);
    int last_set;
    int first_clear;
    last_set = -1;
    first_clear = log_addr.size();
    for (int i = 0; i < log_addr.size(); i++) begin
      if ((log_addr[i] == 12'h030) && !log_write[i] && !log_resp[i]) begin
        if (log_data[i][0] === 1'b1) begin
          last_set = i;
        end else if (first_clear == log_addr.size()) begin
          first_clear = i;
        end
      end
    end
    crossed = (last_set >= 0) && (first_clear < log_addr.size()) && (last_set < first_clear);
    if (!crossed) begin
      fail($sformatf("%s: STATUS reads do not go from 1 to 0 once (last 1 at %0d, first 0 at %0d of %0d)", what, last_set, first_clear, log_addr.size()));
    end
    for (int i = 0; i < log_addr.size(); i++) begin
      if ((log_addr[i][5:2] == 4'd1) || (log_addr[i][5:2] == 4'd2) || ((log_addr[i][5:2] >= 4'd4) && (log_addr[i][5:2] < 4'd12))) begin
        if ((i < last_set) && !log_resp[i]) begin
          fail($sformatf("%s: transfer %0d to 0x%03h answered OKAY before a STATUS read of 1 (%0d)", what, i, log_addr[i], last_set));
        end
        if ((i > first_clear) && log_resp[i]) begin
          fail($sformatf("%s: transfer %0d to 0x%03h answered ERROR after a STATUS read of 0 (%0d)", what, i, log_addr[i], first_clear));
        end
      end
    end
  endtask

  // Hold the core in reset, read STATUS and the bus-domain registers, then
  // release it at a random phase while STATUS alternates with core register
  // reads
  task automatic status_across_release(input int rounds);
    int  held;
    int  crossed;
    bit  in_order;
    real fall;
    string what;
    held = 0;
    crossed = 0;
    for (int k = 0; k < rounds; k++) begin
      repeat ($urandom_range(5, 40)) @(posedge clk);
      #(real'($urandom_range(0, 99)) / 100.0 * HCLK_NS);
      rst_n = 1'b0;
      fall = $realtime;

      // held in reset
      repeat (4) @(posedge hclk);
      log_addr.delete();
      log_write.delete();
      log_resp.delete();
      log_data.delete();
      log_on = 1'b1;
      read_word(12'h030);
      read_word(12'h000);
      read_word(12'h030);
      read_word(12'h004);
      read_word(12'h030);
      read_word(12'h00C);
      write_word(12'h030, 32'd0);
      read_word(12'h030);
      wait_done();
      log_on = 1'b0;
      foreach (log_addr[i]) begin
        if ((log_addr[i] == 12'h030) && !log_write[i]) begin
          if (!log_resp[i] && (log_data[i] === 32'd1)) begin
            held++;
          end else begin
            fail($sformatf("STATUS in a core reset gave resp %0d data %08h", log_resp[i], log_data[i]));
          end
        end
      end

      // alternate across the release
      while ($realtime < fall + RESET_NS) begin
        @(posedge hclk);
      end
      log_addr.delete();
      log_write.delete();
      log_resp.delete();
      log_data.delete();
      log_on = 1'b1;
      for (int i = 0; i < 10; i++) begin
        read_word(12'h030);
        read_word((i % 3 == 2) ? 12'h014 : 12'h004);
      end
      #(real'($urandom_range(0, 600)) / 100.0 * HCLK_NS);
      rst_n = 1'b1;
      wait_done();
      log_on = 1'b0;
      what = "core release";
      if (test_mode) begin
        what = "core release in test mode";
      end
      check_status_order(what, in_order);
      crossed += int'(in_order);
      wait_core_up();
    end
    $display("[tb] %0d of %0d STATUS reads in a core reset gave 1, %0d of %0d releases crossed in order", held, 4 * rounds, crossed, rounds);
    if ((held != 4 * rounds) || (crossed != rounds)) begin
      fail($sformatf("%0d STATUS reads of 1 in a core reset and %0d releases crossed, expected %0d and %0d", held, crossed, 4 * rounds, rounds));
    end
  endtask

  // Pulse hresetn alone, with the core running or held in its own reset,
  // and read STATUS in the first transfer after it
  task automatic status_after_bus_reset(input int rounds);
    int    first_reads;
    string core_state;
    first_reads = 0;
    for (int k = 0; k < rounds; k++) begin
      core_state = "running";
      if (k % 2 == 1) begin
        core_state = "in reset";
      end
      repeat ($urandom_range(5, 40)) @(posedge hclk);
      if (k % 2 == 1) begin
        rst_n = 1'b0;
        repeat (4) @(posedge hclk);
      end
      #(real'($urandom_range(0, 99)) / 100.0 * HCLK_NS);
      pulse_resets(1'b0, 1'b1, RESET_NS);
      log_addr.delete();
      log_write.delete();
      log_resp.delete();
      log_data.delete();
      log_on = 1'b1;
      read_word(12'h030);
      read_word(12'h004);
      while (master_rst_n !== 1'b1) begin
        @(posedge hclk);
      end
      wait_done();
      log_on = 1'b0;
      if (log_addr.size() != 2) begin
        fail($sformatf("%0d answers to the first two reads after a bus reset", log_addr.size()));
      end else if (!log_resp[0] && (log_data[0] === 32'(k % 2)) && (log_resp[1] == (k % 2 == 1))) begin
        first_reads++;
      end else begin
        fail($sformatf("first STATUS and MODE reads after a bus reset with the core %s: STATUS resp %0d data %08h, MODE resp %0d",
                       core_state, log_resp[0], log_data[0], log_resp[1]));
      end
      if (k % 2 == 1) begin
        rst_n = 1'b1;
        wait_core_up();
      end
    end
    $display("[tb] %0d of %0d first reads after a bus reset as expected", first_reads, rounds);
    if (first_reads != rounds) begin
      fail($sformatf("%0d of %0d first reads after a bus reset as expected", first_reads, rounds));
    end
  endtask

  // Sequence
  initial begin
    int   random_count;
    real  gap;
    errors = 0;
    transfers = 0;
    okay_count = 0;
    error_count = 0;
    max_core_waits = 0;
    waiting_errors = 0;
    first_accesses = 0;
    revision_reads = 0;
    status_reads = 0;
    status_set = 0;
    test_mode = 1'b0;
    log_on = 1'b0;
    mode_model = 3'b111;
    mode_pending = 1'b0;
    clear_pending = 1'b0;
    events_on = 1'b0;
    checking = 1'b0;
    random_count = 400;
    void'($value$plusargs("random=%d", random_count));
    trace = $test$plusargs("trace");

    // Start in both resets
    // Run a few cycles from the random start state before the resets fall,
    // so that every asynchronous reset sees an edge.
    rst_n = 1'b1;
    hresetn = 1'b1;
    ahb_hwdata = 32'd0;
    #(5.0 * HCLK_NS);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(1.0);
    checking = 1'b1;
    #(RESET_NS - 1.0);
    rst_n = 1'b1;
    #(real'($urandom_range(0, 40)));
    hresetn = 1'b1;
    wait_core_up();
    while (master_rst_n !== 1'b1) begin
      @(posedge hclk);
    end
    $display("[tb] out of reset at %0.2f ns", $realtime);

    // Read and write each register
    $display("[tb] register access");
    read_word(12'h000);
    read_word(12'h004);
    read_word(12'h008);
    read_word(12'h00C);
    for (int i = 0; i < 8; i++) begin
      read_word(12'h010 + 12'(i * 4));
    end
    read_word(12'h030);
    write_word(12'h004, 32'hFFFF_FFF2);
    read_word(12'h004);
    write_word(12'h004, 32'h0000_0005);
    read_word(12'h004);
    write_word(12'h004, 32'h0000_0000);
    read_word(12'h004);
    wait_done();

    // Count events and clear the counters
    $display("[tb] statistics");
    events_on = 1'b1;
    repeat (50) @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      read_word(12'h010 + 12'(i * 4));
    end
    write_word(12'h008, 32'h0000_0000);
    read_word(12'h014);
    write_word(12'h008, 32'h0000_0001);
    for (int i = 0; i < 8; i++) begin
      read_word(12'h010 + 12'(i * 4));
    end
    wait_done();
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    write_word(12'h008, 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++) begin
      read_word(12'h010 + 12'(i * 4));
    end
    wait_done();
    events_on = 1'b1;

    // Answer every error case
    $display("[tb] error cases");
    for (int addr = 'h034; addr < 'h1000; addr += 4) begin
      if ((addr < 'h084) || (addr % 'h100 == 'h40) || (addr >= 'hFF0)) begin
        read_word(12'(addr));
        write_word(12'(addr), $urandom);
      end
    end
    for (int bit_index = 6; bit_index < 12; bit_index++) begin
      read_word(12'(1 << bit_index));
      read_word(12'((1 << bit_index) | 4));
      write_word(12'((1 << bit_index) | 4), 32'd1);
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        xfer_t x;
        x = make(1'b0, 12'h004, 32'd0);
        x.size = 3'(size);
        push(x);
        x = make(1'b1, 12'h000, 32'd1);
        x.size = 3'(size);
        push(x);
        x = make(1'b1, 12'h004, 32'd1);
        x.size = 3'(size);
        push(x);
        x = make(1'b0, 12'h00C, 32'd0);
        x.size = 3'(size);
        push(x);
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      xfer_t x;
      read_word(12'h004 + 12'(offset));
      write_word(12'h004 + 12'(offset), 32'd3);
      read_word(12'h000 + 12'(offset));
      read_word(12'h00C + 12'(offset));
      x = make(1'b0, 12'h00C + 12'(offset), 32'd0);
      x.size = (offset == 2) ? 3'd1 : 3'd0;
      push(x);
    end
    write_word(12'h000, 32'd0);
    write_word(12'h00C, 32'd2);
    write_word(12'h00C, 32'h0001_0202);
    read_word(12'h00C);
    for (int i = 0; i < 8; i++) begin
      write_word(12'h010 + 12'(i * 4), 32'd0);
    end
    read_word(12'h004);
    wait_done();

    // STATUS refusals, each followed by a read, and STATUS back to back
    // with the other registers
    $display("[tb] STATUS with the core running");
    check_status_refusals();
    for (int i = 0; i < 12; i++) begin
      read_word(12'h030);
      read_word(12'(i * 4));
    end
    read_word(12'h030);
    write_word(12'h004, 32'd6);
    read_word(12'h030);
    write_word(12'h008, 32'd1);
    read_word(12'h030);
    read_word(12'h030);
    read_word(12'h00C);
    wait_done();

    // Idle and busy transfers around real ones
    $display("[tb] idle and busy");
    for (int i = 0; i < 20; i++) begin
      idle_transfer(2'($urandom_range(0, 1)));
      write_word(12'h004, 32'($urandom_range(0, 7)));
      idle_transfer(2'b01);
      read_word(12'h004);
      read_word(12'h000);
      idle_transfer(2'b00);
    end
    wait_done();

    // Other slaves holding HREADY low
    $display("[tb] other slaves on the bus");
    for (int i = 0; i < 20; i++) begin
      xfer_t x;
      x = make(1'($urandom_range(0, 1)), 12'h004, $urandom);
      x.sel = 1'b0;
      x.foreign_waits = $urandom_range(1, 5);
      push(x);
      write_word(12'h004, 32'($urandom_range(0, 7)));
      push(x);
      read_word(12'h004);
      push(x);
      read_word(12'h000);
    end
    wait_done();

    // Back-to-back random traffic
    $display("[tb] %0d random transfers", random_count);
    for (int i = 0; i < random_count; i++) begin
      push(random_transfer());
      if ($urandom_range(0, 9) == 0) begin
        wait_done();
      end
    end
    wait_done();

    // Access during a core reset
    $display("[tb] core register access in a core reset");
    fork
      pulse_resets(1'b1, 1'b0, 4.0 * RESET_NS);
    join_none
    repeat (6) @(posedge hclk);
    read_word(12'h000);
    read_word(12'h00C);
    read_word(12'h004);
    read_word(12'h00C);
    write_word(12'h004, 32'd2);
    read_word(12'h00C);
    write_word(12'h008, 32'd1);
    read_word(12'h014);
    read_word(12'h000);
    read_word(12'h00C);
    wait_done();
    repeat (30) @(posedge hclk);
    for (int i = 0; i < 12; i++) begin
      read_word(12'h004);
    end
    wait_done();

    // Let the core reset above end before the next section drives rst_n
    // With a slow clk the transfers can finish inside the pulse.
    while (rst_n !== 1'b1) begin
      @(posedge hclk);
    end
    wait_core_up();

    // STATUS in core resets and across their release
    $display("[tb] STATUS in and across core resets");
    status_across_release(16);

    // STATUS in the first transfer after a bus reset alone
    $display("[tb] STATUS after a bus reset alone");
    status_after_bus_reset(8);

    // Reset in each cycle of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      $display("[tb] %s reset in each cycle of a transfer", kind == 0 ? "core" : (kind == 1 ? "bus" : "both"));
      for (int target = 0; target < 4; target++) begin
        for (int cycle = 0; cycle < 14; cycle++) begin
          for (int step = 0; step < 2; step++) begin
            gap = real'($urandom_range(0, 99)) / 100.0 * HCLK_NS;
            reset_in_transfer(kind, target, cycle, gap);
          end
        end
      end
    end

    // Resets overlapping at random
    $display("[tb] overlapping resets");
    for (int i = 0; i < 40; i++) begin
      for (int j = 0; j < 6; j++) begin
        push(random_transfer());
      end
      #(real'($urandom_range(0, 2000)) / 100.0 * HCLK_NS);
      fork
        pulse_resets(1'b1, 1'b0, RESET_NS + real'($urandom_range(0, 10)) * CLK_NS);
      join_none
      #(real'($urandom_range(0, 1500)) / 100.0 * HCLK_NS);
      pulse_resets(1'b0, 1'b1, RESET_NS + real'($urandom_range(0, 10)) * HCLK_NS);
      while (rst_n !== 1'b1) begin
        @(posedge hclk);
      end
      wait_core_up();
      wait_done();
      read_word(12'h004);
      wait_done();
    end

    // STATUS with the synchronizers bypassed
    $display("[tb] STATUS in and across core resets in test mode");
    repeat (4) @(posedge hclk);
    test_mode = 1'b1;
    status_across_release(8);
    repeat (4) @(posedge clk);
    test_mode = 1'b0;
    read_word(12'h030);
    read_word(12'h004);
    wait_done();

    // Report
    $display("[tb] %0d transfers (%0d REVISION reads), %0d OKAY, %0d ERROR", transfers, revision_reads, okay_count, error_count);
    $display("[tb] %0d STATUS reads, %0d of them 1", status_reads, status_set);
    $display("[tb] %0d waiting transfers ended by a core reset, %0d writes in the first cycle after a reset", waiting_errors, first_accesses);
    $display("FIGURE max_core_waits %0d", max_core_waits);
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "control unit bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20.0e6);
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule
