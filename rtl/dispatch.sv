// ---------------------------------------------------------------------------
// dispatch.sv  Message dispatch, directory prefetch and context start
// ---------------------------------------------------------------------------

module dispatch
  import dnc_pkg::*;
#(
  parameter int DIR_BANKS = 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                core_ready,
  input  logic                stop,
  output logic                idle,
  output logic                bad_msg,

  // Receive queue heads
  input  logic [1:0]          rxq_valid,
  input  logic [255:0]        rxq_hdr,
  input  logic [11:0]         rxq_buf,
  input  logic [1:0]          rxq_has_buf,
  output logic [1:0]          rxq_pop,

  // Line buffers
  output logic                alloc_valid,
  input  logic                alloc_ok,
  input  logic [5:0]          alloc_buf,
  output logic                rel_valid,
  output logic [5:0]          rel_buf,

  // Directory prefetch
  output logic                pf_valid,
  output logic [DREQ_W-1:0]   pf_data,
  input  logic                pf_ready,
  input  logic                pf_grant,
  input  logic                pf_ret_valid,
  input  logic [63:0]         pf_ret_data,

  // Contexts
  input  logic [7:0]          ctx_done,
  input  logic [7:0]          ctx_written,
  // Only the bank and set bits of each line take part in the hold
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8*LINE_W-1:0] ctx_lines,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                fill_valid,
  output logic [2:0]          fill_ctx,
  output logic [8:0]          fill_pc,
  output logic [127:0]        fill_hdr,
  output logic [63:0]         fill_r0,
  output logic [6:0]          fill_core,
  output logic [31:0]         fill_smask,
  output logic [5:0]          fill_buf,
  output logic                fill_buf_valid,

  // Jump-table configuration
  input  logic                jt_cfg_valid,
  input  logic                jt_cfg_write,
  input  logic [7:0]          jt_cfg_addr,
  input  logic [31:0]         jt_cfg_wdata,
  output logic                jt_cfg_done,
  output logic [31:0]         jt_cfg_rdata
);

  localparam int SLOTS  = 8;
  localparam int SPARES = 3;

  // The reserved header bits are zero when sent and ignored when received,
  // so a slot keeps bits 127:40 only.
  localparam int KEEP   = H_ACK;
  localparam int HDR_W  = 128 - KEEP;
  localparam int S_LINE = H_LINE - KEEP;

  // Jump-table entry
  localparam int J_VALID = 9;
  localparam int J_ALLOC = 10;
  localparam int J_NOPF  = 11;
  localparam int J_DROP  = 12;

  // Start 7 is never found, so entry bit 19 is not kept
  localparam int DROPS   = 7;

  // -------------------------------------------------------------------------
  // Helpers
  // -------------------------------------------------------------------------

  function automatic logic [3:0] bank_of(input logic [3:0] slice);
    bank_of = 4'(int'(slice) % DIR_BANKS);
  endfunction

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    lowest = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 3'(i);
      end
    end
  endfunction

  function automatic logic two_or_more(input logic [7:0] bits);
    two_or_more = (bits & (bits - 8'd1)) != 8'd0;
  endfunction

  // The first set bit at or above the pointer, else the lowest
  function automatic logic [2:0] rotate_pick(input logic [7:0] bits, input logic [2:0] pointer);
    logic [7:0] upper;

    upper = bits & ~((8'd1 << pointer) - 8'd1);
    rotate_pick = (upper != 8'd0) ? lowest(upper) : lowest(bits);
  endfunction

  // Start offset from the prefetched result. A hit on an invalid entry,
  // which the banks never return, starts as a miss with a free way.
  function automatic logic [2:0] start_offset(input logic [63:0] result);
    logic [1:0] state;

    state = result[E_STATE +: 2];
    if (result[R_HIT]) begin
      case (state)
        ST_S:    start_offset = 3'd1;
        ST_O:    start_offset = 3'd2;
        ST_B:    start_offset = 3'd3;
        default: start_offset = 3'd0;
      endcase
    end else if (result[R_UNC]) begin
      start_offset = 3'd6;
    end else if (!result[R_FULL]) begin
      start_offset = 3'd0;
    end else if (state == ST_B) begin
      start_offset = 3'd5;
    end else begin
      start_offset = 3'd4;
    end
  endfunction

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------

  // Message slots, one for every message between its pop and its fill
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_class;
  logic [SLOTS-1:0] slot_need;
  logic [SLOTS-1:0] slot_ready;
  logic [HDR_W-1:0] slot_hdr   [SLOTS];
  logic [3:0]       slot_bank  [SLOTS];
  logic [8:0]       slot_base  [SLOTS];
  logic [SLOTS-1:0] slot_nopf;
  logic [DROPS-1:0] slot_drop  [SLOTS];
  logic [5:0]       slot_buf   [SLOTS];
  logic [SLOTS-1:0] slot_bufv;
  logic [SLOTS-1:0] slot_held;

  // Decide stage, the cycle after the jump-table read
  logic             d_valid;
  logic             d_first;
  logic             d_class;
  logic [2:0]       d_slot;
  logic             d_has_buf;
  logic [5:0]       d_buf;

  // Buffers allocated ahead for GETS and GETM
  logic [5:0]       spare      [SPARES];
  logic [1:0]       spare_count;

  // Contexts started and not yet ended, and those of them whose directory
  // writes have been granted
  logic [7:0]       ctx_busy;
  logic [7:0]       ctx_wdone;

  logic             cfg_go;
  logic [31:0]      jt_rdata;

  // -------------------------------------------------------------------------
  // Same-set hold
  // -------------------------------------------------------------------------

  logic [127:0]     head_hdr        [2];
  logic [3:0]       head_bank       [2];
  logic [7:0]       head_set        [2];
  logic [SLOTS-1:0] head_slot_match [2];
  logic [7:0]       head_ctx_match  [2];
  logic [1:0]       head_fill_match;

  logic [3:0]   fill_bank;
  logic [3:0]   ctx_bank  [8];
  logic [7:0]   ctx_set   [8];

  assign fill_bank = bank_of(fill_hdr[H_LINE +: 4]);

  // A context shows its line on ctx_lines from the cycle after its fill;
  // in the fill cycle itself the fill register stands in for it.
  logic [7:0] ctx_shown;

  assign ctx_shown = ctx_busy & ~(fill_valid ? (8'd1 << fill_ctx) : 8'd0);

  for (genvar i = 0; i < 8; i++) begin : g_ctx_line
    assign ctx_bank[i] = bank_of(ctx_lines[i*LINE_W +: 4]);
    assign ctx_set[i]  = ctx_lines[i*LINE_W + 4 +: 8];
  end

  for (genvar k = 0; k < 2; k++) begin : g_head
    logic [SLOTS-1:0] slot_match;
    logic [7:0]       ctx_match;
    logic             fill_match;

    assign head_hdr[k]  = rxq_hdr[128*k +: 128];
    assign head_bank[k] = bank_of(head_hdr[k][H_LINE +: 4]);
    assign head_set[k]  = head_hdr[k][H_LINE + 4 +: 8];

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign slot_match[s] = slot_busy[s] & (slot_bank[s] == head_bank[k]) & (slot_hdr[s][S_LINE + 4 +: 8] == head_set[k]);
    end

    for (genvar i = 0; i < 8; i++) begin : g_ctx
      assign ctx_match[i] = ctx_shown[i] & (ctx_bank[i] == head_bank[k]) & (ctx_set[i] == head_set[k]);
    end

    // The header is in the fill register for one cycle before the
    // context file shows it on ctx_lines.
    assign fill_match = fill_valid & (fill_bank == head_bank[k]) & (fill_hdr[H_LINE + 4 +: 8] == head_set[k]);

    assign head_slot_match[k] = slot_match;
    assign head_ctx_match[k]  = ctx_match;
    assign head_fill_match[k] = fill_match;
  end

  // -------------------------------------------------------------------------
  // Pop and jump-table read
  // -------------------------------------------------------------------------

  logic [2:0] new_slot;
  logic       slot_one;
  logic       slot_two;
  logic       spare_ok;
  logic       d_request;
  logic       d_free;
  logic       start;
  logic       can_response;
  logic       can_request;
  logic       pop_response;
  logic       pop_request;
  logic       pop_any;

  assign new_slot = lowest(~slot_busy);
  assign slot_one = |(~slot_busy);
  assign slot_two = two_or_more(~slot_busy);

  // A request in the decide stage may still take a spare this cycle
  assign d_request = d_valid & ~d_class;
  assign spare_ok  = spare_count > 2'(d_request);

  assign start = core_ready & ~stop & ~cfg_go & d_free;

  // A message that shares a bank and set with an older one is still taken
  // into a slot, so it holds no queue head, and waits there (slot hold)
  assign can_response = rxq_valid[1] & slot_one & start;
  assign can_request  = rxq_valid[0] & slot_two & spare_ok & start;

  // Responses first
  assign pop_response = can_response;
  assign pop_request  = can_request & ~can_response;
  assign pop_any      = pop_response | pop_request;
  assign rxq_pop      = {pop_response, pop_request};

  // Configuration takes the macro for one cycle, ahead of any pop
  assign cfg_go = jt_cfg_valid & ~jt_cfg_done;

  logic       jt_ce;
  logic       jt_we;
  logic [7:0] jt_addr;

  assign jt_ce   = cfg_go | pop_any;
  assign jt_we   = cfg_go & jt_cfg_write;
  assign jt_addr = cfg_go ? jt_cfg_addr : head_hdr[pop_response][H_TYPE +: 8];

  sram_jump u_jump (
    .clk   (clk),
    .ce    (jt_ce),
    .we    (jt_we),
    .addr  (jt_addr),
    .wdata (jt_cfg_wdata),
    .rdata (jt_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      jt_cfg_done <= 1'b0;
    end else begin
      jt_cfg_done <= cfg_go;
    end
  end

  assign jt_cfg_rdata = jt_rdata;

  // -------------------------------------------------------------------------
  // Decide stage
  // -------------------------------------------------------------------------

  logic       ent_valid;
  logic       ent_alloc;
  logic       ent_nopf;
  logic [8:0] ent_base;
  logic       d_drop;
  logic       d_want;
  logic       spare_any;
  logic       d_take;
  logic       d_finish;
  logic       d_nopf;
  logic [5:0] d_new_buf;

  assign ent_valid = jt_rdata[J_VALID];
  assign ent_alloc = jt_rdata[J_ALLOC];
  assign ent_nopf  = jt_rdata[J_NOPF];
  assign ent_base  = jt_rdata[8:0];

  // The entry is on the macro output only in the first cycle. A message
  // that stays waits for a spare buffer, with its entry already in its slot.
  assign d_drop    = d_valid & d_first & ~ent_valid;
  assign d_want    = ~d_first | (ent_alloc & ~d_has_buf);
  assign spare_any = spare_count != 2'd0;
  assign d_take    = d_valid & ~d_drop & d_want & spare_any;
  assign d_finish  = d_valid & ~d_drop & (~d_want | spare_any);
  assign d_free    = ~d_valid | d_drop | d_finish;
  assign d_nopf    = d_first ? ent_nopf : slot_nopf[d_slot];
  assign d_new_buf = d_has_buf ? d_buf : spare[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_first <= 1'b0;
    end else begin
      d_valid <= pop_any | ~d_free;
      d_first <= pop_any;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_any) begin
      d_class   <= pop_response;
      d_slot    <= new_slot;
      d_has_buf <= pop_response ? rxq_has_buf[1] : rxq_has_buf[0];
      d_buf     <= pop_response ? rxq_buf[11:6] : rxq_buf[5:0];
    end
  end

  // Drop of an invalid opcode, or of a message in a state that its entry
  // marks as a protocol error. A drop at offset 6 is not counted, because
  // its bank has counted the uncorrectable entry already.
  logic       ret_drop;
  logic [2:0] ret_slot;
  logic [2:0] offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      bad_msg   <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      bad_msg   <= d_drop | (ret_drop & (offset != 3'd6));
      rel_valid <= (d_drop & d_has_buf) | (ret_drop & slot_bufv[ret_slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (d_drop) begin
      rel_buf <= d_buf;
    end else if (ret_drop) begin
      rel_buf <= slot_buf[ret_slot];
    end
  end

  // -------------------------------------------------------------------------
  // Spare buffers
  // -------------------------------------------------------------------------

  logic spare_in;

  assign alloc_valid = core_ready & (spare_count != 2'(SPARES));
  assign spare_in    = alloc_valid & alloc_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_count <= 2'd0;
    end else begin
      spare_count <= spare_count + 2'(spare_in) - 2'(d_take);
    end
  end

  // Kept in arrival order, the head at entry 0
  for (genvar n = 0; n < SPARES; n++) begin : g_spare
    logic [5:0] behind;

    if (n < SPARES - 1) begin : g_behind
      assign behind = spare[n + 1];
    end else begin : g_last
      assign behind = spare[n];
    end

    always_ff @(posedge clk) begin
      if (d_take) begin
        spare[n] <= (spare_in & (spare_count == 2'(n + 1))) ? alloc_buf : behind;
      end else if (spare_in & (spare_count == 2'(n))) begin
        spare[n] <= alloc_buf;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Prefetch requests
  // -------------------------------------------------------------------------

  // A slot that needs its prefetch is picked round robin, and only while
  // its class could start. Its number joins the return order as its
  // request enters the two-entry output queue.

  logic [7:0]        ctx_free;
  logic              ctx_one;
  logic              ctx_two;
  logic [SLOTS-1:0]  startable;
  logic [SLOTS-1:0]  pf_request;
  logic [2:0]        pf_pointer;
  logic [2:0]        pf_sel;
  logic              pf_take;
  logic              pf_out;

  logic [LINE_W-1:0] pf_line  [2];
  logic              pf_wr;
  logic              pf_rd;
  logic [1:0]        pf_count;

  assign ctx_free  = ~ctx_busy;
  assign ctx_one   = |ctx_free;
  assign ctx_two   = two_or_more(ctx_free);
  assign startable = (slot_class & {SLOTS{ctx_one}}) | (~slot_class & {SLOTS{ctx_two}});

  assign pf_request = slot_need & startable & ~slot_held;
  assign pf_sel     = rotate_pick(pf_request, pf_pointer);
  assign pf_take    = (|pf_request) & (pf_count != 2'd2);
  assign pf_out     = pf_valid & pf_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_pointer <= 3'd0;
      pf_wr      <= 1'b0;
      pf_rd      <= 1'b0;
      pf_count   <= 2'd0;
    end else begin
      if (pf_take) begin
        pf_pointer <= pf_sel + 3'd1;
        pf_wr      <= ~pf_wr;
      end
      if (pf_out) begin
        pf_rd <= ~pf_rd;
      end
      pf_count <= pf_count + 2'(pf_take) - 2'(pf_out);
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_pf_entry
    cg_reg #(
      .WIDTH (LINE_W)
    ) u_line (
      .clk     (clk),
      .en      (pf_take & (pf_wr == 1'(n))),
      .d       (slot_hdr[pf_sel][S_LINE +: LINE_W]),
      .q       (pf_line[n])
    );
  end

  assign pf_valid = pf_count != 2'd0;

  always_comb begin
    pf_data                   = '0;
    pf_data[Q_LINE +: LINE_W] = pf_line[pf_rd];
    pf_data[Q_OP +: 2]        = DOP_READ;
  end

  // Return order
  logic [2:0] ret_slot_q [SLOTS];
  logic [2:0] ret_wr;
  logic [2:0] ret_rd;
  logic [3:0] ret_count;

  assign ret_slot = ret_slot_q[ret_rd];

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_wr    <= 3'd0;
      ret_rd    <= 3'd0;
      ret_count <= 4'd0;
    end else begin
      if (pf_take) begin
        ret_wr <= ret_wr + 3'd1;
      end
      if (pf_ret_valid) begin
        ret_rd <= ret_rd + 3'd1;
      end
      ret_count <= ret_count + 4'(pf_take) - 4'(pf_ret_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (pf_take) begin
      ret_slot_q[ret_wr] <= pf_sel;
    end
  end

  // -------------------------------------------------------------------------
  // Context start
  // -------------------------------------------------------------------------

  // A result is taken in the cycle it returns. When its class cannot start
  // then, the slot asks for its prefetch again, so no result is stored.

  logic             ret_start;
  logic             replay;
  logic [SLOTS-1:0] ready_request;
  logic [2:0]       ready_pointer;
  logic [2:0]       ready_sel;
  logic             ready_start;
  logic             fill_go;
  logic [2:0]       fill_sel;
  logic [2:0]       fill_ctx_d;
  logic [7:0]       start_onehot;
  logic [8:0]       fill_pc_d;
  logic [63:0]      fill_r0_d;

  // A drop that meets an opcode drop in the same cycle reads again, since
  // the release port takes one buffer a cycle.
  logic ret_marked;

  assign offset     = start_offset(pf_ret_data);
  assign ret_marked = slot_drop[ret_slot][offset];
  assign ret_drop   = pf_ret_valid & startable[ret_slot] & ret_marked & ~d_drop;
  assign ret_start  = pf_ret_valid & startable[ret_slot] & ~ret_marked;
  assign replay     = pf_ret_valid & (~startable[ret_slot] | (ret_marked & d_drop));

  // Slots without a prefetch start in cycles with no result
  assign ready_request = slot_ready & startable & ~slot_held;
  assign ready_sel     = rotate_pick(ready_request, ready_pointer);
  assign ready_start   = ~pf_ret_valid & (|ready_request);

  assign fill_go    = ret_start | ready_start;
  assign fill_sel   = pf_ret_valid ? ret_slot : ready_sel;
  assign fill_ctx_d = lowest(ctx_free);
  assign start_onehot = 8'd1 << fill_ctx_d;
  assign fill_pc_d  = slot_base[fill_sel] + (pf_ret_valid ? {4'd0, offset, 2'd0} : 9'd0);
  assign fill_r0_d  = pf_ret_valid ? pf_ret_data : 64'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_pointer <= 3'd0;
      fill_valid    <= 1'b0;
      ctx_busy      <= 8'd0;
      ctx_wdone     <= 8'd0;
    end else begin
      if (ready_start) begin
        ready_pointer <= ready_sel + 3'd1;
      end
      fill_valid <= fill_go;
      for (int i = 0; i < 8; i++) begin
        ctx_busy[i] <= (ctx_busy[i] & ~ctx_done[i]) | (fill_go & (fill_ctx_d == 3'(i)));
      end

      // Cleared at this unit's own fill decision. A level kept by issue
      // would still show the previous run for two cycles after fill_go,
      // and would release a response that waits for the new run.
      ctx_wdone <= (ctx_wdone | ctx_written) & ~(fill_go ? start_onehot : 8'd0);
    end
  end

  logic [HDR_W-1:0] fill_hdr_q;

  cg_reg #(
    .WIDTH (3 + 9 + HDR_W + 64 + 6 + 1)
  ) u_fill (
    .clk     (clk),
    .en      (fill_go),
    .d       ({fill_ctx_d, fill_pc_d, slot_hdr[fill_sel], fill_r0_d, slot_buf[fill_sel], slot_bufv[fill_sel]}),
    .q       ({fill_ctx, fill_pc, fill_hdr_q, fill_r0, fill_buf, fill_buf_valid})
  );

  assign fill_hdr   = {fill_hdr_q, {KEEP{1'b0}}};
  assign fill_core  = {fill_hdr[H_SRC_Y +: 2], fill_hdr[H_SRC_X +: 3], fill_hdr[H_SRC_PORT +: 2]};
  assign fill_smask = 32'd1 << {fill_hdr[H_SRC_Y +: 2], fill_hdr[H_SRC_X +: 3]};

  // -------------------------------------------------------------------------
  // Slot bookkeeping
  // -------------------------------------------------------------------------

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic popped;
    logic decided;
    logic freed;

    assign popped  = pop_any & (new_slot == 3'(s));
    assign decided = d_finish & (d_slot == 3'(s));
    assign freed   = (d_drop & (d_slot == 3'(s))) | (ret_drop & (ret_slot == 3'(s))) | (fill_go & (fill_sel == 3'(s)));

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_busy[s]  <= 1'b0;
        slot_class[s] <= 1'b0;
        slot_need[s]  <= 1'b0;
        slot_ready[s] <= 1'b0;
      end else begin
        if (popped) begin
          slot_busy[s]  <= 1'b1;
          slot_class[s] <= pop_response;
        end else if (freed) begin
          slot_busy[s] <= 1'b0;
        end
        if (decided) begin
          slot_need[s] <= ~d_nopf;
        end else if (pf_take & (pf_sel == 3'(s))) begin
          slot_need[s] <= 1'b0;
        end else if (replay & (ret_slot == 3'(s))) begin
          slot_need[s] <= 1'b1;
        end
        if (decided) begin
          slot_ready[s] <= d_nopf;
        end else if (ready_start & (ready_sel == 3'(s))) begin
          slot_ready[s] <= 1'b0;
        end
      end
    end

    cg_reg #(
      .WIDTH (HDR_W + 4)
    ) u_hdr (
      .clk     (clk),
      .en      (popped),
      .d       ({head_hdr[pop_response][127:KEEP], head_bank[pop_response]}),
      .q       ({slot_hdr[s], slot_bank[s]})
    );

    always_ff @(posedge clk) begin
      if (d_valid & d_first & (d_slot == 3'(s))) begin
        slot_base[s] <= ent_base;
        slot_nopf[s] <= ent_nopf;
        slot_drop[s] <= jt_rdata[J_DROP +: DROPS];
      end
      if (decided) begin
        slot_buf[s]  <= d_new_buf;
        slot_bufv[s] <= d_has_buf | d_take;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Slot hold
  // -------------------------------------------------------------------------

  // A slot reads the directory only when no context of its bank and set
  // holds it, no other slot of its set has a read in flight, and every
  // older slot of its set has gone. A wait for a slot becomes a wait for
  // its context when that slot starts. A request waits until the context
  // has ended, a response only until the context's directory writes have
  // been granted. A response does not wait for an older request that has
  // not read yet, because that request may wait for a context that only a
  // response can free.
  logic [SLOTS-1:0] leaving;
  logic [SLOTS-1:0] same      [SLOTS];
  logic [SLOTS-1:0] wait_slot [SLOTS];
  logic [7:0]       wait_ctx  [SLOTS];
  logic [SLOTS-1:0] slot_active;
  logic [7:0]       fill_onehot;
  logic [SLOTS-1:0] arriving;
  logic [7:0]       arrive_ctx;

  assign fill_onehot  = 8'd1 << fill_ctx;

  always_comb begin
    leaving = '0;
    if (fill_go) begin
      leaving[fill_sel] = 1'b1;
    end
    if (d_drop) begin
      leaving[d_slot] = 1'b1;
    end
    if (ret_drop) begin
      leaving[ret_slot] = 1'b1;
    end
  end

  assign arriving = pop_any ? (SLOTS'(1) << new_slot) : '0;

  // A response does not wait for a context whose writes are already granted
  assign arrive_ctx = head_ctx_match[pop_response] & ~ctx_done &
                      ~(pop_response ? (ctx_wdone | ctx_written) : 8'd0);

  for (genvar s = 0; s < SLOTS; s++) begin : g_hold
    logic [SLOTS-1:0] match;
    logic [7:0]       release_ctx;

    assign match       = head_slot_match[pop_response] & ~leaving;
    assign release_ctx = ctx_done | (slot_class[s] ? ctx_written : 8'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        same[s]        <= '0;
        wait_slot[s]   <= '0;
        wait_ctx[s]    <= '0;
        slot_active[s] <= 1'b0;
      end else begin
        if (arriving[s]) begin
          same[s]      <= match;
          wait_slot[s] <= match & (pop_response ? slot_class : '1);
          wait_ctx[s]  <= arrive_ctx |
                          ({8{head_fill_match[pop_response]}} & fill_onehot) |
                          ({8{fill_go & head_slot_match[pop_response][fill_sel]}} & start_onehot);
        end else begin
          same[s]      <= (same[s] & ~leaving) | ({SLOTS{match[s]}} & arriving);
          wait_slot[s] <= wait_slot[s] & ~leaving;
          wait_ctx[s]  <= (wait_ctx[s] & ~release_ctx) |
                          ({8{fill_go & same[s][fill_sel]}} & start_onehot);
        end
        if (leaving[s] | (replay & (ret_slot == 3'(s)))) begin
          slot_active[s] <= 1'b0;
        end else if (pf_take & (pf_sel == 3'(s))) begin
          slot_active[s] <= 1'b1;
        end
      end
    end

    assign slot_held[s] = (|wait_slot[s]) | (|wait_ctx[s]) | (|(same[s] & slot_active));
  end

  // -------------------------------------------------------------------------
  // Idle
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= ~(|slot_busy) & ~fill_valid & (stop | ~(|rxq_valid));
    end
  end

  // -------------------------------------------------------------------------
  // Invariants
  // -------------------------------------------------------------------------

  a_pop_head    : assert property (@(posedge clk) disable iff (rst !== 1'b0) (rxq_pop & ~rxq_valid) == 2'b00);
  a_ret_owner   : assert property (@(posedge clk) disable iff (rst !== 1'b0) pf_ret_valid |-> (ret_count != 4'd0));
  a_ret_latency : assert property (@(posedge clk) disable iff (rst !== 1'b0) pf_ret_valid |-> $past(pf_grant, 5));
  a_ctx_free    : assert property (@(posedge clk) disable iff (rst !== 1'b0) fill_go |-> ctx_one);
  a_ctx_done    : assert property (@(posedge clk) disable iff (rst !== 1'b0) (ctx_done & ~ctx_busy) == 8'd0);
  a_spare_take  : assert property (@(posedge clk) disable iff (rst !== 1'b0) d_take |-> spare_any);
  a_offset      : assert property (@(posedge clk) disable iff (rst !== 1'b0) pf_ret_valid |-> (offset != 3'd7));
  a_wdone_fill  : assert property (@(posedge clk) disable iff (rst !== 1'b0) fill_go |=> !ctx_wdone[fill_ctx]);
  a_written_run : assert property (@(posedge clk) disable iff (rst !== 1'b0) (ctx_written & (ctx_wdone | ~ctx_busy)) == 8'd0);

endmodule
