// Packer bit accumulator

module henc_packer_accumulator #(
  parameter int WIDTH = 96
) (
  input  logic        clk,
  input  logic        rst_n,

  // merged codes
  input  logic        chunk_valid,
  input  logic [21:0] chunk_data,
  input  logic [4:0]  chunk_length,
  input  logic        chunk_last,
  input  logic [1:0]  chunk_block,

  // header end of a block
  input  logic        realign_valid,
  input  logic [4:0]  realign_shift,
  input  logic [1:0]  realign_block,

  // payload words
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_aligned,
  output logic        word_last,
  output logic [5:0]  word_bits
);

  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  // One accumulator for each block parity, so that a block can start while
  // the previous one still drains
  logic [WIDTH-1:0]      data    [2];
  logic [COUNT_BITS-1:0] count   [2];
  logic [1:0]            active;
  logic [1:0]            final_chunk;
  logic [1:0]            aligned;
  logic [1:0]            block   [2];
  logic                  owner;
  logic [1:0]            finished_block;

  // Header end of a block that has not reached the accumulator yet
  logic                  pending_valid;
  logic [4:0]            pending_shift;
  logic [1:0]            pending_block;

  logic                  emit;
  logic                  emit_last;
  logic [WIDTH-1:0]      base    [2];
  logic [COUNT_BITS-1:0] base_count [2];
  logic [WIDTH-1:0]      next_data  [2];
  logic [COUNT_BITS-1:0] next_count [2];
  logic [1:0]            emitting;
  logic [1:0]            clearing;
  logic [1:0]            realign_hit;
  logic [1:0]            chunk_hit;
  logic [1:0]            starting;
  logic                  start_aligned;
  logic [4:0]            start_shift;
  logic                  realign_taken;

  // Emit from the older block only
  assign emit         = active[owner] & ((count[owner] >= COUNT_BITS'(32)) | final_chunk[owner]);
  assign emit_last    = emit & final_chunk[owner] & (count[owner] <= COUNT_BITS'(32));
  assign word_valid   = emit;
  assign word_data    = data[owner][31:0];
  assign word_aligned = aligned[owner];
  assign word_last    = emit_last;
  assign word_bits    = emit_last ? 6'(count[owner]) : 6'd32;

  // Start a block aligned when its header has already ended
  assign start_aligned = (pending_valid & (pending_block == chunk_block))
                       | (realign_valid & (realign_block == chunk_block));
  assign start_shift   = (realign_valid & (realign_block == chunk_block)) ? realign_shift : pending_shift;
  assign realign_taken = |realign_hit | (chunk_valid & start_aligned & (realign_block == chunk_block));

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      emitting[index]    = emit & (owner == 1'(index));
      clearing[index]    = emitting[index] & emit_last;
      realign_hit[index] = realign_valid & active[index] & ~clearing[index] & ~aligned[index]
                         & (block[index] == realign_block);
      chunk_hit[index]   = chunk_valid & (chunk_block[0] == 1'(index));
      starting[index]    = chunk_hit[index] & (~active[index] | clearing[index]);

      // Drop the emitted word
      if (clearing[index] || !active[index]) begin
        base[index]       = '0;
        base_count[index] = '0;
      end else if (emitting[index]) begin
        base[index]       = data[index] >> 32;
        base_count[index] = count[index] - COUNT_BITS'(32);
      end else begin
        base[index]       = data[index];
        base_count[index] = count[index];
      end

      // Leave room below for the header bits of the first aligned word
      if (realign_hit[index]) begin
        base[index]       = base[index] << realign_shift;
        base_count[index] = base_count[index] + COUNT_BITS'(realign_shift);
      end

      if (starting[index] && start_aligned) begin
        base_count[index] = COUNT_BITS'(start_shift);
      end

      // Append the chunk
      next_data[index]  = base[index];
      next_count[index] = base_count[index];
      if (chunk_hit[index]) begin
        next_data[index]  = base[index] | (WIDTH'(chunk_data) << base_count[index]);
        next_count[index] = base_count[index] + COUNT_BITS'(chunk_length);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 2'b00;
      final_chunk <= 2'b00;
      aligned     <= 2'b00;
      owner          <= 1'b0;
      finished_block <= 2'd3;
      pending_valid  <= 1'b0;
      pending_shift  <= 5'd0;
      pending_block  <= 2'd0;
    end else begin
      owner <= owner ^ emit_last;
      if (emit_last) begin
        finished_block <= block[owner];
      end

      // Hold a header end until its block starts, unless the block is done
      if (realign_valid && !realign_taken && (finished_block == realign_block - 2'd1)
          && !(emit_last && (block[owner] == realign_block))) begin
        pending_valid <= 1'b1;
        pending_shift <= realign_shift;
        pending_block <= realign_block;
      end else if (chunk_valid && pending_valid && (pending_block == chunk_block)) begin
        pending_valid <= 1'b0;
      end

      for (int index = 0; index < 2; index++) begin
        active[index]  <= (active[index] & ~clearing[index]) | chunk_hit[index];
        aligned[index] <= realign_hit[index] | (aligned[index] & ~clearing[index])
                        | (starting[index] & start_aligned);
        if (chunk_hit[index]) begin
          final_chunk[index] <= chunk_last;
        end else if (clearing[index]) begin
          final_chunk[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      data[index]  <= next_data[index];
      count[index] <= next_count[index];
      if (chunk_hit[index]) begin
        block[index] <= chunk_block;
      end
    end
  end

endmodule
