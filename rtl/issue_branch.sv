// ---------------------------------------------------------------------------
// issue_branch.sv  Branch condition of a bundle at operand read
// ---------------------------------------------------------------------------

module issue_branch (
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic [5:0]  rotate_a,
  input  logic [5:0]  rotate_b,
  input  logic [6:0]  high_a,
  input  logic [6:0]  high_b,
  input  logic [2:0]  condition,
  output logic        taken
);

  logic [63:0] turned_a;
  logic [63:0] turned_b;
  logic [63:0] mask_a;
  logic [63:0] mask_b;
  logic        equal;

  issue_field u_field_a (
    .value  (a),
    .amount (rotate_a),
    .low    (6'd0),
    .high   (high_a),
    .turned (turned_a),
    .mask   (mask_a)
  );

  issue_field u_field_b (
    .value  (b),
    .amount (rotate_b),
    .low    (6'd0),
    .high   (high_b),
    .turned (turned_b),
    .mask   (mask_b)
  );

  // 0 always, 1 equal, 2 not equal, others never
  assign equal = (turned_a & mask_a) == (turned_b & mask_b);
  assign taken = (condition == 3'd0) | ((condition == 3'd1) & equal) | ((condition == 3'd2) & ~equal);

endmodule
