// ---------------------------------------------------------------------------
// icg_model.sv  Behavioural model of the ICGx1 clock gate cell
// ---------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_q;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_q = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
