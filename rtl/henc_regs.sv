// Mode and statistics registers

module henc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold_n,
  input  logic        scan_en,

  input  logic        req,
  input  logic [3:0]  req_index,
  input  logic        req_write,
  input  logic [2:0]  req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,

  output logic [2:0]  mode,

  input  logic [1:0]  ev_literals,
  input  logic        ev_word,
  input  logic        ev_block,
  input  logic        ev_choice,
  input  logic [1:0]  ev_method,
  input  logic        ev_page
);

  localparam logic [3:0] MODE_INDEX = 4'd1;
  localparam logic [3:0] CLEAR_INDEX = 4'd2;

  logic        req_sync;
  logic        access;
  logic        clear;
  logic [31:0] blocks;
  logic [31:0] literals;
  logic [31:0] words;
  logic [31:0] pages;
  logic [31:0] stored;
  logic [31:0] cached;
  logic [31:0] patched;
  logic [31:0] full;
  logic [31:0] read_value;
  logic [1:0]  literals_step;
  logic        word_step;
  logic        block_step;
  logic        choice_step;
  logic [1:0]  method_step;
  logic        page_step;

  // Synchronize the request toggle
  henc_sync u_req_sync (
    .clk   (clk),
    .clear (~hold_n),
    .d     (req),
    .q     (req_sync)
  );

  assign access = req_sync ^ ack;

  // Answer each request once
  always_ff @(posedge clk) begin
    if (!hold_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  // Write the mode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 3'b111;
    end else if (access & req_write & (req_index == MODE_INDEX)) begin
      mode <= req_wdata;
    end
  end

  assign clear = access & req_write & (req_index == CLEAR_INDEX) & req_wdata[0];

  // Register the events
  // The events come from units across the die, so they are registered here
  // before they reach the clock gates and the adders. A count then lags its
  // event by one cycle, which a read cannot tell apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      literals_step <= 2'd0;
      word_step <= 1'b0;
      block_step <= 1'b0;
      choice_step <= 1'b0;
      method_step <= 2'd0;
      page_step <= 1'b0;
    end else begin
      literals_step <= ev_literals;
      word_step <= ev_word;
      block_step <= ev_block;
      choice_step <= ev_choice;
      method_step <= ev_method;
      page_step <= ev_page;
    end
  end

  // Count the events
  henc_control_counter u_blocks (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .step    ({1'b0, block_step}),
    .count   (blocks)
  );

  henc_control_counter u_literals (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .step    (literals_step),
    .count   (literals)
  );

  henc_control_counter u_words (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .step    ({1'b0, word_step}),
    .count   (words)
  );

  henc_control_counter u_pages (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .step    ({1'b0, choice_step & page_step}),
    .count   (pages)
  );

  henc_control_counter u_stored (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .step    ({1'b0, choice_step & (method_step == 2'd0)}),
    .count   (stored)
  );

  henc_control_counter u_cached (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .step    ({1'b0, choice_step & (method_step == 2'd1)}),
    .count   (cached)
  );

  henc_control_counter u_patched (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .step    ({1'b0, choice_step & (method_step == 2'd2)}),
    .count   (patched)
  );

  henc_control_counter u_full (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .step    ({1'b0, choice_step & (method_step == 2'd3)}),
    .count   (full)
  );

  // Select the read value
  always_comb begin
    case (req_index)
      4'd1:    read_value = {29'd0, mode};
      4'd4:    read_value = blocks;
      4'd5:    read_value = literals;
      4'd6:    read_value = words;
      4'd7:    read_value = pages;
      4'd8:    read_value = stored;
      4'd9:    read_value = cached;
      4'd10:   read_value = patched;
      4'd11:   read_value = full;
      default: read_value = 32'd0;
    endcase
  end

  // Hold the read data while the acknowledge crosses
  always_ff @(posedge clk) begin
    if (access & ~req_write) begin
      ack_rdata <= read_value;
    end
  end

endmodule
