// Packer output words

module henc_packer_output (
  input  logic        clk,
  input  logic        rst_n,

  // header chunks from the engine
  input  logic        hdr_valid,
  input  logic [31:0] hdr_data,
  input  logic [5:0]  hdr_bits,
  input  logic        hdr_last,
  output logic        hdr_ready,

  // payload words
  input  logic        head_valid,
  input  logic [31:0] head_data,
  input  logic        head_aligned,
  input  logic        head_last,
  input  logic [5:0]  head_bits,
  output logic        pop,

  // header end, to align the rest of the payload
  output logic        realign_valid,
  output logic [4:0]  realign_shift,
  output logic [1:0]  realign_block,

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

  // Assembly state
  logic        header_phase;
  logic        flush_pending;
  logic        first_pending;
  logic [31:0] residual;
  logic [4:0]  residual_count;
  logic [1:0]  block;

  // Output register and its skid entry
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_first;

  logic        can_push;
  logic        take_header;
  logic        take_payload;
  logic [63:0] header_shifted;
  logic [63:0] payload_shifted;
  logic [5:0]  header_total;
  logic [6:0]  payload_total;
  logic        push;
  logic [31:0] push_data;
  logic        push_last;
  logic        block_done;
  logic        start_flush;
  logic [31:0] next_residual;
  logic [4:0]  next_count;
  logic        load_out;

  assign can_push     = ~skid_valid & ~flush_pending;
  assign hdr_ready    = can_push & header_phase;
  assign take_header  = hdr_ready & hdr_valid;
  assign pop          = can_push & ~header_phase & head_valid;
  assign take_payload = pop;

  // Append at the residual bits
  assign header_shifted  = ({32'h0, hdr_data} << residual_count) | {32'h0, residual};
  assign payload_shifted = ({32'h0, head_data} << residual_count) | {32'h0, residual};
  assign header_total    = {1'b0, residual_count} + hdr_bits;
  assign payload_total   = {2'b00, residual_count} + {1'b0, head_bits};

  always_comb begin
    push          = 1'b0;
    push_data     = 32'h0;
    push_last     = 1'b0;
    block_done    = 1'b0;
    start_flush   = 1'b0;
    next_residual = residual;
    next_count    = residual_count;
    if (flush_pending && !skid_valid) begin
      push       = 1'b1;
      push_data  = residual;
      push_last  = 1'b1;
      block_done = 1'b1;
    end else if (take_header) begin
      push          = header_total[5];
      push_data     = header_shifted[31:0];
      next_residual = header_total[5] ? header_shifted[63:32] : header_shifted[31:0];
      next_count    = header_total[4:0];
    end else if (take_payload && head_aligned) begin
      push          = 1'b1;
      push_data     = residual | head_data;
      push_last     = head_last;
      block_done    = head_last;
      next_residual = 32'h0;
      next_count    = 5'd0;
    end else if (take_payload) begin
      push          = 1'b1;
      push_data     = payload_shifted[31:0];
      next_residual = payload_shifted[63:32];
      if (head_last) begin
        push_last   = payload_total <= 7'd32;
        block_done  = payload_total <= 7'd32;
        start_flush = payload_total > 7'd32;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_phase   <= 1'b1;
      flush_pending  <= 1'b0;
      first_pending  <= 1'b1;
      residual       <= 32'h0;
      residual_count <= 5'd0;
      block          <= 2'd0;
      realign_valid  <= 1'b0;
      realign_shift  <= 5'd0;
      realign_block  <= 2'd0;
    end else begin
      realign_valid <= take_header & hdr_last;
      realign_shift <= header_total[4:0];
      realign_block <= block;
      if (push) begin
        first_pending <= 1'b0;
      end
      if (block_done) begin
        header_phase   <= 1'b1;
        flush_pending  <= 1'b0;
        first_pending  <= 1'b1;
        residual       <= 32'h0;
        residual_count <= 5'd0;
        block          <= block + 2'd1;
      end else begin
        residual       <= next_residual;
        residual_count <= next_count;
        if (start_flush) begin
          flush_pending <= 1'b1;
        end
        if (take_header && hdr_last) begin
          header_phase <= 1'b0;
        end
      end
    end
  end

  // Keep out_ready off the assembly path with a skid entry
  assign load_out = ~out_valid | out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      skid_valid     <= 1'b0;
      header_offered <= 1'b0;
      ev_word        <= 1'b0;
      ev_block       <= 1'b0;
    end else begin
      ev_word  <= out_valid & out_ready;
      ev_block <= out_valid & out_ready & out_last;
      if (load_out) begin
        out_valid      <= skid_valid | push;
        skid_valid     <= 1'b0;
        header_offered <= skid_valid ? skid_first : (push & first_pending);
      end else begin
        header_offered <= 1'b0;
        if (push) begin
          skid_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      if (skid_valid) begin
        out_data  <= skid_data;
        out_last  <= skid_last;
      end else begin
        out_data  <= push_data;
        out_last  <= push_last;
      end
    end else if (push) begin
      skid_data  <= push_data;
      skid_last  <= push_last;
      skid_first <= first_pending;
    end
  end

endmodule
