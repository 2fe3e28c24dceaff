// ---------------------------------------------------------------------------
// secded_pkg.sv  Columns of the directory Hsiao code
// ---------------------------------------------------------------------------

package secded_pkg;

  localparam int DATA_W  = 56;
  localparam int CHECK_W = 8;

  // Data bit i has the i-th weight-3 byte in increasing order as its column
  function automatic logic [DATA_W-1:0][CHECK_W-1:0] hsiao_columns();
    logic [DATA_W-1:0][CHECK_W-1:0] columns;
    int                             count;
    int                             weight;

    columns = '0;
    count   = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int position = 0; position < CHECK_W; position++) begin
        weight += (value >> position) & 1;
      end
      if (weight == 3) begin
        columns[count] = CHECK_W'(value);
        count++;
      end
    end
    return columns;
  endfunction

  localparam logic [DATA_W-1:0][CHECK_W-1:0] COLUMN = hsiao_columns();

endpackage
