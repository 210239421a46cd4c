// Header source

module henc_header (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // final pass
  input  logic        final_start,
  input  logic        final_valid,
  input  logic [6:0]  final_pair,
  input  logic [3:0]  final_length0,
  input  logic [3:0]  final_length1,
  input  logic [7:0]  final_change0,
  input  logic [7:0]  final_change1,
  output logic        store_cs,
  output logic [7:0]  store_addr,
  output logic [31:0] store_data,
  output logic        lengths_cs,
  output logic [7:0]  lengths_addr,
  output logic [31:0] lengths_data,

  // choice
  input  logic        choice_valid,
  input  logic [1:0]  choice_method,
  input  logic [2:0]  choice_entry,
  input  logic        choice_page,
  input  logic [10:0] choice_count,
  input  logic        choice_bank,

  // header reads and chunks
  output logic        read_bank,
  output logic        read_cs,
  output logic [7:0]  read_addr,
  input  logic [31:0] read_data,
  output logic        clear_start,
  output logic        clear_bank,

  output logic        hdr_valid,
  output logic [31:0] hdr_data,
  output logic [5:0]  hdr_bits,
  output logic        hdr_last,
  input  logic        hdr_ready
);

  localparam logic [7:0] LENGTH_BASE = 8'd128;
  localparam logic [7:0] MAP_BASE    = 8'd160;
  localparam logic [7:0] NEXT_BASE   = 8'd224;
  localparam logic [1:0] CACHED      = 2'd1;
  localparam logic [1:0] PATCH       = 2'd2;
  localparam logic [1:0] FULL        = 2'd3;

  // Pack lengths and change maps during the final pass
  logic [23:0] length_word;
  logic [29:0] map_word [8];
  logic [31:0] map_hold [8];
  logic [7:0]  hold_pending;
  logic [2:0]  hold_group;
  logic        length_pending;
  logic [31:0] length_hold;
  logic [4:0]  length_index;
  logic [4:0]  last_group [8];
  logic [7:0]  changed;
  logic [2:0]  hold_next;
  logic        store_idle;

  always_comb begin
    hold_next = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (hold_pending[k]) begin
        hold_next = k[2:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_pending   <= 8'd0;
      length_pending <= 1'b0;
    end else begin
      if (length_pending) begin
        length_pending <= 1'b0;
      end else if (hold_pending != 8'd0) begin
        hold_pending[hold_next] <= 1'b0;
      end
      if (final_valid && (final_pair[1:0] == 2'd3)) begin
        length_pending <= 1'b1;
      end
      if (final_valid && (final_pair[3:0] == 4'd15)) begin
        hold_pending <= 8'hff;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (final_start) begin
      changed <= 8'd0;
      for (int k = 0; k < 8; k++) begin
        last_group[k] <= 5'd0;
      end
    end
    if (final_valid) begin
      // Write each byte under its own compare. Yosys writes a variable
      // part-select write out as a select at a negative offset, and Verilator
      // reads that select as zero.
      for (int b = 0; b < 3; b++) begin
        if (final_pair[1:0] == 2'(b)) begin
          length_word[8*b +: 8] <= {final_length1, final_length0};
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (final_change0[k] || final_change1[k]) begin
          changed[k]    <= 1'b1;
          last_group[k] <= final_pair[6:2];
        end
      end
      if (final_pair[1:0] == 2'd3) begin
        length_hold  <= {final_length1, final_length0, length_word[23:0]};
        length_index <= final_pair[6:2];
      end
      if (final_pair[3:0] == 4'd15) begin
        hold_group <= final_pair[6:4];
      end
    end
  end

  // Change bits of every table, one gated group for each pair position
  for (genvar p = 0; p < 15; p++) begin : g_map
    logic       map_clk;
    logic [7:0] bits0;
    logic [7:0] bits1;

    henc_clock_gate u_gate (
      .clk     (clk),
      .enable  (final_valid && (final_pair[3:0] == 4'(p))),
      .scan_en (scan_en),
      .gclk    (map_clk)
    );

    always_ff @(posedge map_clk) begin
      bits0 <= final_change0;
      bits1 <= final_change1;
    end

    for (genvar k = 0; k < 8; k++) begin : g_table
      assign map_word[k][2*p]   = bits0[k];
      assign map_word[k][2*p+1] = bits1[k];
    end
  end

  // Hold the completed map words while they are written
  logic hold_clk;

  henc_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (final_valid && (final_pair[3:0] == 4'd15)),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int k = 0; k < 8; k++) begin
      map_hold[k] <= {final_change1[k], final_change0[k], map_word[k]};
    end
  end

  always_comb begin
    store_cs   = length_pending || (hold_pending != 8'd0);
    store_addr = LENGTH_BASE + {3'd0, length_index};
    store_data = length_hold;
    if (!length_pending) begin
      store_addr = MAP_BASE + {2'd0, hold_next, hold_group};
      store_data = map_hold[hold_next];
    end
  end

  assign lengths_cs   = length_pending;
  assign lengths_addr = NEXT_BASE + {3'd0, length_index};
  assign lengths_data = length_hold;
  assign store_idle   = !length_pending && (hold_pending == 8'd0);

  // Queue one choice behind the header being sent
  logic        queued;
  logic [1:0]  queued_method;
  logic [2:0]  queued_entry;
  logic        queued_page;
  logic [10:0] queued_count;
  logic        queued_bank;
  logic        queued_changed;
  logic [4:0]  queued_last;

  typedef enum logic [1:0] {
    IDLE,
    PREFIX,
    READ,
    DRAIN
  } state_t;

  state_t      state;
  logic [1:0]  method;
  logic [2:0]  entry;
  logic        any_change;
  logic [4:0]  last;
  logic        active_bank;
  logic        active_page;
  logic [10:0] active_count;
  logic [5:0]  read_index;
  logic        read_map;
  logic        map_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 1'b0;
    end else if (choice_valid) begin
      queued <= 1'b1;
    end else if ((state == IDLE) && store_idle) begin
      queued <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (choice_valid) begin
      queued_method  <= choice_method;
      queued_entry   <= choice_entry;
      queued_page    <= choice_page;
      queued_count   <= choice_count;
      queued_bank    <= choice_bank;
      queued_changed <= changed[choice_entry];
      queued_last    <= last_group[choice_entry];
    end
  end

  // Output queue of chunks, a ring of gated entries
  logic [38:0] fifo [6];
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic        fifo_push;
  logic [38:0] fifo_in;
  logic        fifo_pop;
  logic [1:0]  returning;
  logic        issue;

  assign fifo_pop = hdr_valid && hdr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
      fifo_write <= 3'd0;
      fifo_read  <= 3'd0;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (fifo_push) begin
        fifo_write <= (fifo_write == 3'd5) ? 3'd0 : fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == 3'd5) ? 3'd0 : fifo_read + 3'd1;
      end
    end
  end

  for (genvar e = 0; e < 6; e++) begin : g_entry
    logic        chunk_clk;
    logic [38:0] chunk;

    henc_clock_gate u_gate (
      .clk     (clk),
      .enable  (fifo_push && (fifo_write == 3'(e))),
      .scan_en (scan_en),
      .gclk    (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      chunk <= fifo_in;
    end

    assign fifo[e] = chunk;
  end

  logic [38:0] fifo_head;

  always_comb begin
    fifo_head = fifo[0];
    for (int e = 1; e < 6; e++) begin
      if (fifo_read == 3'(e)) begin
        fifo_head = fifo[e];
      end
    end
  end

  assign hdr_valid = (fifo_count != 3'd0);
  assign hdr_data  = fifo_head[31:0];
  assign hdr_bits  = fifo_head[37:32];
  assign hdr_last  = fifo_head[38];

  // Read sequence: full tables, patch maps, then patch lengths by group
  logic map_load;

  // A patch group read follows its map word, once in four groups
  assign map_load = read_map && (read_index[1:0] == 2'd0) && !map_loaded;
  assign issue    = (state == READ) && ((4'(fifo_count) + 4'(returning)) <= 4'd5);

  always_comb begin
    read_cs   = issue;
    read_addr = LENGTH_BASE + {3'd0, read_index[4:0]};
    if ((method == PATCH) && !read_map) begin
      read_addr = MAP_BASE + {2'd0, entry, read_index[2:0]};
    end else if (map_load) begin
      read_addr = MAP_BASE + {2'd0, entry, read_index[4:2]};
    end
  end

  assign read_bank = active_bank;

  // Track reads until their data is captured
  logic       tag1_valid;
  logic [1:0] tag1_kind;
  logic       tag1_last;
  logic [1:0] tag1_group;
  logic       tag2_valid;
  logic [1:0] tag2_kind;
  logic       tag2_last;
  logic [1:0] tag2_group;
  logic [1:0] issue_kind;
  logic       issue_last;

  localparam logic [1:0] WORD  = 2'd0;
  localparam logic [1:0] MAP   = 2'd1;
  localparam logic [1:0] GROUP = 2'd2;

  always_comb begin
    issue_kind = WORD;
    issue_last = 1'b0;
    if (method == FULL) begin
      issue_last = (read_index == 6'd31);
    end else if (!read_map) begin
      issue_last = (read_index == 6'd7) && !any_change;
    end else if (map_load) begin
      issue_kind = MAP;
    end else begin
      issue_kind = GROUP;
      issue_last = (read_index[4:0] == last);
    end
  end

  assign returning = 2'(tag1_valid) + 2'(tag2_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= issue;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_kind  <= issue_kind;
    tag1_last  <= issue_last;
    tag1_group <= read_index[1:0];
    tag2_kind  <= tag1_kind;
    tag2_last  <= tag1_last;
    tag2_group <= tag1_group;
  end

  // Keep only the changed lengths of a group
  logic [31:0] map_current;
  logic [7:0]  group_mask;
  logic [31:0] packed_lengths;
  logic [3:0]  packed_count;

  assign group_mask = map_current[8*tag2_group +: 8];

  always_comb begin
    logic [3:0] slot;
    packed_lengths = 32'd0;
    slot           = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (group_mask[i]) begin
        for (int j = 0; j < 8; j++) begin
          if (slot[2:0] == 3'(j)) begin
            packed_lengths[4*j +: 4] = read_data[4*i +: 4];
          end
        end
        slot = slot + 4'd1;
      end
    end
    packed_count = slot;
  end

  always_ff @(posedge clk) begin
    if (tag2_valid && (tag2_kind == MAP)) begin
      map_current <= read_data;
    end
  end

  // Prefix: method, page, count and the entry when one is named
  logic [31:0] prefix;
  logic [5:0]  prefix_bits;

  always_comb begin
    prefix      = {15'd0, entry, active_count, active_page, method};
    prefix_bits = 6'd14;
    if ((method == CACHED) || (method == PATCH)) begin
      prefix_bits = 6'd17;
    end else begin
      prefix[16:14] = 3'd0;
    end
  end

  always_comb begin
    fifo_push = 1'b0;
    fifo_in   = {1'b0, 6'd32, read_data};
    if (state == PREFIX) begin
      fifo_push = 1'b1;
      fifo_in   = {(method == CACHED) || (method == 2'd0), prefix_bits, prefix};
    end else if (tag2_valid && (tag2_kind == WORD)) begin
      fifo_push = 1'b1;
      fifo_in   = {tag2_last, 6'd32, read_data};
    end else if (tag2_valid && (tag2_kind == GROUP) && (packed_count != 4'd0)) begin
      fifo_push = 1'b1;
      fifo_in   = {tag2_last, (packed_count == 4'd8) ? 6'd32 : {1'b0, packed_count[2:0], 2'b00}, packed_lengths};
    end
  end

  // Send the ended block's bank with the clear request, so that the clear does
  // not depend on when the next header loads active_bank
  always_ff @(posedge clk) begin
    clear_bank <= active_bank;
  end

  // Header sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      clear_start <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      case (state)
        IDLE: begin
          if (queued && store_idle) begin
            state <= PREFIX;
          end
        end
        PREFIX: begin
          if ((method == FULL) || (method == PATCH)) begin
            state <= READ;
          end else begin
            state <= DRAIN;
          end
        end
        READ: begin
          if (issue && issue_last) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (fifo_pop && hdr_last) begin
            state       <= IDLE;
            clear_start <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        method     <= queued_method;
        entry      <= queued_entry;
        any_change <= queued_changed;
        last         <= queued_last;
        active_bank  <= queued_bank;
        active_page  <= queued_page;
        active_count <= queued_count;
        read_index   <= 6'd0;
        read_map     <= 1'b0;
        map_loaded   <= 1'b0;
      end
      READ: begin
        if (issue) begin
          if (!read_map && (method == PATCH) && (read_index == 6'd7)) begin
            read_map   <= 1'b1;
            read_index <= 6'd0;
          end else if (map_load) begin
            map_loaded <= 1'b1;
          end else begin
            read_index <= read_index + 6'd1;
            map_loaded <= 1'b0;
          end
        end
      end
      default: begin
      end
    endcase
  end

endmodule
