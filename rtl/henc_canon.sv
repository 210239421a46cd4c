// Canonical code assignment

module henc_canon (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init,
  input  logic [8:0]  length_count [1:11],

  input  logic        step,
  input  logic [3:0]  length0,
  input  logic [3:0]  length1,
  output logic [14:0] field0,
  output logic [14:0] field1
);

  logic [11:0] next_code [1:11];
  logic [3:0]  init_index;
  logic        init_busy;

  // Build the first code of each length in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_index <= 4'd2;
      init_busy  <= 1'b0;
    end else if (init) begin
      init_index <= 4'd2;
      init_busy  <= 1'b1;
    end else if (init_busy) begin
      init_index <= init_index + 4'd1;
      if (init_index == 4'd11) begin
        init_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init) begin
      next_code[1] <= 12'd0;
    end else if (init_busy) begin
      for (int l = 2; l <= 11; l++) begin
        if (init_index == 4'(l)) begin
          next_code[l] <= (next_code[l - 1] + 12'(length_count[l - 1])) << 1;
        end
      end
    end else if (step) begin
      for (int l = 1; l <= 11; l++) begin
        next_code[l] <= next_code[l]
                      + 12'((length0 == 4'(l)) ? 1 : 0)
                      + 12'((length1 == 4'(l)) ? 1 : 0);
      end
    end
  end

  // Reverse each code into stream order
  function automatic logic [14:0] make_field(input logic [10:0] code, input logic [3:0] length);
    logic [10:0] aligned;
    logic [10:0] reversed;
    aligned = code << (4'd11 - length);
    for (int b = 0; b < 11; b++) begin
      reversed[b] = aligned[10 - b];
    end
    if (length == 4'd0) begin
      reversed = 11'd0;
    end
    return {length, reversed};
  endfunction

  logic [10:0] code0;
  logic [10:0] code1;

  always_comb begin
    code0 = 11'd0;
    code1 = 11'd0;
    for (int l = 1; l <= 11; l++) begin
      if (length0 == 4'(l)) begin
        code0 = next_code[l][10:0];
      end
      if (length1 == 4'(l)) begin
        code1 = next_code[l][10:0] + 11'((length0 == 4'(l)) ? 1 : 0);
      end
    end
  end

  always_ff @(posedge clk) begin
    field0 <= make_field(code0, length0);
    field1 <= make_field(code1, length1);
  end

endmodule
