// SRAM read data timing checks

module sram_read_timing #(
  parameter string NAME = "",
  parameter int    DELAY = 2,
  parameter bit    NEVER = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic access,
  input logic take
);

  logic [7:0] history;
  logic [7:0] scan_history;
  int         settled;
  int         takes = 0;
  int         misses = 0;
  int         scan_takes = 0;

  // Take read data only DELAY cycles after its select reached the macro.
  // Skip a take while scan_en was high in the window, because scan_en blocks
  // the select by design and the units then run on chain values.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      scan_history <= '0;
      settled <= 0;
    end else begin
      if (settled >= DELAY && take === 1'b1 && (scan_en !== 1'b0 || scan_history[DELAY-1:0] != '0)) begin
        scan_takes++;
      end else if (settled >= DELAY && take === 1'b1) begin
        takes++;
        if (NEVER || history[DELAY-1] !== 1'b1) begin
          misses++;
          if (misses <= 10) begin
            $display("SRAM READ ERROR %s at %0t: data taken without a read %0d cycles before", NAME, $time, DELAY);
          end
        end
      end
      history <= {history[6:0], access === 1'b1};
      scan_history <= {scan_history[6:0], scan_en !== 1'b0};
      if (settled < DELAY) begin
        settled <= settled + 1;
      end
    end
  end

  final begin
    $display("SRAM READ %s %0d %0d %0d %0d", NAME, takes, misses, scan_takes, NEVER);
  end

endmodule

// Buffer word idle in the second slot
// The lookup joins the held half of a word to the buffer's read bus through
// an OR, so the bus must read zero in every cycle of a word's second slot.
module buffer_word_idle #(
  parameter string NAME = ""
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        second,
  input logic [31:0] word
);

  int takes = 0;
  int misses = 0;
  int scan_takes = 0;

  // Count each second slot, and each one in which a bank drove the bus
  always @(posedge clk or negedge rst_n) begin
    if (rst_n && second === 1'b1) begin
      if (scan_en !== 1'b0) begin
        scan_takes++;
      end else begin
        takes++;
        if (word !== 32'h0000_0000) begin
          misses++;
          if (misses <= 10) begin
            $display("SRAM READ ERROR %s at %0t: read bus 0x%08h in a second slot", NAME, $time, word);
          end
        end
      end
    end
  end

  final begin
    $display("SRAM READ %s %0d %0d %0d 0", NAME, takes, misses, scan_takes);
  end

endmodule

bind henc buffer_word_idle #(.NAME("buffer.second_slot")) u_word_idle_check (
  .clk     (clk),
  .rst_n   (core_rst_n),
  .scan_en (scan_en),
  .second  (u_packer.u_lookup.drive_valid && u_packer.u_lookup.drive_second),
  .word    (u_buffer.rd_data)
);

// Block buffer words into the packer lookup, in the cycle after the read
bind henc sram_read_timing #(.NAME("buffer.buf_bank0"), .DELAY(1)) u_read_check_bank0 (
  .clk     (clk),
  .rst_n   (core_rst_n),
  .scan_en (scan_en),
  .access  (u_buffer.bank_cs[0] && !u_buffer.bank_we[0] && !scan_en),
  .take    (u_packer.u_lookup.drive_valid && !u_packer.u_lookup.drive_second && u_buffer.read_select[0])
);

bind henc sram_read_timing #(.NAME("buffer.buf_bank1"), .DELAY(1)) u_read_check_bank1 (
  .clk     (clk),
  .rst_n   (core_rst_n),
  .scan_en (scan_en),
  .access  (u_buffer.bank_cs[1] && !u_buffer.bank_we[1] && !scan_en),
  .take    (u_packer.u_lookup.drive_valid && !u_packer.u_lookup.drive_second && u_buffer.read_select[1])
);

bind henc sram_read_timing #(.NAME("buffer.buf_bank2"), .DELAY(1)) u_read_check_bank2 (
  .clk     (clk),
  .rst_n   (core_rst_n),
  .scan_en (scan_en),
  .access  (u_buffer.bank_cs[2] && !u_buffer.bank_we[2] && !scan_en),
  .take    (u_packer.u_lookup.drive_valid && !u_packer.u_lookup.drive_second && u_buffer.read_select[2])
);

bind henc sram_read_timing #(.NAME("buffer.buf_bank3"), .DELAY(1)) u_read_check_bank3 (
  .clk     (clk),
  .rst_n   (core_rst_n),
  .scan_en (scan_en),
  .access  (u_buffer.bank_cs[3] && !u_buffer.bank_we[3] && !scan_en),
  .take    (u_packer.u_lookup.drive_valid && !u_packer.u_lookup.drive_second && u_buffer.read_select[3])
);

bind henc sram_read_timing #(.NAME("buffer.no_bank"), .DELAY(1), .NEVER(1'b1)) u_read_check_no_bank (
  .clk     (clk),
  .rst_n   (core_rst_n),
  .scan_en (scan_en),
  .access  (1'b0),
  .take    (u_packer.u_lookup.drive_valid && !u_packer.u_lookup.drive_second && (u_buffer.read_select == 4'b0000))
);

// Code table words into the code capture, in the cycle after the lookup
bind henc_packer_lookup sram_read_timing #(.NAME("code_table0.port0"), .DELAY(1)) u_read_check_table0_port0 (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (table_cs0[0] && !table_we0[0] && !scan_en),
  .take    (look_valid && !look_stored && look_pick[0])
);

bind henc_packer_lookup sram_read_timing #(.NAME("code_table0.port1"), .DELAY(1)) u_read_check_table0_port1 (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (table_cs1[0] && !scan_en),
  .take    (look_valid && !look_stored && look_pick[0] && look_enable1)
);

bind henc_packer_lookup sram_read_timing #(.NAME("code_table1.port0"), .DELAY(1)) u_read_check_table1_port0 (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (table_cs0[1] && !table_we0[1] && !scan_en),
  .take    (look_valid && !look_stored && look_pick[1])
);

bind henc_packer_lookup sram_read_timing #(.NAME("code_table1.port1"), .DELAY(1)) u_read_check_table1_port1 (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (table_cs1[1] && !scan_en),
  .take    (look_valid && !look_stored && look_pick[1] && look_enable1)
);

// Histogram counts into the increment, unless a pending write is forwarded
bind henc_hist sram_read_timing #(.NAME("hist_bank0.increment"), .DELAY(2)) u_read_check_add0 (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (bank_p1_cs[0] && !scan_en),
  .take    (add_valid && (add_bank == 1'b0)
           && !(write1_valid && (write1_bank == add_bank) && (write1_word == add_word))
           && !(write2_valid && (write2_bank == add_bank) && (write2_word == add_word)))
);

bind henc_hist sram_read_timing #(.NAME("hist_bank1.increment"), .DELAY(2)) u_read_check_add1 (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (bank_p1_cs[1] && !scan_en),
  .take    (add_valid && (add_bank == 1'b1)
           && !(write1_valid && (write1_bank == add_bank) && (write1_word == add_word))
           && !(write2_valid && (write2_bank == add_bank) && (write2_word == add_word)))
);

// Engine passes: load, cache update and final pass
bind henc_engine sram_read_timing #(.NAME("hist.load"), .DELAY(2)) u_read_check_load_hist (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (hist_p1_cs && !scan_en),
  .take    (data_valid && (phase == LOAD))
);

bind henc_engine sram_read_timing #(.NAME("build_scratch.load"), .DELAY(2)) u_read_check_load_scratch (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (scratch_cs && !scan_en),
  .take    (data_valid && (phase == LOAD))
);

bind henc_engine sram_read_timing #(.NAME("table_cache.port0.load"), .DELAY(2)) u_read_check_load_cache0 (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (cache_p0_cs && !cache_p0_we && !scan_en),
  .take    (data_valid && (phase == LOAD))
);

bind henc_engine sram_read_timing #(.NAME("table_cache.port1.load"), .DELAY(2)) u_read_check_load_cache1 (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (cache_p1_cs && !scan_en),
  .take    (data_valid && (phase == LOAD))
);

bind henc_engine sram_read_timing #(.NAME("table_cache.port1.update"), .DELAY(2)) u_read_check_update_cache (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (cache_p1_cs && !scan_en),
  .take    (data_valid && (phase == BUILD) && updating)
);

bind henc_engine sram_read_timing #(.NAME("build_scratch.update"), .DELAY(2)) u_read_check_update_scratch (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (scratch_cs && !scan_en),
  .take    (data_valid && (phase == BUILD) && updating && (data_index[2:0] == 3'd0))
);

bind henc_engine sram_read_timing #(.NAME("hist.final"), .DELAY(2)) u_read_check_final_hist (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (hist_p1_cs && !scan_en),
  .take    (data_valid && (phase == FINAL))
);

bind henc_engine sram_read_timing #(.NAME("build_scratch.final"), .DELAY(2)) u_read_check_final_scratch (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (scratch_cs && !scan_en),
  .take    (data_valid && (phase == FINAL))
);

bind henc_engine sram_read_timing #(.NAME("table_cache.port0.final"), .DELAY(2)) u_read_check_final_cache0 (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (cache_p0_cs && !cache_p0_we && !scan_en),
  .take    (data_valid && (phase == FINAL))
);

bind henc_engine sram_read_timing #(.NAME("table_cache.port1.final"), .DELAY(2)) u_read_check_final_cache1 (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (cache_p1_cs && !scan_en),
  .take    (data_valid && (phase == FINAL))
);

// Cached table expansion
bind henc_engine sram_read_timing #(.NAME("table_cache.port0.expand"), .DELAY(2)) u_read_check_expand_cache0 (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (cache_p0_cs && !cache_p0_we && !scan_en),
  .take    (u_expander.data_valid)
);

bind henc_engine sram_read_timing #(.NAME("table_cache.port1.expand"), .DELAY(2)) u_read_check_expand_cache1 (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (cache_p1_cs && !scan_en),
  .take    (u_expander.data_valid)
);

// Tree node fetches from the drained histogram bank
bind henc_engine sram_read_timing #(.NAME("hist.tree_fetch"), .DELAY(2)) u_read_check_tree_fetch (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (hist_p1_cs && !scan_en),
  .take    (u_builder.u_tree.fetch2_valid)
);

// Merge run words from the builder scratch
bind henc_engine sram_read_timing #(.NAME("build_scratch.merge"), .DELAY(2)) u_read_check_merge (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (u_builder.p1_cs && !scan_en),
  .take    (u_builder.u_merge.return2_valid)
);

// Header lengths and change maps from the histogram bank
bind henc_engine sram_read_timing #(.NAME("hist.header"), .DELAY(2)) u_read_check_header (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .access  (header_cs && !scan_en),
  .take    (u_header.tag2_valid)
);
