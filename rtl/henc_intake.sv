// Literal intake

module henc_intake #(
  parameter int BUFFER_WORDS = 1024,
  parameter int BANK_GUARD   = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  // literal port
  input  logic        lit_valid,
  input  logic [15:0] lit_data,
  input  logic        lit_half,
  input  logic        lit_end,
  input  logic        lit_end_next,
  input  logic        lit_page,
  output logic        lit_ready,

  // engine state
  input  logic        eng_ready,
  input  logic        eng_next_bank_free,

  // header pacing and buffer space
  input  logic        header_offered,
  input  logic        word_freed,

  // sampling to the engine
  output logic        smp_valid,
  output logic [7:0]  smp_byte0,
  output logic [7:0]  smp_byte1,
  output logic        smp_half,
  output logic        smp_first,
  output logic        smp_page,
  output logic        smp_last,
  output logic [10:0] smp_count,

  // buffer write
  output logic        wr_valid,
  output logic [9:0]  wr_addr,
  output logic [31:0] wr_data,

  // block descriptor at the block end
  output logic [9:0]  blk_start,

  // statistics
  output logic [1:0]  ev_literals
);

  localparam int SPACE_LIMIT = BUFFER_WORDS - 3;

  // Pin registers
  logic        take_q;
  logic [15:0] data_q;
  logic        half_q;
  logic        end_q;
  logic        page_q;
  logic        first_q;
  logic        last_q;
  logic [9:0]  index_q;

  // Beat tracking at the pins
  logic [9:0]  beat_count;
  logic        end_announced;
  logic        taken;
  logic        count_full;
  logic        count_near_full;
  logic        block_empty;
  logic        ending_now;

  // Pacing and space state
  logic [10:0] end_timer;
  logic [6:0]  header_timer;
  logic [2:0]  headers_owed;
  logic [1:0]  bank_guard;
  logic [10:0] used_words;
  logic        space_ok;
  logic        pace_ok;
  logic        bank_ok_idle;
  logic        bank_ok_taken;

  // Ready candidates
  logic        ready_end;
  logic        ready_next_end;
  logic        ready_plain;
  logic        ready_idle;
  logic        ready_d;

  // Framing and word assembly
  logic        first_block;
  logic        word_open;
  logic [15:0] word_low;
  logic [9:0]  write_pointer;
  logic        half_literal;
  logic        allocate;
  logic        write_now;

  // Rebuild the beat count from the registered beat
  // Take the count from the index and flags of the registered beat, which hold
  // the count of the cycle before, so that the pins reach no adder.
  assign beat_count = take_q ? (last_q ? 10'd0 : index_q + 10'd1) : index_q;

  assign taken           = lit_valid & lit_ready;
  assign count_full      = beat_count == 10'd1023;
  assign count_near_full = beat_count == 10'd1022;
  assign block_empty     = beat_count == 10'd0;
  assign ending_now      = lit_end | count_full;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q  <= 1'b0;
      index_q <= 10'd0;
    end else begin
      take_q  <= taken;
      index_q <= beat_count;
    end
  end

  always_ff @(posedge clk) begin
    data_q  <= lit_data;
    half_q  <= lit_half;
    end_q   <= lit_end;
    page_q  <= lit_page;
    first_q <= block_empty;
    last_q  <= ending_now;
  end

  // Hold the announcement of the next beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_announced <= 1'b0;
    end else if (taken) begin
      end_announced <= lit_end_next;
    end
  end

  // Time since the last ending beat and since the last header
  // Restart the end timer from the registered beat, at 2 since the beat was
  // taken a cycle earlier, to keep the pins off the timer. The pacing rule
  // below blocks the cycle in between, in which the timer is not yet restarted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_timer <= 11'd1024;
    end else if (take_q && last_q) begin
      end_timer <= 11'd2;
    end else if (!end_timer[10]) begin
      end_timer <= end_timer + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_timer <= 7'd64;
    end else if (header_offered) begin
      header_timer <= 7'd1;
    end else if (!header_timer[6]) begin
      header_timer <= header_timer + 7'd1;
    end
  end

  // Count ended blocks whose header has not been offered. Count from the
  // registered beat to keep the pins off the counter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      headers_owed <= 3'd0;
    end else begin
      case ({take_q & last_q, header_offered})
        2'b10:   headers_owed <= headers_owed + 3'd1;
        2'b01:   headers_owed <= headers_owed - 3'd1;
        default: headers_owed <= headers_owed;
      endcase
    end
  end

  // Hold off the next first beat until the engine has seen this one
  // Load the guard from the registered beat, one count lower, to keep the pins
  // off it. The bank rule below blocks the cycle in between, so BANK_GUARD
  // must be at least 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_guard <= 2'd0;
    end else if (take_q && first_q) begin
      bank_guard <= 2'(BANK_GUARD - 1);
    end else if (bank_guard != 2'd0) begin
      bank_guard <= bank_guard - 2'd1;
    end
  end

  // Track buffer words in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_words <= 11'd0;
    end else begin
      case ({allocate, word_freed})
        2'b10:   used_words <= used_words + 11'd1;
        2'b01:   used_words <= used_words - 11'd1;
        default: used_words <= used_words;
      endcase
    end
  end

  // Judge the next cycle from registered state alone
  assign space_ok      = eng_ready & (used_words <= 11'(SPACE_LIMIT));
  assign pace_ok       = ~(take_q & last_q) & (end_timer >= 11'd1023) & (headers_owed == 3'd0)
                         & (header_timer >= 7'd63);
  assign bank_ok_idle  = eng_next_bank_free & ~(take_q & first_q) & (bank_guard == 2'd0);
  assign bank_ok_taken = bank_ok_idle & ~block_empty;

  assign ready_end      = space_ok & bank_ok_taken;
  assign ready_next_end = space_ok & pace_ok;
  assign ready_plain    = space_ok & (~count_near_full | pace_ok);
  assign ready_idle     = space_ok & (~block_empty | bank_ok_idle) & (~(end_announced | count_full) | pace_ok);

  // Select late on the beat and its flags, since the pins settle late
  always_comb begin
    if (!taken) begin
      ready_d = ready_idle;
    end else if (ending_now) begin
      ready_d = ready_end & ~lit_end_next;
    end else if (lit_end_next) begin
      ready_d = ready_next_end;
    end else begin
      ready_d = ready_plain;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lit_ready <= 1'b0;
    end else begin
      lit_ready <= ready_d;
    end
  end

  // Frame the registered beat
  assign half_literal = half_q & end_q;
  assign allocate     = take_q & (first_q | ~word_open);
  assign write_now    = take_q & (last_q | (word_open & ~first_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_block   <= 1'b1;
      word_open     <= 1'b0;
      write_pointer <= 10'd0;
    end else if (take_q) begin
      if (first_q) begin
        first_block <= 1'b0;
      end
      word_open <= ~write_now;
      if (write_now) begin
        write_pointer <= write_pointer + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_q && allocate) begin
      word_low <= data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (take_q && first_q) begin
      blk_start <= write_pointer;
    end
  end

  // Drive the engine samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid   <= 1'b0;
      wr_valid    <= 1'b0;
      ev_literals <= 2'd0;
    end else begin
      smp_valid   <= take_q;
      wr_valid    <= write_now;
      ev_literals <= take_q ? (half_literal ? 2'd1 : 2'd2) : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    smp_byte0 <= data_q[7:0];
    smp_byte1 <= data_q[15:8];
    smp_half  <= half_literal;
    smp_first <= first_q;
    smp_page  <= first_q & (page_q | first_block);
    smp_last  <= last_q;
    smp_count <= {index_q, ~half_literal};
  end

  // Write whole words
  always_ff @(posedge clk) begin
    if (write_now) begin
      wr_addr <= write_pointer;
      wr_data <= (word_open & ~first_q) ? {data_q, word_low} : {16'h0000, data_q};
    end
  end

endmodule
