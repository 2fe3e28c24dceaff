// ---------------------------------------------------------------------------
// fakeram_256x128.sv  Behavioural model of the 256x128 single-port macro
// ---------------------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] storage [256];

  // A write leaves the output at the last word read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      storage[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= storage[addr_in];
    end
  end

endmodule
