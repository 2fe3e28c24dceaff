// ---------------------------------------------------------------------------
// dnc_pkg.sv  Shared constants of the Gaida-DNC node
// ---------------------------------------------------------------------------

package dnc_pkg;

  // Header fields
  localparam int H_SRC_X     = 124;
  localparam int H_SRC_Y     = 120;
  localparam int H_SRC_PORT  = 118;
  localparam int H_DST_X     = 114;
  localparam int H_DST_Y     = 110;
  localparam int H_DST_PORT  = 108;
  localparam int H_TYPE      = 100;
  localparam int H_TXN       = 92;
  localparam int H_LINE      = 66;
  localparam int H_REQ_X     = 62;
  localparam int H_REQ_Y     = 58;
  localparam int H_REQ_PORT  = 56;
  localparam int H_REQ_TXN   = 48;
  localparam int H_ACK       = 40;

  localparam int LINE_W      = 26;

  // Message type bits
  localparam int T_CLASS     = 7;
  localparam int T_DATA      = 6;

  // Message types
  localparam logic [7:0] MT_GETS        = 8'h01;
  localparam logic [7:0] MT_GETM        = 8'h02;
  localparam logic [7:0] MT_PUTM        = 8'h43;
  localparam logic [7:0] MT_FWD_GETS    = 8'h10;
  localparam logic [7:0] MT_FWD_GETM    = 8'h11;
  localparam logic [7:0] MT_INV         = 8'h12;
  localparam logic [7:0] MT_RECALL      = 8'h13;
  localparam logic [7:0] MT_OWN_DATA_S  = 8'hC1;
  localparam logic [7:0] MT_OWN_DATA_M  = 8'hC2;
  localparam logic [7:0] MT_INV_ACK     = 8'h83;
  localparam logic [7:0] MT_RECALL_DATA = 8'hC4;
  localparam logic [7:0] MT_DATA_S      = 8'hD0;
  localparam logic [7:0] MT_DATA_M      = 8'hD1;
  localparam logic [7:0] MT_RETRY       = 8'h92;
  localparam logic [7:0] MT_WB_ACK      = 8'h93;
  localparam logic [7:0] MT_ERROR       = 8'h94;

  // Directory states
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_S = 2'd1;
  localparam logic [1:0] ST_O = 2'd2;
  localparam logic [1:0] ST_B = 2'd3;

  // Entry fields
  localparam int E_TAG       = 41;
  localparam int E_STATE     = 39;
  localparam int E_OWNER     = 32;
  localparam int E_SHARERS   = 0;
  localparam int ENTRY_W     = 56;

  // Read result flags
  localparam int R_HIT       = 56;
  localparam int R_WAY       = 57;
  localparam int R_FULL      = 58;
  localparam int R_UNC       = 59;
  localparam int R_SLICE     = 60;

  // Directory request word
  localparam int Q_LINE      = 0;
  localparam int Q_OP        = 26;
  localparam int Q_WAY       = 28;
  localparam int Q_FIELDS    = 29;
  localparam int Q_LIMIT     = 33;
  localparam int Q_WDATA     = 34;
  localparam int Q_SMASK     = 98;
  localparam int DREQ_W      = 130;

  localparam logic [1:0] DOP_READ     = 2'd0;
  localparam logic [1:0] DOP_WRITE    = 2'd1;
  localparam logic [1:0] DOP_RAW_READ = 2'd2;
  localparam logic [1:0] DOP_RAW_WRITE = 2'd3;

  // Crossbar requesters
  localparam int RQ_SLOT0    = 0;
  localparam int RQ_SLOT1    = 1;
  localparam int RQ_PREFETCH = 2;
  localparam int RQ_CONFIG   = 3;

  // Slot fields
  localparam int S_OP        = 59;
  localparam int S_END       = 58;
  localparam int S_RD        = 56;
  localparam int S_SA        = 53;
  localparam int S_SB        = 50;
  localparam int S_PA        = 44;
  localparam int S_PB        = 38;
  localparam int S_LEN       = 32;
  localparam int S_IMM       = 16;
  localparam int S_FUNC      = 0;

  // Operations
  localparam logic [4:0] OP_NOP   = 5'd0;
  localparam logic [4:0] OP_EXT   = 5'd1;
  localparam logic [4:0] OP_INS   = 5'd2;
  localparam logic [4:0] OP_MASK  = 5'd3;
  localparam logic [4:0] OP_LOGIC = 5'd4;
  localparam logic [4:0] OP_LOW   = 5'd5;
  localparam logic [4:0] OP_CNT   = 5'd6;
  localparam logic [4:0] OP_BR    = 5'd7;
  localparam logic [4:0] OP_DRD   = 5'd8;
  localparam logic [4:0] OP_DWR   = 5'd9;
  localparam logic [4:0] OP_SEND  = 5'd10;
  localparam logic [4:0] OP_MRD   = 5'd11;
  localparam logic [4:0] OP_MWR   = 5'd12;

  // Operand selectors
  localparam logic [2:0] SEL_HL  = 3'd4;
  localparam logic [2:0] SEL_HH  = 3'd5;
  localparam logic [2:0] SEL_CX  = 3'd6;
  localparam logic [2:0] SEL_IMM = 3'd7;

  // Memory controller command
  localparam int C_LINE      = 0;
  localparam int C_OP        = 62;
  localparam logic [1:0] MC_READ  = 2'b01;
  localparam logic [1:0] MC_WRITE = 2'b10;

endpackage
