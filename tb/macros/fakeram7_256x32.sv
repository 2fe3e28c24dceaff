// ---------------------------------------------------------------------------
// fakeram7_256x32.sv  Behavioural model of the jump-table macro
// ---------------------------------------------------------------------------

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] words [256];

  // Read data follows the sampling edge and holds until the next read
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        words[addr_in] <= wd_in;
      end else begin
        rd_out <= words[addr_in];
      end
    end
  end

endmodule
