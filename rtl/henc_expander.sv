// Cached table expander

module henc_expander (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        counted,
  input  logic [2:0]  entry,
  input  logic        count_clear,
  input  logic        count_valid,
  input  logic [3:0]  count_length,

  output logic        read_cs,
  output logic [7:0]  read_addr0,
  output logic [7:0]  read_addr1,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,

  output logic        code_init,
  output logic [8:0]  code_count [1:11],
  output logic        code_step,
  output logic [3:0]  code_length0,
  output logic [3:0]  code_length1,
  input  logic [14:0] field0,
  input  logic [14:0] field1,

  output logic        ct_we,
  output logic [7:0]  ct_addr,
  output logic [31:0] ct_wdata,
  output logic        done
);

  typedef enum logic [2:0] {
    IDLE,
    COUNT,
    SETUP,
    CODE,
    FINISHED
  } phase_t;

  phase_t     phase;
  logic [7:0] pair;
  logic [3:0] wait_count;
  logic       data_valid;
  logic       data_code;
  logic [6:0] data_pair;
  logic       read1_valid;
  logic       read1_code;
  logic [6:0] read1_pair;
  logic       field_valid;
  logic [6:0] field_pair;
  logic [3:0] length0;
  logic [3:0] length1;
  logic       reading;

  assign reading    = ((phase == COUNT) || (phase == CODE)) && !pair[7];
  assign read_cs    = reading;
  assign read_addr0 = {pair[6:0], 1'b0};
  assign read_addr1 = {pair[6:0], 1'b1};

  // Two symbols a cycle through the count and code passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      read1_valid <= 1'b0;
      data_valid  <= 1'b0;
      field_valid <= 1'b0;
    end else begin
      read1_valid <= reading;
      data_valid  <= read1_valid;
      field_valid <= data_valid && data_code;
      case (phase)
        IDLE, FINISHED: begin
          if (start) begin
            phase <= counted ? SETUP : COUNT;
          end
        end
        COUNT: begin
          if (pair[7] && !read1_valid && !data_valid) begin
            phase <= SETUP;
          end
        end
        SETUP: begin
          if (wait_count == 4'd12) begin
            phase <= CODE;
          end
        end
        default: begin
          if (pair[7] && !read1_valid && !data_valid && !field_valid) begin
            phase <= FINISHED;
          end
        end
      endcase
    end
  end

  // Pulse when the last step completes
  phase_t phase_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_before <= IDLE;
    end else begin
      phase_before <= phase;
    end
  end

  assign done = (phase == FINISHED) && (phase_before != FINISHED);

  always_ff @(posedge clk) begin
    read1_code <= (phase == CODE);
    read1_pair <= pair[6:0];
    data_code  <= read1_code;
    data_pair  <= read1_pair;
    field_pair <= data_pair;
    case (phase)
      IDLE, FINISHED: begin
        pair       <= 8'd0;
        wait_count <= 4'd0;
      end
      SETUP: begin
        pair       <= 8'd0;
        wait_count <= wait_count + 4'd1;
      end
      default: begin
        if (!pair[7]) begin
          pair <= pair + 8'd1;
        end
      end
    endcase
  end

  // Count the lengths in the own pass, or as the cache update passes by.
  // The canonical code reads the count of length l into entries of l + 1
  // bits and above, so each count keeps its l low bits (all nine from length
  // 9 on) and the longest length is not counted.
  for (genvar l = 1; l <= 10; l++) begin : g_count
    localparam int WIDTH = (l < 9) ? l : 9;

    logic [WIDTH-1:0] count;

    always_ff @(posedge clk) begin
      if (count_clear) begin
        count <= '0;
      end else if (data_valid && !data_code) begin
        count <= count + WIDTH'((length0 == 4'(l)) ? 1 : 0) + WIDTH'((length1 == 4'(l)) ? 1 : 0);
      end else if (count_valid) begin
        count <= count + WIDTH'((count_length == 4'(l)) ? 1 : 0);
      end
    end

    assign code_count[l] = 9'(count);
  end

  assign code_count[11] = 9'd0;

  assign length0 = read_data0[4*entry +: 4];
  assign length1 = read_data1[4*entry +: 4];

  // Canonical codes from the shared code generator
  assign code_init    = (phase == SETUP) && (wait_count == 4'd0);
  assign code_step    = data_valid && data_code;
  assign code_length0 = length0;
  assign code_length1 = length1;

  assign ct_we    = field_valid;
  assign ct_addr  = {1'b1, field_pair};
  assign ct_wdata = {2'b00, field1, field0};

endmodule
