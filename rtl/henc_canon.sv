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

  // Each entry keeps as many bits as its codes have. A table that meets the
  // Kraft inequality takes no code of length l at 2^l or above, and the bits
  // above l reach no field and no later entry, so none are kept.
  logic [10:0] code [1:11];
  logic [10:0] pick0 [1:11];
  logic [10:0] pick1 [1:11];

  for (genvar l = 1; l <= 11; l++) begin : g_length
    logic [l-1:0] next_code;
    logic [l-1:0] plus_one;
    logic [l-1:0] plus_two;
    logic [l-1:0] reversed;
    logic [l-1:0] reversed_plus;
    logic [l-1:0] load_value;
    logic         load;
    logic         take0;
    logic         take1;

    // Take the count of the length below at init and hold it until the walk
    // adds the entry below, so that the walk adds two registers of the unit
    // and the choice between the two count sources stays off its carry
    // chain. The counts are read in the init cycle alone.
    if (l == 1) begin : g_first
      assign load       = init;
      assign load_value = '0;
    end else begin : g_walk
      logic [l-2:0] sum;

      assign sum        = code[l-1][l-2:0] + next_code[l-2:0];
      assign load       = init || (init_busy && (init_index == 4'(l)));
      assign load_value = init ? {1'b0, (l-1)'(length_count[l-1])} : {sum, 1'b0};
    end

    // Step by the symbols of this length. Both sums start from the entry
    // alone, so the late lengths only choose between them.
    assign take0    = (length0 == 4'(l));
    assign take1    = (length1 == 4'(l));
    assign plus_one = next_code + l'(1);
    assign plus_two = next_code + l'(2);

    always_ff @(posedge clk) begin
      if (load) begin
        next_code <= load_value;
      end else if (!init && !init_busy && step) begin
        if (take0 && take1) begin
          next_code <= plus_two;
        end else if (take0 || take1) begin
          next_code <= plus_one;
        end
      end
    end

    // Reverse the code into stream order
    always_comb begin
      for (int b = 0; b < l; b++) begin
        reversed[b]      = next_code[l - 1 - b];
        reversed_plus[b] = plus_one[l - 1 - b];
      end
    end

    assign code[l]  = 11'(next_code);
    assign pick0[l] = take0 ? 11'(reversed) : 11'd0;
    assign pick1[l] = !take1 ? 11'd0 : take0 ? 11'(reversed_plus) : 11'(reversed);
  end

  // Fields of the two symbols
  logic [10:0] reversed0;
  logic [10:0] reversed1;

  always_comb begin
    reversed0 = 11'd0;
    reversed1 = 11'd0;
    for (int l = 1; l <= 11; l++) begin
      reversed0 = reversed0 | pick0[l];
      reversed1 = reversed1 | pick1[l];
    end
  end

  always_ff @(posedge clk) begin
    field0 <= {length0, reversed0};
    field1 <= {length1, reversed1};
  end

endmodule
