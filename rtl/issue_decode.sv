// ---------------------------------------------------------------------------
// issue_decode.sv  Slot decode and field geometry ahead of execute
// ---------------------------------------------------------------------------

module issue_decode
  import dnc_pkg::*;
(
  input  logic [63:0] slot,

  // Operation classes
  output logic        writes,
  output logic        branch,
  output logic        dir_read,
  output logic        dir_write,
  output logic        send,
  output logic        mem_read,
  output logic        mem_write,
  output logic        finish,

  // Register use
  output logic [1:0]  rd,
  output logic [2:0]  sa,
  output logic [2:0]  sb,
  output logic        uses_a,
  output logic        uses_b,
  output logic [3:0]  sources,
  output logic [3:0]  targets,

  // Result select, one-hot:
  // EXT, INS, MASK one, MASK field, AND, OR, AND NOT, XOR, LOW index, LOW clear, CNT
  output logic [10:0] select,

  // Field geometry: rotate amounts and mask bounds [low, high)
  output logic [5:0]  rotate_a,
  output logic [5:0]  rotate_b,
  output logic [5:0]  low_a,
  output logic [6:0]  high_a,
  output logic [6:0]  high_z,
  output logic [6:0]  high_b,

  output logic [12:0] func,
  output logic [15:0] imm
);

  logic [4:0] op;
  logic [5:0] pa;
  logic [5:0] pb;
  logic [5:0] len;

  assign op     = slot[S_OP +: 5];
  assign finish = slot[S_END];
  assign rd     = slot[S_RD +: 2];
  assign sa     = slot[S_SA +: 3];
  assign sb     = slot[S_SB +: 3];
  assign pa     = slot[S_PA +: 6];
  assign pb     = slot[S_PB +: 6];
  assign len    = slot[S_LEN +: 6];
  assign imm    = slot[S_IMM +: 16];
  assign func   = slot[S_FUNC +: 13];

  // -------------------------------------------------------------------------
  // Operation classes
  // -------------------------------------------------------------------------

  logic is_ext;
  logic is_ins;
  logic is_mask;
  logic is_logic;
  logic is_low;
  logic is_cnt;
  logic wide;
  logic compare_imm;

  assign is_ext    = op == OP_EXT;
  assign is_ins    = op == OP_INS;
  assign is_mask   = op == OP_MASK;
  assign is_logic  = op == OP_LOGIC;
  assign is_low    = op == OP_LOW;
  assign is_cnt    = op == OP_CNT;
  assign branch    = op == OP_BR;
  assign dir_read  = op == OP_DRD;
  assign dir_write = op == OP_DWR;
  assign send      = op == OP_SEND;
  assign mem_read  = op == OP_MRD;
  assign mem_write = op == OP_MWR;

  assign writes      = is_ext | is_ins | is_mask | is_logic | is_low | is_cnt;
  assign wide        = dir_read | dir_write | send | mem_read | mem_write;
  assign compare_imm = branch & (sb == SEL_IMM);

  assign select = {
    is_cnt,
    is_low & func[0],
    is_low & ~func[0],
    is_logic & (func[1:0] == 2'd3),
    is_logic & (func[1:0] == 2'd2),
    is_logic & (func[1:0] == 2'd1),
    is_logic & (func[1:0] == 2'd0),
    is_mask & func[0],
    is_mask & ~func[0],
    is_ins,
    is_ext
  };

  // -------------------------------------------------------------------------
  // Register use
  // -------------------------------------------------------------------------

  assign uses_a = is_ext | is_ins | (is_mask & ~func[0]) | is_logic | is_low | is_cnt | branch | wide;
  assign uses_b = is_ins | is_logic | branch | dir_write | send | mem_read | mem_write;

  assign sources = ({4{uses_a & ~sa[2]}} & (4'b0001 << sa[1:0]))
                 | ({4{uses_b & ~sb[2]}} & (4'b0001 << sb[1:0]));
  assign targets = {4{writes | dir_read}} & (4'b0001 << rd);

  // -------------------------------------------------------------------------
  // Field geometry
  // -------------------------------------------------------------------------

  // F(A) = (A >> pa) & ones(len) is built as a rotate and a mask, so the mask
  // also drops the bits that the rotate wraps round from the bottom. The
  // bounds are minima of sums that are formed side by side.
  logic [6:0] length;
  logic [6:0] room_a;
  logic [6:0] room_b;
  logic [7:0] end_a;
  logic [7:0] end_z;
  logic [6:0] field_a;
  logic [6:0] field_b;
  logic [6:0] cap_a;
  logic [6:0] cap_z;
  logic [6:0] cap_insert;
  logic [5:0] low_big;
  logic       none_big;

  assign length = (len == 6'd0) ? 7'd64 : {1'b0, len};
  assign room_a = 7'd64 - {1'b0, pa};
  assign room_b = 7'd64 - {1'b0, pb};
  assign end_a  = {2'b0, pa} + {1'b0, length};
  assign end_z  = {2'b0, pb} + {1'b0, length};

  always_comb begin
    if (wide) begin
      field_a = (room_a < 7'd26) ? room_a : 7'd26;
      field_b = (room_b < 7'd26) ? room_b : 7'd26;
    end else begin
      field_a = (room_a < length) ? room_a : length;
      field_b = (room_b < length) ? room_b : length;
    end
  end

  assign cap_a = (end_a > 8'd64) ? 7'd64 : end_a[6:0];
  assign cap_z = (end_z > 8'd64) ? 7'd64 : end_z[6:0];

  // INS: min(pb + length, pb + 64 - pa, 64)
  assign cap_insert = (length < room_a) ? cap_z : ((pb >= pa) ? 7'd64 : 7'd64 + {1'b0, pb} - {1'b0, pa});

  // MASK one-hot: the bits of F(A) from its seventh on, in place
  assign none_big = pa > 6'd57;
  assign low_big  = pa + 6'd6;

  // CNT counts F(A) in place, and MASK tests in place whether F(A) reaches
  // 64, so neither waits for the rotate. MASK then takes the length of its
  // low six bits from high_z, which it does not otherwise use.
  always_comb begin
    rotate_a = pa;
    low_a    = 6'd0;
    high_a   = field_a;
    high_z   = cap_z;
    if (is_ins) begin
      rotate_a = pa - pb;
      low_a    = pb;
      high_a   = cap_insert;
    end else if (is_cnt | branch) begin
      low_a    = pa;
      high_a   = cap_a;
    end else if (is_mask & ~func[0]) begin
      low_a    = none_big ? 6'd63 : low_big;
      high_a   = none_big ? 7'd0 : cap_a;
      high_z   = field_a;
    end
  end

  // A branch against the immediate compares it whole
  assign rotate_b = compare_imm ? 6'd0 : pb;
  assign high_b   = compare_imm ? 7'd64 : field_b;

endmodule
