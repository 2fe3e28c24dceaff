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

  logic run_pin_q;
  logic run_north_q;
  logic run_centre_q;
  logic run_bank_q;
  logic run_south_q;
  logic hrun_pin_q;
  logic hrun_fabric_q;

  // The tree registers carry the reset itself, so they have none. They hold
  // the released level, so a register file that starts at zero starts in
  // reset. Each region register is placed in its own region and drives only
  // its units.

  // Channel domain
  always_ff @(posedge clk) begin
    run_pin_q    <= rst_n;
    run_north_q  <= run_pin_q;
    run_centre_q <= run_pin_q;
    run_bank_q   <= run_pin_q;
    run_south_q  <= run_pin_q;
  end

  assign rst_north  = ~run_north_q;
  assign rst_centre = ~run_centre_q;
  assign rst_bank   = ~run_bank_q;
  assign rst_south  = ~run_south_q;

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
    hrun_pin_q    <= hresetn;
    hrun_fabric_q <= hrun_pin_q;
  end

  assign rst_fabric = ~hrun_fabric_q;

endmodule
