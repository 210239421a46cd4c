--- a/tb/henc_revision.svh
+++ b/tb/henc_revision.svh
@@ -1,2 +1,2 @@
 // Expected REVISION value
-`define HENC_REVISION_VALUE 32'h0001_0400
+`define HENC_REVISION_VALUE 32'h0001_0401
--- a/tb/henc_tb.sv
+++ b/tb/henc_tb.sv
@@ -98,8 +98,9 @@
   localparam bit [11:0] AddrCached = 12'h024;
   localparam bit [11:0] AddrPatched = 12'h028;
   localparam bit [11:0] AddrFull = 12'h02C;
+  localparam bit [11:0] AddrStatus = 12'h030;
   localparam bit [31:0] IdValue = 32'h48454E43;
-  `include "tb/henc_revision.svh"
+  `include "build/eco/src/tb/henc_revision.svh"
   localparam bit [31:0] RevisionValue = `HENC_REVISION_VALUE;
 
   localparam int RespOkay = 0;
@@ -766,6 +767,39 @@
   int bus_reset_errors = 0;
   int revision_reads = 0;
   int revision_in_reset = 0;
+  int status_reads = 0;
+  int status_set = 0;
+  int status_at_edge = 0;
+
+  // Core reset as the slave's synchronizer takes it
+  // STATUS answers from the synchronizer's output, which shows the core
+  // reset as it stood two hclk edges before the edge that takes the address
+  // phase. A core reset or clk edge at the same instant as that hclk edge
+  // leaves the value open.
+  bit        result_core_down [Slots];
+  bit        result_core_edge [Slots];
+  bit        result_test_mode [Slots];
+  bit        core_down_one = 1'b1;
+  bit        core_down_two = 1'b1;
+  realtime   hclk_time_one = 0.0;
+  realtime   hclk_time_two = 0.0;
+  realtime   clk_rise_ring [8];
+  int        clk_rise_next = 0;
+
+  always @(posedge clk) begin
+    clk_rise_ring[clk_rise_next % 8] = $realtime;
+    clk_rise_next++;
+  end
+
+  function automatic bit core_edge_at(input realtime edge_time);
+    bit near;
+    near = core_fall_time > edge_time - 0.0005 && core_fall_time < edge_time + 0.0005;
+    near |= core_rise_time > edge_time - 0.0005 && core_rise_time < edge_time + 0.0005;
+    for (int i = 0; i < 8; i++) begin
+      near |= clk_rise_ring[i] > edge_time - 0.0005 && clk_rise_ring[i] < edge_time + 0.0005;
+    end
+    return near;
+  endfunction
 
   // Statistics bases after CLEAR
   longint clear_low_base [16];
@@ -792,7 +826,7 @@
     if (request_size[id] != 3'd2 || addr[1:0] != 2'b00) begin
       return 0;
     end
-    if (addr == AddrId || addr == AddrRevision) begin
+    if (addr == AddrId || addr == AddrRevision || addr == AddrStatus) begin
       return !request_write[id];
     end
     if (addr == AddrMode || addr == AddrClear) begin
@@ -878,7 +912,31 @@
     end
 
     // core reset at the address phase, or just released
-    early = result_address_hclk[id] < 3 || result_address_clk[id] < 2;
+    // In test mode the core reset bypasses its synchronizer, so only the
+    // slave's two stages hold it back.
+    if (result_test_mode[id]) begin
+      early = result_address_hclk[id] < 2;
+    end else begin
+      early = result_address_hclk[id] < 3 || result_address_clk[id] < 2;
+    end
+
+    // STATUS
+    if (addr == AddrStatus) begin
+      status_reads++;
+      status_at_edge += int'(result_core_edge[id]);
+      if (result_core_edge[id]) begin
+        what = {what, " at an edge of the core reset, bit 0 either way"};
+      end
+      if (result_resp[id] != RespOkay || result_waits[id] != 0 || result_data[id][31:1] != 0
+          || (!result_core_edge[id] && result_data[id][0] != result_core_down[id])) begin
+        failed_here = 1;
+        fail($sformatf("%s: expected zero-wait OKAY %08x, seen resp %0d data %08x after %0d waits", what,
+                       {31'h0, result_core_down[id]}, result_resp[id], result_data[id], result_waits[id]));
+      end else begin
+        status_set += int'(result_data[id][0]);
+      end
+      return !failed_here;
+    end
 
     // ID and REVISION
     if (addr == AddrId || addr == AddrRevision) begin
@@ -1091,6 +1149,9 @@
           result_address_time[address_id] = previous_hclk_time;
           result_address_hclk[address_id] = previous_hclk_after_core;
           result_address_clk[address_id] = previous_clk_after_core;
+          result_core_down[address_id] = core_down_two;
+          result_core_edge[address_id] = core_edge_at(hclk_time_two);
+          result_test_mode[address_id] = test_mode;
           data_active = 1;
           data_id = address_id;
           data_ours = request_sel[address_id];
@@ -1143,6 +1204,12 @@
     end
     previous_hclk_time = $realtime;
     previous_clk_after_core = clk_after_core;
+
+    // keep the core reset of the last two edges
+    core_down_two = core_down_one;
+    core_down_one = test_mode ? !rst_n : !(rst_n && clk_after_core >= 2);
+    hclk_time_two = hclk_time_one;
+    hclk_time_one = $realtime;
   end
 
   // Queue a transfer and return its slot
@@ -1891,7 +1958,7 @@
   task automatic check_errors();
     int resp;
     bit [31:0] data;
-    bit [11:0] unmapped [8] = '{12'h040, 12'h030, 12'h034, 12'h03C, 12'h100, 12'h804, 12'hFFC, 12'h200};
+    bit [11:0] unmapped [8] = '{12'h040, 12'h038, 12'h034, 12'h03C, 12'h100, 12'h804, 12'hFFC, 12'h200};
     int id;
 
     for (int i = 0; i < 8; i++) begin
@@ -1926,12 +1993,49 @@
     bus_idle();
   endtask
 
+  // STATUS refusals, each followed by a read that must answer
+  task automatic check_status_errors();
+    bit [31:0] data;
+    int resp;
+    int id;
+    bit [31:0] status_writes [4] = '{32'h00000001, 32'h00000000, 32'hFFFFFFFF, 32'h00000002};
+
+    // writes leave it as it was
+    $display("bus: writes to STATUS, each followed by a read expecting 00000000");
+    for (int w = 0; w < 4; w++) begin
+      bus_write(AddrStatus, status_writes[w], resp);
+      read_okay(AddrStatus, data);
+    end
+
+    // every other size, read and write
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        id = bus_queue(1, 2'b10, 0, 3'(size), AddrStatus, 0);
+        id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+        id = bus_queue(1, 2'b10, 1, 3'(size), AddrStatus, 32'h1);
+        id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+      end
+    end
+
+    // every unaligned address, as a word and as a fitting byte or half-word
+    for (int offset = 1; offset < 4; offset++) begin
+      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus + 12'(offset), 0);
+      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+      id = bus_queue(1, 2'b11, 0, offset == 2 ? 3'd1 : 3'd0, AddrStatus + 12'(offset), 0);
+      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+      id = bus_queue(1, 2'b10, 1, 3'd2, AddrStatus + 12'(offset), 32'h1);
+      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+    end
+    bus_idle();
+  endtask
+
   // Bus protocol, errors and statistics
   task automatic run_bus();
     bit [31:0] data;
     int resp;
     int id;
     bit [31:0] revision_writes [4] = '{32'h00000002, 32'h00010202, 32'h0, 32'hFFFFFFFF};
+    int first;
 
     // reset values
     read_okay(AddrId, data);
@@ -1971,6 +2075,39 @@
     expect_mode(3'd3);
     set_mode(3'd5);
 
+    // STATUS back to back with every other register
+    $display("bus: STATUS back to back with ID, REVISION, MODE, CLEAR and the counters");
+    first = status_reads;
+    id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+    id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+    id = bus_queue(1, 2'b10, 0, 3'd2, AddrId, 0);
+    id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+    id = bus_queue(1, 2'b10, 0, 3'd2, AddrRevision, 0);
+    id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+    id = bus_queue(1, 2'b10, 0, 3'd2, AddrId, 0);
+    id = bus_queue(1, 2'b10, 1, 3'd2, AddrMode, 32'h6);
+    id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+    id = bus_queue(1, 2'b10, 0, 3'd2, AddrMode, 0);
+    id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+    id = bus_queue(1, 2'b10, 1, 3'd2, AddrClear, 32'h0);
+    id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+    id = bus_queue(1, 2'b10, 0, 3'd2, AddrClear, 0);
+    for (int c = 4; c < 12; c++) begin
+      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+      id = bus_queue(1, 2'b10, 0, 3'd2, {4'h0, 4'(c), 2'b00}, 0);
+    end
+    id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+    id = bus_queue(1, 2'b10, 0, 3'd2, AddrRevision, 0);
+    bus_idle();
+    expect_mode(3'd6);
+    check_status_errors();
+    expect_mode(3'd6);
+    if (status_reads - first != 43 || status_set != 0) begin
+      fail($sformatf("bus: %0d STATUS reads judged with the core running, %0d of them 1, expected 43 and none",
+                     status_reads - first, status_set));
+    end
+    set_mode(3'd5);
+
     // idle, busy and unselected transfers
     id = bus_queue(1, 2'b00, 1, 3'd2, AddrMode, 32'h2);
     id = bus_queue(1, 2'b10, 1, 3'd2, AddrMode, 32'h6);
@@ -2207,6 +2344,117 @@
     id = bus_queue(1, 2'b10, 0, 3'd2, addr, 0);
   endtask
 
+  // Order of the answers around the release of a core reset
+  // Every core register transfer queued before a STATUS read of 1 must have
+  // had ERROR, and every one after a read of 0 OKAY. The reads must also
+  // cross the release, from 1 to 0 and once.
+  function automatic bit check_status_order(input int first, input int count, input string what);
+    int last_set;
+    int first_clear;
+    int id;
+    bit crossed;
+
+    last_set = -1;
+    first_clear = count;
+    for (int i = 0; i < count; i++) begin
+      id = (first + i) % Slots;
+      if (request_addr[id] == AddrStatus && result_resp[id] == RespOkay) begin
+        if (result_data[id][0]) begin
+          last_set = i;
+        end else if (first_clear == count) begin
+          first_clear = i;
+        end
+      end
+    end
+    crossed = last_set >= 0 && first_clear < count && last_set < first_clear;
+    if (!crossed) begin
+      fail($sformatf("%s: STATUS reads do not go from 1 to 0 once (last 1 at transfer %0d, first 0 at %0d of %0d)",
+                     what, last_set, first_clear, count));
+    end
+    for (int i = 0; i < count; i++) begin
+      id = (first + i) % Slots;
+      if (is_core_register(request_addr[id])) begin
+        if (i < last_set && result_resp[id] != RespError) begin
+          fail($sformatf("%s: transfer %0d to %03x answered resp %0d before a STATUS read of 1 (transfer %0d)",
+                         what, i, request_addr[id], result_resp[id], last_set));
+        end
+        if (i > first_clear && result_resp[id] != RespOkay) begin
+          fail($sformatf("%s: transfer %0d to %03x answered resp %0d after a STATUS read of 0 (transfer %0d)",
+                         what, i, request_addr[id], result_resp[id], first_clear));
+        end
+      end
+    end
+    return crossed;
+  endfunction
+
+  // STATUS in a core reset, then alternating with MODE reads across its
+  // release, which comes at a falling hclk edge a few cycles after the
+  // first of them is queued
+  task automatic status_across_release(input int rounds, input string what);
+    int id;
+    int first;
+    int crossed;
+    int held;
+    realtime fall;
+
+    crossed = 0;
+    held = 0;
+    for (int k = 0; k < rounds; k++) begin
+      wait_clk(50 + $urandom_range(200));
+      @(negedge hclk);
+      #(1.1 + $urandom_range(80) / 10.0);
+      rst_n = 1'b0;
+      fall = $realtime;
+
+      // held in reset, every local register answers
+      wait_hclk(3);
+      first = request_tail;
+      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+      id = bus_queue(1, 2'b10, 0, 3'd2, AddrId, 0);
+      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+      id = bus_queue(1, 2'b10, 0, 3'd2, AddrMode, 0);
+      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+      id = bus_queue(1, 2'b10, 0, 3'd2, AddrRevision, 0);
+      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+      id = bus_queue(1, 2'b10, 1, 3'd2, AddrStatus, 32'h0);
+      id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+      bus_idle();
+      for (int i = 0; i < 10; i++) begin
+        id = (first + i) % Slots;
+        if (request_addr[id] == AddrStatus && !request_write[id]) begin
+          if (result_resp[id] == RespOkay && result_data[id] == 32'h1) begin
+            held++;
+          end else begin
+            fail($sformatf("%s: STATUS read in a core reset gave resp %0d data %08x, expected OKAY 00000001",
+                           what, result_resp[id], result_data[id]));
+          end
+        end
+      end
+
+      // release k % 6 cycles after the reads start
+      do begin
+        @(negedge hclk);
+      end while ($realtime < fall + min_reset_ns);
+      first = request_tail;
+      for (int i = 0; i < 10; i++) begin
+        id = bus_queue(1, 2'b10, 0, 3'd2, AddrStatus, 0);
+        id = bus_queue(1, 2'b10, 0, 3'd2, i % 3 == 2 ? AddrLiterals : AddrMode, 0);
+      end
+      repeat (k % 6) @(negedge hclk);
+      rst_n = 1'b1;
+      bus_idle();
+      crossed += int'(check_status_order(first, 20, what));
+      wait_hclk(10);
+    end
+    $display("%s: %0d of %0d STATUS reads in a core reset gave 1, %0d of %0d releases crossed in order", what,
+             held, 6 * rounds, crossed, rounds);
+    if (held != 6 * rounds || crossed != rounds) begin
+      fail($sformatf("%s: %0d STATUS reads of 1 in a core reset and %0d releases crossed, expected %0d and %0d",
+                     what, held, crossed, 6 * rounds, rounds));
+    end
+  endtask
+
   // rst_n alone, in traffic and in every cycle of a bus access
   task automatic run_core_reset();
     int id;
@@ -2307,6 +2555,15 @@
       fail($sformatf("REVISION read %0d times in a core reset and %0d times behind a refused transfer, expected 8 and 4 or more",
                      revision_in_reset, behind_refusal));
     end
+
+    // STATUS across core resets, then again with the synchronizers bypassed
+    status_across_release(6, "core_reset");
+    wait_hclk(20);
+    test_mode = 1'b1;
+    status_across_release(6, "core_reset in test mode");
+    wait_hclk(20);
+    test_mode = 1'b0;
+    wait_ready();
   endtask
 
   // hresetn alone, in traffic and in every cycle of a bus access
@@ -2316,6 +2573,7 @@
     int resp;
     bit [31:0] data;
     bit [31:0] value;
+    string core_state;
 
     traffic_on = 1;
     sink_stall_pct = 20;
@@ -2355,6 +2613,41 @@
     traffic_on = 0;
     drain();
     check_statistics();
+
+    // STATUS in the first transfer after hresetn alone, with the core
+    // running and with the core held in its own reset throughout
+    for (int k = 0; k < 8; k++) begin
+      core_state = "running";
+      if (k % 2) begin
+        core_state = "in reset";
+      end
+      wait_clk(100 + $urandom_range(300));
+      @(negedge hclk);
+      if (k % 2) begin
+        rst_n = 1'b0;
+        wait_hclk(3);
+      end
+      #(0.7 + 2.3 * k);
+      hresetn = 1'b0;
+      #(min_reset_ns);
+      release_and_read(0, 1, 2, AddrStatus, check_id);
+      id = bus_queue(1, 2'b10, 0, 3'd2, AddrMode, 0);
+      bus_wait(id);
+      if (result_resp[check_id] != RespOkay || result_data[check_id] != 32'(k % 2)) begin
+        fail($sformatf("STATUS at the second edge after hresetn rose, core %s: resp %0d data %08x, expected OKAY %08x",
+                       core_state, result_resp[check_id], result_data[check_id], k % 2));
+      end
+      if (result_resp[id] != (k % 2 ? RespError : RespOkay)) begin
+        fail($sformatf("MODE read behind STATUS after hresetn rose, core %s: resp %0d", core_state, result_resp[id]));
+      end
+      if (k % 2) begin
+        @(negedge hclk);
+        rst_n = 1'b1;
+        wait_ready();
+      end
+      wait_hclk(10);
+      read_okay(AddrStatus, data);
+    end
   endtask
 
   // Both resets together at the minimum length
@@ -2559,6 +2852,10 @@
     if (revision_reads > 0) begin
       $display("%0d REVISION reads judged, %0d of them in a core reset", revision_reads, revision_in_reset);
     end
+    if (status_reads > 0) begin
+      $display("%0d STATUS reads judged, %0d of them 1, %0d at an edge of the core reset", status_reads,
+               status_set, status_at_edge);
+    end
     if (blocks_decoded == 0 && test_name != "bus_reset_only") begin
       fail("no block was checked");
     end
--- a/tb/unit/henc_control_tb.sv
+++ b/tb/unit/henc_control_tb.sv
@@ -5,7 +5,7 @@
 module henc_control_tb;
 
   localparam logic [31:0] ID_VALUE = 32'h4845_4E43;
-  `include "tb/henc_revision.svh"
+  `include "build/eco/src/tb/henc_revision.svh"
   localparam logic [31:0] REVISION_VALUE = `HENC_REVISION_VALUE;
 
   // Clock periods, from plusargs
@@ -51,6 +51,7 @@
   logic hresetn;
   logic core_rst_n;
   logic master_rst_n;
+  logic test_mode;
 
   // Bus
   logic        ahb_hsel;
@@ -83,6 +84,8 @@
   int waiting_errors;
   int first_accesses;
   int revision_reads;
+  int status_reads;
+  int status_set;
 
   // Start the clocks at a random phase
   initial begin
@@ -124,7 +127,7 @@
   henc_reset_sync u_core_reset (
     .clk       (clk),
     .arst_n    (rst_n),
-    .test_mode (1'b0),
+    .test_mode (test_mode),
     .rst_n     (core_rst_n)
   );
 
@@ -150,7 +153,7 @@
     .ahb_hrdata    (ahb_hrdata),
     .clk           (clk),
     .core_rst_n    (core_rst_n),
-    .test_mode     (1'b0),
+    .test_mode     (test_mode),
     .scan_en       (1'b0),
     .mode          (mode),
     .ev_literals   (ev_literals),
@@ -169,6 +172,16 @@
   // Core reset history
   real core_fall[$];
   real core_rise[$];
+  bit  core_rise_test[$];
+
+  // With the synchronizers bypassed the slave's two stages alone hold the
+  // release back, which can be sooner than one clk and one hclk cycle.
+  function automatic real early_up(input int index);
+    if ((index < core_rise_test.size()) && core_rise_test[index] && (2.0 * HCLK_NS < EARLY_UP_NS)) begin
+      return 2.0 * HCLK_NS;
+    end
+    return EARLY_UP_NS;
+  endfunction
 
   function automatic bit core_reset_low_at(input real t);
     for (int i = 0; i < core_fall.size(); i++) begin
@@ -198,7 +211,7 @@
     real rise;
     for (int i = 0; i < core_fall.size(); i++) begin
       rise = (i < core_rise.size()) ? core_rise[i] : 1.0e12;
-      if ((core_fall[i] + SEEN_NS < t_end) && (t_addr < rise + EARLY_UP_NS)) begin
+      if ((core_fall[i] + SEEN_NS < t_end) && (t_addr < rise + early_up(i))) begin
         return 1'b1;
       end
     end
@@ -220,7 +233,7 @@
     real rise;
     for (int i = 0; i < core_fall.size(); i++) begin
       rise = (i < core_rise.size()) ? core_rise[i] : 1.0e12;
-      if ((core_fall[i] + SEEN_NS < t_addr) && (t_addr < rise + EARLY_UP_NS)) begin
+      if ((core_fall[i] + SEEN_NS < t_addr) && (t_addr < rise + early_up(i))) begin
         return 1'b1;
       end
     end
@@ -255,6 +268,7 @@
   always @(posedge rst_n) begin
     if (core_rise.size() < core_fall.size()) begin
       core_rise.push_back($realtime);
+      core_rise_test.push_back(test_mode);
     end
   end
 
@@ -348,13 +362,20 @@
     if (addr[11:6] != 6'd0) begin
       return 1'b0;
     end
-    return addr[5:2] < 4'd12;
+    return addr[5:2] <= 4'd12;
   endfunction
 
   function automatic bit read_only(input bit [11:0] addr);
     return (addr[5:2] == 4'd0) || (addr[5:2] == 4'd3) || (addr[5:2] >= 4'd4);
   endfunction
 
+  // Answers kept for the order checks
+  bit          log_on;
+  bit [11:0]   log_addr[$];
+  bit          log_write[$];
+  bit          log_resp[$];
+  logic [31:0] log_data[$];
+
   // AHB-Lite master
   xfer_t queue[$];
   xfer_t address_item;
@@ -366,6 +387,7 @@
   int    foreign_left;
   bit    data_foreign;
   longint data_low[8];
+  logic  data_core_up;
 
   assign ahb_hready = data_foreign ? (foreign_left == 0) : ahb_hreadyout;
 
@@ -386,7 +408,8 @@
   endtask
 
   // Judge a finished transfer
-  task automatic finish(input xfer_t x, input real t_addr, input int waits, input bit resp, input logic [31:0] rdata);
+  task automatic finish(input xfer_t x, input real t_addr, input int waits, input bit resp, input logic [31:0] rdata,
+                        input logic core_up);
     real   t_end;
     bit    core_register;
     bit    near;
@@ -403,6 +426,12 @@
     if (trace) begin
       $display("[tb] %0.2f to %0.2f ns: %s, %0d waits, %s, data %08h", t_addr, t_end, name, waits, resp ? "ERROR" : "OKAY", rdata);
     end
+    if (log_on && x.sel && x.trans[1]) begin
+      log_addr.push_back(x.addr);
+      log_write.push_back(x.write);
+      log_resp.push_back(resp);
+      log_data.push_back(rdata);
+    end
     if (!x.sel || !x.trans[1]) begin
       if (x.sel && ((waits != 0) || resp)) begin
         fail($sformatf("%s: idle or busy got %0d waits, resp %0d", name, waits, resp));
@@ -429,6 +458,24 @@
       return;
     end
 
+    // STATUS: the core reset as the slave's synchronizer showed it at the
+    // address phase, and outside test mode also within the reset windows
+    if (x.addr[5:2] == 4'd12) begin
+      status_reads++;
+      if (resp || (waits != 0) || (rdata !== {31'd0, ~core_up})) begin
+        fail($sformatf("%s: STATUS gave resp %0d, %0d waits, data %08h with core_up %0d", name, resp, waits, rdata, core_up));
+      end else begin
+        status_set += int'(rdata[0]);
+      end
+      if (!test_mode && core_down_at(t_addr) && (rdata !== 32'd1)) begin
+        fail($sformatf("%s: STATUS read %08h with the core reset seen (address phase %0.2f)", name, rdata, t_addr));
+      end
+      if (!test_mode && !core_reset_near(t_addr, t_end) && (rdata !== 32'd0)) begin
+        fail($sformatf("%s: STATUS read %08h with the core running (address phase %0.2f)", name, rdata, t_addr));
+      end
+      return;
+    end
+
     // Core registers
     core_register = 1'b1;
     near = core_reset_near(t_addr, t_end);
@@ -561,11 +608,12 @@
 
       if (ready) begin
         if (data_valid) begin
-          finish(data_item, data_start, data_waits, data_foreign ? 1'b0 : resp, rdata);
+          finish(data_item, data_start, data_waits, data_foreign ? 1'b0 : resp, rdata, data_core_up);
         end
         data_item = address_item;
         data_valid = address_valid;
         data_start = $realtime;
+        data_core_up = dut.core_up;
         data_waits = 0;
         data_foreign = address_valid && !address_item.sel && address_item.trans[1];
         foreign_left = data_foreign ? address_item.foreign_waits : 0;
@@ -759,6 +807,197 @@
     end
   endtask
 
+  // STATUS refusals: every write, every other size and every unaligned
+  // address, each followed by a word read that must answer
+  task automatic check_status_refusals();
+    xfer_t x;
+    write_word(12'h030, 32'd1);
+    read_word(12'h030);
+    write_word(12'h030, 32'hFFFF_FFFF);
+    read_word(12'h030);
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        x = make(1'b0, 12'h030, 32'd0);
+        x.size = 3'(size);
+        push(x);
+        read_word(12'h030);
+        x = make(1'b1, 12'h030, 32'd1);
+        x.size = 3'(size);
+        push(x);
+        read_word(12'h030);
+      end
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      read_word(12'h030 + 12'(offset));
+      read_word(12'h030);
+      x = make(1'b0, 12'h030 + 12'(offset), 32'd0);
+      x.size = (offset == 2) ? 3'd1 : 3'd0;
+      push(x);
+      read_word(12'h030);
+      write_word(12'h030 + 12'(offset), 32'd1);
+      read_word(12'h030);
+    end
+    wait_done();
+  endtask
+
+  // Check the answers logged around one release of the core reset
+  // Every core register transfer before a STATUS read of 1 must have had
+  // ERROR and every one after a read of 0 OKAY, and the reads must go from
+  // 1 to 0 once.
+  task automatic check_status_order(input string what, output bit crossed);
+    int last_set;
+    int first_clear;
+    last_set = -1;
+    first_clear = log_addr.size();
+    for (int i = 0; i < log_addr.size(); i++) begin
+      if ((log_addr[i] == 12'h030) && !log_write[i] && !log_resp[i]) begin
+        if (log_data[i][0] === 1'b1) begin
+          last_set = i;
+        end else if (first_clear == log_addr.size()) begin
+          first_clear = i;
+        end
+      end
+    end
+    crossed = (last_set >= 0) && (first_clear < log_addr.size()) && (last_set < first_clear);
+    if (!crossed) begin
+      fail($sformatf("%s: STATUS reads do not go from 1 to 0 once (last 1 at %0d, first 0 at %0d of %0d)", what, last_set, first_clear, log_addr.size()));
+    end
+    for (int i = 0; i < log_addr.size(); i++) begin
+      if ((log_addr[i][5:2] == 4'd1) || (log_addr[i][5:2] == 4'd2) || ((log_addr[i][5:2] >= 4'd4) && (log_addr[i][5:2] < 4'd12))) begin
+        if ((i < last_set) && !log_resp[i]) begin
+          fail($sformatf("%s: transfer %0d to 0x%03h answered OKAY before a STATUS read of 1 (%0d)", what, i, log_addr[i], last_set));
+        end
+        if ((i > first_clear) && log_resp[i]) begin
+          fail($sformatf("%s: transfer %0d to 0x%03h answered ERROR after a STATUS read of 0 (%0d)", what, i, log_addr[i], first_clear));
+        end
+      end
+    end
+  endtask
+
+  // Hold the core in reset, read STATUS and the bus-domain registers, then
+  // release it at a random phase while STATUS alternates with core register
+  // reads
+  task automatic status_across_release(input int rounds);
+    int  held;
+    int  crossed;
+    bit  in_order;
+    real fall;
+    string what;
+    held = 0;
+    crossed = 0;
+    for (int k = 0; k < rounds; k++) begin
+      repeat ($urandom_range(5, 40)) @(posedge clk);
+      #(real'($urandom_range(0, 99)) / 100.0 * HCLK_NS);
+      rst_n = 1'b0;
+      fall = $realtime;
+
+      // held in reset
+      repeat (4) @(posedge hclk);
+      log_addr.delete();
+      log_write.delete();
+      log_resp.delete();
+      log_data.delete();
+      log_on = 1'b1;
+      read_word(12'h030);
+      read_word(12'h000);
+      read_word(12'h030);
+      read_word(12'h004);
+      read_word(12'h030);
+      read_word(12'h00C);
+      write_word(12'h030, 32'd0);
+      read_word(12'h030);
+      wait_done();
+      log_on = 1'b0;
+      foreach (log_addr[i]) begin
+        if ((log_addr[i] == 12'h030) && !log_write[i]) begin
+          if (!log_resp[i] && (log_data[i] === 32'd1)) begin
+            held++;
+          end else begin
+            fail($sformatf("STATUS in a core reset gave resp %0d data %08h", log_resp[i], log_data[i]));
+          end
+        end
+      end
+
+      // alternate across the release
+      while ($realtime < fall + RESET_NS) begin
+        @(posedge hclk);
+      end
+      log_addr.delete();
+      log_write.delete();
+      log_resp.delete();
+      log_data.delete();
+      log_on = 1'b1;
+      for (int i = 0; i < 10; i++) begin
+        read_word(12'h030);
+        read_word((i % 3 == 2) ? 12'h014 : 12'h004);
+      end
+      #(real'($urandom_range(0, 600)) / 100.0 * HCLK_NS);
+      rst_n = 1'b1;
+      wait_done();
+      log_on = 1'b0;
+      what = "core release";
+      if (test_mode) begin
+        what = "core release in test mode";
+      end
+      check_status_order(what, in_order);
+      crossed += int'(in_order);
+      wait_core_up();
+    end
+    $display("[tb] %0d of %0d STATUS reads in a core reset gave 1, %0d of %0d releases crossed in order", held, 4 * rounds, crossed, rounds);
+    if ((held != 4 * rounds) || (crossed != rounds)) begin
+      fail($sformatf("%0d STATUS reads of 1 in a core reset and %0d releases crossed, expected %0d and %0d", held, crossed, 4 * rounds, rounds));
+    end
+  endtask
+
+  // Pulse hresetn alone, with the core running or held in its own reset,
+  // and read STATUS in the first transfer after it
+  task automatic status_after_bus_reset(input int rounds);
+    int    first_reads;
+    string core_state;
+    first_reads = 0;
+    for (int k = 0; k < rounds; k++) begin
+      core_state = "running";
+      if (k % 2 == 1) begin
+        core_state = "in reset";
+      end
+      repeat ($urandom_range(5, 40)) @(posedge hclk);
+      if (k % 2 == 1) begin
+        rst_n = 1'b0;
+        repeat (4) @(posedge hclk);
+      end
+      #(real'($urandom_range(0, 99)) / 100.0 * HCLK_NS);
+      pulse_resets(1'b0, 1'b1, RESET_NS);
+      log_addr.delete();
+      log_write.delete();
+      log_resp.delete();
+      log_data.delete();
+      log_on = 1'b1;
+      read_word(12'h030);
+      read_word(12'h004);
+      while (master_rst_n !== 1'b1) begin
+        @(posedge hclk);
+      end
+      wait_done();
+      log_on = 1'b0;
+      if (log_addr.size() != 2) begin
+        fail($sformatf("%0d answers to the first two reads after a bus reset", log_addr.size()));
+      end else if (!log_resp[0] && (log_data[0] === 32'(k % 2)) && (log_resp[1] == (k % 2 == 1))) begin
+        first_reads++;
+      end else begin
+        fail($sformatf("first STATUS and MODE reads after a bus reset with the core %s: STATUS resp %0d data %08h, MODE resp %0d",
+                       core_state, log_resp[0], log_data[0], log_resp[1]));
+      end
+      if (k % 2 == 1) begin
+        rst_n = 1'b1;
+        wait_core_up();
+      end
+    end
+    $display("[tb] %0d of %0d first reads after a bus reset as expected", first_reads, rounds);
+    if (first_reads != rounds) begin
+      fail($sformatf("%0d of %0d first reads after a bus reset as expected", first_reads, rounds));
+    end
+  endtask
+
   // Sequence
   initial begin
     int   random_count;
@@ -771,6 +1010,10 @@
     waiting_errors = 0;
     first_accesses = 0;
     revision_reads = 0;
+    status_reads = 0;
+    status_set = 0;
+    test_mode = 1'b0;
+    log_on = 1'b0;
     mode_model = 3'b111;
     mode_pending = 1'b0;
     clear_pending = 1'b0;
@@ -810,6 +1053,7 @@
     for (int i = 0; i < 8; i++) begin
       read_word(12'h010 + 12'(i * 4));
     end
+    read_word(12'h030);
     write_word(12'h004, 32'hFFFF_FFF2);
     read_word(12'h004);
     write_word(12'h004, 32'h0000_0005);
@@ -843,8 +1087,8 @@
 
     // Answer every error case
     $display("[tb] error cases");
-    for (int addr = 'h030; addr < 'h1000; addr += 4) begin
-      if ((addr < 'h080) || (addr % 'h100 == 'h40) || (addr >= 'hFF0)) begin
+    for (int addr = 'h034; addr < 'h1000; addr += 4) begin
+      if ((addr < 'h084) || (addr % 'h100 == 'h40) || (addr >= 'hFF0)) begin
         read_word(12'(addr));
         write_word(12'(addr), $urandom);
       end
@@ -891,6 +1135,23 @@
     read_word(12'h004);
     wait_done();
 
+    // STATUS refusals, each followed by a read, and STATUS back to back
+    // with the other registers
+    $display("[tb] STATUS with the core running");
+    check_status_refusals();
+    for (int i = 0; i < 12; i++) begin
+      read_word(12'h030);
+      read_word(12'(i * 4));
+    end
+    read_word(12'h030);
+    write_word(12'h004, 32'd6);
+    read_word(12'h030);
+    write_word(12'h008, 32'd1);
+    read_word(12'h030);
+    read_word(12'h030);
+    read_word(12'h00C);
+    wait_done();
+
     // Idle and busy transfers around real ones
     $display("[tb] idle and busy");
     for (int i = 0; i < 20; i++) begin
@@ -952,6 +1213,14 @@
     end
     wait_done();
 
+    // STATUS in core resets and across their release
+    $display("[tb] STATUS in and across core resets");
+    status_across_release(16);
+
+    // STATUS in the first transfer after a bus reset alone
+    $display("[tb] STATUS after a bus reset alone");
+    status_after_bus_reset(8);
+
     // Reset in each cycle of a transfer
     for (int kind = 0; kind < 3; kind++) begin
       $display("[tb] %s reset in each cycle of a transfer", kind == 0 ? "core" : (kind == 1 ? "bus" : "both"));
@@ -986,8 +1255,20 @@
       wait_done();
     end
 
+    // STATUS with the synchronizers bypassed
+    $display("[tb] STATUS in and across core resets in test mode");
+    repeat (4) @(posedge hclk);
+    test_mode = 1'b1;
+    status_across_release(8);
+    repeat (4) @(posedge clk);
+    test_mode = 1'b0;
+    read_word(12'h030);
+    read_word(12'h004);
+    wait_done();
+
     // Report
     $display("[tb] %0d transfers (%0d REVISION reads), %0d OKAY, %0d ERROR", transfers, revision_reads, okay_count, error_count);
+    $display("[tb] %0d STATUS reads, %0d of them 1", status_reads, status_set);
     $display("[tb] %0d waiting transfers ended by a core reset, %0d writes in the first cycle after a reset", waiting_errors, first_accesses);
     $display("FIGURE max_core_waits %0d", max_core_waits);
     if (errors != 0) begin
--- a/tb/unit/run_henc_control_tb.sh
+++ b/tb/unit/run_henc_control_tb.sh
@@ -2,12 +2,20 @@
 # Build and run the control block unit testbench in Verilator
 set -e
 
-root=$(cd "$(dirname "$0")/../.." && pwd)
-build=${BUILD_DIR:-$root/build/control/tb}
+# Run from the project root, five levels above this patched copy, so that
+# the bench's include of the patched REVISION header resolves.
+root=$(cd "$(dirname "$0")/../../../../.." && pwd)
+src=build/eco/src
+rtl=${RTL_DIR:-$src/rtl}
+build=${BUILD_DIR:-$root/build/eco/control_tb}
 cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
 
-mkdir -p "$build"
 cd "$root"
+if [ ! -f "$src/PATCHED" ]; then
+  echo "[run] no patched sources in $root/$src, run make eco-source first"
+  exit 1
+fi
+mkdir -p "$build"
 
 echo "[run] building the testbench in $build"
 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
@@ -15,9 +23,9 @@
   -DFUNCTIONAL -DUNIT_DELAY= \
   --top-module henc_control_tb --Mdir "$build" -o henc_control_tb \
   -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
-  rtl/henc_sync.sv rtl/henc_reset_sync.sv rtl/henc_clock_gate.sv \
-  rtl/henc_control_counter.sv rtl/henc_regs.sv rtl/henc_ahb_slave.sv \
-  rtl/henc_control.sv tb/unit/henc_control_tb.sv > "$build/build.log" 2>&1 \
+  $rtl/henc_sync.sv $rtl/henc_reset_sync.sv $rtl/henc_clock_gate.sv \
+  $rtl/henc_control_counter.sv $rtl/henc_regs.sv $rtl/henc_ahb_slave.sv \
+  $rtl/henc_control.sv $src/tb/unit/henc_control_tb.sv > "$build/build.log" 2>&1 \
   || { tail -30 "$build/build.log"; exit 1; }
 
 # Functional clocks at three seeds, then a slow bus clock, a slow core clock
@@ -32,7 +40,7 @@
   echo "[run] seed $seed$args from a random start state"
   if "$build/henc_control_tb" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 $args > "$log" 2>&1 \
     && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
-    grep -E "^\[tb\] [0-9]+ (transfers|waiting)|^FIGURE" "$log"
+    grep -E "^\[tb\] [0-9]+ (transfers|waiting|STATUS)|^FIGURE" "$log"
     echo "[run] seed $seed passed"
   else
     grep -E "ERROR|FAIL" "$log" | head -20
