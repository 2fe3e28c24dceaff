// ---------------------------------------------------------------------------
// cfg_bridge.sv  Configuration crossing into clk and access decode
// ---------------------------------------------------------------------------

module cfg_bridge
  import dnc_pkg::*;
#(
  parameter int DIR_BANKS = 16
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              core_ready,

  // Crossing from hclk
  input  logic              cx_req,
  input  logic              cx_flush,
  input  logic [31:0]       cx_addr,
  input  logic              cx_write,
  input  logic [31:0]       cx_wdata,
  output logic              cx_ack,
  output logic              cx_flush_ack,
  output logic [31:0]       cx_rdata,
  output logic              cx_err,

  // Configuration requester of the crossbar
  output logic              dq_valid,
  output logic [DREQ_W-1:0] dq_data,
  input  logic              dq_ready,
  input  logic              dq_grant,
  input  logic              dr_valid,
  input  logic [63:0]       dr_data,

  // Jump table
  output logic              jt_cfg_valid,
  output logic              jt_cfg_write,
  output logic [7:0]        jt_cfg_addr,
  output logic [31:0]       jt_cfg_wdata,
  input  logic              jt_cfg_done,
  input  logic [31:0]       jt_cfg_rdata,

  // Microcode store
  output logic              uc_cfg_valid,
  output logic              uc_cfg_write,
  output logic [8:0]        uc_cfg_addr,
  output logic [127:0]      uc_cfg_wdata,
  input  logic              uc_cfg_done,
  input  logic [127:0]      uc_cfg_rdata,

  // Registers
  output logic              reg_valid,
  output logic              reg_write,
  output logic [15:0]       reg_addr,
  output logic [31:0]       reg_wdata,
  input  logic [31:0]       reg_rdata,
  input  logic              reg_err
);

  typedef enum logic [3:0] {
    B_IDLE,
    B_DECODE,
    B_JUMP,
    B_UCODE,
    B_REG,
    B_DIR,
    B_GRANT,
    B_RESULT,
    B_CHECK,
    B_WORD,
    B_ACK
  } state_t;

  // -------------------------------------------------------------------------
  // Synchronizers
  // -------------------------------------------------------------------------

  logic req_s;
  logic flush_s;

  sync_2ff u_sync_req (
    .clk (clk),
    .rst (rst),
    .d   (cx_req),
    .q   (req_s)
  );

  sync_2ff u_sync_flush (
    .clk (clk),
    .rst (rst),
    .d   (cx_flush),
    .q   (flush_s)
  );

  // Both synchronizers read low for two cycles after this reset, so a low
  // request counts only once it has passed both stages.
  logic [1:0] settle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  // -------------------------------------------------------------------------
  // Access registers
  // -------------------------------------------------------------------------

  // The hclk side may take a new address while an old access still runs
  // here after an hclk reset, so the access is copied at the take.

  state_t      state_q;
  logic        armed_q;
  logic        take;
  logic [16:0] addr;
  logic        write_l;
  logic [31:0] wdata_l;

  assign take = (state_q == B_IDLE) & armed_q & req_s & ~cx_flush_ack;

  cg_reg #(
    .WIDTH (50)
  ) u_access (
    .clk     (clk),
    .en      (take),
    .d       ({cx_write, cx_addr[16:0], cx_wdata}),
    .q       ({write_l, addr, wdata_l})
  );

  // -------------------------------------------------------------------------
  // Decode
  // -------------------------------------------------------------------------

  // The window is decoded from the held hclk address as the request is
  // taken, so the access starts from flops.

  logic [15:0] window;
  logic [3:0]  bank;
  logic [7:0]  set;
  logic        way;
  logic        word;
  logic [1:0]  uc_word;
  logic        jump_hit;
  logic        ucode_hit;
  logic        raw_hit;
  logic        entry_hit;
  logic        dir_hit;
  logic        reg_hit;
  logic        mapped_q;
  logic        refuse;

  assign window  = cx_addr[31:16];
  assign bank    = addr[15:12];
  assign set     = addr[11:4];
  assign way     = addr[3];
  assign word    = addr[2];
  assign uc_word = addr[3:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      jump_hit  <= 1'b0;
      ucode_hit <= 1'b0;
      raw_hit   <= 1'b0;
      entry_hit <= 1'b0;
      reg_hit   <= 1'b0;
      mapped_q  <= 1'b0;
    end else if (take) begin
      jump_hit  <= (window == 16'h0000) & (cx_addr[15:10] == 6'd0);
      ucode_hit <= (window == 16'h0001) & (cx_addr[15:13] == 3'd0);
      raw_hit   <= window == 16'h0002;
      entry_hit <= window == 16'h0003;
      reg_hit   <= ((window == 16'h0004) | (window == 16'h0005)) & ~cx_addr[15];
      mapped_q  <= (cx_addr[1:0] == 2'd0) & ((window[15:2] == 14'd0) ? (5'(cx_addr[15:12]) < 5'(DIR_BANKS)) | ~window[1] :
                                                                       (window == 16'h0004) | (window == 16'h0005));
    end
  end

  assign dir_hit = raw_hit | entry_hit;

  assign refuse = ~core_ready | ~mapped_q | ~(jump_hit | ucode_hit | reg_hit | dir_hit);

  // -------------------------------------------------------------------------
  // Staging and directory word
  // -------------------------------------------------------------------------

  // Words 0 to 2 of a bundle and word 0 of a directory write wait here for
  // the write that completes them. One 64-bit register carries both the
  // directory word to write and the raw word read back.

  logic [31:0] stage_q [3];
  logic [31:0] dir_stage_q;
  logic [63:0] dir_word_q;
  logic [63:0] dir_word_d;
  logic        dir_word_load;
  logic        stage_write;
  logic        dir_stage_write;
  logic [55:0] code_data;
  logic [7:0]  code_check;
  logic [7:0]  syndrome_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] fixed_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        corrected;
  logic        uncorrectable;

  assign stage_write     = (state_q == B_DECODE) & ~refuse & ucode_hit & write_l & (uc_word != 2'd3);
  assign dir_stage_write = (state_q == B_DECODE) & ~refuse & dir_hit & write_l & ~word;

  for (genvar k = 0; k < 3; k++) begin : g_stage
    cg_reg #(
      .WIDTH (32)
    ) u_stage (
      .clk     (clk),
      .en      (stage_write & (uc_word == 2'(k))),
      .d       (wdata_l),
      .q       (stage_q[k])
    );
  end

  cg_reg #(
    .WIDTH (32)
  ) u_dir_stage (
    .clk     (clk),
    .en      (dir_stage_write),
    .d       (wdata_l),
    .q       (dir_stage_q)
  );

  // One encoder serves the entry write and the syndrome of a read. The
  // syndrome is registered before the correction.
  assign code_data = write_l ? {wdata_l[23:0], dir_stage_q} : dir_word_q[55:0];

  secded_enc u_enc (
    .data  (code_data),
    .check (code_check)
  );

  always_ff @(posedge clk) begin
    if (state_q == B_CHECK) begin
      syndrome_q <= dir_word_q[63:56] ^ code_check;
    end
  end

  secded_dec u_dec (
    .word          (dir_word_q),
    .syndrome      (syndrome_q),
    .word_out      (fixed_word),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign dir_word_load = ((state_q == B_DECODE) & ~refuse & dir_hit & write_l & word) | ((state_q == B_RESULT) & dr_valid);

  always_comb begin
    if (state_q == B_RESULT) begin
      dir_word_d = dr_data;
    end else if (raw_hit) begin
      dir_word_d = {wdata_l, dir_stage_q};
    end else begin
      dir_word_d = {code_check, code_data};
    end
  end

  cg_reg #(
    .WIDTH (64)
  ) u_dir_word (
    .clk     (clk),
    .en      (dir_word_load),
    .d       (dir_word_d),
    .q       (dir_word_q)
  );

  // -------------------------------------------------------------------------
  // Access sequence
  // -------------------------------------------------------------------------

  logic        finish;
  logic        finish_err;
  logic [31:0] finish_data;
  logic        grant_q;

  // The grant comes from the hub's arbiters late in its cycle, so it is
  // registered before the access ends on it.
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= dq_grant;
    end
  end

  always_comb begin
    finish      = 1'b0;
    finish_err  = 1'b0;
    finish_data = '0;
    case (state_q)
      B_DECODE: begin
        finish     = refuse | stage_write | dir_stage_write;
        finish_err = refuse;
      end
      B_JUMP: begin
        finish      = jt_cfg_done;
        finish_data = jt_cfg_rdata;
      end
      B_UCODE: begin
        finish      = uc_cfg_done;
        finish_data = write_l ? 32'd0 : uc_cfg_rdata[32*uc_word +: 32];
      end
      B_REG: begin
        finish      = 1'b1;
        finish_err  = reg_err;
        finish_data = reg_rdata;
      end
      B_GRANT: begin
        finish = grant_q;
      end
      B_WORD: begin
        finish = 1'b1;
        if (entry_hit) begin
          finish_data = word ? {6'd0, uncorrectable, corrected, fixed_word[55:32]} : fixed_word[31:0];
        end else begin
          finish_data = word ? dir_word_q[63:32] : dir_word_q[31:0];
        end
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q      <= B_IDLE;
      armed_q      <= 1'b0;
      cx_ack       <= 1'b0;
      cx_err       <= 1'b0;
      cx_flush_ack <= 1'b0;
      jt_cfg_valid <= 1'b0;
      uc_cfg_valid <= 1'b0;
      reg_valid    <= 1'b0;
      dq_valid     <= 1'b0;
    end else begin
      // Requests count only after one low level since this reset
      if (settle_q[1] & ~req_s) begin
        armed_q <= 1'b1;
      end

      // Flush once idle with the request low
      if (~flush_s) begin
        cx_flush_ack <= 1'b0;
      end else if ((state_q == B_IDLE) & settle_q[1] & ~req_s) begin
        cx_flush_ack <= 1'b1;
      end

      if (finish) begin
        state_q <= B_ACK;
        cx_ack  <= 1'b1;
        cx_err  <= finish_err;
      end else begin
        case (state_q)
          B_IDLE: begin
            if (take) begin
              state_q <= B_DECODE;
            end
          end

          B_DECODE: begin
            if (jump_hit) begin
              state_q      <= B_JUMP;
              jt_cfg_valid <= 1'b1;
            end else if (ucode_hit) begin
              state_q      <= B_UCODE;
              uc_cfg_valid <= 1'b1;
            end else if (dir_hit) begin
              state_q  <= B_DIR;
              dq_valid <= 1'b1;
            end else begin
              state_q   <= B_REG;
              reg_valid <= 1'b1;
            end
          end

          // The hub register of this requester is empty whenever an access
          // starts, because the last one waited for its grant or its
          // result, so the request is taken in its first cycle.
          B_DIR: begin
            state_q  <= write_l ? B_GRANT : B_RESULT;
            dq_valid <= 1'b0;
          end

          B_RESULT: begin
            if (dr_valid) begin
              state_q <= B_CHECK;
            end
          end

          B_CHECK: begin
            state_q <= B_WORD;
          end

          B_ACK: begin
            if (~req_s) begin
              state_q <= B_IDLE;
              cx_ack  <= 1'b0;
            end
          end

          default: begin
            state_q <= state_q;
          end
        endcase
      end

      // Port requests end with their answer
      if (finish) begin
        jt_cfg_valid <= 1'b0;
        uc_cfg_valid <= 1'b0;
        reg_valid    <= 1'b0;
      end
    end
  end

  a_request_taken : assert property (@(posedge clk) disable iff (rst !== 1'b0) dq_valid |-> dq_ready);

  cg_reg #(
    .WIDTH (32)
  ) u_rdata (
    .clk     (clk),
    .en      (finish),
    .d       (finish_data),
    .q       (cx_rdata)
  );

  // -------------------------------------------------------------------------
  // Port fields
  // -------------------------------------------------------------------------

  // The register port addresses the control window with bit 15 clear and
  // the counter window with bit 15 set.

  assign jt_cfg_write = write_l;
  assign jt_cfg_addr  = addr[9:2];
  assign jt_cfg_wdata = wdata_l;

  assign uc_cfg_write = write_l;
  assign uc_cfg_addr  = addr[12:4];
  assign uc_cfg_wdata = {wdata_l, stage_q[2], stage_q[1], stage_q[0]};

  assign reg_write = write_l;
  assign reg_addr  = {addr[16], addr[14:0]};
  assign reg_wdata = wdata_l;

  // Raw operation on entry {bank, set, way}
  always_comb begin
    dq_data                       = '0;
    dq_data[Q_LINE +: LINE_W]     = {14'd0, set, bank};
    dq_data[Q_OP +: 2]            = write_l ? DOP_RAW_WRITE : DOP_RAW_READ;
    dq_data[Q_WAY]                = way;
    dq_data[Q_WDATA +: 64]        = dir_word_q;
  end

endmodule
