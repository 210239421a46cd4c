// Canonical code cover points

module canon_cover (
  input logic       clk,
  input logic       compare,
  input logic       init_busy,
  input logic       step,
  input logic [3:0] length0,
  input logic [3:0] length1,
  input logic       fields_differ
);

  // Note a walk that has ended
  logic walk_ended = 1'b0;

  always_ff @(posedge clk) begin
    if (compare) begin
      walk_ended <= 1'b1;
    end
  end

  // Reach fields of the longest length and of two symbols of one length
  // after a walk, and fields that differ in a later walk
  always_comb begin
    longest_length:     cover (compare && (length0 == 4'd11));
    two_of_one_length:  cover (compare && step && (length0 == length1) && (length0 == 4'd5));
    walk_fields_differ: cover (walk_ended && init_busy && fields_differ);
  end

endmodule

bind canon_miter canon_cover u_cover (
  .clk           (clk),
  .compare       (compare),
  .init_busy     (reference.init_busy),
  .step          (step),
  .length0       (length0),
  .length1       (length1),
  .fields_differ ((candidate_field0 != reference_field0) || (candidate_field1 != reference_field1))
);
