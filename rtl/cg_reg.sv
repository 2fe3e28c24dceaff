// ---------------------------------------------------------------------------
// cg_reg.sv  Enable register that synthesis clock-gates
// ---------------------------------------------------------------------------

module cg_reg #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Synthesis turns the enable into a clock gate of the kit, one for every
  // group of registers that share it. The RTL keeps the plain enable, so a
  // cycle-based simulator never orders a gated clock against its data.
  always_ff @(posedge clk) begin
    if (en) begin
      q <= d;
    end
  end

endmodule
