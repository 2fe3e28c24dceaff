// ---------------------------------------------------------------------------
// cg_reg.sv  Clock-gated data register without reset
// ---------------------------------------------------------------------------

module cg_reg #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // One gate for every 64 flops
  localparam int GROUPS = (WIDTH + 63) / 64;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW  = g * 64;
    localparam int HIGH = (LOW + 64 < WIDTH) ? LOW + 63 : WIDTH - 1;

    logic                gclk;
    logic [HIGH-LOW:0]   group_q;

    cg_icg u_cg (
      .clk     (clk),
      .en      (en),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      group_q <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = group_q;
  end

endmodule
