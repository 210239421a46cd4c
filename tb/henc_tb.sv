// Encoder top-level testbench

`timescale 1ns/1ps

module henc_tb;

  import henc_tb_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  real period_ns = 12.5;
  real hclk_ns = 20.0;
  real hclk_phase_ns = 3.3;

  // Literal input
  logic        lit_valid = 1'b0;
  logic [15:0] lit_data = 16'h0;
  logic        lit_half = 1'b0;
  logic        lit_end = 1'b0;
  logic        lit_end_next = 1'b0;
  logic        lit_page = 1'b0;
  wire         lit_ready;

  // Compressed output
  wire         out_valid;
  wire  [31:0] out_data;
  wire         out_last;
  logic        out_ready = 1'b0;

  // Bus
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd0;
  logic [31:0] ahb_hwdata = 32'h0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  logic        phase_ours = 1'b0;
  logic        other_ready = 1'b1;

  // Test
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = 9'h0;
  wire  [8:0]  scan_out;

  // Bus interconnect: the data phase owner drives HREADY
  assign ahb_hready = phase_ours ? ahb_hreadyout : other_ready;

  henc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .lit_valid     (lit_valid),
    .lit_data      (lit_data),
    .lit_half      (lit_half),
    .lit_end       (lit_end),
    .lit_end_next  (lit_end_next),
    .lit_page      (lit_page),
    .lit_ready     (lit_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_ready     (out_ready),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Register map
  localparam bit [11:0] AddrId = 12'h000;
  localparam bit [11:0] AddrMode = 12'h004;
  localparam bit [11:0] AddrClear = 12'h008;
  localparam bit [11:0] AddrRevision = 12'h00C;
  localparam bit [11:0] AddrBlocks = 12'h010;
  localparam bit [11:0] AddrLiterals = 12'h014;
  localparam bit [11:0] AddrWords = 12'h018;
  localparam bit [11:0] AddrPages = 12'h01C;
  localparam bit [11:0] AddrStored = 12'h020;
  localparam bit [11:0] AddrCached = 12'h024;
  localparam bit [11:0] AddrPatched = 12'h028;
  localparam bit [11:0] AddrFull = 12'h02C;
  localparam bit [11:0] AddrStatus = 12'h030;
  localparam bit [31:0] IdValue = 32'h48454E43;
  `include "tb/henc_revision.svh"
  localparam bit [31:0] RevisionValue = `HENC_REVISION_VALUE;

  localparam int RespOkay = 0;
  localparam int RespError = 1;
  localparam int RespDropped = 2;

  localparam int HeaderLimit = 1000;
  localparam int BlockLimit = 1024;
  localparam int ReadyLimit = 300;
  localparam int WaitLimit = 12;
  localparam int Ring = 16;

  // Run state
  string test_name = "workload";
  int unsigned seed = 1;
  longint cycle = 0;
  longint hcycle = 0;
  int errors = 0;
  bit checks_on = 1'b0;
  bit monitor_on = 1'b0;
  bit junk_source = 1'b0;
  longint max_cycles = 600000;

  // Report a failure with the cycle it was seen in
  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  // End the run
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // Clock generators
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns));
    #(hclk_phase_ns);
    forever begin
      #(hclk_ns / 2.0);
      hclk = ~hclk;
    end
  end

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
  end

  // ---------------------------------------------------------------------
  // Stimulus state
  // ---------------------------------------------------------------------

  // Queued beats: bit 19 lit_end_next, 18 lit_page, 17 lit_end, 16 lit_half, 15:0 data
  bit [19:0] beat_queue [$];
  bit source_flush = 1'b0;
  int source_gap_pct = 0;
  int sink_stall_pct = 0;
  bit sink_hold = 1'b0;
  bit sink_toggle = 1'b0;

  // Case comparison
  bit [32:0] case_words [$];
  bit case_active = 1'b0;
  int case_word_index = 0;

  // ---------------------------------------------------------------------
  // Core-side monitor state
  // ---------------------------------------------------------------------
  literals_t ring_literal [Ring];
  int ring_count [Ring];
  bit ring_page [Ring];
  bit ring_announced [Ring];
  longint ring_first_cycle [Ring];
  longint ring_last_cycle [Ring];
  realtime ring_last_time [Ring];
  longint ring_header_cycle [Ring];
  realtime ring_header_time [Ring];
  bit ring_clean [Ring];

  longint blocks_opened = 0;
  longint blocks_closed = 0;
  longint blocks_out = 0;
  longint blocks_since_reset = 0;
  bit block_open = 1'b0;
  int block_beats = 0;
  bit previous_end_next = 1'b0;
  bit first_after_reset = 1'b1;
  longint previous_first_cycle = 0;

  int out_index = 0;
  bit header_offered = 1'b0;
  bit hold_pending = 1'b0;
  bit [31:0] held_data = 32'h0;
  bit held_last = 1'b0;
  bit ready_clean = 1'b1;

  bit in_reset = 1'b0;
  bit awaiting_ready = 1'b0;
  int ready_wait = 0;
  realtime core_fall_time = -1.0e9;
  realtime core_rise_time = -1.0e9;
  realtime bus_fall_time = -1.0e9;
  realtime bus_rise_time = -1.0e9;

  // Figures
  longint max_header_latency = 0;
  longint max_block_cycles = 0;
  int latency_checked = 0;
  int latency_short_checked = 0;
  int method_seen [4];
  int blocks_decoded = 0;
  bit measure_block_cycles = 1'b0;

  // Statistics since the last core reset
  longint count_literals = 0;
  longint count_words = 0;
  longint count_blocks = 0;
  longint count_headers = 0;
  longint count_pages_header = 0;
  longint count_pages_closed = 0;
  longint count_method [4];
  longint held_literals = 0;
  int clk_after_core = 0;
  int hclk_after_core = 0;
  int hclk_after_bus = 0;
  int previous_hclk_after_core = 0;
  int previous_clk_after_core = 0;
  realtime previous_hclk_time = 0.0;
  int ready_drops = 0;

  // Decoder
  henc_tb_cache mirror = new();
  henc_tb_bits received = new();
  henc_tb_bits expected_bits = new();

  // Mode belief: a set of possible MODE values, logged over time
  bit [7:0] mode_mask = 8'h80;
  realtime mode_log_time [$];
  bit [7:0] mode_log_mask [$];

  function automatic void log_mode(input bit [7:0] mask);
    mode_mask = mask;
    mode_log_time.push_back($realtime);
    mode_log_mask.push_back(mask);
  endfunction

  function automatic bit [7:0] mode_candidates(input realtime from, input realtime upto);
    bit [7:0] mask;
    mask = 8'h00;
    for (int i = 0; i < mode_log_time.size(); i++) begin
      if (mode_log_time[i] <= from) begin
        mask = mode_log_mask[i];
      end else if (mode_log_time[i] <= upto) begin
        mask |= mode_log_mask[i];
      end
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------
  // Block check
  // ---------------------------------------------------------------------
  function automatic void check_block();
    int slot;
    int unsigned samples [256];
    int unsigned weight [256];
    bit seen [256];
    table_t new_table;
    table_t coding;
    literals_t literal;
    int method;
    int entry;
    bit page;
    int literals;
    string problem;
    bit [7:0] modes;
    bit matched;
    int want_method;
    int want_entry;
    longint cost;
    string wanted;

    if (blocks_out >= blocks_closed) begin
      fail("a block's last word left before its last beat was taken");
      return;
    end
    slot = int'(blocks_out % Ring);

    // weights of the block sent
    for (int s = 0; s < 256; s++) begin
      samples[s] = 0;
      seen[s] = 0;
    end
    for (int i = 0; i < ring_count[slot]; i++) begin
      seen[ring_literal[slot][i]] = 1;
      if (i % 2 == 0) begin
        samples[ring_literal[slot][i]]++;
      end
    end
    for (int s = 0; s < 256; s++) begin
      weight[s] = samples[s] != 0 ? samples[s] : int'(seen[s]);
    end
    build_table(weight, new_table);

    // decode against the mirror
    if (ring_page[slot]) begin
      mirror.clear();
    end
    problem = decode_block(mirror, received, method, page, literals, entry, coding, literal);
    if (problem != "") begin
      fail($sformatf("block %0d does not decode: %s", blocks_out, problem));
      mirror.clear();
      return;
    end
    blocks_decoded++;
    method_seen[method]++;
    count_method[method]++;

    // header fields and literals
    if (page != ring_page[slot]) begin
      fail($sformatf("block %0d page bit: expected %0d, seen %0d", blocks_out, ring_page[slot], page));
    end
    if (literals != ring_count[slot]) begin
      fail($sformatf("block %0d literal count: expected %0d, seen %0d", blocks_out, ring_count[slot],
                     literals));
    end else begin
      for (int i = 0; i < literals; i++) begin
        if (literal[i] != ring_literal[slot][i]) begin
          fail($sformatf("block %0d literal %0d: expected %02x, seen %02x", blocks_out, i,
                         ring_literal[slot][i], literal[i]));
          break;
        end
      end
    end

    // method and table against the choice rules
    modes = mode_candidates(ring_last_time[slot], ring_header_time[slot]);
    matched = 0;
    wanted = "";
    for (int m = 0; m < 8; m++) begin
      if (modes[m]) begin
        mirror.choose(samples, seen, ring_count[slot], 3'(m), new_table, want_method, want_entry, cost);
        wanted = {wanted, $sformatf(" %s/%0d (MODE %0d)", method_name(want_method), want_entry, m)};
        if (want_method == method && (method == MethodStored || method == MethodFull
                                      || want_entry == entry)) begin
          matched = 1;
        end
      end
    end
    if (!matched) begin
      fail($sformatf("block %0d of %0d literals coded %s/%0d, expected%s", blocks_out,
                     ring_count[slot], method_name(method), entry, wanted));
    end
    if ((method == MethodPatch || method == MethodFull) && coding != new_table) begin
      for (int s = 0; s < 256; s++) begin
        if (coding[s] != new_table[s]) begin
          fail($sformatf("block %0d new table symbol %0d: expected length %0d, seen %0d", blocks_out,
                         s, new_table[s], coding[s]));
          break;
        end
      end
    end

    // exact stream of the method seen
    encode_block(mirror, literal, literals, page, method, entry, coding, expected_bits);
    if (expected_bits.words() != received.size / 32) begin
      fail($sformatf("block %0d has %0d words, expected %0d", blocks_out, received.size / 32,
                     expected_bits.words()));
    end else begin
      for (int w = 0; w < expected_bits.words(); w++) begin
        if (expected_bits.word[w] != received.word[w]) begin
          fail($sformatf("block %0d word %0d: expected %08x, seen %08x", blocks_out, w,
                         expected_bits.word[w], received.word[w]));
          break;
        end
      end
    end

    $display("block %0d: %0d literals, page %0d, %s entry %0d, %0d words, header after %0d cycles",
             blocks_out, literals, page, method_name(method), entry, received.size / 32,
             ring_header_cycle[slot] - ring_last_cycle[slot]);
    mirror.update(method, entry, coding);
  endfunction

  // ---------------------------------------------------------------------
  // Core clock: source, sink and monitor
  // ---------------------------------------------------------------------
  always @(posedge clk) begin : core_side
    int slot;
    longint latency;
    bit taken;

    taken = 0;
    clk_after_core = rst_n ? clk_after_core + 1 : 0;
    cycle <= cycle + 1;

    if (!rst_n) begin
      // check and forget everything held
      if (checks_on && lit_ready && $realtime != core_fall_time) begin
        fail("lit_ready high during rst_n");
      end
      if (checks_on && out_valid && $realtime != core_fall_time) begin
        fail("out_valid high during rst_n");
      end
      if (!in_reset) begin
        mirror.clear();
        log_mode(8'h80);
      end
      in_reset = 1;
      blocks_opened = blocks_out;
      blocks_closed = blocks_out;
      blocks_since_reset = 0;
      block_open = 0;
      block_beats = 0;
      previous_end_next = 0;
      first_after_reset = 1;
      out_index = 0;
      header_offered = 0;
      hold_pending = 0;
      ready_clean = 1;
      count_literals = 0;
      count_words = 0;
      count_blocks = 0;
      count_headers = 0;
      count_pages_header = 0;
      count_pages_closed = 0;
      held_literals = 0;
      for (int m = 0; m < 4; m++) begin
        count_method[m] = 0;
      end
      clear_reset();
    end else if (monitor_on) begin
      if (in_reset) begin
        awaiting_ready = 1;
        ready_wait = 0;
      end
      in_reset = 0;

      // unknown control outputs
      if (checks_on && $isunknown({lit_ready, out_valid})) begin
        fail("lit_ready or out_valid unknown");
      end
      if (checks_on && out_valid && $isunknown({out_last, out_data})) begin
        fail("out_data or out_last unknown while out_valid");
      end

      // histogram clear after reset
      if (awaiting_ready) begin
        if (lit_ready) begin
          awaiting_ready = 0;
        end else begin
          ready_wait++;
          if (ready_wait == ReadyLimit + 1) begin
            fail($sformatf("lit_ready still low %0d cycles after rst_n rose", ready_wait));
          end
        end
      end

      // lit_ready low in mid-block needs a full buffer
      if (!lit_ready && !awaiting_ready && block_open && !previous_end_next && block_beats != 1023
          && held_literals + 4 * (blocks_opened - blocks_out) <= 4096 - 256) begin
        ready_drops++;
        if (ready_drops <= 3) begin
          fail($sformatf("lit_ready low in the middle of a block with %0d literals held", held_literals));
        end
      end

      // beat taken
      taken = lit_valid && lit_ready;
      if (taken && beat_queue.size() == 0) begin
        fail("a beat was taken that the bench did not offer");
      end
      if (taken) begin
        if (!block_open) begin
          if (blocks_opened - blocks_out >= Ring) begin
            fail("more blocks held than the bench can track");
          end
          slot = int'(blocks_opened % Ring);
          block_open = 1;
          block_beats = 0;
          ring_count[slot] = 0;
          ring_page[slot] = lit_page || first_after_reset;
          ring_first_cycle[slot] = cycle;
          first_after_reset = 0;
          if (measure_block_cycles && blocks_since_reset >= 2
              && cycle - previous_first_cycle > max_block_cycles) begin
            max_block_cycles = cycle - previous_first_cycle;
          end
          previous_first_cycle = cycle;
          blocks_opened++;
          blocks_since_reset++;
        end
        slot = int'((blocks_opened - 1) % Ring);
        ring_literal[slot][ring_count[slot]] = lit_data[7:0];
        ring_count[slot]++;
        count_literals++;
        held_literals++;
        if (!(lit_half && lit_end)) begin
          ring_literal[slot][ring_count[slot]] = lit_data[15:8];
          ring_count[slot]++;
          count_literals++;
          held_literals++;
        end
        block_beats++;
        if (lit_end || block_beats == 1024) begin
          block_open = 0;
          ring_last_cycle[slot] = cycle;
          ring_last_time[slot] = $realtime;
          ring_announced[slot] = previous_end_next || block_beats == 1024 || blocks_since_reset == 1;
          if (ring_page[slot]) begin
            count_pages_closed++;
          end
          blocks_closed++;
        end
        previous_end_next = lit_end_next;
        if (beat_queue.size() > 0) begin
          void'(beat_queue.pop_front());
        end
      end

      // output hold while stalled
      if (hold_pending) begin
        if (!out_valid || out_data != held_data || out_last != held_last) begin
          fail($sformatf("out_* changed while stalled: expected %08x last %0d, seen valid %0d %08x last %0d",
                         held_data, held_last, out_valid, out_data, out_last));
        end
      end

      // first header word offered
      if (out_valid && out_index == 0 && !header_offered) begin
        header_offered = 1;
        if (blocks_out >= blocks_closed) begin
          fail("a word was offered before the last beat of its block was taken");
        end else begin
          slot = int'(blocks_out % Ring);
          latency = cycle - ring_last_cycle[slot];
          ring_header_cycle[slot] = cycle;
          ring_header_time[slot] = $realtime;
          ring_clean[slot] = ready_clean;
          count_headers++;
          if (ring_page[slot]) begin
            count_pages_header++;
          end
          if (ring_announced[slot] && ready_clean) begin
            latency_checked++;
            if (ring_count[slot] < 1024) begin
              latency_short_checked++;
            end
            if (latency > max_header_latency) begin
              max_header_latency = latency;
            end
            if (latency > HeaderLimit) begin
              fail($sformatf("block %0d header latency %0d, limit %0d", blocks_out, latency,
                             HeaderLimit));
            end
          end
        end
        ready_clean = out_ready;
      end else if (!out_ready) begin
        ready_clean = 0;
      end

      // word taken
      if (out_valid && out_ready) begin
        if (out_index < MaxWords) begin
          received.word[out_index] = out_data;
        end else if (out_index == MaxWords) begin
          fail("block longer than any legal block");
        end
        out_index++;
        count_words++;
        if (case_active) begin
          if (case_word_index >= case_words.size()) begin
            fail($sformatf("word %0d beyond the case's %0d words", case_word_index, case_words.size()));
          end else if ({out_last, out_data} != case_words[case_word_index]) begin
            fail($sformatf("case word %0d: expected %09x, seen %09x", case_word_index,
                           case_words[case_word_index], {out_last, out_data}));
          end
          case_word_index++;
        end
        if (out_last) begin
          received.size = (out_index < MaxWords ? out_index : MaxWords) * 32;
          check_block();
          held_literals -= ring_count[int'(blocks_out % Ring)];
          blocks_out++;
          count_blocks++;
          out_index = 0;
          header_offered = 0;
        end
      end
      hold_pending = out_valid && !out_ready;
      held_data = out_data;
      held_last = out_last;
    end

    // drive the source
    if (junk_source) begin
      scan_en <= $urandom_range(7) == 0;
      test_mode <= 1'($urandom);
      lit_valid <= 1'($urandom);
      lit_data <= 16'($urandom);
      lit_half <= 1'($urandom);
      lit_end <= 1'($urandom);
      lit_page <= 1'($urandom);
      lit_end_next <= 1'($urandom);
    end else if (lit_valid && !taken && rst_n) begin
      // keep the offered beat
    end else if (beat_queue.size() > 0 && (beat_queue.size() > 1 || source_flush)
                 && $urandom_range(99) >= source_gap_pct) begin
      lit_valid <= 1'b1;
      lit_data <= beat_queue[0][15:0];
      lit_half <= beat_queue[0][16];
      lit_end <= beat_queue[0][17];
      lit_page <= beat_queue[0][18];
      lit_end_next <= beat_queue[0][19];
    end else begin
      lit_valid <= 1'b0;
      lit_data <= 16'($urandom);
      lit_half <= 1'($urandom);
      lit_end <= 1'($urandom);
      lit_page <= 1'($urandom);
      lit_end_next <= 1'($urandom);
    end

    // drive the sink
    if (sink_hold) begin
      out_ready <= 1'b0;
    end else if (sink_toggle) begin
      out_ready <= ~out_ready;
    end else begin
      out_ready <= $urandom_range(99) >= sink_stall_pct;
    end
  end

  // ---------------------------------------------------------------------
  // Port watch for the back-pressure scenarios
  // ---------------------------------------------------------------------
  // Counts at the ports alone, apart from the monitor, from the moment a scenario sets
  // watch_on with nothing held in the encoder.
  bit watch_on = 1'b0;
  bit watch_dirty = 1'b0;
  bit watch_at_start = 1'b1;
  bit watch_offered = 1'b0;
  int watch_beats = 0;
  longint watch_end_cycle [$];
  longint watch_header_cycle [$];
  bit watch_clean [$];
  longint watch_left = 0;

  function automatic void watch_start(input bit after_reset);
    watch_dirty = !after_reset;
    watch_at_start = 1;
    watch_offered = 0;
    watch_beats = 0;
    watch_end_cycle.delete();
    watch_header_cycle.delete();
    watch_clean.delete();
    watch_left = 0;
    watch_on = 1;
  endfunction

  always @(posedge clk) begin : port_watch
    if (watch_on && rst_n) begin
      // ending beats taken
      if (lit_valid && lit_ready) begin
        watch_beats++;
        if (lit_end || watch_beats == 1024) begin
          watch_end_cycle.push_back(cycle);
          watch_beats = 0;
        end
      end

      // first header words offered, and out_ready since the one before
      if (out_valid && watch_at_start && !watch_offered) begin
        watch_offered = 1;
        watch_header_cycle.push_back(cycle);
        watch_clean.push_back(!watch_dirty);
        watch_dirty = !out_ready;
      end else if (!out_ready) begin
        watch_dirty = 1;
      end

      // words taken
      if (out_valid && out_ready) begin
        watch_at_start = out_last;
        if (out_last) begin
          watch_offered = 0;
          watch_left++;
        end
      end
    end
  end

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
  end

  always @(posedge rst_n) begin
    core_rise_time = $realtime;
  end

  always @(negedge hresetn) begin
    bus_fall_time = $realtime;
  end

  always @(posedge hresetn) begin
    bus_rise_time = $realtime;
  end

  // ---------------------------------------------------------------------
  // Bus master
  // ---------------------------------------------------------------------
  localparam int Slots = 256;
  bit        request_sel [Slots];
  bit [1:0]  request_trans [Slots];
  bit        request_write [Slots];
  bit [2:0]  request_size [Slots];
  bit [11:0] request_addr [Slots];
  bit [31:0] request_wdata [Slots];
  bit        request_done [Slots];
  int        result_resp [Slots];
  bit [31:0] result_data [Slots];
  int        result_waits [Slots];
  realtime   result_start [Slots];
  realtime   result_end [Slots];
  longint    result_low [Slots];
  longint    result_high [Slots];
  bit [7:0]  result_mode_before [Slots];
  realtime   result_address_time [Slots];
  int        result_address_hclk [Slots];
  int        result_address_clk [Slots];
  int request_tail = 0;
  int request_head = 0;

  bit address_active = 1'b0;
  int address_id = 0;
  bit data_active = 1'b0;
  bit data_ours = 1'b0;
  int data_id = 0;
  int data_waits = 0;
  bit error_first = 1'b0;
  int other_waits = 0;
  bit other_slave_waits = 1'b0;
  int bus_checked = 0;
  int bus_responses [3];
  int bus_reset_errors = 0;
  int revision_reads = 0;
  int revision_in_reset = 0;
  int status_reads = 0;
  int status_set = 0;
  int status_at_edge = 0;

  // Address pins driven by the run itself, for a phase held into a bus reset
  bit direct_address = 1'b0;

  // Core reset as the slave's synchronizer takes it
  // STATUS answers from the synchronizer's output, which shows the core
  // reset as it stood two hclk edges before the edge that takes the address
  // phase. A core reset or clk edge at the same instant as that hclk edge
  // leaves the value open.
  bit        result_core_down [Slots];
  bit        result_core_edge [Slots];
  bit        result_test_mode [Slots];
  bit        core_down_one = 1'b1;
  bit        core_down_two = 1'b1;
  realtime   hclk_time_one = 0.0;
  realtime   hclk_time_two = 0.0;
  realtime   clk_rise_ring [8];
  int        clk_rise_next = 0;

  always @(posedge clk) begin
    clk_rise_ring[clk_rise_next % 8] = $realtime;
    clk_rise_next++;
  end

  function automatic bit core_edge_at(input realtime edge_time);
    bit near;
    near = core_fall_time > edge_time - 0.0005 && core_fall_time < edge_time + 0.0005;
    near |= core_rise_time > edge_time - 0.0005 && core_rise_time < edge_time + 0.0005;
    for (int i = 0; i < 8; i++) begin
      near |= clk_rise_ring[i] > edge_time - 0.0005 && clk_rise_ring[i] < edge_time + 0.0005;
    end
    return near;
  endfunction

  // Statistics bases after CLEAR
  longint clear_low_base [16];
  longint clear_high_base [16];

  function automatic void clear_reset();
    for (int c = 0; c < 16; c++) begin
      clear_low_base[c] = 0;
      clear_high_base[c] = 0;
    end
  endfunction

  function automatic bit is_counter(input bit [11:0] addr);
    return addr >= AddrBlocks && addr <= AddrFull && addr[1:0] == 2'b00;
  endfunction

  function automatic bit is_core_register(input bit [11:0] addr);
    return addr == AddrMode || addr == AddrClear || is_counter(addr);
  endfunction

  function automatic bit is_legal(input int id);
    bit [11:0] addr;
    addr = request_addr[id];
    if (request_size[id] != 3'd2 || addr[1:0] != 2'b00) begin
      return 0;
    end
    if (addr == AddrId || addr == AddrRevision || addr == AddrStatus) begin
      return !request_write[id];
    end
    if (addr == AddrMode || addr == AddrClear) begin
      return 1;
    end
    if (is_counter(addr)) begin
      return !request_write[id];
    end
    return 0;
  endfunction

  // Counter value since reset, as a lower or an upper bound
  function automatic longint counter_now(input bit [11:0] addr, input bit upper);
    longint ended;
    ended = blocks_closed - blocks_out;
    case (addr)
      AddrBlocks: return count_blocks;
      AddrLiterals: return count_literals;
      AddrWords: return count_words;
      AddrPages: return upper ? count_pages_closed : count_pages_header;
      AddrStored: return count_method[MethodStored] + (upper ? ended : 0);
      AddrCached: return count_method[MethodCached] + (upper ? ended : 0);
      AddrPatched: return count_method[MethodPatch] + (upper ? ended : 0);
      AddrFull: return count_method[MethodFull] + (upper ? ended : 0);
      default: return 0;
    endcase
  endfunction

  function automatic int counter_index(input bit [11:0] addr);
    return int'(addr[5:2]);
  endfunction

  // Judge a finished transfer
  function automatic bit judge(input int id);
    bit [11:0] addr;
    bit must_error;
    bit must_okay;
    bit early;
    bit [31:0] value;
    bit fell;
    longint low;
    longint high;
    int index;
    string what;
    bit failed_here;

    failed_here = 0;
    addr = request_addr[id];
    what = $sformatf("%s %03x size %0d trans %0d", request_write[id] ? "write" : "read", addr,
                     request_size[id], request_trans[id]);
    if (result_start[id] - bus_rise_time < 3.0 * hclk_ns) begin
      what = {what, " first after hresetn rose"};
    end
    if (!request_sel[id]) begin
      return !failed_here;
    end
    bus_checked++;
    bus_responses[result_resp[id]]++;
    if (result_resp[id] == RespDropped) begin
      return !failed_here;
    end

    // idle and busy
    if (request_trans[id] < 2) begin
      if (result_resp[id] != RespOkay || result_waits[id] != 0) begin
        failed_here = 1;
        fail($sformatf("%s: expected zero-wait OKAY, seen resp %0d after %0d waits", what,
                       result_resp[id], result_waits[id]));
      end
      return !failed_here;
    end

    // error cases
    if (!is_legal(id)) begin
      if (result_resp[id] != RespError) begin
        failed_here = 1;
        fail($sformatf("%s: expected ERROR, seen OKAY", what));
      end else if (result_waits[id] != 1) begin
        failed_here = 1;
        fail($sformatf("%s: expected the two-cycle ERROR, seen it after %0d waits", what, result_waits[id]));
      end
      return !failed_here;
    end

    // core reset at the address phase, or just released
    // In test mode the core reset bypasses its synchronizer, so only the
    // slave's two stages hold it back.
    if (result_test_mode[id]) begin
      early = result_address_hclk[id] < 2;
    end else begin
      early = result_address_hclk[id] < 3 || result_address_clk[id] < 2;
    end

    // STATUS
    if (addr == AddrStatus) begin
      status_reads++;
      status_at_edge += int'(result_core_edge[id]);
      if (result_core_edge[id]) begin
        what = {what, " at an edge of the core reset, bit 0 either way"};
      end
      if (result_resp[id] != RespOkay || result_waits[id] != 0 || result_data[id][31:1] != 0
          || (!result_core_edge[id] && result_data[id][0] != result_core_down[id])) begin
        failed_here = 1;
        fail($sformatf("%s: expected zero-wait OKAY %08x, seen resp %0d data %08x after %0d waits", what,
                       {31'h0, result_core_down[id]}, result_resp[id], result_data[id], result_waits[id]));
      end else begin
        status_set += int'(result_data[id][0]);
      end
      return !failed_here;
    end

    // ID and REVISION
    if (addr == AddrId || addr == AddrRevision) begin
      value = addr == AddrId ? IdValue : RevisionValue;
      if (addr == AddrRevision) begin
        revision_reads++;
        revision_in_reset += int'(early);
      end
      if (early) begin
        what = {what, " in a core reset"};
      end
      if (result_resp[id] != RespOkay || result_waits[id] != 0 || result_data[id] != value) begin
        failed_here = 1;
        fail($sformatf("%s: expected zero-wait OKAY %08x, seen resp %0d data %08x after %0d waits",
                       what, value, result_resp[id], result_data[id], result_waits[id]));
      end
      return !failed_here;
    end

    // core registers around resets
    fell = core_fall_time >= result_address_time[id];
    must_error = early || (fell && core_fall_time <= result_end[id] - 4.0 * hclk_ns);
    must_okay = !early && !fell;
    if (must_error) begin
      bus_reset_errors++;
    end
    if (must_error && result_resp[id] != RespError) begin
      failed_here = 1;
      fail($sformatf("%s with the address phase %0d hclk and %0d clk edges after rst_n rose: expected ERROR, seen OKAY",
                     what, result_address_hclk[id], result_address_clk[id]));
      return !failed_here;
    end
    if (must_okay && result_resp[id] != RespOkay) begin
      failed_here = 1;
      fail($sformatf("%s with the address phase %0d hclk and %0d clk edges after rst_n rose: expected OKAY, seen ERROR",
                     what, result_address_hclk[id], result_address_clk[id]));
      return !failed_here;
    end
    if (must_okay && result_waits[id] > WaitLimit) begin
      failed_here = 1;
      fail($sformatf("%s: %0d wait states, limit %0d", what, result_waits[id], WaitLimit));
    end
    if (result_resp[id] != RespOkay || request_write[id]) begin
      return !failed_here;
    end

    // read data
    if (addr == AddrMode) begin
      if (result_data[id][31:3] != 0 || !result_mode_before[id][result_data[id][2:0]]) begin
        failed_here = 1;
        fail($sformatf("%s: seen %08x, expected one of MODE set %08b", what, result_data[id],
                       result_mode_before[id]));
      end
    end else if (addr == AddrClear) begin
      if (result_data[id] != 0) begin
        failed_here = 1;
        fail($sformatf("%s: CLEAR reads %08x, expected 0", what, result_data[id]));
      end
    end else begin
      index = counter_index(addr);
      low = result_low[id] - clear_high_base[index];
      high = result_high[id] - clear_low_base[index];
      if (low < 0) begin
        low = 0;
      end
      if (longint'(result_data[id]) < low || longint'(result_data[id]) > high) begin
        failed_here = 1;
        fail($sformatf("%s: counter reads %0d, expected %0d to %0d", what, result_data[id], low, high));
      end
    end
    return !failed_here;

  endfunction

  // Keep the register belief in step with a finished transfer
  function automatic void account(input int id);
    bit [11:0] addr;
    bit reset_during;

    addr = request_addr[id];
    if (!request_sel[id] || request_trans[id] < 2 || !is_legal(id)) begin
      return;
    end
    reset_during = core_fall_time >= result_start[id] - hclk_ns;
    if (addr == AddrMode && request_write[id]) begin
      case (result_resp[id])
        RespOkay: log_mode(reset_during ? 8'h80 : 8'(1 << request_wdata[id][2:0]));
        RespError: log_mode(reset_during ? 8'h80 : result_mode_before[id]);
        default: ;
      endcase
    end
    if (addr == AddrMode && !request_write[id] && result_resp[id] == RespOkay && !reset_during
        && result_start[id] - bus_rise_time >= 1.5 * hclk_ns) begin
      log_mode(8'(1 << result_data[id][2:0]));
    end
  endfunction

  // Snapshot at the start of a transfer
  function automatic void start_transfer(input int id);
    bit [11:0] addr;
    addr = request_addr[id];
    result_start[id] = $realtime;
    result_mode_before[id] = mode_mask;
    if (is_counter(addr)) begin
      result_low[id] = counter_now(addr, 0);
    end
    if (request_sel[id] && request_trans[id] >= 2 && addr == AddrMode && request_write[id]
        && is_legal(id)) begin
      log_mode(mode_mask | 8'(1 << request_wdata[id][2:0]));
    end
  endfunction

  // A CLEAR snapshot needs every counter, so keep them apart
  longint clear_start_value [16];

  function automatic void finish_transfer(input int id, input int resp, input bit [31:0] data,
                                          input int waits);
    result_resp[id] = resp;
    result_data[id] = data;
    result_waits[id] = waits;
    result_end[id] = $realtime;
    if (is_counter(request_addr[id])) begin
      result_high[id] = counter_now(request_addr[id], 1);
    end
    if (request_sel[id] && request_trans[id] >= 2 && request_addr[id] == AddrClear
        && request_write[id] && request_wdata[id][0] && is_legal(id)
        && core_fall_time < result_start[id] - hclk_ns) begin
      for (int c = 4; c < 12; c++) begin
        if (resp == RespOkay) begin
          clear_high_base[c] = counter_now({4'h0, 4'(c), 2'b00}, 1);
          clear_low_base[c] = clear_start_value[c];
        end else if (resp == RespDropped) begin
          // a dropped CLEAR may still land a few cycles later
          clear_high_base[c] = 64'sh7fffffff;
        end
      end
    end
    if (judge(id) || request_write[id]) begin
      account(id);
    end
    request_done[id] = 1;
  endfunction

  always @(posedge hclk) begin : bus_side
    bit ready;
    int id;

    // count edges since each reset rose
    previous_hclk_after_core = hclk_after_core;
    hclk_after_core = rst_n ? hclk_after_core + 1 : 0;
    hclk_after_bus = hresetn ? hclk_after_bus + 1 : 0;

    if (!hresetn) begin
      if (data_active) begin
        finish_transfer(data_id, RespDropped, 32'h0, data_waits);
      end
      if (address_active) begin
        result_start[address_id] = $realtime;
        finish_transfer(address_id, RespDropped, 32'h0, 0);
      end
      data_active = 0;
      address_active = 0;
      phase_ours <= 1'b0;
      other_ready <= 1'b1;
      if (!direct_address) begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
    end else begin
      ready = ahb_hready;

      // data phase
      if (data_active) begin
        if (data_ours) begin
          if (checks_on && $isunknown({ahb_hreadyout, ahb_hresp})) begin
            fail("ahb_hreadyout or ahb_hresp unknown");
          end
          if (!ahb_hreadyout) begin
            if (ahb_hresp) begin
              if (error_first) begin
                fail("ERROR response holds ahb_hreadyout low for a second cycle");
              end
              error_first = 1;
            end else if (error_first) begin
              fail("ERROR response drops ahb_hresp in its second cycle");
            end
            data_waits++;
            if (data_waits == 64) begin
              fail($sformatf("transfer to %03x hangs", request_addr[data_id]));
            end
          end else begin
            if (ahb_hresp && !error_first) begin
              fail("ERROR response without its first cycle");
            end
            if (!ahb_hresp && error_first) begin
              fail("ERROR response ends with OKAY");
            end
            finish_transfer(data_id, ahb_hresp ? RespError : RespOkay, ahb_hrdata, data_waits);
            data_active = 0;
          end
        end else if (ready) begin
          finish_transfer(data_id, RespOkay, 32'h0, data_waits);
          data_active = 0;
        end else begin
          data_waits++;
        end
      end

      // address phase
      if (ready && !direct_address) begin
        if (address_active) begin
          result_address_time[address_id] = previous_hclk_time;
          result_address_hclk[address_id] = previous_hclk_after_core;
          result_address_clk[address_id] = previous_clk_after_core;
          result_core_down[address_id] = core_down_two;
          result_core_edge[address_id] = core_edge_at(hclk_time_two);
          result_test_mode[address_id] = test_mode;
          data_active = 1;
          data_id = address_id;
          data_ours = request_sel[address_id];
          data_waits = 0;
          error_first = 0;
          ahb_hwdata <= request_wdata[address_id];
          address_active = 0;
        end else begin
          ahb_hwdata <= $urandom;
        end
        if (request_head != request_tail) begin
          id = request_head % Slots;
          request_head++;
          address_active = 1;
          address_id = id;
          ahb_hsel <= request_sel[id];
          ahb_htrans <= request_trans[id];
          ahb_hwrite <= request_write[id];
          ahb_hsize <= request_size[id];
          ahb_haddr <= request_addr[id];
          start_transfer(id);
          if (request_addr[id] == AddrClear) begin
            for (int c = 4; c < 12; c++) begin
              clear_start_value[c] = counter_now({4'h0, 4'(c), 2'b00}, 0);
            end
          end
        end else begin
          ahb_hsel <= 1'($urandom_range(3) == 0);
          ahb_htrans <= junk_source ? 2'($urandom) : 2'b00;
          ahb_hwrite <= 1'($urandom);
          ahb_hsize <= 3'($urandom);
          ahb_haddr <= 12'($urandom);
        end
      end

      // data phase owner for the next cycle
      if (data_active && !data_ours) begin
        if (other_waits == 0 && request_trans[data_id] >= 2 && other_slave_waits) begin
          other_waits = 1 + $urandom_range(3);
        end
        if (other_waits > 0) begin
          other_waits--;
        end
        other_ready <= other_waits == 0;
      end else begin
        other_waits = 0;
        other_ready <= 1'b1;
      end
      phase_ours <= data_active && data_ours;
    end
    previous_hclk_time = $realtime;
    previous_clk_after_core = clk_after_core;

    // keep the core reset of the last two edges
    core_down_two = core_down_one;
    core_down_one = test_mode ? !rst_n : !(rst_n && clk_after_core >= 2);
    hclk_time_two = hclk_time_one;
    hclk_time_one = $realtime;
  end

  // Queue a transfer and return its slot
  function automatic int bus_queue(input bit sel, input bit [1:0] trans, input bit write,
                                   input bit [2:0] size, input bit [11:0] addr,
                                   input bit [31:0] wdata);
    int id;
    id = request_tail % Slots;
    request_sel[id] = sel;
    request_trans[id] = trans;
    request_write[id] = write;
    request_size[id] = size;
    request_addr[id] = addr;
    request_wdata[id] = wdata;
    request_done[id] = 0;
    request_tail++;
    return id;
  endfunction

  task automatic bus_wait(input int id);
    int guard;
    guard = 0;
    while (!request_done[id]) begin
      @(posedge hclk);
      guard++;
      if (guard > 400) begin
        fail("bus transfer never finished");
        finish_run();
      end
    end
  endtask

  task automatic bus_idle();
    int guard;
    guard = 0;
    while (request_head != request_tail || address_active || data_active) begin
      @(posedge hclk);
      guard++;
      if (guard > 4000) begin
        fail("bus queue never drained");
        finish_run();
      end
    end
  endtask

  task automatic bus_read(input bit [11:0] addr, output bit [31:0] data, output int resp);
    int id;
    id = bus_queue(1, 2'b10, 0, 3'd2, addr, 32'($urandom));
    bus_wait(id);
    data = result_data[id];
    resp = result_resp[id];
  endtask

  task automatic bus_write(input bit [11:0] addr, input bit [31:0] data, output int resp);
    int id;
    id = bus_queue(1, 2'b10, 1, 3'd2, addr, data);
    bus_wait(id);
    resp = result_resp[id];
  endtask

  // Read and require OKAY
  task automatic read_okay(input bit [11:0] addr, output bit [31:0] data);
    int resp;
    bus_read(addr, data, resp);
    if (resp != RespOkay) begin
      fail($sformatf("read %03x: expected OKAY, seen resp %0d", addr, resp));
    end
  endtask

  task automatic write_okay(input bit [11:0] addr, input bit [31:0] data);
    int resp;
    bus_write(addr, data, resp);
    if (resp != RespOkay) begin
      fail($sformatf("write %03x: expected OKAY, seen resp %0d", addr, resp));
    end
  endtask

  task automatic expect_mode(input bit [2:0] value);
    bit [31:0] data;
    read_okay(AddrMode, data);
    if (data != {29'h0, value}) begin
      fail($sformatf("MODE reads %08x, expected %0d", data, value));
    end
  endtask

  // ---------------------------------------------------------------------
  // Literal generation
  // ---------------------------------------------------------------------
  localparam int KindRandom = 0;
  localparam int KindSkew = 1;
  localparam int KindSwap = 2;
  localparam int KindFlat = 3;
  localparam int KindDeep = 4;
  localparam int KindNeighbour = 5;
  localparam int KindSingle = 6;
  localparam int KindText = 7;
  localparam int KindPair = 8;

  int unsigned skew_weight [16][64];
  int skew_symbols [16];
  int skew_base [16];
  int skew_stride [16];
  literals_t block_buffer;

  function automatic void make_skews();
    for (int d = 0; d < 16; d++) begin
      skew_symbols[d] = 12 + (d * 7) % 40;
      skew_base[d] = (d * 37 + 5) % 256;
      skew_stride[d] = 1 + (d % 4) * 2;
      for (int i = 0; i < 64; i++) begin
        skew_weight[d][i] = 1 + (20000 >> (i < 14 ? i : 14)) / (1 + d % 3);
      end
    end
  endfunction

  function automatic byte unsigned skew_symbol(input int d, input bit swapped);
    int unsigned total;
    int unsigned pick;
    int i;
    int k;
    total = 0;
    for (i = 0; i < skew_symbols[d]; i++) begin
      total += skew_weight[d][i];
    end
    pick = $urandom_range(total - 1);
    for (i = 0; i < skew_symbols[d] - 1; i++) begin
      if (pick < skew_weight[d][i]) begin
        break;
      end
      pick -= skew_weight[d][i];
    end
    // swap the two most frequent symbols with two rare ones
    k = i;
    if (swapped && i < 2) begin
      k = skew_symbols[d] - 1 - i;
    end else if (swapped && i >= skew_symbols[d] - 2) begin
      k = skew_symbols[d] - 1 - i;
    end
    return 8'((skew_base[d] + k * skew_stride[d]) % 256);
  endfunction

  // Fill block_buffer with literals of one kind
  function automatic void make_literals(input int kind, input int parameter_value, input int literals);
    int fib [16];
    int position;
    int symbol;
    fib[0] = 1;
    fib[1] = 1;
    for (int i = 2; i < 16; i++) begin
      fib[i] = fib[i - 1] + fib[i - 2];
    end
    position = 0;
    symbol = 0;
    for (int i = 0; i < literals; i++) begin
      case (kind)
        KindRandom: block_buffer[i] = 8'($urandom);
        KindSkew: block_buffer[i] = skew_symbol(parameter_value % 16, 0);
        KindSwap: block_buffer[i] = skew_symbol(parameter_value % 16, 1);
        KindFlat: block_buffer[i] = i % 2 == 0 ? 8'(i / 2) : 8'(i * 7 + 3);
        KindDeep: begin
          if (i % 2 == 0) begin
            // low bytes follow Fibonacci counts over 14 symbols
            while (position >= fib[symbol] && symbol < 13) begin
              symbol++;
              position = 0;
            end
            block_buffer[i] = 8'(parameter_value + symbol * 3);
            position++;
          end else begin
            block_buffer[i] = 8'(128 + $urandom_range(parameter_value % 64 + 20));
          end
        end
        KindNeighbour: block_buffer[i] = i % 2 == 0 ? 8'(8'h64 + (i / 2) % 2)
                                                  : 8'(8'h64 + $urandom_range(3));
        KindSingle: block_buffer[i] = 8'(parameter_value);
        KindPair: block_buffer[i] = 8'(parameter_value + (i % 3 == 1 ? 1 : 0));
        default: block_buffer[i] = 8'(8'h61 + $urandom_range(parameter_value % 20 + 6));
      endcase
    end
    // shuffle the low bytes of deep blocks so the counts interleave
    if (kind == KindDeep) begin
      for (int i = literals / 2 - 1; i > 0; i--) begin
        int j;
        byte unsigned swap;
        j = $urandom_range(i);
        swap = block_buffer[2 * i];
        block_buffer[2 * i] = block_buffer[2 * j];
        block_buffer[2 * j] = swap;
      end
    end
  endfunction

  // Queue block_buffer as beats
  function automatic void queue_block(input int literals, input bit page, input bit announce,
                                      input bit end_flag);
    int beats;
    bit [19:0] beat;
    beats = (literals + 1) / 2;
    for (int b = 0; b < beats; b++) begin
      beat = 20'h0;
      beat[7:0] = block_buffer[2 * b];
      beat[15:8] = 2 * b + 1 < literals ? block_buffer[2 * b + 1] : 8'($urandom);
      beat[16] = 2 * b + 1 >= literals;
      beat[17] = b == beats - 1 && (end_flag || beats < 1024 || beat[16]);
      beat[18] = b == 0 ? page : 1'($urandom);
      // lit_half without lit_end is ignored
      if (!beat[17] && $urandom_range(7) == 0) begin
        beat[16] = 1'b1;
      end
      if (beat[17] && announce && beat_queue.size() > 0) begin
        beat_queue[beat_queue.size() - 1][19] = 1'b1;
      end
      beat_queue.push_back(beat);
    end
  endfunction

  function automatic void push_block(input int kind, input int parameter_value, input int literals,
                                     input bit page, input bit announce = 1, input bit end_flag = 1);
    make_literals(kind, parameter_value, literals);
    queue_block(literals, page, announce, end_flag);
  endfunction

  // Random block for background traffic
  function automatic void push_random_block(input int full_pct);
    int literals;
    int kind;
    kind = $urandom_range(7);
    if (kind == KindFlat || kind == KindDeep) begin
      literals = 2048;
    end else if ($urandom_range(99) < full_pct) begin
      literals = 2048 - $urandom_range(1);
    end else begin
      literals = 1 + $urandom_range($urandom_range(1) ? 40 : 1500);
    end
    push_block(kind, $urandom_range(15), literals, $urandom_range(9) == 0, $urandom_range(9) != 0,
               $urandom_range(1));
  endfunction

  // ---------------------------------------------------------------------
  // Sequencing helpers
  // ---------------------------------------------------------------------
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // Wait until every queued beat is taken and every block has left
  task automatic drain(input int limit = 20000);
    longint last_progress;
    source_flush = 1;
    last_progress = cycle;
    while (beat_queue.size() > 0 || block_open || blocks_out != blocks_closed) begin
      @(posedge clk);
      if ((lit_valid && lit_ready) || (out_valid && out_ready)) begin
        last_progress = cycle;
      end
      if (cycle - last_progress > limit) begin
        fail($sformatf("no progress for %0d cycles: %0d beats queued, %0d blocks ended, %0d left",
                       limit, beat_queue.size(), blocks_closed, blocks_out));
        finish_run();
      end
    end
    source_flush = 0;
  endtask

  // Assert rst_n alone for a length in ns, at any phase
  task automatic core_reset(input realtime length);
    #(0.1 + $urandom_range(100) / 10.0);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // Release a bus reset in the middle of an hclk cycle
  task automatic bus_reset(input realtime length);
    hresetn = 1'b0;
    #(length);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  realtime min_reset_ns = 200.001;

  task automatic wait_ready();
    int guard;
    guard = 0;
    while (!(lit_ready && rst_n)) begin
      @(posedge clk);
      guard++;
      if (guard > 2000) begin
        fail("lit_ready never rose");
        finish_run();
      end
    end
  endtask

  // Both resets at the start of a run
  task automatic start_resets();
    #1;
    junk_source = 1'b0;
    #(2.0 * hclk_ns);
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(5.0);
    checks_on = 1'b1;
    monitor_on = 1'b1;
    #(min_reset_ns);
    @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_ready();
  endtask

  task automatic set_mode(input bit [2:0] mode);
    write_okay(AddrMode, {29'h0, mode});
  endtask

  // Exact statistics while nothing moves
  task automatic check_statistics();
    bit [31:0] data;
    bit [11:0] addr;
    for (int c = 4; c < 12; c++) begin
      addr = {4'h0, 4'(c), 2'b00};
      read_okay(addr, data);
    end
  endtask

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------
  // Background traffic for the reset runs
  bit traffic_on = 1'b0;

  initial begin : traffic
    forever begin
      @(posedge clk);
      if (traffic_on && beat_queue.size() < 1500) begin
        push_random_block(40);
      end
    end
  end

  // Sustained full blocks with every method
  task automatic run_workload();
    measure_block_cycles = 1;
    push_block(KindSkew, 0, 2048, 1);
    push_block(KindSkew, 0, 2048, 0);
    push_block(KindSwap, 0, 2048, 0);
    push_block(KindSwap, 0, 2048, 0, 1, 0);
    push_block(KindRandom, 0, 2048, 0);
    push_block(KindFlat, 0, 2048, 0);
    for (int d = 1; d < 10; d++) begin
      push_block(KindSkew, d, 2048, 0, 1, d % 2);
    end
    push_block(KindSwap, 3, 2048, 0);
    push_block(KindSwap, 5, 2048, 0);
    push_block(KindDeep, 10, 2048, 0);
    push_block(KindDeep, 10, 2048, 0);
    push_block(KindText, 5, 2048, 0);
    push_block(KindSkew, 0, 2048, 0);
    push_block(KindSkew, 1, 2048, 1);
    push_block(KindNeighbour, 0, 2048, 0);
    push_block(KindRandom, 0, 2048, 0);
    drain();

    $display("FIGURE block_cycles %0d", max_block_cycles);
    $display("FIGURE header_latency %0d", max_header_latency);
    if (max_block_cycles > BlockLimit) begin
      fail($sformatf("block_cycles %0d, limit %0d", max_block_cycles, BlockLimit));
    end
    if (latency_checked != blocks_out) begin
      fail($sformatf("header latency held to its limit for %0d of %0d blocks", latency_checked,
                     blocks_out));
    end
    for (int m = 0; m < 4; m++) begin
      if (method_seen[m] == 0) begin
        fail($sformatf("workload coded no block as %s", method_name(m)));
      end
    end
  endtask

  // Long output stalls and short blocks behind full ones
  task automatic run_backpressure();
    bit header_race;

    // +header_race drops the hold that keeps two header ends apart (see stall_in_header)
    header_race = $test$plusargs("header_race");

    push_block(KindSkew, 2, 2048, 1);
    push_block(KindSkew, 2, 1, 0);
    push_block(KindText, 1, 2, 0);
    push_block(KindSwap, 2, 2048, 0);
    push_block(KindText, 3, 100, 0);
    push_block(KindSkew, 4, 2048, 0);
    fork
      begin
        wait (blocks_closed >= 1);
        wait_clk(800);
        sink_hold = 1;
        wait_clk(2200);
        sink_hold = 0;
      end
    join_none
    drain();

    // bursts of stall
    source_gap_pct = 10;
    for (int b = 0; b < 10; b++) begin
      push_random_block(50);
    end
    fork
      begin
        while (beat_queue.size() > 0 || blocks_out != blocks_closed) begin
          sink_hold = 1;
          wait_clk($urandom_range(600));
          sink_hold = 0;
          wait_clk($urandom_range(300));
        end
      end
    join_none
    drain();

    // ready toggling every cycle
    sink_toggle = 1;
    for (int b = 0; b < 3; b++) begin
      push_random_block(60);
    end
    drain();
    sink_toggle = 0;

    // a long header held up while later blocks run ahead, at two block positions
    for (int lead = 2; lead < 4; lead++) begin
      stall_in_header(lead, header_race);
    end

    // short blocks behind a stalled full block, then stalls of 200 and 400 cycles in full runs
    stall_behind_full();
    stall_in_full_run(200, 0);
    stall_in_full_run(400, 1);
  endtask

  // Wait until a block has had a number of words taken, or with none until its first is offered
  task automatic wait_words(input longint block, input int words);
    while (blocks_out < block || (blocks_out == block && out_index < words && !(words == 0 && header_offered))) begin
      @(posedge clk);
    end
  endtask

  // Wait until a number of blocks have ended, and give up after a limit
  task automatic wait_closed(input longint blocks, input int limit);
    int waited;
    waited = 0;
    while (blocks_closed < blocks) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("block %0d not taken %0d cycles after the output stall began (lit_ready %0d)",
                       blocks - 1, limit, lit_ready));
        finish_run();
      end
    end
  endtask

  // Stall the output inside the full header of a block behind some short ones, so that the
  // small block after it is chosen and packed before that header ends, then stall again inside
  // the small block while a third block, whose header has another length, is chosen and packed.
  // The third block must still be coded against its own header length.
  task automatic stall_in_header(input int lead, input bit race);
    longint base;
    longint long_block;

    core_reset(min_reset_ns);
    wait_ready();
    sink_hold = 0;
    sink_stall_pct = 0;
    source_gap_pct = 0;
    base = blocks_out;
    long_block = base + lead;
    for (int b = 0; b < lead; b++) begin
      push_block(KindText, b, 1 + b, 0);
    end
    push_block(KindPair, 8'h58, 300, 1);
    push_block(KindPair, 8'h58, 100, 0);
    push_block(KindPair, 8'h58, 200, 0);
    source_flush = 1;
    $display("stall in header: blocks %0d to %0d", long_block, long_block + 2);

    // hold the full header until the small block has been chosen and packed
    wait_words(long_block, 0);
    sink_hold = 1;
    wait_closed(long_block + 2, 5000);
    wait_clk(1500);
    sink_hold = 0;

    // Hold the payload after the full header for 300 cycles. Without this hold the small
    // block's header ends within 128 cycles of the full one, and the encoder stops taking beats
    // for good: a listed failure, reproduced with +header_race.
    if (!race) begin
      wait_words(long_block, 36);
      sink_hold = 1;
      wait_clk(300);
      sink_hold = 0;
    end

    // hold the small block until the third one has been chosen and packed
    wait_words(long_block + 1, 0);
    sink_hold = 1;
    wait_closed(long_block + 3, 5000);
    wait_clk(1500);
    sink_hold = 0;
    drain();
  endtask

  // Hold the output in the payload of a full block while six 64-beat blocks queue behind it.
  // Each short block has two symbols of its own, so counts that leak into another block's
  // histogram bank change that block's table or method.
  task automatic stall_behind_full();
    int blocks;
    longint base;
    longint decoded_before;
    longint released;
    int ended_in_stall;

    sink_hold = 0;
    sink_toggle = 0;
    sink_stall_pct = 0;
    source_gap_pct = 0;
    base = blocks_out;
    decoded_before = blocks_decoded;
    watch_start(0);
    push_block(KindSkew, 11, 2048, 0);
    for (int b = 0; b < 6; b++) begin
      push_block(KindPair, 8'h20 + 16 * b, 128, 0);
    end
    blocks = 7;
    source_flush = 1;

    // stall inside the full block's payload
    wait_words(base, 60);
    sink_hold = 1;
    $display("backpressure: out_ready low from word %0d of full block %0d, 6 short blocks behind it",
             out_index, base);
    wait_clk(4000);
    if (watch_left != 0) begin
      fail($sformatf("full block %0d left while out_ready was low", base));
    end
    ended_in_stall = watch_end_cycle.size();
    sink_hold = 0;
    released = cycle;
    drain();
    watch_on = 0;
    $display("backpressure: %0d blocks ended during the stall, the last left %0d cycles after it",
             ended_in_stall, cycle - released);

    // every block taken, decoded and sent
    if (watch_end_cycle.size() != blocks) begin
      fail($sformatf("short blocks behind a stall: %0d blocks ended at the input, expected %0d",
                     watch_end_cycle.size(), blocks));
    end
    if (watch_left != blocks) begin
      fail($sformatf("short blocks behind a stall: %0d blocks left, expected %0d", watch_left, blocks));
    end
    if (blocks_decoded - decoded_before != blocks) begin
      fail($sformatf("short blocks behind a stall: %0d blocks decoded, expected %0d",
                     blocks_decoded - decoded_before, blocks));
    end
  endtask

  // Stall the output in the payload of one flat block of a sustained run of full blocks, then
  // keep out_ready high. Every block whose previous header was followed by out_ready high must
  // meet the header latency limit, so the schedule has to recover by the second block after
  // the stall. A flat block fills the output queue in about 64 cycles, so the first block after
  // a stall of 400 cycles starts its header past the limit, which a stall of 200 cycles does
  // not reach.
  task automatic stall_in_full_run(input int stall_cycles, input bit past_limit);
    int blocks;
    int stalled;
    longint base;
    longint decoded_before;
    longint latency;
    longint largest;
    longint largest_block;
    longint largest_bound;
    longint largest_bound_block;
    longint period;
    int bound_after;
    string note;

    core_reset(min_reset_ns);
    wait_ready();
    sink_hold = 0;
    sink_toggle = 0;
    sink_stall_pct = 0;
    source_gap_pct = 0;
    base = blocks_out;
    decoded_before = blocks_decoded;
    blocks = 12;
    stalled = 3;
    watch_start(1);
    for (int b = 0; b < blocks; b++) begin
      push_block(b % 3 == 0 ? KindFlat : KindSkew, b, 2048, b == 0);
    end
    source_flush = 1;

    // stall halfway through one block's packing
    wait_words(base + stalled, 0);
    wait_clk(500);
    if (blocks_out != base + stalled || out_index == 0) begin
      fail($sformatf("stall in a full run: block %0d not in its payload at the stall (%0d blocks out, word %0d)",
                     base + stalled, blocks_out, out_index));
    end
    sink_hold = 1;
    $display("backpressure: out_ready low for %0d cycles from word %0d of full block %0d", stall_cycles,
             out_index, base + stalled);
    wait_clk(stall_cycles);
    sink_hold = 0;
    drain();
    watch_on = 0;

    // every block taken, decoded and sent
    if (watch_end_cycle.size() != blocks || watch_header_cycle.size() != blocks || watch_left != blocks) begin
      fail($sformatf("stall in a full run: %0d blocks ended, %0d headers offered, %0d left, expected %0d",
                     watch_end_cycle.size(), watch_header_cycle.size(), watch_left, blocks));
      return;
    end
    if (blocks_decoded - decoded_before != blocks) begin
      fail($sformatf("stall in a full run: %0d blocks decoded, expected %0d", blocks_decoded - decoded_before,
                     blocks));
    end

    // header latency of every block that the limit covers
    largest = -1;
    largest_block = -1;
    largest_bound = -1;
    largest_bound_block = -1;
    bound_after = 0;
    for (int m = 0; m < blocks; m++) begin
      latency = watch_header_cycle[m] - watch_end_cycle[m];
      if (watch_clean[m] && latency > HeaderLimit) begin
        fail($sformatf("stall in a full run: block %0d header latency %0d, limit %0d (ending beat cycle %0d, header cycle %0d)",
                       base + m, latency, HeaderLimit, watch_end_cycle[m], watch_header_cycle[m]));
      end
      if (m > stalled) begin
        note = watch_clean[m] ? "" : " (not bound, out_ready fell after the previous header)";
        $display("backpressure: header latency after the stall, block %0d: %0d cycles%s", base + m,
                 latency, note);
        if (latency > largest) begin
          largest = latency;
          largest_block = base + m;
        end
        if (watch_clean[m]) begin
          bound_after++;
          if (latency > largest_bound) begin
            largest_bound = latency;
            largest_bound_block = base + m;
          end
        end
      end
    end
    $display("backpressure: largest header latency after the %0d-cycle stall: %0d cycles (block %0d), %0d where the limit applies (block %0d)",
             stall_cycles, largest, largest_block, largest_bound, largest_bound_block);
    $display("FIGURE stall_%0d_header_latency %0d", stall_cycles, largest_bound);
    if (bound_after < 6) begin
      fail($sformatf("stall in a full run: header latency limit applied to %0d blocks after the stall, expected 6 or more",
                     bound_after));
    end

    // A stall that does not push the next header past the limit leaves the pacing rule untried.
    latency = watch_header_cycle[stalled + 1] - watch_end_cycle[stalled + 1];
    if (past_limit && latency <= HeaderLimit) begin
      fail($sformatf("stall in a full run: block %0d header latency %0d after a %0d-cycle stall, expected over %0d",
                     base + stalled + 1, latency, stall_cycles, HeaderLimit));
    end

    // block period back at 1,024 cycles by the end
    for (int m = stalled + 1; m < blocks; m++) begin
      period = watch_end_cycle[m] - watch_end_cycle[m - 1];
      $display("backpressure: block %0d ended %0d cycles after the one before", base + m, period);
      if (m >= blocks - 3 && period > BlockLimit) begin
        fail($sformatf("stall in a full run: block %0d ended %0d cycles after the one before, limit %0d",
                       base + m, period, BlockLimit));
      end
    end
  endtask

  // Short blocks after full ones, header latency of each
  task automatic run_short();
    int lengths [8] = '{1, 2, 3, 7, 64, 301, 999, 1501};
    push_block(KindSkew, 6, 2048, 1);
    for (int b = 0; b < 14; b++) begin
      if (b % 3 == 0) begin
        push_block(KindSkew, 6 + b % 2, 2048, 0);
      end
      push_block(b % 2 ? KindText : KindSkew, 6, lengths[b % 8], 0);
    end
    drain();
    if (latency_short_checked < 10) begin
      fail($sformatf("header latency checked on %0d short blocks only", latency_short_checked));
    end
  endtask

  // A page start on every block, and behind a patch block
  task automatic run_pages();
    push_block(KindSkew, 7, 2048, 1);
    push_block(KindSkew, 7, 2048, 0);
    push_block(KindSwap, 7, 2048, 0);
    push_block(KindSwap, 7, 2048, 1);
    push_block(KindSkew, 7, 2048, 1);
    for (int b = 0; b < 8; b++) begin
      push_block(b % 3 == 0 ? KindSkew : KindSwap, 8, b % 2 ? 2048 : 200 + 300 * b, 1);
    end
    drain();
  endtask

  // Odd ends, lit_half, unannounced ends and gaps
  task automatic run_odd();
    source_gap_pct = 30;
    sink_stall_pct = 10;
    push_block(KindText, 2, 1, 1);
    push_block(KindText, 2, 3, 0);
    push_block(KindSkew, 9, 2047, 0);
    push_block(KindSkew, 9, 2048, 0, 1, 0);
    push_block(KindSkew, 9, 2048, 0, 1, 1);
    push_block(KindSingle, 77, 2048, 0);
    push_block(KindSingle, 77, 1001, 0);
    push_block(KindSingle, 78, 1, 0);
    push_block(KindSingle, 78, 2, 0);
    push_block(KindNeighbour, 0, 2048, 0);
    push_block(KindNeighbour, 0, 2047, 0);
    push_block(KindDeep, 30, 2048, 0);
    push_block(KindDeep, 30, 2048, 0);
    push_block(KindSkew, 10, 2048, 0, 0);
    push_block(KindText, 4, 5, 0, 0);
    push_block(KindText, 4, 1, 0, 0);
    push_block(KindSkew, 10, 1999, 0, 0);
    push_block(KindRandom, 0, 999, 0);
    drain();
  endtask

  // Every error case on the bus
  task automatic check_errors();
    int resp;
    bit [31:0] data;
    bit [11:0] unmapped [8] = '{12'h040, 12'h038, 12'h034, 12'h03C, 12'h100, 12'h804, 12'hFFC, 12'h200};
    int id;

    for (int i = 0; i < 8; i++) begin
      bus_read(unmapped[i], data, resp);
      bus_write(unmapped[i], 32'h0, resp);
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        id = bus_queue(1, 2'b10, 0, 3'(size), AddrMode, 0);
        id = bus_queue(1, 2'b10, 1, 3'(size), AddrMode, 32'h1);
        id = bus_queue(1, 2'b10, 0, 3'(size), AddrId, 0);
        id = bus_queue(1, 2'b10, 1, 3'(size), AddrClear, 32'h1);
        id = bus_queue(1, 2'b10, 0, 3'(size), AddrRevision, 0);
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrMode + 12'(offset), 0);
      id = bus_queue(1, 2'b10, 1, 3'd2, AddrMode + 12'(offset), 32'h2);
      id = bus_queue(1, 2'b11, 1, 3'd2, AddrClear + 12'(offset), 32'h1);
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrRevision + 12'(offset), 0);
      id = bus_queue(1, 2'b10, 0, offset == 2 ? 3'd1 : 3'd0, AddrRevision + 12'(offset), 0);
    end
    for (int a = 0; a < 12; a++) begin
      id = bus_queue(1, 2'b10, 1, 3'd2, AddrMode ^ 12'(1 << a), 32'h1);
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrMode ^ 12'(1 << a), 32'h0);
    end
    id = bus_queue(1, 2'b10, 1, 3'd2, AddrId, 32'h0);
    id = bus_queue(1, 2'b10, 1, 3'd2, AddrRevision, 32'h2);
    for (int c = 4; c < 12; c++) begin
      id = bus_queue(1, 2'b10, 1, 3'd2, {4'h0, 4'(c), 2'b00}, 32'h0);
    end
    bus_idle();
  endtask

  // STATUS refusals, each followed by a read that must answer
  task automatic check_status_errors();
    bit [31:0] data;
    int resp;
    int id;
    bit [31:0] status_writes [4] = '{32'h00000001, 32'h00000000, 32'hFFFFFFFF, 32'h00000002};

    // writes leave it as it was
    $display("bus: writes to STATUS, each followed by a read expecting 00000000");
    for (int w = 0; w < 4; w++) begin
      bus_write(AddrStatus, status_writes[w], resp);
      read_okay(AddrStatus, data);
    end

    // every other size, read and write
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        id = bus_queue(1, 2'b10, 0, 3'(size), AddrStatus, 0);
        id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
        id = bus_queue(1, 2'b10, 1, 3'(size), AddrStatus, 32'h1);
        id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
      end
    end

    // every unaligned address, as a word and as a fitting byte or half-word
    for (int offset = 1; offset < 4; offset++) begin
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus + 12'(offset), 0);
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
      id = bus_queue(1, 2'b11, 0, offset == 2 ? 3'd1 : 3'd0, AddrStatus + 12'(offset), 0);
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
      id = bus_queue(1, 2'b10, 1, 3'd2, AddrStatus + 12'(offset), 32'h1);
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
    end
    bus_idle();
  endtask

  // Bus protocol, errors and statistics
  task automatic run_bus();
    bit [31:0] data;
    int resp;
    int id;
    bit [31:0] revision_writes [4] = '{32'h00000002, 32'h00010202, 32'h0, 32'hFFFFFFFF};
    int first;

    // reset values
    read_okay(AddrId, data);
    read_okay(AddrRevision, data);
    expect_mode(3'd7);
    read_okay(AddrClear, data);
    check_statistics();

    // MODE bits
    for (int m = 0; m < 8; m++) begin
      write_okay(AddrMode, {29'h1FFFFFFF, 3'(m)});
      expect_mode(3'(m));
    end
    set_mode(3'd5);

    // errors leave MODE alone
    check_errors();
    expect_mode(3'd5);

    // REVISION is read only
    $display("bus: writes to REVISION, each followed by a read expecting %08x", RevisionValue);
    for (int w = 0; w < 4; w++) begin
      bus_write(AddrRevision, revision_writes[w], resp);
      read_okay(AddrRevision, data);
      expect_mode(3'd5);
    end

    // REVISION back to back with ID and MODE
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrRevision, 0);
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrId, 0);
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrRevision, 0);
    id = bus_queue(1, 2'b10, 1, 3'd2, AddrMode, 32'h3);
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrRevision, 0);
    id = bus_queue(1, 2'b10, 1, 3'd2, AddrRevision, 32'h5);
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrMode, 0);
    bus_idle();
    expect_mode(3'd3);
    set_mode(3'd5);

    // STATUS back to back with every other register
    $display("bus: STATUS back to back with ID, REVISION, MODE, CLEAR and the counters");
    first = status_reads;
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrId, 0);
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrRevision, 0);
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrId, 0);
    id = bus_queue(1, 2'b10, 1, 3'd2, AddrMode, 32'h6);
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrMode, 0);
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
    id = bus_queue(1, 2'b10, 1, 3'd2, AddrClear, 32'h0);
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrClear, 0);
    for (int c = 4; c < 12; c++) begin
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
      id = bus_queue(1, 2'b10, 0, 3'd2, {4'h0, 4'(c), 2'b00}, 0);
    end
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
    id = bus_queue(1, 2'b10, 0, 3'd2, AddrRevision, 0);
    bus_idle();
    expect_mode(3'd6);
    check_status_errors();
    expect_mode(3'd6);
    if (status_reads - first != 43 || status_set != 0) begin
      fail($sformatf("bus: %0d STATUS reads judged with the core running, %0d of them 1, expected 43 and none",
                     status_reads - first, status_set));
    end
    set_mode(3'd5);

    // idle, busy and unselected transfers
    id = bus_queue(1, 2'b00, 1, 3'd2, AddrMode, 32'h2);
    id = bus_queue(1, 2'b10, 1, 3'd2, AddrMode, 32'h6);
    id = bus_queue(1, 2'b01, 1, 3'd2, AddrMode, 32'h1);
    id = bus_queue(1, 2'b11, 0, 3'd2, AddrMode, 32'h0);
    id = bus_queue(1, 2'b01, 0, 3'd2, AddrClear, 32'h1);
    id = bus_queue(0, 2'b10, 1, 3'd2, AddrMode, 32'h3);
    id = bus_queue(0, 2'b10, 1, 3'd2, AddrClear, 32'h1);
    id = bus_queue(1, 2'b00, 1, 3'd1, 12'h0FC, 32'h1);
    bus_idle();
    expect_mode(3'd6);

    // wait states from another slave between our transfers
    other_slave_waits = 1;
    for (int i = 0; i < 28; i++) begin
      case (i % 7)
        0: id = bus_queue(0, 2'b10, 0, 3'd2, 12'($urandom), 0);
        1: id = bus_queue(1, 2'b10, 0, 3'd2, AddrId, 0);
        2: id = bus_queue(1, 2'b10, 1, 3'd2, AddrMode, 32'(i % 8));
        3: id = bus_queue(0, 2'b10, 1, 3'd2, AddrMode, 32'h0);
        4: id = bus_queue(1, 2'b10, 0, 3'd2, AddrMode, 0);
        5: id = bus_queue(1, 2'b10, 0, 3'd2, AddrRevision, 0);
        default: id = bus_queue(1, 2'b10, 0, 3'd2, 12'h0FC, 0);
      endcase
    end
    bus_idle();
    set_mode(3'd7);

    // statistics while blocks flow
    sink_stall_pct = 20;
    for (int b = 0; b < 5; b++) begin
      push_random_block(50);
    end
    source_flush = 1;
    while (beat_queue.size() > 0 || blocks_out != blocks_closed) begin
      check_statistics();
      if ($urandom_range(3) == 0) begin
        write_okay(AddrClear, 32'h1);
      end
      if ($urandom_range(3) == 0) begin
        write_okay(AddrClear, 32'hFFFFFFFE);
      end
      check_errors();
    end
    drain();
    check_statistics();

    // clear while idle
    write_okay(AddrClear, 32'hFFFFFFFE);
    check_statistics();
    write_okay(AddrClear, 32'h1);
    check_statistics();
    other_slave_waits = 0;
  endtask

  // MODE changes while blocks flow
  task automatic run_modes();
    bit [31:0] data;
    int resp;
    bit [2:0] sequence_modes [5] = '{3'd0, 3'd1, 3'd2, 3'd4, 3'd3};

    // one mode at a time
    for (int phase = 0; phase < 5; phase++) begin
      set_mode(sequence_modes[phase]);
      push_block(KindSkew, 11, 2048, phase == 0);
      push_block(KindSkew, 11, 2048, 0);
      push_block(KindSwap, 11, 1500, 0);
      drain();
    end

    // changes at any time
    set_mode(3'd7);
    for (int b = 0; b < 12; b++) begin
      push_block(b % 3 == 2 ? KindSwap : KindSkew, 12 + b % 2, 2048 - 100 * (b % 4), b == 6);
    end
    source_flush = 1;
    while (beat_queue.size() > 0 || blocks_out != blocks_closed) begin
      wait_hclk($urandom_range(700));
      bus_write(AddrMode, 32'($urandom), resp);
      bus_read(AddrMode, data, resp);
    end
    drain();
    expect_mode(data[2:0]);
    run_shapes();
  endtask

  // ---------------------------------------------------------------------
  // Table shapes that random blocks seldom give
  // ---------------------------------------------------------------------
  // Fill block_buffer with each symbol's count at the even positions, shuffled, and the rare
  // symbols in turn at the odd ones, so that each rare symbol has a build weight of 1.
  function automatic int make_counted(input int unsigned samples [256], input byte unsigned rare [$]);
    int beats;
    beats = 0;
    for (int s = 0; s < 256; s++) begin
      for (int k = 0; k < int'(samples[s]); k++) begin
        block_buffer[2 * beats] = 8'(s);
        block_buffer[2 * beats + 1] = rare[beats % rare.size()];
        beats++;
      end
    end
    for (int i = beats - 1; i > 0; i--) begin
      int j;
      byte unsigned swap;
      j = $urandom_range(i);
      swap = block_buffer[2 * i];
      block_buffer[2 * i] = block_buffer[2 * j];
      block_buffer[2 * j] = swap;
    end
    return 2 * beats;
  endfunction

  // Reference table of a counted block
  function automatic void counted_table(input int unsigned samples [256], input byte unsigned rare [$],
                                        output table_t lengths);
    int unsigned weight [256];
    for (int s = 0; s < 256; s++) begin
      weight[s] = samples[s];
    end
    foreach (rare[i]) begin
      if (weight[rare[i]] == 0) begin
        weight[rare[i]] = 1;
      end
    end
    build_table(weight, lengths);
  endfunction

  task automatic expect_methods(input string what, input int earlier [4], input int method, input int count);
    if (blocks_decoded == 0 || method_seen[method] - earlier[method] != count) begin
      fail($sformatf("%s: %0d blocks coded %s, expected %0d", what, method_seen[method] - earlier[method],
                     method_name(method), count));
    end
  endtask

  task automatic run_shapes();
    int unsigned samples [256];
    byte unsigned rare [$];
    table_t lengths;
    int earlier [4];
    int literals;
    int at_seven;
    int at_eleven;
    int unsigned chain [7] = '{17, 33, 50, 83, 133, 216, 350};

    // Seven leaves on a chain of depths 1 to 7 and 32 of weight 1 at depth 12. The length
    // limit takes its first leaf from depth 7, the deepest with leaves above depth 11, and its
    // last from depth 6, which leaves two at length 7 and 32 at length 11.
    set_mode(3'd4);
    earlier = method_seen;
    for (int s = 0; s < 256; s++) begin
      samples[s] = 0;
    end
    rare.delete();
    for (int c = 0; c < 7; c++) begin
      samples[8'h30 + 5 * c] = chain[c];
    end
    for (int r = 0; r < 32; r++) begin
      rare.push_back(8'(8'hC0 + r));
    end
    counted_table(samples, rare, lengths);
    at_seven = 0;
    at_eleven = 0;
    for (int s = 0; s < 256; s++) begin
      at_seven += lengths[s] == 7;
      at_eleven += lengths[s] == 11;
    end
    if (at_seven != 2 || at_eleven != 32) begin
      fail($sformatf("shapes: limited chain table has %0d lengths of 7 and %0d of 11, expected 2 and 32",
                     at_seven, at_eleven));
    end
    literals = make_counted(samples, rare);
    $display("shapes: chain over a 12-deep subtree, %0d literals", literals);
    queue_block(literals, 0, 1, 1);
    drain();
    expect_methods("shapes: limited chain", earlier, MethodFull, 1);

    // One symbol of merge run 10 (symbols A0 to AF) heavier than 255, as the run's fourth
    // entry, so that its weight is read from the high half of the run's second word slot
    earlier = method_seen;
    for (int s = 0; s < 256; s++) begin
      samples[s] = 0;
    end
    samples[8'h41] = 150;
    samples[8'h42] = 100;
    samples[8'h43] = 50;
    samples[8'hA3] = 300;
    rare.delete();
    for (int r = 0; r < 3; r++) begin
      rare.push_back(8'(8'hA0 + r));
    end
    counted_table(samples, rare, lengths);
    if (lengths[8'hA3] != 1) begin
      fail($sformatf("shapes: heavy run symbol has reference length %0d, expected 1", lengths[8'hA3]));
    end
    literals = make_counted(samples, rare);
    $display("shapes: symbol A3 of weight 300 in merge run 10, %0d literals", literals);
    queue_block(literals, 0, 1, 1);
    drain();
    expect_methods("shapes: heavy run symbol", earlier, MethodFull, 1);

    // The same block twice with patches allowed and cached tables not, so that the second is
    // a patch of the first's table with no length changed, whose header ends after its map
    set_mode(3'd6);
    make_literals(KindText, 9, 700);
    $display("shapes: one block twice under MODE 6");
    queue_block(700, 0, 1, 1);
    drain();
    earlier = method_seen;
    queue_block(700, 0, 1, 1);
    drain();
    expect_methods("shapes: repeated block", earlier, MethodPatch, 1);
    set_mode(3'd7);
  endtask

  // Wait for a queued transfer to reach its address phase
  task automatic wait_address(input int id);
    while (!(address_active && address_id == id) && !request_done[id]) begin
      @(posedge hclk);
    end
  endtask

  // Release resets at a falling hclk edge and start a read whose address phase begins at the
  // given rising edge after the release
  task automatic release_and_read(input bit core, input bit bus, input int edge_number,
                                  input bit [11:0] addr, output int id);
    @(negedge hclk);
    if (core) begin
      rst_n = 1'b1;
    end
    if (bus) begin
      hresetn = 1'b1;
    end
    repeat (edge_number - 1) @(negedge hclk);
    id = bus_queue(1, 2'b10, 0, 3'd2, addr, 0);
  endtask

  // Order of the answers around the release of a core reset
  // Every core register transfer queued before a STATUS read of 1 must have
  // had ERROR, and every one after a read of 0 OKAY. The reads must also
  // cross the release, from 1 to 0 and once.
  function automatic bit check_status_order(input int first, input int count, input string what);
    int last_set;
    int first_clear;
    int id;
    bit crossed;

    last_set = -1;
    first_clear = count;
    for (int i = 0; i < count; i++) begin
      id = (first + i) % Slots;
      if (request_addr[id] == AddrStatus && result_resp[id] == RespOkay) begin
        if (result_data[id][0]) begin
          last_set = i;
        end else if (first_clear == count) begin
          first_clear = i;
        end
      end
    end
    crossed = last_set >= 0 && first_clear < count && last_set < first_clear;
    if (!crossed) begin
      fail($sformatf("%s: STATUS reads do not go from 1 to 0 once (last 1 at transfer %0d, first 0 at %0d of %0d)",
                     what, last_set, first_clear, count));
    end
    for (int i = 0; i < count; i++) begin
      id = (first + i) % Slots;
      if (is_core_register(request_addr[id])) begin
        if (i < last_set && result_resp[id] != RespError) begin
          fail($sformatf("%s: transfer %0d to %03x answered resp %0d before a STATUS read of 1 (transfer %0d)",
                         what, i, request_addr[id], result_resp[id], last_set));
        end
        if (i > first_clear && result_resp[id] != RespOkay) begin
          fail($sformatf("%s: transfer %0d to %03x answered resp %0d after a STATUS read of 0 (transfer %0d)",
                         what, i, request_addr[id], result_resp[id], first_clear));
        end
      end
    end
    return crossed;
  endfunction

  // STATUS in a core reset, then alternating with MODE reads across its
  // release, which comes at a falling hclk edge a few cycles after the
  // first of them is queued
  task automatic status_across_release(input int rounds, input string what);
    int id;
    int first;
    int crossed;
    int held;
    realtime fall;

    crossed = 0;
    held = 0;
    for (int k = 0; k < rounds; k++) begin
      wait_clk(50 + $urandom_range(200));
      @(negedge hclk);
      #(1.1 + $urandom_range(80) / 10.0);
      rst_n = 1'b0;
      fall = $realtime;

      // held in reset, every local register answers
      wait_hclk(3);
      first = request_tail;
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrId, 0);
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrMode, 0);
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrRevision, 0);
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
      id = bus_queue(1, 2'b10, 1, 3'd2, AddrStatus, 32'h0);
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
      bus_idle();
      for (int i = 0; i < 10; i++) begin
        id = (first + i) % Slots;
        if (request_addr[id] == AddrStatus && !request_write[id]) begin
          if (result_resp[id] == RespOkay && result_data[id] == 32'h1) begin
            held++;
          end else begin
            fail($sformatf("%s: STATUS read in a core reset gave resp %0d data %08x, expected OKAY 00000001",
                           what, result_resp[id], result_data[id]));
          end
        end
      end

      // release k % 6 cycles after the reads start
      do begin
        @(negedge hclk);
      end while ($realtime < fall + min_reset_ns);
      first = request_tail;
      for (int i = 0; i < 10; i++) begin
        id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
        id = bus_queue(1, 2'b10, 0, 3'd2, i % 3 == 2 ? AddrLiterals : AddrMode, 0);
      end
      repeat (k % 6) @(negedge hclk);
      rst_n = 1'b1;
      bus_idle();
      crossed += int'(check_status_order(first, 20, what));
      wait_hclk(10);
    end
    $display("%s: %0d of %0d STATUS reads in a core reset gave 1, %0d of %0d releases crossed in order", what,
             held, 6 * rounds, crossed, rounds);
    if (held != 6 * rounds || crossed != rounds) begin
      fail($sformatf("%s: %0d STATUS reads of 1 in a core reset and %0d releases crossed, expected %0d and %0d",
                     what, held, crossed, 6 * rounds, rounds));
    end
  endtask

  // rst_n alone, in traffic and in every cycle of a bus access
  task automatic run_core_reset();
    int id;
    int resp;
    bit [31:0] data;
    realtime length;
    int core_id;
    int revision_id;
    int revision_early_id;
    int behind_refusal;

    behind_refusal = 0;

    traffic_on = 1;
    sink_stall_pct = 20;
    for (int i = 0; i < 8; i++) begin
      wait_clk(500 + $urandom_range(2000));
      length = i % 2 ? min_reset_ns : min_reset_ns + 800.0;
      #(0.1 + $urandom_range(120) / 10.0);
      fork
        begin
          rst_n = 1'b0;
          #(length);
          // ID at once, core registers from the third edge
          case (i % 4)
            0: release_and_read(1, 0, 1, AddrMode, id);
            1: release_and_read(1, 0, 1, AddrId, id);
            2: release_and_read(1, 0, 2, AddrMode, id);
            default: release_and_read(1, 0, 3, AddrMode, id);
          endcase
          revision_early_id = bus_queue(1, 2'b10, 0, 3'd2, AddrRevision, 0);
        end
        begin
          if (i % 2 == 0) begin
            // registers while the core is held
            wait_hclk(8);
            bus_read(AddrId, data, resp);
            bus_read(AddrRevision, data, resp);
            bus_read(AddrMode, data, resp);
            bus_write(AddrMode, 32'h2, resp);

            // REVISION in the cycle that ends a refused transfer
            core_id = bus_queue(1, 2'b10, i % 4 == 0, 3'd2, AddrMode, 32'h1);
            revision_id = bus_queue(1, 2'b10, 0, 3'd2, AddrRevision, 0);
            bus_wait(revision_id);
            if (result_resp[core_id] == RespError) begin
              behind_refusal++;
            end
            bus_read(AddrLiterals, data, resp);
          end else begin
            // REVISION before the bus side has seen the core reset
            bus_read(AddrRevision, data, resp);
            bus_read(AddrRevision, data, resp);
          end
        end
      join
      bus_wait(id);
      bus_wait(revision_early_id);
      if (result_resp[id] != (i % 4 == 0 || i % 4 == 2 ? RespError : RespOkay)) begin
        fail($sformatf("read %03x started at rising edge %0d after rst_n rose: resp %0d",
                       request_addr[id], i % 4 == 3 ? 3 : (i % 4 == 2 ? 2 : 1), result_resp[id]));
      end
      wait_hclk(10);
      expect_mode(3'd7);
      check_statistics();
    end

    // reset in each cycle of a MODE access
    for (int k = 0; k < 18; k++) begin
      wait_clk(100 + $urandom_range(400));
      @(negedge hclk);
      id = bus_queue(1, 2'b10, k % 3 != 2, 3'd2, AddrMode, 32'h3);
      revision_id = bus_queue(1, 2'b10, 0, 3'd2, AddrRevision, 0);
      wait_address(id);
      wait_hclk(k / 1);
      #(hclk_ns * (k % 5) / 5.0 + 1.3);
      rst_n = 1'b0;
      revision_early_id = bus_queue(1, 2'b10, 0, 3'd2, AddrRevision, 0);
      #(min_reset_ns);
      rst_n = 1'b1;
      bus_wait(id);
      if (result_resp[id] == RespError) begin
        behind_refusal++;
      end
      bus_wait(revision_early_id);
      wait_hclk(10);
      expect_mode(3'd7);
    end
    traffic_on = 0;
    drain();
    wait_hclk(50);
    expect_mode(3'd7);

    // REVISION must have been read in a core reset and behind a refused transfer
    $display("core_reset: %0d REVISION reads, %0d of them in a core reset, %0d behind a refused MODE transfer",
             revision_reads, revision_in_reset, behind_refusal);
    if (revision_in_reset < 8 || behind_refusal < 4) begin
      fail($sformatf("REVISION read %0d times in a core reset and %0d times behind a refused transfer, expected 8 and 4 or more",
                     revision_in_reset, behind_refusal));
    end

    // STATUS across core resets, then again with the synchronizers bypassed
    status_across_release(6, "core_reset");
    wait_hclk(20);
    test_mode = 1'b1;
    status_across_release(6, "core_reset in test mode");
    wait_hclk(20);
    test_mode = 1'b0;
    wait_ready();
  endtask

  // MODE write cut by hresetn with the next address phase still held
  // The master holds a CLEAR write or a BLOCKS read behind the MODE write and
  // drops it only 50 ps after the first hclk edge of the reset, as a master
  // whose own reset passes through a synchronizer would. The data on the bus
  // is the new MODE value with bit 0 set, so a CLEAR launched with it also
  // clears the counters.
  task automatic held_phase_reset(input int fall_edge, input bit held_read, input bit [2:0] old_mode,
                                  input bit [2:0] new_mode);
    int id;
    int index;
    bit [31:0] literals_before;
    bit [31:0] literals_after;
    bit [31:0] mode_read;
    bit [2:0] expected;
    longint low;
    longint high;
    realtime edge_a;
    realtime fall;
    realtime lead;
    string held;
    string row;
    int row_errors;

    held = "CLEAR";
    if (held_read) begin
      held = "BLOCKS read";
    end
    row = $sformatf("bus_reset, %s held, hresetn 50 ps before edge A+%0d", held, fall_edge);
    row_errors = errors;

    // start a long block on an empty encoder, with exact counters and the old MODE
    // The intake stalls inside a block only once its buffer is full, so beats
    // are taken throughout the reset and LITERALS must have grown across it.
    drain();
    push_block(KindSkew, fall_edge + 2 * held_read, 2048, 0);
    write_okay(AddrClear, 32'h1);
    set_mode(old_mode);
    wait_clk(100);
    read_okay(AddrLiterals, literals_before);

    // MODE write through the master, address phase taken at edge A
    @(negedge hclk);
    id = bus_queue(1, 2'b10, 1, 3'd2, AddrMode, {29'h0, new_mode});
    do begin
      @(negedge hclk);
    end while (!(data_active && data_id == id) && !request_done[id]);
    if (!(data_active && data_id == id)) begin
      fail($sformatf("%s: MODE write ended before its data phase could be held", row));
      return;
    end
    edge_a = $realtime - hclk_ns / 2.0;

    // hold the next address phase behind it
    direct_address = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = held_read ? AddrBlocks : AddrClear;
    ahb_htrans = 2'b10;
    ahb_hwrite = !held_read;
    ahb_hsize = 3'd2;

    // drop hresetn just ahead of edge A+fall_edge, with the write still waiting
    for (int step = 1; step < fall_edge; step++) begin
      @(negedge hclk);
    end
    if (ahb_hreadyout !== 1'b0) begin
      fail($sformatf("%s: MODE write no longer waits before edge A+%0d", row, fall_edge));
    end
    #(hclk_ns / 2.0 - 0.05);
    hresetn = 1'b0;
    fall = $realtime;
    @(posedge hclk);
    lead = $realtime - fall;
    if (lead < 0.0495 || lead > 0.0505) begin
      fail($sformatf("%s: hresetn fell %0.1f ps before the edge", row, lead * 1000.0));
    end
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("%s: slave not idle at the first edge of the reset (hreadyout %b, hresp %b)", row,
                     ahb_hreadyout, ahb_hresp));
    end

    // leave the held phase 50 ps after the edge
    #(0.05);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    direct_address = 1'b0;
    $display("%s: edge A at %0.3f ns, hresetn fell at %0.3f ns, phase held until %0.3f ns", row, edge_a, fall,
             $realtime);

    // release after the minimum and read back from the second edge
    #(min_reset_ns - ($realtime - fall));
    release_and_read(0, 1, 2, AddrLiterals, id);
    bus_wait(id);
    literals_after = result_data[id];
    read_okay(AddrMode, mode_read);

    // judge MODE and LITERALS
    // A write cut in its first data cycle is dropped, and one cut in a wait state takes effect.
    expected = fall_edge == 1 ? old_mode : new_mode;
    index = counter_index(AddrLiterals);
    low = result_low[id] - clear_high_base[index];
    high = result_high[id] - clear_low_base[index];
    $display("%s: MODE %0d, expected %0d; LITERALS %0d before the reset and %0d after, expected %0d to %0d", row,
             mode_read, expected, literals_before, literals_after, low, high);
    if (result_resp[id] != RespOkay) begin
      fail($sformatf("%s: LITERALS read after the reset gave resp %0d", row, result_resp[id]));
    end else if (literals_after <= literals_before || longint'(literals_after) < low
                 || longint'(literals_after) > high) begin
      fail($sformatf("%s: LITERALS %0d after the reset, %0d before it, expected %0d to %0d", row, literals_after,
                     literals_before, low, high));
    end
    if (mode_read != {29'h0, expected}) begin
      fail($sformatf("%s: MODE reads %0d, expected %0d (old %0d, written %0d)", row, mode_read, expected, old_mode,
                     new_mode));
    end
    $display("%s: %s", row, errors == row_errors ? "pass" : "FAIL");
  endtask

  // hresetn alone, in traffic and in every cycle of a bus access
  task automatic run_bus_reset();
    int id;
    int check_id;
    int resp;
    bit [31:0] data;
    bit [31:0] value;
    string core_state;

    traffic_on = 1;
    sink_stall_pct = 20;
    set_mode(3'd7);
    for (int k = 0; k < 42; k++) begin
      wait_clk(100 + $urandom_range(600));
      @(negedge hclk);
      value = 32'(k % 7);
      case (k % 3)
        0: id = bus_queue(1, 2'b10, 1, 3'd2, AddrMode, value);
        1: id = bus_queue(1, 2'b10, 0, 3'd2, AddrLiterals, 0);
        default: id = bus_queue(1, 2'b10, 1, 3'd2, AddrClear, 32'h1);
      endcase
      wait_address(id);
      wait_hclk(k / 3);
      #(hclk_ns * (k % 5) / 5.0 + 0.7);
      hresetn = 1'b0;
      #(k % 3 == 0 ? min_reset_ns + 500.0 : min_reset_ns);
      release_and_read(0, 1, 2, k % 2 ? AddrId : AddrMode, check_id);
      bus_wait(check_id);
      if (result_resp[check_id] != RespOkay) begin
        fail($sformatf("transfer at the second edge after hresetn rose: expected OKAY, seen resp %0d",
                       result_resp[check_id]));
      end

      // no write repeats later
      read_okay(AddrMode, data);
      if (request_addr[check_id] == AddrMode && result_resp[check_id] == RespOkay
          && result_data[check_id] != data) begin
        fail($sformatf("MODE read at the second edge after hresetn rose gave %08x, the next read %08x",
                       result_data[check_id], data));
      end
      wait_hclk(30);
      expect_mode(data[2:0]);
      read_okay(AddrLiterals, data);
    end
    traffic_on = 0;
    drain();
    check_statistics();

    // STATUS in the first transfer after hresetn alone, with the core
    // running and with the core held in its own reset throughout
    for (int k = 0; k < 8; k++) begin
      core_state = "running";
      if (k % 2) begin
        core_state = "in reset";
      end
      wait_clk(100 + $urandom_range(300));
      @(negedge hclk);
      if (k % 2) begin
        rst_n = 1'b0;
        wait_hclk(3);
      end
      #(0.7 + 2.3 * k);
      hresetn = 1'b0;
      #(min_reset_ns);
      release_and_read(0, 1, 2, AddrStatus, check_id);
      id = bus_queue(1, 2'b10, 0, 3'd2, AddrMode, 0);
      bus_wait(id);
      if (result_resp[check_id] != RespOkay || result_data[check_id] != 32'(k % 2)) begin
        fail($sformatf("STATUS at the second edge after hresetn rose, core %s: resp %0d data %08x, expected OKAY %08x",
                       core_state, result_resp[check_id], result_data[check_id], k % 2));
      end
      if (result_resp[id] != (k % 2 ? RespError : RespOkay)) begin
        fail($sformatf("MODE read behind STATUS after hresetn rose, core %s: resp %0d", core_state, result_resp[id]));
      end
      if (k % 2) begin
        @(negedge hclk);
        rst_n = 1'b1;
        wait_ready();
      end
      wait_hclk(10);
      read_okay(AddrStatus, data);
    end

    // MODE write cut in a wait state, then in its first data cycle
    // Each is also run with a read held, because a read taken inside the
    // reset would be launched by its address phase alone.
    held_phase_reset(2, 0, 3'd6, 3'd5);
    held_phase_reset(1, 0, 3'd6, 3'd3);
    held_phase_reset(2, 1, 3'd2, 3'd5);
    held_phase_reset(1, 1, 3'd2, 3'd3);
    drain();
  endtask

  // Both resets together at the minimum length
  task automatic run_both_reset();
    int id;
    int resp;
    bit [31:0] data;
    realtime offset;

    traffic_on = 1;
    sink_stall_pct = 10;
    for (int k = 0; k < 28; k++) begin
      wait_clk(200 + $urandom_range(800));
      set_mode(3'(k % 7));
      @(negedge hclk);
      id = bus_queue(1, 2'b10, k % 2, 3'd2, AddrMode, 32'h1);
      wait_address(id);
      wait_hclk(k / 2);
      #(hclk_ns * (k % 4) / 4.0 + 2.1);
      offset = (k % 3) * 3.7;
      fork
        begin
          if (k % 2) begin
            #(offset);
          end
          rst_n = 1'b0;
          #(min_reset_ns);
        end
        begin
          if (!(k % 2)) begin
            #(offset);
          end
          hresetn = 1'b0;
          #(min_reset_ns);
        end
      join
      case (k % 3)
        0: release_and_read(1, 1, 2, AddrId, id);
        1: release_and_read(1, 1, 2, AddrMode, id);
        default: release_and_read(1, 1, 3, AddrMode, id);
      endcase
      bus_wait(id);
      if (result_resp[id] != (k % 3 == 1 ? RespError : RespOkay)) begin
        fail($sformatf("read %03x at edge %0d after both resets rose: resp %0d", request_addr[id],
                       k % 3 == 2 ? 3 : 2, result_resp[id]));
      end
      wait_hclk(10);
      expect_mode(3'd7);
      check_statistics();
    end
    traffic_on = 0;
    drain();
  endtask

  // Random inputs before any reset, then both resets
  task automatic run_random_start();
    junk_source = 1;
    sink_stall_pct = 50;
    wait_clk(60 + $urandom_range(40));
  endtask

  // Model cases with their expected words
  bit [23:0] case_beat_memory [40000];
  bit [35:0] case_word_memory [40000];

  task automatic run_cases();
    string list;
    string name;
    string file;
    int start;
    int handle;
    int beats;
    int words;
    int mode;
    int position;

    list = {"cached_lengths,deep_limit,flat256,lru_replace,mixed,mixed_mode3,mixed_mode4,",
            "mixed_mode5,mixed_mode6,neighbours,odd_half,page_ignored,pages,patch_page,",
            "random_blocks,short_after_full,skewed,stored_mode0,ties,workload"};
    void'($value$plusargs("cases=%s", list));
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        start = i + 1;

        // load the case
        for (int b = 0; b < 40000; b++) begin
          case_beat_memory[b] = 24'hFFFFFF;
          case_word_memory[b] = 36'hFFFFFFFFF;
        end
        file = {"tests/cases/", name, ".beats.hex"};
        handle = $fopen(file, "r");
        if (handle == 0) begin
          fail($sformatf("case file %s missing", file));
          continue;
        end
        $fclose(handle);
        $readmemh(file, case_beat_memory);
        file = {"tests/cases/", name, ".words.hex"};
        handle = $fopen(file, "r");
        if (handle == 0) begin
          fail($sformatf("case file %s missing", file));
          continue;
        end
        $fclose(handle);
        $readmemh(file, case_word_memory);
        beats = 0;
        while (beats < 40000 && case_beat_memory[beats] != 24'hFFFFFF) begin
          beats++;
        end
        words = 0;
        while (words < 40000 && case_word_memory[words] != 36'hFFFFFFFFF) begin
          words++;
        end
        mode = 7;
        position = name.len() - 6;
        if (position > 0 && name.substr(position, position + 4) == "_mode") begin
          mode = name.substr(position + 5, position + 5).atoi();
        end
        $display("case %s: %0d beats, %0d words, MODE %0d", name, beats, words, mode);

        // run it from reset
        core_reset(min_reset_ns);
        wait_ready();
        set_mode(3'(mode));
        case_words.delete();
        for (int w = 0; w < words; w++) begin
          case_words.push_back(case_word_memory[w][32:0]);
        end
        case_word_index = 0;
        case_active = 1;
        for (int b = 0; b < beats; b++) begin
          beat_queue.push_back(case_beat_memory[b][19:0]);
        end
        drain();
        case_active = 0;
        if (case_word_index != words) begin
          fail($sformatf("case %s: %0d of %0d words seen", name, case_word_index, words));
        end
        source_gap_pct = 5;
        sink_stall_pct = 5;
      end
    end
  endtask

  // Run selection
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    make_skews();
    log_mode(8'h80);
    clear_reset();
    for (int m = 0; m < 4; m++) begin
      method_seen[m] = 0;
      count_method[m] = 0;
    end
    for (int r = 0; r < 3; r++) begin
      bus_responses[r] = 0;
    end
    $display("run %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, period_ns, hclk_ns);

    if (test_name == "random_start") begin
      run_random_start();
    end
    start_resets();
    sink_stall_pct = 0;
    $display("resets released at cycle %0d", cycle);

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "short": run_short();
      "pages": run_pages();
      "odd": run_odd();
      "bus": run_bus();
      "modes": run_modes();
      "core_reset": run_core_reset();
      "bus_reset": run_bus_reset();
      "both_reset": run_both_reset();
      "cases": run_cases();
      "random_start": begin
        for (int b = 0; b < 6; b++) begin
          push_random_block(50);
        end
        check_statistics();
        expect_mode(3'd7);
        drain();
        check_statistics();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    bus_idle();
    check_statistics();
    $display("%0d blocks checked (stored %0d, cached %0d, patch %0d, full %0d)", blocks_decoded,
             method_seen[0], method_seen[1], method_seen[2], method_seen[3]);
    $display("%0d bus transfers judged: %0d OKAY, %0d ERROR (%0d of them required by rst_n), %0d dropped",
             bus_checked, bus_responses[RespOkay], bus_responses[RespError], bus_reset_errors,
             bus_responses[RespDropped]);
    if (revision_reads > 0) begin
      $display("%0d REVISION reads judged, %0d of them in a core reset", revision_reads, revision_in_reset);
    end
    if (status_reads > 0) begin
      $display("%0d STATUS reads judged, %0d of them 1, %0d at an edge of the core reset", status_reads,
               status_set, status_at_edge);
    end
    if (blocks_decoded == 0 && test_name != "bus_reset_only") begin
      fail("no block was checked");
    end
    finish_run();
  end

  // Watchdog
  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    wait (cycle > max_cycles);
    fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
    finish_run();
  end

endmodule
