// ---------------------------------------------------------------------------
// fakeregfile_64x64.sv  Behavioural model of the 64x64 two-port macro
// ---------------------------------------------------------------------------

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  // Write port, mask bit set writes the bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port. Data is launched by the edge that samples the address and
  // holds until the next read. A read of the word that is written at the
  // same edge returns unknown, because the macro does not define it when
  // both ports share one clock.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
