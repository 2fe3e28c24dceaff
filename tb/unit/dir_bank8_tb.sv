// ---------------------------------------------------------------------------
// dir_bank8_tb.sv  Bank testbench at bank 7 of 8
// ---------------------------------------------------------------------------

module dir_bank8_tb;

  dir_bank_tb #(
    .BANK      (7),
    .DIR_BANKS (8)
  ) bench ();

endmodule
