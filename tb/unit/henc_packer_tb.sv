// Packer path testbench

`timescale 1ns/1ps

module henc_packer_tb;

  localparam int BUFFER_WORDS = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #6.25 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Buffer write port
  logic        wr_valid = 1'b0;
  logic [9:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        rd_request;
  logic [9:0]  rd_addr;
  logic [31:0] rd_data;
  logic        word_freed;

  // Jobs
  logic        job_valid;
  logic [9:0]  job_start;
  logic [10:0] job_count;
  logic [1:0]  job_method;
  logic        job_half;
  logic        job_table;
  logic        job_take;
  logic        pack_done;

  // Engine side
  logic        ct_we = 1'b0;
  logic        ct_sel = 1'b0;
  logic [7:0]  ct_addr = '0;
  logic [31:0] ct_wdata = '0;
  logic        hdr_valid = 1'b0;
  logic [31:0] hdr_data = '0;
  logic [5:0]  hdr_bits = '0;
  logic        hdr_last = 1'b0;
  logic        hdr_ready;

  // Output
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        out_ready = 1'b1;
  logic        header_offered;
  logic        ev_word;
  logic        ev_block;

  henc_buffer u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_request (rd_request),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .word_freed (word_freed)
  );

  henc_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .job_valid      (job_valid),
    .job_start      (job_start),
    .job_count      (job_count),
    .job_method     (job_method),
    .job_half       (job_half),
    .job_table      (job_table),
    .job_take       (job_take),
    .pack_done      (pack_done),
    .rd_request     (rd_request),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .ct_we          (ct_we),
    .ct_sel         (ct_sel),
    .ct_addr        (ct_addr),
    .ct_wdata       (ct_wdata),
    .hdr_valid      (hdr_valid),
    .hdr_data       (hdr_data),
    .hdr_bits       (hdr_bits),
    .hdr_last       (hdr_last),
    .hdr_ready      (hdr_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_ready      (out_ready),
    .header_offered (header_offered),
    .ev_word        (ev_word),
    .ev_block       (ev_block)
  );

  // Block descriptions
  typedef struct {
    int          literals;
    logic [1:0]  method;
    logic        half;
    logic        table_select;
    int          start;
    int          header_bits;
    int          kind;
  } block_t;

  localparam int MAX_BLOCKS = 128;
  localparam int MAX_BITS   = 24000;

  block_t      blocks [$];
  logic [7:0]  block_literals [2048];
  logic        expected_bits  [MAX_BLOCKS][MAX_BITS];
  int          expected_size  [MAX_BLOCKS];
  int          literal_end    [MAX_BLOCKS][2048];

  // Job queue of the sequencer
  int          job_queue [$];
  // Header chunks: data, bits, last
  logic [31:0] chunk_data_queue [$];
  int          chunk_bits_queue [$];
  logic        chunk_last_queue [$];

  // Read and offer times
  int          read_cycle [MAX_BLOCKS][512];
  int          blocks_read = 0;
  int          packs_done = 0;
  int          headers_done = 0;
  int          words_used = 0;
  int          write_pointer = 0;
  int          errors = 0;
  int          words_checked = 0;
  int          blocks_checked = 0;

  // Latency results
  int          latency_max = 0;
  int          latency_count = 0;
  int          final_latency_max = 0;
  int          latency_histogram [16];
  int          kind_latency_max [4];

  // Current test settings
  int          ready_percent = 100;
  int          header_gap_percent = 0;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Drive the sequencer's job output between clock edges
  always @(negedge clk) begin
    job_valid <= job_queue.size() > 0;
    if (job_queue.size() > 0) begin
      job_start  <= 10'(blocks[job_queue[0]].start);
      job_count  <= 11'(blocks[job_queue[0]].literals - 1);
      job_method <= blocks[job_queue[0]].method;
      job_half   <= blocks[job_queue[0]].half;
      job_table  <= blocks[job_queue[0]].table_select;
    end
  end

  always @(posedge clk) begin
    if (rst_n && job_take) begin
      void'(job_queue.pop_front());
    end
  end

  // Count finished blocks and freed words
  always @(posedge clk) begin
    if (rst_n && hdr_valid && hdr_ready && hdr_last) begin
      headers_done <= headers_done + 1;
    end
    if (rst_n && pack_done) begin
      packs_done <= packs_done + 1;
    end
  end

  // Record each buffer read in block order
  int read_block = 0;
  int read_word = 0;

  always @(posedge clk) begin
    if (rst_n && rd_request) begin
      int words;
      words = (blocks[read_block].literals + 3) / 4;
      if (rd_addr != 10'((blocks[read_block].start + read_word) % BUFFER_WORDS)) begin
        $display("ERROR: ", "read address %0d, expected %0d", rd_addr, (blocks[read_block].start + read_word) % BUFFER_WORDS);
        errors++;
      end
      read_cycle[read_block][read_word] = cycle;
      read_word++;
      if (read_word == words) begin
        read_word = 0;
        read_block++;
      end
    end
  end

  // Check the code table port is never written while it is read
  always @(posedge clk) begin
    if (rst_n) begin
      for (int index = 0; index < 2; index++) begin
        if (u_packer.u_lookup.table_lookup[index] && u_packer.u_lookup.table_write[index]) begin
          $display("ERROR: ", "code table %0d written while read", index);
          errors++;
        end
      end
      if (u_packer.u_queue.level > 6'd32) begin
        $display("ERROR: ", "output queue overflow");
        errors++;
      end
      for (int index = 0; index < 2; index++) begin
        if (u_packer.u_accumulator.active[index] && u_packer.u_accumulator.count[index] > 7'd96) begin
          $display("ERROR: ", "accumulator overflow");
          errors++;
        end
      end
      if (u_packer.u_accumulator.chunk_valid) begin
        int index;
        index = int'(u_packer.u_accumulator.chunk_block[0]);
        if (u_packer.u_accumulator.active[index] && !u_packer.u_accumulator.clearing[index]
            && u_packer.u_accumulator.block[index] != u_packer.u_accumulator.chunk_block) begin
          $display("ERROR: ", "accumulator %0d still holds another block", index);
          errors++;
        end
      end
      if (u_buffer.queue_valid[1] && u_buffer.queue_valid[0] && wr_valid && !u_buffer.queue_pop) begin
        $display("ERROR: ", "buffer write queue overflow");
        errors++;
      end
    end
  end

  // Offer header chunks, holding each one until it is taken
  always @(posedge clk) begin
    if (!hdr_valid || hdr_ready) begin
      if (hdr_valid) begin
        void'(chunk_data_queue.pop_front());
        void'(chunk_bits_queue.pop_front());
        void'(chunk_last_queue.pop_front());
      end
      if (chunk_data_queue.size() > 0 && random_range(1, 100) > header_gap_percent) begin
        hdr_valid <= 1'b1;
        hdr_data  <= chunk_data_queue[0];
        hdr_bits  <= 6'(chunk_bits_queue[0]);
        hdr_last  <= chunk_last_queue[0];
      end else begin
        hdr_valid <= 1'b0;
      end
    end
  end

  // Ready pattern
  always @(posedge clk) begin
    out_ready <= random_range(1, 100) <= ready_percent;
  end

  // Check words and measure the packer path
  int out_block = 0;
  int out_word = 0;
  int offer_cycle [$];
  logic out_pending = 1'b0;

  always @(posedge clk) begin
    if (rst_n && out_valid && !out_pending) begin
      offer_cycle.push_back(cycle - 1);
    end
    out_pending <= out_valid & ~out_ready;
    if (rst_n && out_valid && out_ready) begin
      int total;
      int words;
      logic [31:0] expected;
      logic expected_last;
      total = expected_size[out_block];
      words = (total + 31) / 32;
      expected = '0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (out_word * 32 + bit_index < total) begin
          expected[bit_index] = expected_bits[out_block][out_word * 32 + bit_index];
        end
      end
      expected_last = out_word == words - 1;
      if (out_data !== expected || out_last !== expected_last) begin
        $display("ERROR: ", "block %0d word %0d: got %08h last %0d, expected %08h last %0d",
               out_block, out_word, out_data, out_last, expected, expected_last);
        errors++;
      end
      words_checked++;
      measure(out_block, out_word, words);
      out_word++;
      if (out_word == words) begin
        out_word = 0;
        out_block++;
        blocks_checked++;
      end
    end
  end

  // Find the buffer word whose code completes this output word
  task automatic measure(int block_index, int word_index, int words);
    int completing;
    int literal;
    int latency;
    int offer;
    int previous_offer;
    int read;
    int word_end;
    logic final_word;
    final_word = word_index == words - 1;
    word_end = 32 * (word_index + 1);
    if (!final_word && word_end <= blocks[block_index].header_bits) begin
      return;
    end
    completing = -1;
    if (final_word) begin
      completing = blocks[block_index].literals - 1;
    end else begin
      for (literal = 0; literal < blocks[block_index].literals; literal++) begin
        if (literal_end[block_index][literal] >= word_end) begin
          completing = literal;
          break;
        end
      end
    end
    read = read_cycle[block_index][completing / 4];
    offer = offer_cycle[offer_cycle.size() - 1];
    previous_offer = offer_cycle.size() > 1 ? offer_cycle[offer_cycle.size() - 2] : -1;
    latency = offer - read;
    if (previous_offer < read && ready_percent == 100) begin
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency < 16) begin
        latency_histogram[latency]++;
      end
      if (latency > kind_latency_max[blocks[block_index].kind]) begin
        kind_latency_max[blocks[block_index].kind] = latency;
      end
      if (final_word && latency > final_latency_max) begin
        final_latency_max = latency;
      end
    end
  endtask

  // Append a field to the expected stream
  task automatic put_bits(int block_index, logic [31:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      expected_bits[block_index][expected_size[block_index]] = value[bit_index];
      expected_size[block_index]++;
    end
  endtask

  // Build one block, load its table and queue its job and header
  logic [14:0] table_field [256];

  task automatic make_block(int literals, int kind, int header_bits);
    block_t block;
    int index;
    int length;
    logic [31:0] chunk;
    int chunk_bits;
    int remaining;
    logic [7:0] symbol;
    index = blocks.size();
    block.literals     = literals;
    block.kind         = kind;
    block.method       = (kind == 1) ? 2'd0 : 2'd3;
    block.half         = 1'($urandom);
    block.table_select = 1'(index % 2);
    block.header_bits  = header_bits;
    block.start        = write_pointer;
    expected_size[index] = 0;

    // Choose the codes
    for (int s = 0; s < 256; s++) begin
      if (kind == 2) begin
        length = (s == 8'h41) ? 1 : 11;
      end else if (kind == 3) begin
        length = 11;
      end else begin
        length = random_range(1, 11);
      end
      table_field[s] = {4'(length), 11'($urandom) & 11'((1 << length) - 1)};
    end

    // Write the header bits first
    for (int bit_index = 0; bit_index < header_bits; bit_index++) begin
      put_bits(index, $urandom, 1);
    end

    // Choose the literals
    for (int literal = 0; literal < literals; literal++) begin
      if (kind == 2) begin
        symbol = 8'h41;
      end else begin
        symbol = 8'($urandom);
      end
      block_literals[literal] = symbol;
      if (kind == 1) begin
        put_bits(index, {24'h0, symbol}, 8);
      end else begin
        put_bits(index, {21'h0, table_field[symbol][10:0]}, int'(table_field[symbol][14:11]));
      end
      literal_end[index][literal] = expected_size[index];
    end
    blocks.push_back(block);

    // Keep to the two histogram banks of the engine
    while (headers_done < index - 1) begin
      @(posedge clk);
    end

    // Wait for room, then write the words
    while (words_used + (literals + 3) / 4 > BUFFER_WORDS) begin
      @(posedge clk);
    end
    for (int word = 0; word < (literals + 3) / 4; word++) begin
      logic [31:0] data;
      data = $urandom;
      for (int lane = 0; lane < 4; lane++) begin
        if (word * 4 + lane < literals) begin
          data[lane*8 +: 8] = block_literals[word * 4 + lane];
        end
      end
      @(negedge clk);
      wr_valid <= 1'b1;
      wr_addr  <= 10'(write_pointer);
      wr_data  <= data;
      words_used++;
      write_pointer = (write_pointer + 1) % BUFFER_WORDS;
      @(negedge clk);
      wr_valid <= 1'b0;
    end

    // Write the expanded table once the block two ahead is packed
    while (packs_done < index - 1) begin
      @(posedge clk);
    end
    if (kind != 1) begin
      for (int word = 0; word < 128; word++) begin
        @(negedge clk);
        ct_we    <= 1'b1;
        ct_sel   <= block.table_select;
        ct_addr  <= {block.half, 7'(word)};
        ct_wdata <= {2'b00, table_field[2 * word + 1], table_field[2 * word]};
      end
      @(negedge clk);
      ct_we <= 1'b0;
    end

    // Hand over the job and the header
    job_queue.push_back(index);
    remaining = header_bits;
    while (remaining > 0) begin
      chunk_bits = random_range(1, 32);
      if (chunk_bits > remaining) begin
        chunk_bits = remaining;
      end
      chunk = '0;
      for (int bit_index = 0; bit_index < chunk_bits; bit_index++) begin
        chunk[bit_index] = expected_bits[index][header_bits - remaining + bit_index];
      end
      remaining -= chunk_bits;
      chunk_data_queue.push_back(chunk);
      chunk_bits_queue.push_back(chunk_bits);
      chunk_last_queue.push_back(remaining == 0);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && word_freed) begin
      words_used--;
    end
  end

  task automatic drain();
    int guard;
    guard = 0;
    while (blocks_checked < blocks.size() && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    if (guard == 200000) begin
      $display("ERROR: ", "timed out with %0d of %0d blocks out", blocks_checked, blocks.size());
      errors++;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int index = 0; index < 16; index++) begin
      latency_histogram[index] = 0;
    end
    for (int index = 0; index < 4; index++) begin
      kind_latency_max[index] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Skewed block with 1-bit codes and a stored block
    $display("packer: skewed and stored blocks, sink always ready");
    make_block(2048, 2, 17);
    make_block(2048, 1, 14);
    make_block(2048, 2, 1038);
    make_block(2047, 1, 14);
    drain();
    $display("packer: %0d blocks, %0d words, latency max %0d", blocks_checked, words_checked, latency_max);

    // Random lengths and headers of every alignment
    $display("packer: random blocks, sink always ready");
    for (int block = 0; block < 24; block++) begin
      make_block(random_range(1, 2048), random_range(0, 3), random_range(14, 1300));
    end
    drain();
    $display("packer: %0d blocks, %0d words, latency max %0d", blocks_checked, words_checked, latency_max);

    // Short blocks back to back
    $display("packer: short blocks");
    header_gap_percent = 30;
    for (int block = 0; block < 40; block++) begin
      make_block(random_range(1, 9), random_range(0, 3), random_range(14, 80));
    end
    drain();
    $display("packer: %0d blocks, %0d words", blocks_checked, words_checked);

    // Output back-pressure
    $display("packer: random back-pressure");
    ready_percent = 40;
    for (int block = 0; block < 24; block++) begin
      make_block(random_range(1, 2048), random_range(0, 3), random_range(14, 1300));
    end
    drain();
    $display("packer: %0d blocks, %0d words", blocks_checked, words_checked);

    // Count from the cycle in which the bank reads, as the plan does; the
    // strobe itself is driven one cycle earlier
    $display("FIGURE packer_path_latency %0d", latency_max);
    $display("packer: %0d cycles counted from the cycle that drives the read strobe", latency_max + 1);
    $display("FIGURE packer_path_final_word_latency %0d", final_latency_max);
    $display("packer: latency by block kind (random, stored, skewed, 11-bit): %0d %0d %0d %0d",
             kind_latency_max[0], kind_latency_max[1], kind_latency_max[2], kind_latency_max[3]);
    for (int index = 0; index < 16; index++) begin
      if (latency_histogram[index] != 0) begin
        $display("packer: latency %0d cycles: %0d words", index, latency_histogram[index]);
      end
    end
    $display("packer: %0d measured words", latency_count);
    if (errors == 0 && latency_max <= 7 && latency_count > 0) begin
      $display("packer: PASS");
    end else begin
      $display("packer: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
