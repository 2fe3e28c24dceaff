// ---------------------------------------------------------------------------
// disp_dispatch_tb.sv  Dispatch unit test at 16 and 12 banks
// ---------------------------------------------------------------------------

module disp_dispatch_tb;

  logic done16;
  logic done12;
  int   errors16;
  int   errors12;

  disp_dispatch_bench #(
    .DIR_BANKS (16)
  ) u_banks16 (
    .done   (done16),
    .errors (errors16)
  );

  disp_dispatch_bench #(
    .DIR_BANKS (12)
  ) u_banks12 (
    .done   (done12),
    .errors (errors12)
  );

  initial begin
    fork
      wait (done16 === 1'b1 && done12 === 1'b1);
      #200000;
    join_any
    if (done16 !== 1'b1 || done12 !== 1'b1) begin
      $error("FAIL disp_dispatch_tb: timed out");
    end else if (errors16 + errors12 != 0) begin
      $error("FAIL disp_dispatch_tb: %0d errors", errors16 + errors12);
    end else begin
      $display("PASS disp_dispatch_tb");
    end
    $finish;
  end

endmodule
