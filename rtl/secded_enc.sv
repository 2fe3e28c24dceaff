// ---------------------------------------------------------------------------
// secded_enc.sv  Hsiao (64,56) check bit encoder
// ---------------------------------------------------------------------------

module secded_enc
  import secded_pkg::*;
(
  input  logic [DATA_W-1:0]  data,
  output logic [CHECK_W-1:0] check
);

  for (genvar j = 0; j < CHECK_W; j++) begin : g_check
    logic [DATA_W-1:0] members;

    for (genvar i = 0; i < DATA_W; i++) begin : g_member
      assign members[i] = COLUMN[i][j] & data[i];
    end

    assign check[j] = ^members;
  end

endmodule
