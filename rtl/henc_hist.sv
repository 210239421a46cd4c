// Histogram banks

module henc_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [7:0]  smp_byte0,
  input  logic [7:0]  smp_byte1,
  input  logic        smp_half,
  input  logic        smp_first,
  input  logic        smp_page,
  input  logic        smp_last,
  input  logic [10:0] smp_count,
  output logic        ready,
  output logic        next_bank_free,

  // drained bank of the block being built
  input  logic        build_bank,
  input  logic        build_p0_cs,
  input  logic [3:0]  build_p0_wmask,
  input  logic [7:0]  build_p0_addr,
  input  logic [31:0] build_p0_wdata,
  input  logic        build_p1_cs,
  input  logic [7:0]  build_p1_addr,
  output logic [31:0] build_rdata,
  input  logic [6:0]  seen_pair,
  output logic        seen0,
  output logic        seen1,
  output logic [10:0] build_count,
  output logic        build_page,
  output logic        build_settling,

  // bank whose header is being read
  input  logic        header_bank,
  input  logic        header_p1_cs,
  input  logic [7:0]  header_p1_addr,
  output logic [31:0] header_rdata,
  input  logic        clear_start,
  input  logic        clear_bank
);

  // Block framing
  logic        sample_bank;
  logic        in_block;
  logic [1:0]  busy;
  logic [10:0] count_meta [2];
  logic        page_meta [2];
  logic        beat_bank;

  assign beat_bank = sample_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_bank <= 1'b0;
      in_block    <= 1'b0;
    end else if (smp_valid) begin
      if (smp_last) begin
        sample_bank <= ~sample_bank;
        in_block    <= 1'b0;
      end else if (smp_first) begin
        in_block <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid && smp_first) begin
      page_meta[sample_bank] <= smp_page;
    end
    if (smp_valid && smp_last) begin
      count_meta[sample_bank] <= smp_count;
    end
  end

  assign build_count = count_meta[build_bank];
  assign build_page  = page_meta[build_bank];

  // Clear sequencer of each bank
  // Give each bank its own clear, because a header can end while the other
  // bank is still being cleared. A shared sequencer would move to the new bank
  // and leave the old one busy and half cleared.
  logic [1:0] clear_active;
  logic [6:0] clear_word [2];
  logic [1:0] clear_done;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      clear_done[b] = clear_active[b] && (clear_word[b] == 7'd127);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active  <= 2'b11;
      clear_word[0] <= 7'd0;
      clear_word[1] <= 7'd0;
      ready         <= 1'b0;
    end else begin
      // Both banks clear together after reset
      if (clear_done[0]) begin
        ready <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (clear_start && (clear_bank == b[0])) begin
          clear_active[b] <= 1'b1;
        end else if (clear_done[b]) begin
          clear_active[b] <= 1'b0;
        end
        if (clear_active[b]) begin
          clear_word[b] <= clear_word[b] + 7'd1;
        end
      end
    end
  end

  // Track banks that hold a block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (smp_valid && smp_first && (sample_bank == b[0])) begin
          busy[b] <= 1'b1;
        end else if (clear_done[b]) begin
          busy[b] <= 1'b0;
        end
      end
    end
  end

  // Judge the next bank on the state that this cycle's beat leaves behind
  logic       block_open;
  logic       bank_after;
  logic [1:0] busy_after;

  always_comb begin
    block_open = in_block;
    bank_after = sample_bank;
    busy_after = busy;
    if (smp_valid && smp_first) begin
      block_open              = 1'b1;
      busy_after[sample_bank] = 1'b1;
    end
    if (smp_valid && smp_last) begin
      block_open = 1'b0;
      bank_after = ~sample_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bank_free <= 1'b0;
    end else if (block_open) begin
      next_bank_free <= ~busy_after[~bank_after];
    end else begin
      next_bank_free <= ~busy_after[bank_after];
    end
  end

  // Presence maps, one beside each bank
  logic [1:0] bank_seen0;
  logic [1:0] bank_seen1;
  logic       seen_bank;

  henc_presence u_presence0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .set_valid (smp_valid && !beat_bank),
    .set_byte0 (smp_byte0),
    .set_byte1 (smp_byte1),
    .set_half  (smp_half),
    .clear     (clear_start && !clear_bank),
    .read_pair (seen_pair),
    .seen0     (bank_seen0[0]),
    .seen1     (bank_seen1[0])
  );

  henc_presence u_presence1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .set_valid (smp_valid && beat_bank),
    .set_byte0 (smp_byte0),
    .set_byte1 (smp_byte1),
    .set_half  (smp_half),
    .clear     (clear_start && clear_bank),
    .read_pair (seen_pair),
    .seen0     (bank_seen0[1]),
    .seen1     (bank_seen1[1])
  );

  // Pick the bank that was built in the cycle before the presence came out
  always_ff @(posedge clk) begin
    seen_bank <= build_bank;
  end

  assign seen0 = bank_seen0[seen_bank];
  assign seen1 = bank_seen1[seen_bank];

  // Count pipeline: read, capture, increment and write
  logic       read_valid;
  logic       read_bank;
  logic [6:0] read_word;
  logic       read_high;
  logic       capture_valid;
  logic       capture_bank;
  logic [6:0] capture_word;
  logic       capture_high;
  logic       add_valid;
  logic       add_bank;
  logic [6:0] add_word;
  logic       add_high;
  logic [31:0] add_data;
  logic       write1_valid;
  logic       write1_bank;
  logic [6:0] write1_word;
  logic [31:0] write1_data;
  logic       write2_valid;
  logic       write2_bank;
  logic [6:0] write2_word;
  logic [31:0] write2_data;
  logic [31:0] add_base;
  logic [31:0] add_result;
  logic       read_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
      add_valid     <= 1'b0;
      write1_valid  <= 1'b0;
      write2_valid  <= 1'b0;
    end else begin
      read_valid    <= smp_valid;
      capture_valid <= read_valid;
      add_valid     <= capture_valid;
      write1_valid  <= add_valid;
      write2_valid  <= write1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank    <= beat_bank;
    read_word    <= smp_byte0[7:1];
    read_high    <= smp_byte0[0];
    capture_bank <= read_bank;
    capture_word <= read_word;
    capture_high <= read_high;
    add_bank     <= capture_bank;
    add_word     <= capture_word;
    add_high     <= capture_high;
    write1_bank  <= add_bank;
    write1_word  <= add_word;
    write1_data  <= add_result;
    write2_bank  <= write1_bank;
    write2_word  <= write1_word;
    write2_data  <= write1_data;
  end

  // Samples of the built bank still on their way to memory
  assign build_settling = (read_valid && (read_bank == build_bank))
                       || (capture_valid && (capture_bank == build_bank))
                       || (add_valid && (add_bank == build_bank));

  // Skip a read that meets a write to the same word; forwarding covers it
  assign read_blocked = add_valid && (add_bank == read_bank) && (add_word == read_word);

  // Forward the newest pending write of the same word
  always_comb begin
    if (write1_valid && (write1_bank == add_bank) && (write1_word == add_word)) begin
      add_base = write1_data;
    end else if (write2_valid && (write2_bank == add_bank) && (write2_word == add_word)) begin
      add_base = write2_data;
    end else begin
      add_base = add_data;
    end
    add_result = add_base;
    if (add_high) begin
      add_result[31:16] = add_base[31:16] + 16'd1;
    end else begin
      add_result[15:0] = add_base[15:0] + 16'd1;
    end
  end

  // SRAM ports of both banks
  logic        bank_p0_cs    [2];
  logic [3:0]  bank_p0_wmask [2];
  logic [7:0]  bank_p0_addr  [2];
  logic [31:0] bank_p0_wdata [2];
  logic        bank_p1_cs    [2];
  logic [7:0]  bank_p1_addr  [2];
  logic [31:0] bank_rdata1   [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic use_sample;
      logic use_clear;
      logic use_build;
      logic use_read;
      logic use_build_read;
      logic use_header_read;
      use_sample      = add_valid && (add_bank == b[0]);
      use_clear       = clear_active[b];
      use_build       = build_p0_cs && (build_bank == b[0]);
      use_read        = read_valid && !read_blocked && (read_bank == b[0]);
      use_build_read  = build_p1_cs && (build_bank == b[0]);
      use_header_read = header_p1_cs && (header_bank == b[0]);
      bank_p0_cs[b]    = use_sample || use_clear || use_build;
      bank_p0_wmask[b] = 4'hf;
      bank_p0_addr[b]  = 8'd0;
      bank_p0_wdata[b] = 32'd0;
      if (use_sample) begin
        bank_p0_addr[b]  = {1'b0, add_word};
        bank_p0_wdata[b] = add_result;
      end else if (use_clear) begin
        bank_p0_addr[b]  = {1'b0, clear_word[b]};
      end else if (use_build) begin
        bank_p0_wmask[b] = build_p0_wmask;
        bank_p0_addr[b]  = build_p0_addr;
        bank_p0_wdata[b] = build_p0_wdata;
      end
      bank_p1_cs[b]   = use_read || use_build_read || use_header_read;
      bank_p1_addr[b] = 8'd0;
      if (use_read) begin
        bank_p1_addr[b] = {1'b0, read_word};
      end else if (use_build_read) begin
        bank_p1_addr[b] = build_p1_addr;
      end else if (use_header_read) begin
        bank_p1_addr[b] = header_p1_addr;
      end
    end
  end

  henc_sram hist_bank0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_cs    (bank_p0_cs[0]),
    .p0_we    (bank_p0_cs[0]),
    .p0_wmask (bank_p0_wmask[0]),
    .p0_addr  (bank_p0_addr[0]),
    .p0_wdata (bank_p0_wdata[0]),
    .p0_rdata (),
    .p1_cs    (bank_p1_cs[0]),
    .p1_addr  (bank_p1_addr[0]),
    .p1_rdata (bank_rdata1[0])
  );

  henc_sram hist_bank1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_cs    (bank_p0_cs[1]),
    .p0_we    (bank_p0_cs[1]),
    .p0_wmask (bank_p0_wmask[1]),
    .p0_addr  (bank_p0_addr[1]),
    .p0_wdata (bank_p0_wdata[1]),
    .p0_rdata (),
    .p1_cs    (bank_p1_cs[1]),
    .p1_addr  (bank_p1_addr[1]),
    .p1_rdata (bank_rdata1[1])
  );

  // Capture read data at the edge after the read
  always_ff @(posedge clk) begin
    add_data     <= bank_rdata1[capture_bank];
    build_rdata  <= bank_rdata1[build_bank];
    header_rdata <= bank_rdata1[header_bank];
  end

endmodule
