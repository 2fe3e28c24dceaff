// ---------------------------------------------------------------------------
// rst_tree.sv  Reset registers of both domains and core ready
// ---------------------------------------------------------------------------

module rst_tree #(
  parameter int DIR_BANKS = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic [DIR_BANKS-1:0] walk_done,
  output logic                 rst_north,
  output logic                 rst_centre,
  output logic                 rst_bank,
  output logic                 rst_south,
  output logic                 rst_fabric,
  output logic                 core_ready
);

  logic rst_pin_q;
  logic hrst_pin_q;

  // The tree registers carry the reset itself, so they have none. Each
  // region register is placed in its own region and drives only its units.

  // Channel domain
  always_ff @(posedge clk) begin
    rst_pin_q  <= ~rst_n;
    rst_north  <= rst_pin_q;
    rst_centre <= rst_pin_q;
    rst_bank   <= rst_pin_q;
    rst_south  <= rst_pin_q;
  end

  // Core ready after the walk
  always_ff @(posedge clk) begin
    if (rst_centre) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &walk_done;
    end
  end

  // Fabric domain
  always_ff @(posedge hclk) begin
    hrst_pin_q <= ~hresetn;
    rst_fabric <= hrst_pin_q;
  end

endmodule
