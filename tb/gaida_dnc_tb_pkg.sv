// ---------------------------------------------------------------------------
// gaida_dnc_tb_pkg.sv  Testbench constants and message helpers
// ---------------------------------------------------------------------------

package gaida_dnc_tb_pkg;

  // =========================================================================
  // Message types
  // =========================================================================

  localparam logic [7:0] T_GETS        = 8'h01;
  localparam logic [7:0] T_GETM        = 8'h02;
  localparam logic [7:0] T_PUTM        = 8'h43;
  localparam logic [7:0] T_FWD_GETS    = 8'h10;
  localparam logic [7:0] T_FWD_GETM    = 8'h11;
  localparam logic [7:0] T_INV         = 8'h12;
  localparam logic [7:0] T_RECALL      = 8'h13;
  localparam logic [7:0] T_OWN_DATA_S  = 8'hC1;
  localparam logic [7:0] T_OWN_DATA_M  = 8'hC2;
  localparam logic [7:0] T_INV_ACK     = 8'h83;
  localparam logic [7:0] T_RECALL_DATA = 8'hC4;
  localparam logic [7:0] T_DATA_S      = 8'hD0;
  localparam logic [7:0] T_DATA_M      = 8'hD1;
  localparam logic [7:0] T_RETRY       = 8'h92;
  localparam logic [7:0] T_WB_ACK      = 8'h93;
  localparam logic [7:0] T_ERROR       = 8'h94;

  // Opcodes of the test handlers
  localparam logic [7:0] T_BITS  = 8'h20;
  localparam logic [7:0] T_SWEEP = 8'h21;
  localparam logic [7:0] T_PROBE = 8'hB1;
  localparam logic [7:0] T_TIMED = 8'h26;

  // =========================================================================
  // Register map
  // =========================================================================

  localparam logic [31:0] A_JUMP    = 32'h0000_0000;
  localparam logic [31:0] A_UCODE   = 32'h0001_0000;
  localparam logic [31:0] A_RAW     = 32'h0002_0000;
  localparam logic [31:0] A_ENTRY   = 32'h0003_0000;
  localparam logic [31:0] A_CTRL    = 32'h0004_0000;
  localparam logic [31:0] A_STATUS  = 32'h0004_0004;
  localparam logic [31:0] A_NODE_ID = 32'h0004_0008;
  localparam logic [31:0] A_ERR_LOG = 32'h0004_000C;
  localparam logic [31:0] A_BAD_MSG = 32'h0004_0010;
  localparam logic [31:0] A_COUNT   = 32'h0005_0000;

  // =========================================================================
  // Script records
  // =========================================================================

  localparam logic [7:0] K_END       = 8'd0;
  localparam logic [7:0] K_NOTE      = 8'd1;
  localparam logic [7:0] K_SEND      = 8'd2;
  localparam logic [7:0] K_EXPECT_TX = 8'd3;
  localparam logic [7:0] K_EXPECT_MC = 8'd4;
  localparam logic [7:0] K_QUIET     = 8'd5;
  localparam logic [7:0] K_AHB_WR    = 8'd6;
  localparam logic [7:0] K_AHB_RD    = 8'd7;
  localparam logic [7:0] K_WAIT      = 8'd8;
  localparam logic [7:0] K_HOLD      = 8'd9;
  localparam logic [7:0] K_DRAIN     = 8'd11;
  localparam logic [7:0] K_STUCK     = 8'd12;
  localparam logic [7:0] K_COUNT     = 8'd13;

  localparam int F_ERROR   = 0;
  localparam int F_NONZERO = 1;
  localparam int F_BYTE    = 2;
  localparam int F_FLITS   = 3;
  localparam int F_BACKLOG = 4;

  // Holds of the bench's outputs
  localparam int H_TX0   = 0;
  localparam int H_TX1   = 1;
  localparam int H_TXDAT = 2;
  localparam int H_CMD   = 3;
  localparam int H_WR    = 4;
  localparam int H_RD    = 5;

  // Load list kinds
  localparam logic [3:0] L_BUNDLE = 4'd1;
  localparam logic [3:0] L_JUMP   = 4'd2;
  localparam logic [3:0] L_ZERO   = 4'd3;

  // =========================================================================
  // Header fields
  // =========================================================================

  typedef logic [127:0] header_t;
  typedef logic [511:0] line_data_t;

  function automatic logic [7:0] msg_type(header_t h);
    return h[107:100];
  endfunction

  function automatic logic msg_class(header_t h);
    return h[107];
  endfunction

  function automatic logic has_line(header_t h);
    return h[106];
  endfunction

  function automatic logic [25:0] msg_line(header_t h);
    return h[91:66];
  endfunction

  function automatic logic [7:0] msg_txn(header_t h);
    return h[99:92];
  endfunction

  function automatic logic [7:0] msg_req_txn(header_t h);
    return h[55:48];
  endfunction

  function automatic logic [7:0] msg_ack(header_t h);
    return h[47:40];
  endfunction

  // Core number {y[1:0], x[2:0], port} of a coordinate triple
  function automatic logic [6:0] core_of(logic [3:0] x, logic [3:0] y,
                                         logic [1:0] port);
    return {y[1:0], x[2:0], port};
  endfunction

  function automatic logic [6:0] dst_core(header_t h);
    return core_of(h[117:114], h[113:110], h[109:108]);
  endfunction

  function automatic logic [6:0] src_core(header_t h);
    return core_of(h[127:124], h[123:120], h[119:118]);
  endfunction

  function automatic logic [6:0] req_core(header_t h);
    return core_of(h[65:62], h[61:58], h[57:56]);
  endfunction

  function automatic logic coords_in_mesh(logic [3:0] x, logic [3:0] y);
    return x < 4'd8 && y < 4'd4;
  endfunction

  function automatic header_t make_header(
      logic [9:0] src, logic [9:0] dst, logic [7:0] kind, logic [7:0] txn,
      logic [25:0] line, logic [9:0] req, logic [7:0] req_txn,
      logic [7:0] ack);
    header_t h;
    h = '0;
    h[127:124] = src[3:0];
    h[123:120] = src[7:4];
    h[119:118] = src[9:8];
    h[117:114] = dst[3:0];
    h[113:110] = dst[7:4];
    h[109:108] = dst[9:8];
    h[107:100] = kind;
    h[99:92]   = txn;
    h[91:66]   = line;
    h[65:62]   = req[3:0];
    h[61:58]   = req[7:4];
    h[57:56]   = req[9:8];
    h[55:48]   = req_txn;
    h[47:40]   = ack;
    return h;
  endfunction

  // NODE_ID layout {port, y, x} of a core
  function automatic logic [9:0] place_of(logic [6:0] core);
    return {core[1:0], 2'b00, core[6:5], 1'b0, core[4:2]};
  endfunction

  function automatic logic [9:0] src_place(header_t h);
    return {h[119:118], h[123:120], h[127:124]};
  endfunction

  function automatic logic [9:0] dst_place(header_t h);
    return {h[109:108], h[113:110], h[117:114]};
  endfunction

  function automatic logic [9:0] req_place(header_t h);
    return {h[57:56], h[61:58], h[65:62]};
  endfunction

  function automatic string type_name(logic [7:0] kind);
    case (kind)
      T_GETS:        return "GETS";
      T_GETM:        return "GETM";
      T_PUTM:        return "PUTM";
      T_FWD_GETS:    return "FWD_GETS";
      T_FWD_GETM:    return "FWD_GETM";
      T_INV:         return "INV";
      T_RECALL:      return "RECALL";
      T_OWN_DATA_S:  return "OWN_DATA_S";
      T_OWN_DATA_M:  return "OWN_DATA_M";
      T_INV_ACK:     return "INV_ACK";
      T_RECALL_DATA: return "RECALL_DATA";
      T_DATA_S:      return "DATA_S";
      T_DATA_M:      return "DATA_M";
      T_RETRY:       return "RETRY";
      T_WB_ACK:      return "WB_ACK";
      T_ERROR:       return "ERROR";
      default:       return $sformatf("0x%02h", kind);
    endcase
  endfunction

  function automatic string header_text(header_t h);
    return $sformatf("%s src(%0d,%0d,%0d) dst(%0d,%0d,%0d) txn %0d line 0x%07h req(%0d,%0d,%0d,%0d) ack %0d rsvd 0x%010h",
                     type_name(h[107:100]), h[127:124], h[123:120], h[119:118],
                     h[117:114], h[113:110], h[109:108], h[99:92], h[91:66],
                     h[65:62], h[61:58], h[57:56], h[55:48], h[47:40],
                     h[39:0]);
  endfunction

  // =========================================================================
  // Line data
  // =========================================================================

  // Initial memory content; the reference model computes the same
  function automatic line_data_t memory_pattern(logic [25:0] line);
    line_data_t value;
    logic [31:0] word;
    for (int k = 0; k < 16; k++) begin
      word = 32'(line) * 32'h9E37_79B1 + 32'(k) * 32'h85EB_CA77
             + 32'h3C6E_F372;
      value[32*k +: 32] = word;
    end
    return value;
  endfunction

  // A value written by a core in traffic, unique per core and serial
  function automatic line_data_t written_value(logic [6:0] core,
                                               logic [31:0] serial);
    line_data_t value;
    logic [31:0] word;
    for (int k = 0; k < 16; k++) begin
      word = 32'(core) * 32'h0100_0193 + serial * 32'h2545_F491
             + 32'(k) * 32'h9E37_79B9 + 32'h6A09_E667;
      value[32*k +: 32] = word;
    end
    return value;
  endfunction

  // Check bits of the directory code: data bit i has the i-th 8-bit
  // column of weight 3, in increasing order
  function automatic logic [7:0] check_bits(logic [55:0] entry);
    logic [7:0] check;
    int         bit_index;
    check = '0;
    bit_index = 0;
    for (int column = 0; column < 256; column++) begin
      if ($countones(8'(column)) == 3) begin
        if (entry[bit_index])
          check ^= 8'(column);
        bit_index++;
      end
    end
    return check;
  endfunction

  function automatic logic [63:0] encode_entry(logic [55:0] entry);
    return {check_bits(entry), entry};
  endfunction

  // Directory slice, set and tag of a line
  function automatic logic [3:0] line_slice(logic [25:0] line);
    return line[3:0];
  endfunction

  function automatic logic [7:0] line_set(logic [25:0] line);
    return line[11:4];
  endfunction

  function automatic logic [14:0] line_tag(logic [25:0] line);
    return {line[3], line[25:12]};
  endfunction

endpackage
