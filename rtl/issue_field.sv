// ---------------------------------------------------------------------------
// issue_field.sv  Rotate and mask of one operand field
// ---------------------------------------------------------------------------

module issue_field #(
  parameter int WIDTH = 64
) (
  input  logic [63:0]      value,
  input  logic [5:0]       amount,
  input  logic [5:0]       low,
  input  logic [6:0]       high,
  output logic [WIDTH-1:0] turned,
  output logic [WIDTH-1:0] mask
);

  logic [63:0] rotated;

  // Right rotate in six stages of fixed distance
  always_comb begin
    rotated = value;
    for (int k = 0; k < 6; k++) begin
      if (amount[k]) begin
        rotated = (rotated >> (1 << k)) | (rotated << (64 - (1 << k)));
      end
    end
  end

  // Bits below n, for n from 0 to 64
  function automatic logic [WIDTH-1:0] below(input logic [6:0] n);
    for (int i = 0; i < WIDTH; i++) begin
      below[i] = 7'(i) < n;
    end
  endfunction

  // Bits from low up to, not including, high
  assign mask = below(high) & ~below({1'b0, low});

  assign turned = rotated[WIDTH-1:0];

endmodule
