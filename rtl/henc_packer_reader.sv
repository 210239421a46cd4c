// Packer buffer reads

module henc_packer_reader #(
  parameter int QUEUE_LIMIT = 20
) (
  input  logic        clk,
  input  logic        rst_n,

  // chosen blocks
  input  logic        job_valid,
  input  logic [9:0]  job_start,
  input  logic [10:0] job_count,
  input  logic [1:0]  job_method,
  input  logic        job_half,
  input  logic        job_table,
  output logic        job_take,

  // output queue space
  input  logic [5:0]  queue_level,

  // buffer read and its control
  output logic        rd_request,
  output logic [9:0]  rd_addr,
  output logic [1:0]  rd_literals,
  output logic        rd_last,
  output logic        rd_stored,
  output logic        rd_half,
  output logic        rd_table,
  output logic [1:0]  rd_block
);

  logic       active;
  logic [9:0] word_addr;
  logic [8:0] words_left;
  logic [1:0] last_literals;
  logic       stored;
  logic       half;
  logic       table_select;
  logic [1:0] block;
  logic       issue;
  logic       final_word;

  // Read one word every second cycle while the queue has room
  assign issue      = active & ~rd_request & (queue_level <= 6'(QUEUE_LIMIT));
  assign final_word = words_left == 9'd0;
  assign job_take   = job_valid & (~active | (issue & final_word));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      rd_request <= 1'b0;
      block      <= 2'd3;
    end else begin
      rd_request <= issue;
      if (job_take) begin
        active <= 1'b1;
        block  <= block + 2'd1;
      end else if (issue && final_word) begin
        active <= 1'b0;
      end
    end
  end

  // Step through the block
  always_ff @(posedge clk) begin
    if (job_take) begin
      word_addr     <= job_start;
      words_left    <= job_count[10:2];
      last_literals <= job_count[1:0];
      stored        <= job_method == 2'd0;
      half          <= job_half;
      table_select  <= job_table;
    end else if (issue) begin
      word_addr  <= word_addr + 10'd1;
      words_left <= words_left - 9'd1;
    end
  end

  // Describe each read
  always_ff @(posedge clk) begin
    if (issue) begin
      rd_addr     <= word_addr;
      rd_literals <= final_word ? last_literals : 2'd3;
      rd_last     <= final_word;
      rd_stored   <= stored;
      rd_half     <= half;
      rd_table    <= table_select;
      rd_block    <= block;
    end
  end

endmodule
