// ---------------------------------------------------------------------------
// dir_bank12_tb.sv  Bank testbench at bank 2 of 12
// ---------------------------------------------------------------------------

module dir_bank12_tb;

  dir_bank_tb #(
    .BANK      (2),
    .DIR_BANKS (12)
  ) bench ();

endmodule
