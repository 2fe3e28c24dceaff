// ---------------------------------------------------------------------------
// dir_secded_tb.sv  Unit testbench of the SEC-DED encoder and decoder
// ---------------------------------------------------------------------------

module dir_secded_tb;

  import dir_ref_pkg::*;

  parameter int SEED = 1;

  logic [55:0] data;
  logic [7:0]  check;
  logic [63:0] word;
  logic [7:0]  recomputed;
  logic [63:0] word_out;
  logic        corrected;
  logic        uncorrectable;

  secded_enc u_enc (
    .data  (data),
    .check (check)
  );

  secded_enc u_syndrome (
    .data  (word[55:0]),
    .check (recomputed)
  );

  secded_dec u_dec (
    .word          (word),
    .syndrome      (recomputed ^ word[63:56]),
    .word_out      (word_out),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  dir_model model;
  int       errors;
  int       cases;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %s", what);
    end
  endtask

  task automatic expect_word(input logic [63:0] stored, input logic [63:0] clean, input bit fixed, input bit bad);
    word = stored;
    #1;
    cases++;
    if (corrected !== fixed || uncorrectable !== bad || (!bad && word_out !== clean)) begin
      fail($sformatf("word %h: corrected to %h, flags %b %b", stored, word_out, corrected, uncorrectable));
    end
  endtask

  initial begin
    void'($urandom(SEED));
    model  = new(16);
    errors = 0;
    cases  = 0;

    // Columns from the code's definition: first, second and last data bit
    data = 56'h1;
    #1;
    if (check !== 8'h07) begin
      fail($sformatf("column 0 is %h", check));
    end
    data = 56'h2;
    #1;
    if (check !== 8'h0B) begin
      fail($sformatf("column 1 is %h", check));
    end
    data = 56'h80_0000_0000_0000;
    #1;
    if (check !== 8'hE0) begin
      fail($sformatf("column 55 is %h", check));
    end

    for (int trial = 0; trial < 200; trial++) begin
      logic [63:0] clean_word;

      data = {$urandom, $urandom};
      if (trial == 0) begin
        data = '0;
      end
      #1;
      clean_word = {check, data};
      if (clean_word !== model.codeword(data)) begin
        fail($sformatf("encode %h gives %h", data, check));
      end
      expect_word(clean_word, clean_word, 0, 0);
      for (int i = 0; i < 64; i++) begin
        expect_word(clean_word ^ (64'd1 << i), clean_word, 1, 0);
        for (int j = i + 1; j < 64; j++) begin
          expect_word(clean_word ^ (64'd1 << i) ^ (64'd1 << j), clean_word, 0, 1);
        end
      end
    end

    if (errors == 0) begin
      $display("PASS dir_secded_tb: %0d words checked", cases);
    end else begin
      $fatal(1, "FAIL dir_secded_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
