// Packer

module henc_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // chosen blocks
  input  logic        job_valid,
  input  logic [9:0]  job_start,
  input  logic [10:0] job_count,
  input  logic [1:0]  job_method,
  input  logic        job_half,
  input  logic        job_table,
  output logic        job_take,
  output logic        pack_done,

  // block buffer
  output logic        rd_request,
  output logic [9:0]  rd_addr,
  input  logic [31:0] rd_data,

  // expanded table writes from the engine
  input  logic        ct_we,
  input  logic        ct_sel,
  input  logic [7:0]  ct_addr,
  input  logic [31:0] ct_wdata,

  // header chunks from the engine
  input  logic        hdr_valid,
  input  logic [31:0] hdr_data,
  input  logic [5:0]  hdr_bits,
  input  logic        hdr_last,
  output logic        hdr_ready,

  // compressed output
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        out_ready,

  // pacing and statistics
  output logic        header_offered,
  output logic        ev_word,
  output logic        ev_block
);

  // Read control
  logic [1:0]  rd_literals;
  logic        rd_last;
  logic        rd_stored;
  logic        rd_half;
  logic        rd_table;
  logic [1:0]  rd_block;

  // Merged codes
  logic        chunk_valid;
  logic [21:0] chunk_data;
  logic [4:0]  chunk_length;
  logic        chunk_last;
  logic [1:0]  chunk_block;

  // Payload words
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_aligned;
  logic        word_last;
  logic [5:0]  word_bits;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_aligned;
  logic        head_last;
  logic [5:0]  head_bits;
  logic        pop;
  logic [5:0]  queue_level;

  // Header end
  logic        realign_valid;
  logic [4:0]  realign_shift;
  logic [1:0]  realign_block;

  henc_packer_reader u_reader (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_valid   (job_valid),
    .job_start   (job_start),
    .job_count   (job_count),
    .job_method  (job_method),
    .job_half    (job_half),
    .job_table   (job_table),
    .job_take    (job_take),
    .queue_level (queue_level),
    .rd_request  (rd_request),
    .rd_addr     (rd_addr),
    .rd_literals (rd_literals),
    .rd_last     (rd_last),
    .rd_stored   (rd_stored),
    .rd_half     (rd_half),
    .rd_table    (rd_table),
    .rd_block    (rd_block)
  );

  henc_packer_lookup u_lookup (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rd_request   (rd_request),
    .rd_literals  (rd_literals),
    .rd_last      (rd_last),
    .rd_stored    (rd_stored),
    .rd_half      (rd_half),
    .rd_table     (rd_table),
    .rd_block     (rd_block),
    .rd_data      (rd_data),
    .ct_we        (ct_we),
    .ct_sel       (ct_sel),
    .ct_addr      (ct_addr),
    .ct_wdata     (ct_wdata),
    .chunk_valid  (chunk_valid),
    .chunk_data   (chunk_data),
    .chunk_length (chunk_length),
    .chunk_last   (chunk_last),
    .chunk_block  (chunk_block),
    .pack_done    (pack_done)
  );

  henc_packer_accumulator u_accumulator (
    .clk           (clk),
    .rst_n         (rst_n),
    .chunk_valid   (chunk_valid),
    .chunk_data    (chunk_data),
    .chunk_length  (chunk_length),
    .chunk_last    (chunk_last),
    .chunk_block   (chunk_block),
    .realign_valid (realign_valid),
    .realign_shift (realign_shift),
    .realign_block (realign_block),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_aligned  (word_aligned),
    .word_last     (word_last),
    .word_bits     (word_bits)
  );

  henc_packer_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_valid   (word_valid),
    .push_data    (word_data),
    .push_aligned (word_aligned),
    .push_last    (word_last),
    .push_bits    (word_bits),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_aligned (head_aligned),
    .head_last    (head_last),
    .head_bits    (head_bits),
    .pop          (pop),
    .level        (queue_level)
  );

  henc_packer_output u_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_data       (hdr_data),
    .hdr_bits       (hdr_bits),
    .hdr_last       (hdr_last),
    .hdr_ready      (hdr_ready),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_aligned   (head_aligned),
    .head_last      (head_last),
    .head_bits      (head_bits),
    .pop            (pop),
    .realign_valid  (realign_valid),
    .realign_shift  (realign_shift),
    .realign_block  (realign_block),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_ready      (out_ready),
    .header_offered (header_offered),
    .ev_word        (ev_word),
    .ev_block       (ev_block)
  );

endmodule
