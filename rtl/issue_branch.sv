// ---------------------------------------------------------------------------
// issue_branch.sv  Branch condition of a bundle at operand read
// ---------------------------------------------------------------------------

module issue_branch (
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic [15:0] imm,
  input  logic        compare_imm,
  input  logic [5:0]  low,
  input  logic [6:0]  high,
  input  logic [2:0]  condition,
  output logic        taken
);

  // Both fields are compared in place, so no rotate stands on the operand
  // path. The assembler keeps b's position equal to a's and the immediate
  // within the field.
  logic [63:0] other;
  logic [63:0] mask;
  logic        equal;

  // Bits below n, for n from 0 to 64
  function automatic logic [63:0] below(input logic [6:0] n);
    for (int i = 0; i < 64; i++) begin
      below[i] = 7'(i) < n;
    end
  endfunction

  assign other = compare_imm ? (64'(imm) << low) : b;
  assign mask  = below(high) & ~below({1'b0, low});
  assign equal = ((a ^ other) & mask) == 64'd0;

  // 0 always, 1 equal, 2 not equal, others never
  assign taken = (condition == 3'd0) | ((condition == 3'd1) & equal) | ((condition == 3'd2) & ~equal);

endmodule
