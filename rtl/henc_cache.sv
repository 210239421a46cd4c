// Table cache

module henc_cache (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        p0_cs,
  input  logic        p0_we,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  input  logic        p1_cs,
  input  logic [7:0]  p1_addr,
  output logic [31:0] rdata0,
  output logic [31:0] rdata1,

  input  logic        page_clear,
  input  logic        update_done,
  input  logic        use_valid,
  input  logic [2:0]  use_entry,
  input  logic        insert_valid,
  output logic [7:0]  valid,
  output logic        update_pending,
  output logic [2:0]  update_entry
);

  // Entry state and order of use
  logic [2:0] age [8];
  logic [2:0] victim;
  logic       touch;
  logic [2:0] touch_entry;
  logic [2:0] oldest;
  logic       any_invalid;
  logic [2:0] first_invalid;

  always_comb begin
    any_invalid   = 1'b0;
    first_invalid = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (!valid[k]) begin
        any_invalid   = 1'b1;
        first_invalid = k[2:0];
      end
    end
    oldest = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (age[k] == 3'd7) begin
        oldest = k[2:0];
      end
    end
    victim = any_invalid ? first_invalid : oldest;
  end

  assign touch       = use_valid || insert_valid;
  assign touch_entry = insert_valid ? victim : use_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid          <= 8'd0;
      update_pending <= 1'b0;
      update_entry   <= 3'd0;
      for (int k = 0; k < 8; k++) begin
        age[k] <= k[2:0];
      end
    end else begin
      if (page_clear) begin
        valid          <= 8'd0;
        update_pending <= 1'b0;
      end else if (update_done) begin
        update_pending <= 1'b0;
      end
      if (insert_valid) begin
        valid[victim]  <= 1'b1;
        update_pending <= 1'b1;
        update_entry   <= victim;
      end
      if (touch) begin
        for (int k = 0; k < 8; k++) begin
          if (k[2:0] == touch_entry) begin
            age[k] <= 3'd0;
          end else if (age[k] < age[touch_entry]) begin
            age[k] <= age[k] + 3'd1;
          end
        end
      end
    end
  end

  // Cache memory
  logic [31:0] sram_rdata0;
  logic [31:0] sram_rdata1;

  henc_sram table_cache (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_cs    (p0_cs),
    .p0_we    (p0_we),
    .p0_wmask (4'hf),
    .p0_addr  (p0_addr),
    .p0_wdata (p0_wdata),
    .p0_rdata (sram_rdata0),
    .p1_cs    (p1_cs),
    .p1_addr  (p1_addr),
    .p1_rdata (sram_rdata1)
  );

  always_ff @(posedge clk) begin
    rdata0 <= sram_rdata0;
    rdata1 <= sram_rdata1;
  end

endmodule
