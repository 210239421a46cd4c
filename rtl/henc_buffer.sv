// Block buffer

module henc_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // word writes from the intake
  input  logic        wr_valid,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,

  // word reads for the packer
  input  logic        rd_request,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        word_freed
);

  // Write queue
  logic [1:0]  queue_valid;
  logic [9:0]  queue_addr [2];
  logic [31:0] queue_data [2];
  logic        queue_push;
  logic        queue_pop;
  logic [9:0]  head_addr;
  logic [31:0] head_data;

  // Bank access
  logic [3:0]  read_hit;
  logic [3:0]  write_hit;
  logic [3:0]  bank_cs;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [31:0] bank_rdata [4];

  // Port 1 of each bank is tied off
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] idle_rdata [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  read_select;
  logic [31:0] read_north;
  logic        write_go;

  assign queue_push = wr_valid;
  assign head_addr  = queue_addr[0];
  assign head_data  = queue_data[0];

  // Give the read the bank, since the packer pipeline can not wait
  assign write_go  = queue_valid[0] & ~(rd_request & (rd_addr[1:0] == head_addr[1:0]));
  assign queue_pop = write_go;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_hit[bank]  = rd_request & (rd_addr[1:0] == 2'(bank));
      write_hit[bank] = write_go & (head_addr[1:0] == 2'(bank));
      bank_cs[bank]   = read_hit[bank] | write_hit[bank];
      bank_we[bank]   = write_hit[bank];
      bank_addr[bank] = read_hit[bank] ? rd_addr[9:2] : head_addr[9:2];
    end
  end

  // Shift the two-entry write queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end else begin
      case ({queue_push, queue_pop})
        2'b10:   queue_valid <= {queue_valid[0], 1'b1};
        2'b01:   queue_valid <= {1'b0, queue_valid[1]};
        default: queue_valid <= queue_valid;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_addr[0] <= queue_valid[1] ? queue_addr[1] : wr_addr;
      queue_data[0] <= queue_valid[1] ? queue_data[1] : wr_data;
    end else if (queue_push && !queue_valid[0]) begin
      queue_addr[0] <= wr_addr;
      queue_data[0] <= wr_data;
    end
    if (queue_push && (queue_valid[0] && !(queue_pop && !queue_valid[1]))) begin
      queue_addr[1] <= wr_addr;
      queue_data[1] <= wr_data;
    end
  end

  // Bank macros
  henc_sram #(
    .READ_PORT (1'b0)
  ) buf_bank0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_cs    (bank_cs[0]),
    .p0_we    (bank_we[0]),
    .p0_wmask (4'hF),
    .p0_addr  (bank_addr[0]),
    .p0_wdata (head_data),
    .p0_rdata (bank_rdata[0]),
    .p1_cs    (1'b0),
    .p1_addr  (8'h00),
    .p1_rdata (idle_rdata[0])
  );

  henc_sram #(
    .READ_PORT (1'b0)
  ) buf_bank1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_cs    (bank_cs[1]),
    .p0_we    (bank_we[1]),
    .p0_wmask (4'hF),
    .p0_addr  (bank_addr[1]),
    .p0_wdata (head_data),
    .p0_rdata (bank_rdata[1]),
    .p1_cs    (1'b0),
    .p1_addr  (8'h00),
    .p1_rdata (idle_rdata[1])
  );

  henc_sram #(
    .READ_PORT (1'b0)
  ) buf_bank2 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_cs    (bank_cs[2]),
    .p0_we    (bank_we[2]),
    .p0_wmask (4'hF),
    .p0_addr  (bank_addr[2]),
    .p0_wdata (head_data),
    .p0_rdata (bank_rdata[2]),
    .p1_cs    (1'b0),
    .p1_addr  (8'h00),
    .p1_rdata (idle_rdata[2])
  );

  henc_sram #(
    .READ_PORT (1'b0)
  ) buf_bank3 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_cs    (bank_cs[3]),
    .p0_we    (bank_we[3]),
    .p0_wmask (4'hF),
    .p0_addr  (bank_addr[3]),
    .p0_wdata (head_data),
    .p0_rdata (bank_rdata[3]),
    .p1_cs    (1'b0),
    .p1_addr  (8'h00),
    .p1_rdata (idle_rdata[3])
  );

  // Remember which bank answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 4'b0000;
      word_freed  <= 1'b0;
    end else begin
      read_select <= read_hit;
      word_freed  <= rd_request;
    end
  end

  // Select the read word in two stages, one for each gap where two banks
  // turn their read data: buf_bank1 and buf_bank0 in the north row's gap,
  // then buf_bank2 and buf_bank3 in the south row's. The word leaves the
  // bank after the falling edge and must reach the code tables' address by
  // the next rising edge, so two cells of select replace a chain of four.
  henc_buffer_select_stage select_north (
    .select_a (read_select[1]),
    .bank_a   (bank_rdata[1]),
    .select_b (read_select[0]),
    .bank_b   (bank_rdata[0]),
    .bus_in   (32'h0000_0000),
    .bus_out  (read_north)
  );

  henc_buffer_select_stage select_south (
    .select_a (read_select[2]),
    .bank_a   (bank_rdata[2]),
    .select_b (read_select[3]),
    .bank_b   (bank_rdata[3]),
    .bus_in   (read_north),
    .bus_out  (rd_data)
  );

endmodule
