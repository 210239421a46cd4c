// Presence map of one histogram bank

module henc_presence (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       set_valid,
  input  logic [7:0] set_byte0,
  input  logic [7:0] set_byte1,
  input  logic       set_half,
  input  logic       clear,

  input  logic [6:0] read_pair,
  output logic       seen0,
  output logic       seen1
);

  // Register the beat ahead of the write
  // A bit is therefore set one cycle after its beat. The load pass cannot read
  // it sooner, because it waits at least four cycles for the count pipeline.
  logic       write_valid;
  logic [7:0] write_byte0;
  logic [7:0] write_byte1;
  logic       write_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= set_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_byte0 <= set_byte0;
    write_byte1 <= set_byte1;
    write_half  <= set_half;
  end

  // Decode rows from the high nibble and columns from the low nibble
  logic [15:0] row_hit0;
  logic [15:0] row_hit1;
  logic [15:0] column_hit0;
  logic [15:0] column_hit1;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      row_hit0[i]    = write_valid && (write_byte0[7:4] == 4'(i));
      row_hit1[i]    = write_valid && !write_half && (write_byte1[7:4] == 4'(i));
      column_hit0[i] = (write_byte0[3:0] == 4'(i));
      column_hit1[i] = (write_byte1[3:0] == 4'(i));
    end
  end

  // Set and clear the bits, 16 rows of 16, each row on its own gated clock
  logic [15:0] row_bits [16];

  for (genvar r = 0; r < 16; r++) begin : g_row
    logic        row_clk;
    logic [15:0] bits;

    henc_clock_gate u_gate (
      .clk     (clk),
      .enable  (clear || row_hit0[r] || row_hit1[r]),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        bits <= '0;
      end else if (clear) begin
        bits <= '0;
      end else begin
        for (int c = 0; c < 16; c++) begin
          if ((row_hit0[r] && column_hit0[c]) || (row_hit1[r] && column_hit1[c])) begin
            bits[c] <= 1'b1;
          end
        end
      end
    end

    assign row_bits[r] = bits;
  end

  // Select the row and the pair one cycle after the request
  logic [3:0]  read_row;
  logic [2:0]  read_column;
  logic [15:0] row_data;

  always_ff @(posedge clk) begin
    read_row    <= read_pair[6:3];
    read_column <= read_pair[2:0];
  end

  assign row_data = row_bits[read_row];

  always_ff @(posedge clk) begin
    seen0 <= row_data[{read_column, 1'b0}];
    seen1 <= row_data[{read_column, 1'b1}];
  end

endmodule
