// ---------------------------------------------------------------------------
// issue_slot.sv  Bitfield and request datapath of one slot
// ---------------------------------------------------------------------------

module issue_slot
  import dnc_pkg::*;
(
  input  logic [63:0]       a,
  input  logic [63:0]       b,

  input  logic [10:0]       select,
  input  logic              dir_read,
  input  logic [5:0]        rotate_a,
  input  logic [5:0]        rotate_b,
  input  logic [5:0]        low_a,
  input  logic [6:0]        high_a,
  input  logic [6:0]        high_z,
  input  logic [6:0]        high_b,
  input  logic [8:0]        func,
  input  logic [8:0]        imm,
  input  logic [6:0]        cx_core,
  input  logic [31:0]       cx_smask,

  output logic [63:0]       result,
  output logic [25:0]       field_a,
  output logic [25:0]       field_b,
  output logic [DREQ_W-1:0] request
);

  // Bits below n, for n from 0 to 64
  function automatic logic [63:0] below(input logic [6:0] n);
    for (int i = 0; i < 64; i++) begin
      below[i] = 7'(i) < n;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Fields
  // -------------------------------------------------------------------------

  logic [63:0] turned_a;
  logic [63:0] mask_a;
  logic [25:0] turned_b;
  logic [25:0] mask_b;
  logic [63:0] mask_z;
  logic [63:0] fa;

  issue_field u_field_a (
    .value  (a),
    .amount (rotate_a),
    .low    (low_a),
    .high   (high_a),
    .turned (turned_a),
    .mask   (mask_a)
  );

  issue_field #(
    .WIDTH (26)
  ) u_field_b (
    .value  (b),
    .amount (rotate_b),
    .low    (6'd0),
    .high   (high_b),
    .turned (turned_b),
    .mask   (mask_b)
  );

  assign fa = turned_a & mask_a;
  assign mask_z = below(high_z) & ~below({1'b0, rotate_b});

  assign field_a = fa[25:0];
  assign field_b = turned_b & mask_b;

  // -------------------------------------------------------------------------
  // Bitfield results
  // -------------------------------------------------------------------------

  logic [63:0] inserted;
  logic [5:0]  mask_low;
  logic [5:0]  position;
  logic        beyond;
  logic [63:0] one_hot;

  assign inserted = (b & ~mask_z) | fa;

  // MASK: the bits of F(A) above its low six are tested in place under
  // mask_a, and its low six bits are masked by the length in high_z
  assign beyond   = |(a & mask_a);
  assign mask_low = 6'(below(high_z));
  assign position = turned_a[5:0] & mask_low;
  assign one_hot  = beyond ? '0 : (64'd1 << position);

  // Lowest set bit of A. seen[i] says that A has a set bit at i or below,
  // formed in six doubling steps rather than by a carry chain.
  logic [63:0] seen;
  logic [63:0] lowest;
  logic [6:0]  low_index;
  logic [63:0] low_clear;

  always_comb begin
    seen = a;
    for (int k = 0; k < 6; k++) begin
      seen = seen | (seen << (1 << k));
    end
  end

  assign lowest    = a & ~{seen[62:0], 1'b0};
  assign low_clear = a & {seen[62:0], 1'b0};

  always_comb begin
    low_index = {~seen[63], 6'd0};
    for (int i = 0; i < 64; i++) begin
      low_index[5:0] = low_index[5:0] | ({6{lowest[i]}} & 6'(i));
    end
  end

  // Set bits of F(A), counted in place under the unrotated mask, in two
  // halves
  logic [63:0] counted;
  logic [5:0]  ones [2];
  logic [6:0]  count;

  assign counted = a & mask_a;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [1:0] sum2  [16];
    logic [2:0] sum4  [8];
    logic [3:0] sum8  [4];
    logic [4:0] sum16 [2];

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        sum2[i] = {1'b0, counted[32*h + 2*i]} + {1'b0, counted[32*h + 2*i + 1]};
      end
      for (int i = 0; i < 8; i++) begin
        sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
      end
      for (int i = 0; i < 4; i++) begin
        sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
      end
      for (int i = 0; i < 2; i++) begin
        sum16[i] = {1'b0, sum8[2*i]} + {1'b0, sum8[2*i+1]};
      end
      ones[h] = {1'b0, sum16[0]} + {1'b0, sum16[1]};
    end
  end

  assign count = {1'b0, ones[0]} + {1'b0, ones[1]};

  always_comb begin
    result = ({64{select[0]}}  & fa)
           | ({64{select[1]}}  & inserted)
           | ({64{select[2]}}  & one_hot)
           | ({64{select[3]}}  & mask_z)
           | ({64{select[4]}}  & (a & b))
           | ({64{select[5]}}  & (a | b))
           | ({64{select[6]}}  & (a & ~b))
           | ({64{select[7]}}  & (a ^ b))
           | ({64{select[8]}}  & {57'd0, low_index})
           | ({64{select[9]}}  & low_clear)
           | ({64{select[10]}} & {57'd0, count});
  end

  // -------------------------------------------------------------------------
  // Directory request word
  // -------------------------------------------------------------------------

  logic [6:0]  owner;
  logic [31:0] sharers;

  always_comb begin
    case (func[5:4])
      2'd0:    owner = b[38:32];
      2'd1:    owner = cx_core;
      2'd2:    owner = imm[8:2];
      default: owner = 7'd0;
    endcase
    case (func[7:6])
      2'd0:    sharers = b[31:0];
      2'd1:    sharers = cx_smask;
      2'd2:    sharers = '1;
      default: sharers = '0;
    endcase
  end

  assign request[Q_LINE   +: LINE_W] = fa[LINE_W-1:0];
  assign request[Q_OP     +: 2]      = dir_read ? DOP_READ : DOP_WRITE;
  assign request[Q_WAY]              = b[R_WAY];
  assign request[Q_FIELDS +: 4]      = func[3:0];
  assign request[Q_LIMIT]            = func[8];
  assign request[Q_WDATA  +: 64]     = {8'd0, 15'd0, imm[1:0], owner, sharers};
  assign request[Q_SMASK  +: 32]     = cx_smask;

endmodule
