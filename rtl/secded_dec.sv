// ---------------------------------------------------------------------------
// secded_dec.sv  Hsiao (64,56) syndrome decoder and corrector
// ---------------------------------------------------------------------------

module secded_dec
  import secded_pkg::*;
(
  input  logic [CHECK_W+DATA_W-1:0] word,
  input  logic [CHECK_W-1:0]        syndrome,
  output logic [CHECK_W+DATA_W-1:0] word_out,
  output logic                      corrected,
  output logic                      uncorrectable
);

  logic [DATA_W-1:0]  flip;
  logic [CHECK_W-1:0] check_flip;
  logic               data_error;
  logic               check_error;
  logic               nonzero;

  // Data bit in error
  for (genvar i = 0; i < DATA_W; i++) begin : g_flip
    assign flip[i] = syndrome == COLUMN[i];
  end

  // Error class
  assign data_error    = |flip;
  assign nonzero       = |syndrome;
  assign check_error   = nonzero & ~|(syndrome & (syndrome - 1'b1));
  assign corrected     = data_error | check_error;
  assign uncorrectable = nonzero & ~corrected;

  // A check bit in error is the syndrome itself
  assign check_flip = check_error ? syndrome : '0;
  assign word_out   = word ^ {check_flip, flip};

endmodule
