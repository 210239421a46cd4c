// Packer code lookup

module henc_packer_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // buffer read and its control
  input  logic        rd_request,
  input  logic [1:0]  rd_literals,
  input  logic        rd_last,
  input  logic        rd_stored,
  input  logic        rd_half,
  input  logic        rd_table,
  input  logic [1:0]  rd_block,
  input  logic [31:0] rd_data,

  // expanded table writes from the engine
  input  logic        ct_we,
  input  logic        ct_sel,
  input  logic [7:0]  ct_addr,
  input  logic [31:0] ct_wdata,

  // merged codes
  output logic        chunk_valid,
  output logic [21:0] chunk_data,
  output logic [4:0]  chunk_length,
  output logic        chunk_last,
  output logic [1:0]  chunk_block,

  output logic        pack_done
);

  // Slot driven at the code tables this cycle
  logic       drive_valid;
  logic       drive_second;
  logic       drive_enable1;
  logic       drive_last;
  logic       drive_stored;
  logic       drive_half;
  logic       drive_table;
  logic [1:0] drive_block;

  // Second slot of the word, waiting one cycle
  logic       second_valid;
  logic       second_enable1;
  logic       second_last;
  logic [15:0] held_bytes;

  // Lookup addresses
  logic [15:0] second_bytes;
  logic [15:0] slot_bytes;
  logic [7:0]  lookup_addr0;
  logic [7:0]  lookup_addr1;
  logic [1:0]  table_lookup;
  logic [1:0]  table_write;
  logic [1:0]  table_cs0;
  logic [1:0]  table_cs1;
  logic [1:0]  table_we0;
  logic [7:0]  table_addr0 [2];
  logic [31:0] table_rdata0 [2];
  logic [31:0] table_rdata1 [2];

  // Lookup cycle
  logic       look_valid;
  logic       look_enable1;
  logic       look_last;
  logic       look_stored;
  logic [1:0] look_pick;
  logic [1:0] look_block;
  logic [7:0] look_symbol0;
  logic [7:0] look_symbol1;
  logic [14:0] table_field0 [2];
  logic [14:0] table_field1 [2];
  logic [14:0] look_field0;
  logic [14:0] look_field1;

  // Captured codes
  logic        code_valid;
  logic [10:0] code0;
  logic [3:0]  length0;
  logic [10:0] code1;
  logic [3:0]  length1;
  logic        code_last;
  logic [1:0]  code_block;

  // Drive the first slot in the read cycle and the second one after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      drive_valid  <= rd_request | second_valid;
      second_valid <= rd_request & rd_literals[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_request) begin
      drive_second   <= 1'b0;
      drive_enable1  <= rd_literals != 2'd0;
      drive_last     <= rd_last & ~rd_literals[1];
      drive_stored   <= rd_stored;
      drive_half     <= rd_half;
      drive_table    <= rd_table;
      drive_block    <= rd_block;
      second_enable1 <= rd_literals == 2'd3;
      second_last    <= rd_last;
    end else if (second_valid) begin
      drive_second  <= 1'b1;
      drive_enable1 <= second_enable1;
      drive_last    <= second_last;
    end
  end

  // Keep the upper half of the word for the second slot
  always_ff @(posedge clk) begin
    if (drive_valid && !drive_second) begin
      held_bytes <= rd_data[31:16];
    end
  end

  // Take the first slot straight from the buffer, since its data is gone
  // shortly after the next rising edge. No bank is read in the cycle before
  // a second slot, so the buffer's read bus is zero then, and the held half
  // joins it through an OR instead of a select: the bus reaches the code
  // tables' addresses half a cycle after the read, through no mux.
  assign second_bytes = held_bytes & {16{drive_second}};
  assign slot_bytes   = rd_data[15:0] | second_bytes;
  assign lookup_addr0 = {drive_half, slot_bytes[7:1]};
  assign lookup_addr1 = {drive_half, slot_bytes[15:9]};

  // Share port 0 with the engine writes on the idle table
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      table_lookup[index] = drive_valid & ~drive_stored & (drive_table == 1'(index));
      table_write[index]  = ct_we & (ct_sel == 1'(index));
      table_cs0[index]    = table_lookup[index] | table_write[index];
      table_we0[index]    = ~table_lookup[index] & table_write[index];
      table_addr0[index]  = table_lookup[index] ? lookup_addr0 : ct_addr;
      table_cs1[index]    = table_lookup[index] & drive_enable1;
    end
  end

  henc_sram code_table0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_cs    (table_cs0[0]),
    .p0_we    (table_we0[0]),
    .p0_wmask (4'hF),
    .p0_addr  (table_addr0[0]),
    .p0_wdata (ct_wdata),
    .p0_rdata (table_rdata0[0]),
    .p1_cs    (table_cs1[0]),
    .p1_addr  (lookup_addr1),
    .p1_rdata (table_rdata1[0])
  );

  henc_sram code_table1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_cs    (table_cs0[1]),
    .p0_we    (table_we0[1]),
    .p0_wmask (4'hF),
    .p0_addr  (table_addr0[1]),
    .p0_wdata (ct_wdata),
    .p0_rdata (table_rdata0[1]),
    .p1_cs    (table_cs1[1]),
    .p1_addr  (lookup_addr1),
    .p1_rdata (table_rdata1[1])
  );

  // Follow the slot into its lookup cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      pack_done  <= 1'b0;
    end else begin
      look_valid <= drive_valid;
      pack_done  <= drive_valid & drive_last;
    end
  end

  always_ff @(posedge clk) begin
    if (drive_valid) begin
      look_enable1 <= drive_enable1;
      look_last    <= drive_last;
      look_stored  <= drive_stored;
      look_pick    <= {drive_table, ~drive_table};
      look_block   <= drive_block;
      look_symbol0 <= slot_bytes[7:0];
      look_symbol1 <= slot_bytes[15:8];
    end
  end

  // Select the symbol halves beside each code table, so that only the
  // 15-bit fields of both ports leave the macro
  henc_packer_table_select code_select0 (
    .pick   (look_pick[0]),
    .odd0   (look_symbol0[0]),
    .odd1   (look_symbol1[0]),
    .word0  (table_rdata0[0][29:0]),
    .word1  (table_rdata1[0][29:0]),
    .field0 (table_field0[0]),
    .field1 (table_field1[0])
  );

  henc_packer_table_select code_select1 (
    .pick   (look_pick[1]),
    .odd0   (look_symbol0[0]),
    .odd1   (look_symbol1[0]),
    .word0  (table_rdata0[1][29:0]),
    .word1  (table_rdata1[1][29:0]),
    .field0 (table_field0[1]),
    .field1 (table_field1[1])
  );

  // Join the fields of the two tables
  assign look_field0 = table_field0[0] | table_field0[1];
  assign look_field1 = table_field1[0] | table_field1[1];

  // Capture the codes, or the raw bytes of a stored block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (look_valid) begin
      code_last  <= look_last;
      code_block <= look_block;
      if (look_stored) begin
        code0   <= {3'b000, look_symbol0};
        length0 <= 4'd8;
        code1   <= look_enable1 ? {3'b000, look_symbol1} : 11'd0;
        length1 <= look_enable1 ? 4'd8 : 4'd0;
      end else begin
        code0   <= look_field0[10:0];
        length0 <= look_field0[14:11];
        code1   <= look_enable1 ? look_field1[10:0] : 11'd0;
        length1 <= look_enable1 ? look_field1[14:11] : 4'd0;
      end
    end
  end

  // Merge the two codes of the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= code_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (code_valid) begin
      chunk_data   <= {11'd0, code0} | ({11'd0, code1} << length0);
      chunk_length <= {1'b0, length0} + {1'b0, length1};
      chunk_last   <= code_last;
      chunk_block  <= code_block;
    end
  end

endmodule
