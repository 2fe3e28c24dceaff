// ---------------------------------------------------------------------------
// issue.sv  Microcode fetch, context select and dual-slot issue
// ---------------------------------------------------------------------------

module issue
  import dnc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Context start and end
  input  logic                fill_valid,
  input  logic [2:0]          fill_ctx,
  input  logic [8:0]          fill_pc,
  input  logic [5:0]          fill_buf,
  input  logic                fill_buf_valid,
  output logic [7:0]          ctx_done,
  output logic [7:0]          ctx_written,
  output logic                ctx_idle,

  // Context file
  output logic [2:0]          cf_rd_ctx,
  input  logic [255:0]        cf_rd_regs,
  input  logic [127:0]        cf_rd_hdr,
  input  logic [63:0]         cf_rd_cx,
  output logic [3:0]          cf_wr_valid,
  output logic [11:0]         cf_wr_ctx,
  output logic [7:0]          cf_wr_rd,
  output logic [255:0]        cf_wr_data,

  // Directory requesters of slots 0 and 1
  output logic [1:0]          dq_valid,
  output logic [2*DREQ_W-1:0] dq_data,
  input  logic [1:0]          dq_ready,
  input  logic [1:0]          dq_grant,
  input  logic [1:0]          dr_valid,
  input  logic [127:0]        dr_data,

  // Handler operations to send
  output logic                op_msg_valid,
  output logic                op_mem_valid,
  output logic                op_mem_write,
  output logic [2:0]          op_ctx,
  output logic [127:0]        op_hdr,
  output logic [5:0]          op_buf,
  output logic [6:0]          op_msg_func,
  output logic [7:0]          op_msg_type,
  output logic [25:0]         op_msg_fa,
  output logic [25:0]         op_msg_fb,
  output logic [6:0]          op_mem_func,
  output logic [7:0]          op_mem_type,
  output logic [25:0]         op_mem_fa,
  output logic [25:0]         op_mem_fb,
  input  logic [1:0]          op_msg_room,
  input  logic                op_mem_room,

  // Line buffer release
  output logic                rel_valid,
  output logic [5:0]          rel_buf,

  // Microcode configuration
  input  logic                uc_cfg_valid,
  input  logic                uc_cfg_write,
  input  logic [8:0]          uc_cfg_addr,
  input  logic [127:0]        uc_cfg_wdata,
  output logic                uc_cfg_done,
  output logic [127:0]        uc_cfg_rdata
);

  localparam int NCTX  = 8;
  localparam int NSLOT = 2;
  localparam int NOPND = 4;
  localparam int DEPTH = 5;

  function automatic logic [3:0] reg_bit(input logic [1:0] index);
    reg_bit = 4'b0001 << index;
  endfunction

  // =========================================================================
  // Signals shared between the stages
  // =========================================================================

  // Pick
  logic [NCTX-1:0]  pickable;
  logic             pick_valid;
  logic [2:0]       pick_ctx;
  logic [8:0]       pick_pc;
  logic             pick_drop;
  logic             pick_shadow;

  // Fetch: the store's read data
  logic             fv;
  logic [2:0]       fc;
  logic [8:0]       f_pc;
  logic             f_shadow;
  logic             f_drop;
  logic             f_branch;
  logic             f_predict;
  logic [8:0]       f_target;

  // Read
  logic             rv;
  logic [2:0]       rc;
  logic [8:0]       rpc;
  logic [127:0]     r_bundle;
  logic             hazard;
  logic [3:0]       hazard_mask;
  logic             r_branch;
  logic [8:0]       r_target;
  logic             r_flush;
  logic             r_stall;

  // Read: slot decode
  logic [NSLOT-1:0] d_writes;
  logic [NSLOT-1:0] d_branch;
  logic [NSLOT-1:0] d_dir_read;
  logic [NSLOT-1:0] d_dir_write;
  logic [NSLOT-1:0] d_send;
  logic [NSLOT-1:0] d_mem_read;
  logic [NSLOT-1:0] d_mem_write;
  logic [NSLOT-1:0] d_finish;
  logic [NSLOT-1:0] d_uses_a;
  logic [NSLOT-1:0] d_uses_b;
  logic [1:0]       d_rd       [NSLOT];
  logic [2:0]       d_sa       [NSLOT];
  logic [2:0]       d_sb       [NSLOT];
  logic [3:0]       d_sources  [NSLOT];
  logic [3:0]       d_targets  [NSLOT];
  logic [10:0]      d_select   [NSLOT];
  logic [5:0]       d_rotate_a [NSLOT];
  logic [5:0]       d_rotate_b [NSLOT];
  logic [5:0]       d_low_a    [NSLOT];
  logic [6:0]       d_high_a   [NSLOT];
  logic [6:0]       d_high_z   [NSLOT];
  logic [6:0]       d_high_b   [NSLOT];
  logic [12:0]      d_func     [NSLOT];
  logic [15:0]      d_imm      [NSLOT];

  // Execute
  logic             xv;
  logic [2:0]       xc;
  logic [8:0]       xpc;
  logic             x_branch;
  logic             x_jump;
  logic             x_finish;
  logic             go;
  logic             kill;
  logic             taken;
  logic             end_now;
  logic             x_drop;
  logic [4:0]       missing;
  logic [NSLOT-1:0] x_writes;
  logic [NSLOT-1:0] x_dir_read;
  logic [1:0]       x_rd [NSLOT];

  // Correction of a fetch PC one cycle after a not-taken branch or a
  // bundle without room
  logic             fix_valid;
  logic [2:0]       fix_ctx;
  logic [8:0]       fix_pc;
  logic [8:0]       fall_pc;

  // Write: bitfield results on their way to the context file
  logic [NSLOT-1:0] w_valid;
  logic [2:0]       w_ctx;
  logic [1:0]       w_rd   [NSLOT];
  logic [63:0]      w_data [NSLOT];

  // Per context
  logic [NCTX-1:0]  ctx_done_next;
  logic [NCTX-1:0]  run;
  logic [NCTX-1:0]  ending;
  logic [8:0]       fpc     [NCTX];
  logic [8:0]       fpc_now [NCTX];
  logic [3:0]       block  [NCTX];
  logic [NCTX-1:0]  blocked;
  logic [4:0]       rblock [NCTX];
  logic [5:0]       cbuf   [NCTX];
  logic [NCTX-1:0]  cbufv;

  // Directory access: closed by a write with func[9] or by END, written
  // once every write of the context has been granted after that
  logic [NCTX-1:0]  closed;
  logic [NCTX-1:0]  written;
  logic [NCTX-1:0]  written_next;
  logic [NCTX-1:0]  write_pending;

  // Outstanding directory requests per slot: the request waiting for its
  // grant, then DEPTH stages for a read (stage k is k + 1 cycles after it)
  logic [NSLOT-1:0] wait_valid;
  logic [NSLOT-1:0] wait_read;
  logic [2:0]       wait_ctx  [NSLOT];
  logic [1:0]       wait_rd   [NSLOT];
  logic [DEPTH-1:0] ret_valid [NSLOT];
  logic [2:0]       ret_ctx   [NSLOT][DEPTH];
  logic [1:0]       ret_rd    [NSLOT][DEPTH];

  // Directory results, written one cycle after they arrive
  logic [NSLOT-1:0] q_valid;
  logic [2:0]       q_ctx  [NSLOT];
  logic [1:0]       q_rd   [NSLOT];
  logic [63:0]      q_data [NSLOT];

  // Resource levels of the previous cycle: {mem, msg 1, msg 0, dir 1, dir 0}
  logic [4:0]       room_seen;

  // =========================================================================
  // Configuration port
  // =========================================================================

  // The bridge holds address and data until done. The access takes the
  // store for one cycle, and read data is valid in the done cycle.
  logic cfg_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_access  <= 1'b0;
      uc_cfg_done <= 1'b0;
    end else begin
      cfg_access  <= uc_cfg_valid & ~cfg_access & ~uc_cfg_done;
      uc_cfg_done <= cfg_access;
    end
  end

  // =========================================================================
  // Microcode store, interleaved on PC[0]
  // =========================================================================

  logic [1:0]   store_ce;
  logic         store_we;
  logic [7:0]   store_addr;
  logic [127:0] store_rdata [2];

  assign store_addr  = cfg_access ? uc_cfg_addr[8:1] : pick_pc[8:1];
  assign store_we    = cfg_access & uc_cfg_write;
  assign store_ce[0] = cfg_access ? ~uc_cfg_addr[0] : (pick_valid & ~pick_pc[0]);
  assign store_ce[1] = cfg_access ?  uc_cfg_addr[0] : (pick_valid &  pick_pc[0]);

  sram_ucode u_store0 (
    .clk   (clk),
    .ce    (store_ce[0]),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (uc_cfg_wdata),
    .rdata (store_rdata[0])
  );

  sram_ucode u_store1 (
    .clk   (clk),
    .ce    (store_ce[1]),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (uc_cfg_wdata),
    .rdata (store_rdata[1])
  );

  assign uc_cfg_rdata = uc_cfg_addr[0] ? store_rdata[1] : store_rdata[0];

  // =========================================================================
  // Outstanding directory reads
  // =========================================================================

  // soon_mask holds the registers of each context whose read will, in the
  // next cycle, still wait for its grant or be one cycle past it. Those are
  // the reads waiting now and the reads issuing now. A bundle picked then
  // would reach the read stage before its operand can be bypassed.
  logic [3:0]      soon_mask [NCTX];
  logic [NCTX-1:0] busy;

  for (genvar c = 0; c < NCTX; c++) begin : g_pending
    always_comb begin
      soon_mask[c]     = '0;
      busy[c]          = 1'b0;
      write_pending[c] = 1'b0;
      for (int s = 0; s < NSLOT; s++) begin
        if (wait_valid[s] && wait_ctx[s] == 3'(c)) begin
          busy[c] = 1'b1;
          if (wait_read[s]) begin
            soon_mask[c] = soon_mask[c] | reg_bit(wait_rd[s]);
          end else begin
            write_pending[c] = 1'b1;
          end
        end
        if (dq_valid[s] && x_dir_read[s] && xc == 3'(c)) begin
          soon_mask[c] = soon_mask[c] | reg_bit(x_rd[s]);
        end
        for (int k = 0; k < DEPTH; k++) begin
          if (ret_valid[s][k] && ret_ctx[s][k] == 3'(c)) begin
            busy[c] = 1'b1;
          end
        end
      end
    end
  end

  // Selects of the read stage, formed a cycle ahead for the context in
  // fetch, which is the read stage's context in the next cycle. Each names
  // registers r0 to r3:
  //   ahead_write  results that the write stage will hold (now in execute)
  //   ahead_exec   results that the execute stage will compute (now at read)
  //   ahead_reads  reads that the execute stage will issue (now at read)
  //   ahead_late   reads that return after the execute cycle
  //   ahead_next   reads that will arrive in the execute cycle
  //   ahead_now    reads that will arrive in the read cycle
  //   ahead_held   reads that will wait to be written
  logic [3:0] ahead_write [NSLOT];
  logic [3:0] ahead_exec  [NSLOT];
  logic [3:0] ahead_next  [NSLOT];
  logic [3:0] ahead_now   [NSLOT];
  logic [3:0] ahead_held  [NSLOT];
  logic [3:0] ahead_reads;
  logic [3:0] ahead_late;
  logic       ahead_same;

  logic [3:0] sel_write [NSLOT];
  logic [3:0] sel_exec  [NSLOT];
  logic [3:0] next_mask [NSLOT];
  logic [3:0] now_mask  [NSLOT];
  logic [3:0] held_mask [NSLOT];
  logic [3:0] sel_reads;
  logic [3:0] late_mask;

  always_comb begin
    ahead_same  = rc == fc;
    ahead_reads = '0;
    ahead_late  = soon_mask[fc];
    for (int s = 0; s < NSLOT; s++) begin
      ahead_write[s] = (x_writes[s] && xc == fc) ? reg_bit(x_rd[s]) : 4'd0;
      ahead_exec[s]  = (d_writes[s] && ahead_same) ? reg_bit(d_rd[s]) : 4'd0;
      ahead_next[s]  = (ret_valid[s][2] && ret_ctx[s][2] == fc) ? reg_bit(ret_rd[s][2]) : 4'd0;
      ahead_now[s]   = (ret_valid[s][3] && ret_ctx[s][3] == fc) ? reg_bit(ret_rd[s][3]) : 4'd0;
      ahead_held[s]  = (ret_valid[s][4] && ret_ctx[s][4] == fc) ? reg_bit(ret_rd[s][4]) : 4'd0;
      if (d_dir_read[s] && ahead_same) begin
        ahead_reads = ahead_reads | reg_bit(d_rd[s]);
      end
      for (int k = 0; k < 2; k++) begin
        if (ret_valid[s][k] && ret_ctx[s][k] == fc) begin
          ahead_late = ahead_late | reg_bit(ret_rd[s][k]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sel_write <= ahead_write;
    sel_exec  <= ahead_exec;
    next_mask <= ahead_next;
    now_mask  <= ahead_now;
    held_mask <= ahead_held;
    sel_reads <= ahead_reads;
    late_mask <= ahead_late;
  end

  // =========================================================================
  // Pick: round robin over contexts, fetch address to the store
  // =========================================================================

  logic [2:0] last;

  for (genvar c = 0; c < NCTX; c++) begin : g_pickable
    logic ending_next;

    // A context whose END bundle executes now is not picked again
    assign ending_next = xv & (xc == 3'(c)) & x_finish & ~x_branch;

    assign pickable[c] = run[c]
                       & ~ending_next
                       & ~blocked[c]
                       & ~|(rblock[c] & ~room_seen);
  end

  always_comb begin
    logic [2*NCTX-1:0] order;

    for (int i = 0; i < NCTX; i++) begin
      order[i]        = pickable[i] & (3'(i) > last);
      order[NCTX + i] = pickable[i];
    end
    pick_ctx = '0;
    for (int j = 2*NCTX - 1; j >= 0; j--) begin
      if (order[j]) begin
        pick_ctx = 3'(j);
      end
    end
  end

  assign pick_valid = |pickable & ~cfg_access;
  assign pick_pc    = fpc_now[pick_ctx];

  // The bundle picked while its context's branch is in fetch is that
  // branch's fall-through, and its own branch does not steer fetch.
  assign pick_shadow = fv & (fc == pick_ctx) & f_branch & ~f_shadow;

  always_ff @(posedge clk) begin
    if (rst) begin
      last      <= 3'd0;
      room_seen <= '0;
    end else begin
      if (pick_valid) begin
        last <= pick_ctx;
      end
      room_seen <= {op_mem_room, op_msg_room, dq_ready};
    end
  end

  // =========================================================================
  // Fetch: store data, branches predicted taken
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      fv <= 1'b0;
      fc <= 3'd0;
    end else begin
      fv <= pick_valid & ~pick_drop;
      fc <= pick_ctx;
    end
  end

  always_ff @(posedge clk) begin
    f_pc     <= pick_pc;
    f_shadow <= pick_shadow;
  end

  logic [127:0] f_bundle;
  logic [1:0]   f_slot_branch;

  assign f_bundle = f_pc[0] ? store_rdata[1] : store_rdata[0];

  for (genvar i = 0; i < NSLOT; i++) begin : g_f_slot
    assign f_slot_branch[i] = f_bundle[64*i + S_OP +: 5] == OP_BR;
  end

  assign f_branch  = |f_slot_branch;
  assign f_target  = f_slot_branch[1] ? f_bundle[64 + S_FUNC +: 9] : f_bundle[S_FUNC +: 9];
  assign f_predict = fv & f_branch & ~f_shadow;

  cg_reg #(
    .WIDTH (128)
  ) u_r_bundle (
    .clk     (clk),
    .en      (fv),
    .d       (f_bundle),
    .q       (r_bundle)
  );

  // =========================================================================
  // Read: decode, hazard check, operand read
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      rv <= 1'b0;
      rc <= 3'd0;
    end else begin
      rv <= fv & ~f_drop;
      rc <= fc;
    end
  end

  always_ff @(posedge clk) begin
    rpc <= f_pc;
  end

  assign cf_rd_ctx = rc;

  for (genvar i = 0; i < NSLOT; i++) begin : g_decode
    issue_decode u_decode (
      .slot      (r_bundle[64*i +: 64]),
      .writes    (d_writes[i]),
      .branch    (d_branch[i]),
      .dir_read  (d_dir_read[i]),
      .dir_write (d_dir_write[i]),
      .send      (d_send[i]),
      .mem_read  (d_mem_read[i]),
      .mem_write (d_mem_write[i]),
      .finish    (d_finish[i]),
      .rd        (d_rd[i]),
      .sa        (d_sa[i]),
      .sb        (d_sb[i]),
      .uses_a    (d_uses_a[i]),
      .uses_b    (d_uses_b[i]),
      .sources   (d_sources[i]),
      .targets   (d_targets[i]),
      .select    (d_select[i]),
      .rotate_a  (d_rotate_a[i]),
      .rotate_b  (d_rotate_b[i]),
      .low_a     (d_low_a[i]),
      .high_a    (d_high_a[i]),
      .high_z    (d_high_z[i]),
      .high_b    (d_high_b[i]),
      .func      (d_func[i]),
      .imm       (d_imm[i])
    );
  end

  assign r_branch = |d_branch;
  assign r_target = d_branch[1] ? d_func[1][8:0] : d_func[0][8:0];

  // Hazards: a register that waits for a directory read, or that a read
  // issuing now in the execute stage of the same context will write. A
  // branch is also held while an operand of it is still to be forwarded.
  logic             r_branch_waits;
  logic             r_taken;
  logic [3:0]       x_read_targets;

  assign x_read_targets = xv ? sel_reads : 4'd0;

  assign hazard_mask = (d_sources[0] | d_sources[1] | d_targets[0] | d_targets[1])
                     & (late_mask | x_read_targets);
  assign hazard      = |hazard_mask | r_branch_waits;

  // Register values with bypass: bitfield results of the write stage, then
  // directory results that arrive now or wait to be written, then the
  // context file
  logic [63:0] reg_value [4];

  for (genvar r = 0; r < 4; r++) begin : g_register
    logic [1:0] from_write;
    logic [1:0] from_ret_now;
    logic [1:0] from_ret_held;

    for (genvar j = 0; j < NSLOT; j++) begin : g_bypass
      assign from_write[j]    = w_valid[j] & sel_write[j][r];
      assign from_ret_now[j]  = now_mask[j][r];
      assign from_ret_held[j] = held_mask[j][r];
    end

    always_comb begin
      if (from_write[0]) begin
        reg_value[r] = w_data[0];
      end else if (from_write[1]) begin
        reg_value[r] = w_data[1];
      end else if (from_ret_now[0]) begin
        reg_value[r] = dr_data[63:0];
      end else if (from_ret_now[1]) begin
        reg_value[r] = dr_data[127:64];
      end else if (from_ret_held[0]) begin
        reg_value[r] = q_data[0];
      end else if (from_ret_held[1]) begin
        reg_value[r] = q_data[1];
      end else begin
        reg_value[r] = cf_rd_regs[64*r +: 64];
      end
    end
  end

  // Operand select. Operand 2i is A and 2i + 1 is B of slot i. Results of
  // the bundle in execute, and directory results that arrive in the execute
  // cycle, are taken at the execute stage's input.
  logic [63:0]      r_operand   [NOPND];
  logic [1:0]       r_from_exec [NOPND];
  logic [1:0]       r_from_ret  [NOPND];
  logic [NOPND-1:0] r_loads;

  for (genvar o = 0; o < NOPND; o++) begin : g_operand
    localparam int SLOT = o / 2;

    logic [2:0] sel;

    assign sel        = (o % 2 == 0) ? d_sa[SLOT] : d_sb[SLOT];
    assign r_loads[o] = rv & ((o % 2 == 0) ? d_uses_a[SLOT] : d_uses_b[SLOT]);

    always_comb begin
      case (sel)
        SEL_HL:  r_operand[o] = cf_rd_hdr[63:0];
        SEL_HH:  r_operand[o] = cf_rd_hdr[127:64];
        SEL_CX:  r_operand[o] = cf_rd_cx;
        SEL_IMM: r_operand[o] = {48'd0, d_imm[SLOT]};
        default: r_operand[o] = reg_value[sel[1:0]];
      endcase
    end

    for (genvar j = 0; j < NSLOT; j++) begin : g_next
      assign r_from_exec[o][j] = ~sel[2] & xv & sel_exec[j][sel[1:0]];
      assign r_from_ret[o][j]  = ~sel[2] & next_mask[j][sel[1:0]];
    end
  end

  // Branch condition. It is resolved here so that its outcome reaches the
  // execute stage from a register. A branch takes no forwarded operand, so
  // one whose operand is still to be forwarded waits.
  logic br_slot;

  assign br_slot = d_branch[1];

  assign r_branch_waits = r_branch & |{r_from_exec[2*br_slot], r_from_ret[2*br_slot],
                                       r_from_exec[2*br_slot+1], r_from_ret[2*br_slot+1]};

  issue_branch u_branch (
    .a           (r_operand[2*br_slot]),
    .b           (r_operand[2*br_slot+1]),
    .imm         (d_imm[br_slot]),
    .compare_imm (d_sb[br_slot] == SEL_IMM),
    .low         (d_low_a[br_slot]),
    .high        (d_high_a[br_slot]),
    .condition   (d_func[br_slot][11:9]),
    .taken       (r_taken)
  );

  // =========================================================================
  // Execute stage registers
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      xv <= 1'b0;
      xc <= 3'd0;
    end else begin
      xv <= rv & ~hazard & ~r_flush;
      xc <= rc;
    end
  end

  always_ff @(posedge clk) begin
    xpc      <= rpc;
    x_branch <= r_branch;
    x_jump   <= r_branch & r_taken;
    x_finish <= |d_finish;
  end

  // Forwarding select of each operand, one-hot {ret 1, ret 0, write 1,
  // write 0, register}, kept once for every 16-bit lane so that no select
  // drives more than 16 mux bits
  logic [63:0]      x_operand [NOPND];
  logic [4:0]       x_take    [NOPND][4];
  logic [NSLOT-1:0] x_branch_slot;
  logic [NSLOT-1:0] x_dir_write;
  logic [NSLOT-1:0] x_send;
  logic [NSLOT-1:0] x_mem_read;
  logic [NSLOT-1:0] x_mem_write;
  logic [10:0]      x_select   [NSLOT];
  logic [NSLOT-1:0] x_guard;
  logic [NSLOT-1:0] x_last;
  logic [8:0]       x_func     [NSLOT];
  logic [8:0]       x_imm      [NSLOT];
  logic [5:0]       x_rotate_a [NSLOT];
  logic [5:0]       x_rotate_b [NSLOT];
  logic [5:0]       x_low_a    [NSLOT];
  logic [6:0]       x_high_a   [NSLOT];
  logic [6:0]       x_high_z   [NSLOT];
  logic [6:0]       x_high_b   [NSLOT];
  logic [6:0]       x_core;
  logic [31:0]      x_smask;

  for (genvar o = 0; o < NOPND; o++) begin : g_x_operand
    logic [4:0] take;

    assign take[0]   = ~|{r_from_exec[o], r_from_ret[o]};
    assign take[2:1] = r_from_exec[o];
    assign take[4:3] = r_from_ret[o] & {2{~|r_from_exec[o]}};

    cg_reg #(
      .WIDTH (84)
    ) u_operand (
      .clk     (clk),
      .en      (r_loads[o]),
      .d       ({take, take, take, take, r_operand[o]}),
      .q       ({x_take[o][3], x_take[o][2], x_take[o][1], x_take[o][0], x_operand[o]})
    );
  end

  for (genvar i = 0; i < NSLOT; i++) begin : g_x_slot
    cg_reg #(
      .WIDTH (39)
    ) u_geometry (
      .clk     (clk),
      .en      (rv),
      .d       ({d_rotate_a[i], d_rotate_b[i], d_low_a[i], d_high_a[i], d_high_z[i], d_high_b[i]}),
      .q       ({x_rotate_a[i], x_rotate_b[i], x_low_a[i], x_high_a[i], x_high_z[i], x_high_b[i]})
    );

    cg_reg #(
      .WIDTH (40)
    ) u_control (
      .clk     (clk),
      .en      (rv),
      .d       ({d_select[i], d_writes[i], d_branch[i], d_dir_read[i], d_dir_write[i], d_send[i],
                 d_mem_read[i], d_mem_write[i], d_rd[i], d_func[i][12], d_dir_write[i] & d_func[i][9],
                 d_func[i][8:0], d_imm[i][8:0]}),
      .q       ({x_select[i], x_writes[i], x_branch_slot[i], x_dir_read[i], x_dir_write[i], x_send[i],
                 x_mem_read[i], x_mem_write[i], x_rd[i], x_guard[i], x_last[i], x_func[i], x_imm[i]})
    );
  end

  cg_reg #(
    .WIDTH (39)
  ) u_x_cx (
    .clk     (clk),
    .en      (rv & |d_dir_write),
    .d       (cf_rd_cx[38:0]),
    .q       ({x_core, x_smask})
  );

  cg_reg #(
    .WIDTH (128)
  ) u_x_hdr (
    .clk     (clk),
    .en      (rv & |(d_send | d_mem_read | d_mem_write)),
    .d       (cf_rd_hdr),
    .q       (op_hdr)
  );

  // =========================================================================
  // Execute: both slots
  // =========================================================================

  logic [63:0]       result  [NSLOT];
  logic [25:0]       field_a [NSLOT];
  logic [25:0]       field_b [NSLOT];
  logic [DREQ_W-1:0] request [NSLOT];

  for (genvar i = 0; i < NSLOT; i++) begin : g_slot
    logic [63:0] a;
    logic [63:0] b;

    // Forwarded operands: the result of the previous bundle of the context,
    // now in the write stage, or a directory result arriving now
    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic [4:0] take_a;
      logic [4:0] take_b;

      assign take_a = x_take[2*i][l];
      assign take_b = x_take[2*i+1][l];

      assign a[16*l +: 16] = ({16{take_a[0]}} & x_operand[2*i][16*l +: 16])
                           | ({16{take_a[1]}} & w_data[0][16*l +: 16])
                           | ({16{take_a[2]}} & w_data[1][16*l +: 16])
                           | ({16{take_a[3]}} & dr_data[16*l +: 16])
                           | ({16{take_a[4]}} & dr_data[64 + 16*l +: 16]);
      assign b[16*l +: 16] = ({16{take_b[0]}} & x_operand[2*i+1][16*l +: 16])
                           | ({16{take_b[1]}} & w_data[0][16*l +: 16])
                           | ({16{take_b[2]}} & w_data[1][16*l +: 16])
                           | ({16{take_b[3]}} & dr_data[16*l +: 16])
                           | ({16{take_b[4]}} & dr_data[64 + 16*l +: 16]);
    end

    issue_slot u_slot (
      .a        (a),
      .b        (b),
      .select   (x_select[i]),
      .dir_read (x_dir_read[i]),
      .rotate_a (x_rotate_a[i]),
      .rotate_b (x_rotate_b[i]),
      .low_a    (x_low_a[i]),
      .high_a   (x_high_a[i]),
      .high_z   (x_high_z[i]),
      .high_b   (x_high_b[i]),
      .func     (x_func[i]),
      .imm      (x_imm[i]),
      .cx_core  (x_core),
      .cx_smask (x_smask),
      .result   (result[i]),
      .field_a  (field_a[i]),
      .field_b  (field_b[i]),
      .request  (request[i])
    );
  end

  // Resources. A bundle that finds one without room does not issue, and its
  // context picks it again once the resource was seen with room.
  logic [NSLOT-1:0] need_dir;
  logic [1:0]       need_msg;
  logic             need_mem;
  logic [NSLOT-1:0] enable;

  assign need_dir    = x_dir_read | x_dir_write;
  assign need_msg[0] = |(x_send & ~{x_imm[1][T_CLASS], x_imm[0][T_CLASS]});
  assign need_msg[1] = |(x_send &  {x_imm[1][T_CLASS], x_imm[0][T_CLASS]});
  assign need_mem    = |(x_mem_read | x_mem_write);

  assign missing = {need_mem & ~op_mem_room, need_msg & ~op_msg_room, need_dir & ~dq_ready};
  assign go      = xv & ~|missing;
  assign kill    = xv & |missing;

  // A taken branch with func[12] set cancels the other slot, and it
  // overrides END
  assign taken     = go & x_jump;
  assign enable[0] = go & ~(x_jump & x_branch_slot[1] & x_guard[1]);
  assign enable[1] = go & ~(x_jump & x_branch_slot[0] & x_guard[0]);
  assign end_now   = go & x_finish & ~x_jump;

  // A branch that overrides END leaves the access open, so only an END that
  // takes effect closes it
  logic closing;

  assign closing = (|(enable & x_dir_write & x_last)) | end_now;

  // Context file writes. Results are written one cycle after issue or
  // arrival, because each bit would otherwise drive all 32 registers of its
  // port at the end of a full path. Meanwhile the read and execute stages
  // take them from these registers. An older directory result and a
  // younger bitfield result can land on one register at one edge, and the
  // context file lets the bitfield port win.
  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= '0;
      w_ctx   <= 3'd0;
    end else begin
      w_valid <= enable & x_writes;
      w_ctx   <= xc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid <= '0;
    end else begin
      q_valid <= dr_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_rd <= x_rd;
    for (int s = 0; s < NSLOT; s++) begin
      q_ctx[s] <= ret_ctx[s][DEPTH-1];
      q_rd[s]  <= ret_rd[s][DEPTH-1];
    end
  end

  for (genvar i = 0; i < NSLOT; i++) begin : g_write
    cg_reg #(
      .WIDTH (64)
    ) u_result (
      .clk     (clk),
      .en      (xv & x_writes[i]),
      .d       (result[i]),
      .q       (w_data[i])
    );

    assign cf_wr_valid[i]             = w_valid[i];
    assign cf_wr_ctx[3*i +: 3]        = w_ctx;
    assign cf_wr_rd[2*i +: 2]         = w_rd[i];
    assign cf_wr_data[64*i +: 64]     = w_data[i];

    cg_reg #(
      .WIDTH (64)
    ) u_return (
      .clk     (clk),
      .en      (dr_valid[i]),
      .d       (dr_data[64*i +: 64]),
      .q       (q_data[i])
    );

    assign cf_wr_valid[2+i]           = q_valid[i];
    assign cf_wr_ctx[3*(2+i) +: 3]    = q_ctx[i];
    assign cf_wr_rd[2*(2+i) +: 2]     = q_rd[i];
    assign cf_wr_data[64*(2+i) +: 64] = q_data[i];

    assign dq_valid[i]                 = enable[i] & need_dir[i];
    assign dq_data[DREQ_W*i +: DREQ_W] = request[i];
  end

  // Operations to send
  logic msg_slot;
  logic mem_slot;

  assign msg_slot = x_send[1];
  assign mem_slot = x_mem_read[1] | x_mem_write[1];

  assign op_msg_valid = |(enable & x_send);
  assign op_mem_valid = |(enable & (x_mem_read | x_mem_write));
  assign op_mem_write = |x_mem_write;
  assign op_ctx       = xc;
  assign op_buf       = cbuf[xc];
  assign op_msg_func  = x_func[msg_slot][6:0];
  assign op_msg_type  = x_imm[msg_slot][7:0];
  assign op_msg_fa    = field_a[msg_slot];
  assign op_msg_fb    = field_b[msg_slot];
  assign op_mem_func  = x_func[mem_slot][6:0];
  assign op_mem_type  = x_imm[mem_slot][7:0];
  assign op_mem_fa    = field_a[mem_slot];
  assign op_mem_fb    = field_b[mem_slot];

  // =========================================================================
  // Squash of younger bundles of one context
  // =========================================================================

  // A branch in execute was predicted taken at fetch, so the fetch and pick
  // stages of its context hold its target path and the read stage holds
  // its fall-through. The outcome keeps one of the two.
  assign x_drop  = kill | end_now | (x_branch & ~taken);
  assign r_flush = xv & (xc == rc) & (kill | end_now | taken);
  assign r_stall = rv & hazard & ~r_flush;
  assign f_drop  = (xv & (xc == fc) & x_drop) | (r_stall & (rc == fc));

  assign pick_drop = (xv & (xc == pick_ctx) & x_drop) | (r_stall & (rc == pick_ctx));

  // A not-taken branch resumes behind the bundle at read, or behind itself
  always_comb begin
    if (rv & (rc == xc) & hazard) begin
      fall_pc = rpc;
    end else if (rv & (rc == xc) & r_branch) begin
      fall_pc = r_target;
    end else if (rv & (rc == xc)) begin
      fall_pc = rpc + 9'd1;
    end else begin
      fall_pc = xpc + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fix_valid <= 1'b0;
      fix_ctx   <= 3'd0;
    end else begin
      fix_valid <= kill | (go & x_branch & ~taken);
      fix_ctx   <= xc;
    end
  end

  always_ff @(posedge clk) begin
    fix_pc <= kill ? xpc : fall_pc;
  end

  // =========================================================================
  // Context state
  // =========================================================================

  for (genvar c = 0; c < NCTX; c++) begin : g_context
    logic fill_here;
    logic x_here;
    logic r_here;
    logic f_here;
    logic p_here;

    assign fill_here = fill_valid & (fill_ctx == 3'(c));
    assign x_here    = xv & (xc == 3'(c));
    assign r_here    = rv & (rc == 3'(c));
    assign f_here    = f_predict & (fc == 3'(c));
    assign p_here    = pick_valid & (pick_ctx == 3'(c));

    // Scoreboard block: the registers that held the context's bundle at
    // read, until the context is picked again
    logic [3:0] block_next;

    always_comb begin
      if (fill_here) begin
        block_next = '0;
      end else if (r_here & r_stall) begin
        block_next = hazard_mask;
      end else if (p_here) begin
        block_next = '0;
      end else begin
        block_next = block[c];
      end
    end

    // Fetch PC. Fetch goes on at a predicted target while its branch
    // executes, as if it were taken, so the outcome of the execute stage
    // stays off this path. A not-taken branch or a bundle without room
    // corrects the fetch PC one cycle later. In that cycle the fetch and
    // read stages hold nothing of the context.
    logic [8:0] fpc_next;

    assign fpc_now[c] = (fix_valid & (fix_ctx == 3'(c))) ? fix_pc : fpc[c];

    always_comb begin
      if (r_here & hazard & ~(x_here & x_branch)) begin
        fpc_next = rpc;
      end else if (f_here) begin
        fpc_next = f_target;
      end else if (p_here) begin
        fpc_next = fpc_now[c] + 9'd1;
      end else begin
        fpc_next = fpc_now[c];
      end
    end

    always_ff @(posedge clk) begin
      if (fill_here) begin
        fpc[c] <= fill_pc;
      end else begin
        fpc[c] <= fpc_next;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        run[c]    <= 1'b0;
        ending[c] <= 1'b0;
        closed[c]  <= 1'b0;
        written[c] <= 1'b0;
        block[c]   <= '0;
        blocked[c] <= 1'b0;
        rblock[c]  <= '0;
      end else begin
        if (fill_here) begin
          run[c] <= 1'b1;
        end else if (x_here & end_now) begin
          run[c] <= 1'b0;
        end

        if (x_here & end_now) begin
          ending[c] <= 1'b1;
        end else if (ctx_done_next[c]) begin
          ending[c] <= 1'b0;
        end

        if (fill_here) begin
          closed[c]  <= 1'b0;
          written[c] <= 1'b0;
        end else begin
          closed[c]  <= closed[c] | (x_here & closing);
          written[c] <= written[c] | written_next[c];
        end

        block[c]   <= block_next;
        blocked[c] <= |(block_next & soon_mask[c]);

        if (fill_here) begin
          rblock[c] <= '0;
        end else if (x_here & kill) begin
          rblock[c] <= missing;
        end else if (p_here) begin
          rblock[c] <= '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fill_here) begin
        cbuf[c]  <= fill_buf;
        cbufv[c] <= fill_buf_valid;
      end
    end
  end

  // =========================================================================
  // Outstanding request bookkeeping
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= '0;
      for (int s = 0; s < NSLOT; s++) begin
        ret_valid[s] <= '0;
      end
    end else begin
      for (int s = 0; s < NSLOT; s++) begin
        if (dq_valid[s]) begin
          wait_valid[s] <= 1'b1;
        end else if (dq_grant[s]) begin
          wait_valid[s] <= 1'b0;
        end
        ret_valid[s] <= {ret_valid[s][DEPTH-2:0], dq_grant[s] & wait_read[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NSLOT; s++) begin
      if (dq_valid[s]) begin
        wait_read[s] <= x_dir_read[s];
        wait_ctx[s]  <= xc;
        wait_rd[s]   <= x_rd[s];
      end
      ret_ctx[s][0] <= wait_ctx[s];
      ret_rd[s][0]  <= wait_rd[s];
      for (int k = 1; k < DEPTH; k++) begin
        ret_ctx[s][k] <= ret_ctx[s][k-1];
        ret_rd[s][k]  <= ret_rd[s][k-1];
      end
    end
  end

  // =========================================================================
  // Context end: one context a cycle, once its requests are granted and its
  // reads have returned
  // =========================================================================

  logic [NCTX-1:0] ready_to_end;

  assign ready_to_end  = ending & ~busy;
  assign ctx_done_next = ready_to_end & ~(ready_to_end - 8'd1);

  // The closing bundle's writes enter the wait registers at the edge that
  // sets closed, so a write is never missed here. Busy covers the writes
  // too, so the pulse comes at the latest with ctx_done.
  assign written_next = closed & ~write_pending & ~written;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_done    <= '0;
      ctx_written <= '0;
      rel_valid   <= 1'b0;
    end else begin
      ctx_done    <= ctx_done_next;
      ctx_written <= written_next;
      rel_valid   <= |(ctx_done_next & cbufv);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NCTX; c++) begin
      if (ctx_done_next[c]) begin
        rel_buf <= cbuf[c];
      end
    end
  end

  assign ctx_idle = ~|(run | ending);

  // =========================================================================
  // Bundle rules kept by the assembler, and interface checks
  // =========================================================================

  a_one_branch: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    xv |-> !(x_branch_slot[0] && x_branch_slot[1]));

  a_one_send: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    xv |-> !(x_send[0] && x_send[1]));

  a_one_memory: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    xv |-> !((x_mem_read[0] || x_mem_write[0]) && (x_mem_read[1] || x_mem_write[1])));

  a_distinct_targets: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    xv && (x_writes[0] || x_dir_read[0]) && (x_writes[1] || x_dir_read[1]) |-> x_rd[0] != x_rd[1]);

  a_fix_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fix_valid |-> !(fv && fc == fix_ctx) && !(rv && rc == fix_ctx));

  a_fill_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fill_valid |-> !run[fill_ctx] && !ending[fill_ctx]);

  // Directory access closing, kept by the assembler's checks
  a_closed_no_dir: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    |dq_valid |-> !closed[xc]);

  a_class0_closed: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    xv && need_msg[0] |-> closed[xc]);

  for (genvar c = 0; c < NCTX; c++) begin : g_written
    a_written_clear: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      ctx_written[c] |-> !write_pending[c]);

    a_written_once: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      ctx_written[c] |-> !$past(written[c]));

    a_written_in_run: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      ctx_written[c] |-> $past(run[c] || ending[c]));
  end

  for (genvar s = 0; s < NSLOT; s++) begin : g_check
    a_grant_waits: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      dq_grant[s] |-> wait_valid[s]);

    a_return_due: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      dr_valid[s] == ret_valid[s][DEPTH-1]);
  end

endmodule
