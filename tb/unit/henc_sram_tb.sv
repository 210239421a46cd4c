// SRAM wrapper testbench

`timescale 1ns/1ps

module henc_sram_tb;

  localparam int Cycles = 20000;

  logic clk = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   seed = 1;

  always #6.25 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report a failure with its cycle
  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("henc_sram_tb: ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // One wrapper with its read port and one with the port tied off
  logic        scan_en = 1'b0;
  logic        p0_cs [2];
  logic        p0_we [2];
  logic [3:0]  p0_wmask [2];
  logic [7:0]  p0_addr [2];
  logic [31:0] p0_wdata [2];
  logic [31:0] p0_rdata [2];
  logic        p1_cs [2];
  logic [7:0]  p1_addr [2];
  logic [31:0] p1_rdata [2];

  henc_sram #(
    .READ_PORT (1'b1)
  ) dut_read (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_cs    (p0_cs[0]),
    .p0_we    (p0_we[0]),
    .p0_wmask (p0_wmask[0]),
    .p0_addr  (p0_addr[0]),
    .p0_wdata (p0_wdata[0]),
    .p0_rdata (p0_rdata[0]),
    .p1_cs    (p1_cs[0]),
    .p1_addr  (p1_addr[0]),
    .p1_rdata (p1_rdata[0])
  );

  henc_sram #(
    .READ_PORT (1'b0)
  ) dut_tied (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_cs    (p0_cs[1]),
    .p0_we    (p0_we[1]),
    .p0_wmask (p0_wmask[1]),
    .p0_addr  (p0_addr[1]),
    .p0_wdata (p0_wdata[1]),
    .p0_rdata (p0_rdata[1]),
    .p1_cs    (p1_cs[1]),
    .p1_addr  (p1_addr[1]),
    .p1_rdata (p1_rdata[1])
  );

  // Macro pins as the wrappers drive them
  logic macro_clk0 [2];
  logic macro_clk1 [2];
  logic macro_csb1 [2];

  assign macro_clk0[0] = dut_read.u_macro.clk0;
  assign macro_clk1[0] = dut_read.u_macro.clk1;
  assign macro_csb1[0] = dut_read.u_macro.csb1;
  assign macro_clk0[1] = dut_tied.u_macro.clk0;
  assign macro_clk1[1] = dut_tied.u_macro.clk1;
  assign macro_csb1[1] = dut_tied.u_macro.csb1;

  // Count the edges at the macro clock pins
  int edges0 [2] = '{0, 0};
  int edges1 [2] = '{0, 0};
  int tied_changes = 0;

  always @(posedge macro_clk0[0]) edges0[0]++;
  always @(posedge macro_clk0[1]) edges0[1]++;
  always @(posedge macro_clk1[0]) edges1[0]++;
  always @(posedge macro_clk1[1]) edges1[1]++;

  // Count every change of the tied clock after it settles at time 0
  always @(macro_clk1[1]) begin
    if ($time > 0) begin
      tied_changes++;
    end
  end

  // Model of each macro's words
  logic [31:0] model [2][256];

  // Expected read data of each port, valid once a read has returned
  logic [31:0] expect0 [2];
  logic [31:0] expect1 [2];
  logic        known0 [2] = '{1'b0, 1'b0};
  logic        known1 [2] = '{1'b0, 1'b0};

  // Selects taken at the last rising edge
  logic taken0 [2] = '{1'b0, 1'b0};
  logic taken1 [2] = '{1'b0, 1'b0};
  int   expected_edges0 [2] = '{0, 0};
  int   expected_edges1 [2] = '{0, 0};

  // Tallies for the summary
  int reads0 = 0;
  int reads1 = 0;
  int writes = 0;
  int masked_writes = 0;
  int scan_blocked = 0;
  int held_checks = 0;
  int tied_requests = 0;

  // Judge the read data of the ending cycle, then take the edge's selects
  always @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      logic select0;
      logic select1;

      if (known0[k] && p0_rdata[k] !== expect0[k]) begin
        fail($sformatf("wrapper %0d port 0 read data %08h, expected %08h", k, p0_rdata[k], expect0[k]));
      end
      if (known1[k] && p1_rdata[k] !== expect1[k]) begin
        fail($sformatf("wrapper %0d port 1 read data %08h, expected %08h", k, p1_rdata[k], expect1[k]));
      end

      select0 = p0_cs[k] && !scan_en;
      select1 = p1_cs[k] && !scan_en && (k == 0);
      if ((p0_cs[k] || p1_cs[k]) && scan_en) begin
        scan_blocked++;
      end
      if (k == 1 && p1_cs[k]) begin
        tied_requests++;
      end
      taken0[k] = select0;
      taken1[k] = select1;
      expected_edges0[k] += int'(select0);
      expected_edges1[k] += int'(select1);

      // A write lands with its mask and leaves the port's data unknown
      if (select0 && p0_we[k]) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (p0_wmask[k][lane]) begin
            model[k][p0_addr[k]][8*lane +: 8] = p0_wdata[k][8*lane +: 8];
          end
        end
        known0[k] = 1'b0;
        writes++;
        if (p0_wmask[k] != 4'hf) begin
          masked_writes++;
        end
      end else if (select0) begin
        expect0[k] = model[k][p0_addr[k]];
        known0[k] = 1'b1;
        reads0++;
      end
      if (select1) begin
        expect1[k] = model[k][p1_addr[k]];
        known1[k] = 1'b1;
        reads1++;
      end
    end
  end

  // Check the clock pins just after the edge
  always @(posedge clk) begin
    #0.5;
    for (int k = 0; k < 2; k++) begin
      if (macro_clk0[k] !== taken0[k]) begin
        fail($sformatf("wrapper %0d clk0 is %b after an edge with select %b", k, macro_clk0[k], taken0[k]));
      end
      if (macro_clk1[k] !== taken1[k]) begin
        fail($sformatf("wrapper %0d clk1 is %b after an edge with select %b", k, macro_clk1[k], taken1[k]));
      end
    end
  end

  // Check the edge counts and the held data in the low phase
  always @(negedge clk) begin
    #0.5;
    for (int k = 0; k < 2; k++) begin
      if (edges0[k] != expected_edges0[k]) begin
        fail($sformatf("wrapper %0d clk0 gave %0d rising edges, %0d selected cycles", k, edges0[k], expected_edges0[k]));
        expected_edges0[k] = edges0[k];
      end
      if (edges1[k] != expected_edges1[k]) begin
        fail($sformatf("wrapper %0d clk1 gave %0d rising edges, %0d selected cycles", k, edges1[k], expected_edges1[k]));
        expected_edges1[k] = edges1[k];
      end
      if (!taken0[k] && known0[k]) begin
        held_checks++;
        if (p0_rdata[k] !== expect0[k]) begin
          fail($sformatf("wrapper %0d port 0 data %08h not held at %08h", k, p0_rdata[k], expect0[k]));
        end
      end
      if (!taken1[k] && known1[k]) begin
        held_checks++;
        if (p1_rdata[k] !== expect1[k]) begin
          fail($sformatf("wrapper %0d port 1 data %08h not held at %08h", k, p1_rdata[k], expect1[k]));
        end
      end
    end
    if (tied_changes != 0 || macro_clk1[1] !== 1'b0 || macro_csb1[1] !== 1'b1) begin
      fail($sformatf("tied read port: clk1 %b after %0d changes, csb1 %b", macro_clk1[1], tied_changes, macro_csb1[1]));
      tied_changes = 0;
    end
  end

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Set the inputs of both wrappers for one cycle
  task automatic drive_idle();
    for (int k = 0; k < 2; k++) begin
      p0_cs[k] <= 1'b0;
      p0_we[k] <= 1'($urandom);
      p0_wmask[k] <= 4'($urandom);
      p0_addr[k] <= 8'($urandom);
      p0_wdata[k] <= $urandom;
      p1_cs[k] <= 1'b0;
      p1_addr[k] <= 8'($urandom);
    end
    scan_en <= 1'b0;
  endtask

  task automatic drive_random(input int busy_pct, input int scan_pct);
    for (int k = 0; k < 2; k++) begin
      logic       write;
      logic [7:0] write_addr;
      logic [7:0] read_addr;

      write = 1'($urandom);
      write_addr = 8'($urandom);
      read_addr = 8'($urandom);
      p0_cs[k] <= random_range(1, 100) <= busy_pct;
      p0_we[k] <= write;
      p0_wmask[k] <= (random_range(1, 4) == 1) ? 4'($urandom) : 4'hf;
      p0_addr[k] <= write_addr;
      p0_wdata[k] <= $urandom;

      // Keep port 1 off the word that port 0 may write, which the macro
      // does not define
      if (write && read_addr == write_addr) begin
        read_addr = read_addr ^ 8'h01;
      end
      p1_cs[k] <= random_range(1, 100) <= busy_pct;
      p1_addr[k] <= read_addr;
    end
    scan_en <= random_range(1, 100) <= scan_pct;
  endtask

  // Fill both macros through port 0 with every lane
  task automatic fill();
    for (int address = 0; address < 256; address++) begin
      @(posedge clk);
      #1;
      drive_idle();
      for (int k = 0; k < 2; k++) begin
        p0_cs[k] <= 1'b1;
        p0_we[k] <= 1'b1;
        p0_wmask[k] <= 4'hf;
        p0_addr[k] <= 8'(address);
        p0_wdata[k] <= $urandom;
      end
    end
    @(posedge clk);
    #1;
    drive_idle();
  endtask

  // Open and shut the selects in the high phase, which the gate's latch
  // must ignore
  task automatic glitch_high_phase();
    logic saved0 [2];
    logic saved1 [2];

    #1;
    for (int k = 0; k < 2; k++) begin
      saved0[k] = p0_cs[k];
      saved1[k] = p1_cs[k];
      p0_cs[k] = ~saved0[k];
      p1_cs[k] = ~saved1[k];
    end
    #2;
    for (int k = 0; k < 2; k++) begin
      p0_cs[k] = saved0[k];
      p1_cs[k] = saved1[k];
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    drive_idle();
    $display("henc_sram_tb: seed %0d, filling both macros", seed);
    fill();

    // Busy stretches, idle stretches and scan shift, each a few hundred cycles
    $display("henc_sram_tb: %0d cycles of random accesses", Cycles);
    for (int block = 0; block < Cycles / 200; block++) begin
      int busy_pct;
      int scan_pct;

      busy_pct = (block % 4 == 0) ? 5 : random_range(20, 90);
      scan_pct = (block % 5 == 2) ? 60 : 12;
      repeat (200) begin
        @(posedge clk);
        #1;
        drive_random(busy_pct, scan_pct);
        if (random_range(1, 10) == 1) begin
          glitch_high_phase();
        end
      end
    end

    // Read every word on both ports once more
    $display("henc_sram_tb: reading back every word");
    for (int address = 0; address < 256; address++) begin
      @(posedge clk);
      #1;
      drive_idle();
      for (int k = 0; k < 2; k++) begin
        p0_cs[k] <= 1'b1;
        p0_we[k] <= 1'b0;
        p0_addr[k] <= 8'(address);
        p1_cs[k] <= 1'b1;
        p1_addr[k] <= 8'(255 - address);
      end
    end
    @(posedge clk);
    #1;
    drive_idle();
    repeat (4) @(posedge clk);
    #2;

    $display("henc_sram_tb: %0d port 0 reads, %0d port 1 reads, %0d writes (%0d masked)", reads0, reads1, writes,
             masked_writes);
    $display("henc_sram_tb: %0d requests blocked by scan_en, %0d held-data checks, %0d requests on the tied port",
             scan_blocked, held_checks, tied_requests);
    $display("henc_sram_tb: clk0 edges %0d and %0d, clk1 edges %0d and %0d", edges0[0], edges0[1], edges1[0],
             edges1[1]);
    if (scan_blocked == 0 || masked_writes == 0 || held_checks == 0 || tied_requests == 0) begin
      fail("a case was never reached");
    end
    if (errors == 0) begin
      $display("henc_sram_tb: PASS");
    end else begin
      $display("henc_sram_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(12.5 * (Cycles + 2000));
    fail("watchdog");
    $display("henc_sram_tb: FAIL");
    $finish;
  end

endmodule
