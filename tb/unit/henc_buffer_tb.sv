// Block buffer testbench

`timescale 1ns/1ps

module henc_buffer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #6.25 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        wr_valid = 1'b0;
  logic [9:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        rd_request = 1'b0;
  logic [9:0]  rd_addr = '0;
  logic [31:0] rd_data;
  logic        word_freed;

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

  int          errors = 0;
  int          reads = 0;
  int          conflicts = 0;
  int          frees = 0;
  logic [31:0] model [1024];
  int          written_cycle [1024];
  int          write_pointer = 0;
  int          read_pointer = 0;
  int          writes = 0;
  logic [31:0] expected_data;
  logic        expect_read = 1'b0;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Check the word in the read cycle, after the falling edge
  always @(negedge clk) begin
    #4;
    if (expect_read && rd_data !== expected_data) begin
      $display("ERROR: read %08h, expected %08h at cycle %0d", rd_data, expected_data, cycle);
      errors++;
    end
  end

  always @(posedge clk) begin
    expect_read <= 1'b0;
    if (rst_n && rd_request) begin
      expect_read   <= 1'b1;
      expected_data <= model[rd_addr];
      reads++;
      if (wr_valid || u_buffer.queue_valid[0]) begin
        conflicts += (u_buffer.queue_valid[0] && u_buffer.head_addr[1:0] == rd_addr[1:0]) ? 1 : 0;
      end
    end
    if (rst_n && word_freed) begin
      frees++;
    end
    if (u_buffer.queue_valid == 2'b11 && wr_valid && !u_buffer.queue_pop) begin
      $display("ERROR: write queue overflow");
      errors++;
    end
  end

  // Write words as the intake does: one every second cycle at most, and a
  // second word right behind one when a block ends, at most every 16 cycles
  initial begin
    int last_write;
    int last_burst;
    @(posedge rst_n);
    last_write = -10;
    last_burst = -100;
    forever begin
      logic go;
      logic burst;
      @(negedge clk);
      burst = cycle - last_write == 1 && cycle - last_burst >= 16 && random_range(1, 100) <= 50;
      go = writes - reads < 900 && (cycle - last_write >= 2 || burst) && random_range(1, 100) <= 90;
      if (go) begin
        logic [31:0] data;
        data = $urandom;
        wr_valid <= 1'b1;
        wr_addr  <= 10'(write_pointer);
        wr_data  <= data;
        model[write_pointer] = data;
        written_cycle[write_pointer] = cycle;
        write_pointer = (write_pointer + 1) % 1024;
        writes++;
        if (burst) begin
          last_burst = cycle;
        end
        last_write = cycle;
      end else begin
        wr_valid <= 1'b0;
      end
    end
  end

  // Read words written at least four cycles ago, every second cycle at most
  initial begin
    @(posedge rst_n);
    forever begin
      @(negedge clk);
      if (!rd_request && read_pointer != write_pointer && random_range(1, 100) <= 80
          && cycle - written_cycle[read_pointer] >= 4) begin
        rd_request <= 1'b1;
        rd_addr    <= 10'(read_pointer);
        read_pointer = (read_pointer + 1) % 1024;
      end else begin
        rd_request <= 1'b0;
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    $display("buffer: random writes and reads");
    repeat (40000) @(posedge clk);
    $display("buffer: %0d writes, %0d reads, %0d reads met a waiting write to their bank, %0d frees",
             writes, reads, conflicts, frees);
    if (reads - frees > 1 || reads < 10000 || conflicts == 0) begin
      $display("ERROR: too few reads or conflicts, or frees do not match reads");
      errors++;
    end
    if (errors == 0) begin
      $display("buffer: PASS");
    end else begin
      $display("buffer: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
