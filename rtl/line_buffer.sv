// ---------------------------------------------------------------------------
// line_buffer.sv  Line buffers: macros, allocation and reader counts
// ---------------------------------------------------------------------------

module line_buffer (
  input  logic         clk,
  input  logic         rst,

  // Allocation
  input  logic         alloc_rx_valid,
  output logic         alloc_rx_ok,
  output logic [5:0]   alloc_rx_buf,
  input  logic         alloc_req_valid,
  output logic         alloc_req_ok,
  output logic [5:0]   alloc_req_buf,

  // Release
  input  logic         rel_ctx_valid,
  input  logic [5:0]   rel_ctx_buf,
  input  logic         rel_drop_valid,
  input  logic [5:0]   rel_drop_buf,

  // Reader claims and completions
  input  logic         claim_msg_valid,
  input  logic [5:0]   claim_msg_buf,
  input  logic         claim_mem_valid,
  input  logic [5:0]   claim_mem_buf,
  input  logic         done_tx_valid,
  input  logic [5:0]   done_tx_buf,
  input  logic         done_mc_valid,
  input  logic [5:0]   done_mc_buf,

  // Mesh receive write
  input  logic         rxw_valid,
  input  logic [5:0]   rxw_buf,
  input  logic         rxw_half,
  input  logic [255:0] rxw_data,
  output logic         rxw_ready,

  // Memory controller write
  input  logic         mcw_valid,
  input  logic [5:0]   mcw_buf,
  input  logic         mcw_half,
  input  logic [255:0] mcw_data,
  output logic         mcw_ready,

  // Mesh transmit read
  input  logic         txr_valid,
  input  logic [5:0]   txr_buf,
  input  logic         txr_half,
  output logic         txr_ready,
  output logic [255:0] txr_data,

  // Memory controller read
  input  logic         mcr_valid,
  input  logic [5:0]   mcr_buf,
  input  logic         mcr_half,
  output logic         mcr_ready,
  output logic [255:0] mcr_data
);

  localparam int BUFFERS = 64;

  // Free buffers that dispatch may not take
  localparam logic [6:0] RESERVE = 7'd8;

  // A waiting mesh port wins the half after this many lost cycles
  localparam logic [1:0] STARVE = 2'd3;

  // -------------------------------------------------------------------------
  // Event registers
  // -------------------------------------------------------------------------

  // Releases, claims and completions arrive from three bands, so all of
  // them take one register here. Keeping the same delay for every kind
  // preserves the order in which their sources raised them.

  logic       rel_ctx_q;
  logic [5:0] rel_ctx_buf_q;
  logic       rel_drop_q;
  logic [5:0] rel_drop_buf_q;
  logic       claim_msg_q;
  logic [5:0] claim_msg_buf_q;
  logic       claim_mem_q;
  logic [5:0] claim_mem_buf_q;
  logic       done_tx_q;
  logic [5:0] done_tx_buf_q;
  logic       done_mc_q;
  logic [5:0] done_mc_buf_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_ctx_q   <= 1'b0;
      rel_drop_q  <= 1'b0;
      claim_msg_q <= 1'b0;
      claim_mem_q <= 1'b0;
      done_tx_q   <= 1'b0;
      done_mc_q   <= 1'b0;
    end else begin
      rel_ctx_q   <= rel_ctx_valid;
      rel_drop_q  <= rel_drop_valid;
      claim_msg_q <= claim_msg_valid;
      claim_mem_q <= claim_mem_valid;
      done_tx_q   <= done_tx_valid;
      done_mc_q   <= done_mc_valid;
    end
  end

  always_ff @(posedge clk) begin
    rel_ctx_buf_q   <= rel_ctx_buf;
    rel_drop_buf_q  <= rel_drop_buf;
    claim_msg_buf_q <= claim_msg_buf;
    claim_mem_buf_q <= claim_mem_buf;
    done_tx_buf_q   <= done_tx_buf;
    done_mc_buf_q   <= done_mc_buf;
  end

  // -------------------------------------------------------------------------
  // Owner flags and reader counts
  // -------------------------------------------------------------------------

  logic [BUFFERS-1:0] owned_q;
  logic [2:0]         readers_q [BUFFERS];
  logic [BUFFERS-1:0] free;
  logic [BUFFERS-1:0] taken;

  logic               rx_has_q;
  logic [BUFFERS-1:0] rx_mask_q;
  logic [5:0]         rx_cand;
  logic               rq_has_q;
  logic [BUFFERS-1:0] rq_mask_q;
  logic [5:0]         rq_cand;
  logic               rx_take;
  logic               rq_take;
  logic               count_ok_q;

  assign rx_take = alloc_rx_valid & rx_has_q;
  assign rq_take = alloc_req_valid & rq_has_q & count_ok_q;

  for (genvar i = 0; i < BUFFERS; i++) begin : g_state
    logic       released;
    logic       claim_msg_hit;
    logic       claim_mem_hit;
    logic       done_tx_hit;
    logic       done_mc_hit;
    logic [1:0] claims;
    logic [1:0] dones;
    logic       unread_d;
    logic       owned_d;
    logic [2:0] readers_d;

    assign taken[i] = (rx_take & rx_mask_q[i]) | (rq_take & rq_mask_q[i]);

    assign released = (rel_ctx_q & (rel_ctx_buf_q == 6'(i))) | (rel_drop_q & (rel_drop_buf_q == 6'(i)));

    assign claim_msg_hit = claim_msg_q & (claim_msg_buf_q == 6'(i));
    assign claim_mem_hit = claim_mem_q & (claim_mem_buf_q == 6'(i));
    assign done_tx_hit   = done_tx_q & (done_tx_buf_q == 6'(i));
    assign done_mc_hit   = done_mc_q & (done_mc_buf_q == 6'(i));

    assign claims = 2'(claim_msg_hit) + 2'(claim_mem_hit);
    assign dones  = 2'(done_tx_hit) + 2'(done_mc_hit);

    // No reader left after this cycle, found without the sum: the count
    // is 0, 1 or 2 and the completions exceed the claims by as much
    assign unread_d = ((readers_q[i] == 3'd0) & ~(claim_msg_hit | claim_mem_hit) & ~(done_tx_hit | done_mc_hit)) |
                      ((readers_q[i] == 3'd0) & (claim_msg_hit ^ claim_mem_hit) & (done_tx_hit ^ done_mc_hit)) |
                      ((readers_q[i] == 3'd0) & claim_msg_hit & claim_mem_hit & done_tx_hit & done_mc_hit) |
                      ((readers_q[i] == 3'd1) & ~(claim_msg_hit | claim_mem_hit) & (done_tx_hit ^ done_mc_hit)) |
                      ((readers_q[i] == 3'd1) & (claim_msg_hit ^ claim_mem_hit) & done_tx_hit & done_mc_hit) |
                      ((readers_q[i] == 3'd2) & ~(claim_msg_hit | claim_mem_hit) & done_tx_hit & done_mc_hit);

    assign owned_d   = (owned_q[i] & ~released) | taken[i];
    assign readers_d = readers_q[i] + 3'(claims) - 3'(dones);

    // The free flag is registered from the next state, so it is exact and
    // the candidate search starts from a flop.
    always_ff @(posedge clk) begin
      if (rst) begin
        owned_q[i]   <= 1'b0;
        readers_q[i] <= 3'd0;
        free[i]      <= 1'b1;
      end else begin
        owned_q[i]   <= owned_d;
        readers_q[i] <= readers_d;
        free[i]      <= ~owned_d & unread_d;
      end
    end

    a_free_exact : assert property (@(posedge clk) disable iff (rst !== 1'b0) free[i] == (~owned_q[i] & (readers_q[i] == 3'd0)));

    // Bookkeeping invariants
    a_release_owned : assert property (@(posedge clk) disable iff (rst !== 1'b0) released |-> owned_q[i]);
    a_take_free     : assert property (@(posedge clk) disable iff (rst !== 1'b0) taken[i] |-> free[i]);
    a_no_underflow  : assert property (@(posedge clk) disable iff (rst !== 1'b0) 4'(dones) <= 4'(readers_q[i]) + 4'(claims));
    a_no_overflow   : assert property (@(posedge clk) disable iff (rst !== 1'b0) 4'(readers_q[i]) + 4'(claims) <= 4'd7 + 4'(dones));
  end

  a_distinct : assert property (@(posedge clk) disable iff (rst !== 1'b0) (rx_mask_q & rq_mask_q) == '0);

  // -------------------------------------------------------------------------
  // Allocation candidates
  // -------------------------------------------------------------------------

  // Each requester holds a registered candidate, kept as a one-hot mask
  // that is zero while there is none, so ok leaves from a flop and the
  // search starts one gate after the flops. The buffer number is encoded
  // from the mask on its way out. A taken candidate is replaced from the
  // free buffers that neither candidate holds, the lowest for mesh receive
  // and the highest for dispatch. A candidate that dispatch may not take,
  // because too few buffers are free, is dropped, so mesh receive can
  // have it.

  logic [BUFFERS-1:0] avail;
  logic [7:0]         group_any;
  logic [7:0]         group_two;
  logic [7:0]         low_bits  [8];
  logic [7:0]         high_bits [8];
  logic [7:0]         low_groups;
  logic [7:0]         high_groups;
  logic [BUFFERS-1:0] low_mask;
  logic [BUFFERS-1:0] high_mask;
  logic               any_avail;
  logic               two_avail;
  logic               rx_need;
  logic               rq_need;
  logic               rx_has_d;
  logic               rq_has_d;

  // Lowest and highest set bit of a group of eight, one-hot. The bits below
  // each position are ORed in three doubling steps, so the search stays
  // three gates deep.
  function automatic logic [7:0] lowest8(logic [7:0] bits);
    logic [6:0] below1;
    logic [6:0] below2;
    logic [6:0] below4;
    below1 = bits[6:0] | {bits[5:0], 1'b0};
    below2 = below1 | {below1[4:0], 2'b0};
    below4 = below2 | {below2[2:0], 4'b0};
    return bits & ~{below4, 1'b0};
  endfunction

  function automatic logic [7:0] highest8(logic [7:0] bits);
    return {<<{lowest8({<<{bits}})}};
  endfunction

  // Buffer number of a one-hot mask
  function automatic logic [5:0] index64(logic [BUFFERS-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < BUFFERS; i++) begin
      index = index | ({6{onehot[i]}} & 6'(i));
    end
    return index;
  endfunction

  assign avail = free & ~rx_mask_q & ~rq_mask_q;

  // The search runs over eight groups of eight, so it is two short
  // priority encoders deep rather than one of 64.
  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_any[g] = |avail[8*g +: 8];
    assign group_two[g] = |(avail[8*g +: 8] & (avail[8*g +: 8] - 8'd1));
    assign low_bits[g]  = lowest8(avail[8*g +: 8]);
    assign high_bits[g] = highest8(avail[8*g +: 8]);
    assign low_mask[8*g +: 8]  = low_bits[g] & {8{low_groups[g]}};
    assign high_mask[8*g +: 8] = high_bits[g] & {8{high_groups[g]}};
  end

  assign low_groups  = lowest8(group_any);
  assign high_groups = highest8(group_any) & {8{count_ok_q}};
  assign any_avail   = |group_any;
  assign two_avail   = |(group_any & (group_any - 8'd1)) | (|group_two);

  assign rx_need = ~rx_has_q | rx_take;
  assign rq_need = ~rq_has_q | rq_take | ~count_ok_q;

  assign rx_has_d = rx_need ? any_avail : 1'b1;
  assign rq_has_d = rq_need ? count_ok_q & (rx_need ? two_avail : any_avail) : 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_has_q <= 1'b0;
      rq_has_q <= 1'b0;
    end else begin
      rx_has_q <= rx_has_d;
      rq_has_q <= rq_has_d;
    end
  end

  // Both masks load whenever a new candidate is due, and in reset
  cg_reg #(
    .WIDTH (BUFFERS)
  ) u_rx_mask (
    .clk     (clk),
    .en      (rx_need | rst),
    .d       (low_mask & {BUFFERS{~rst}}),
    .q       (rx_mask_q)
  );

  cg_reg #(
    .WIDTH (BUFFERS)
  ) u_rq_mask (
    .clk     (clk),
    .en      (rq_need | rst),
    .d       (high_mask & {BUFFERS{~rst}}),
    .q       (rq_mask_q)
  );

  assign rx_cand = index64(rx_mask_q);
  assign rq_cand = index64(rq_mask_q);

  a_rx_mask : assert property (@(posedge clk) disable iff (rst !== 1'b0) rx_mask_q == (rx_has_q ? 64'd1 << rx_cand : 64'd0));
  a_rq_mask : assert property (@(posedge clk) disable iff (rst !== 1'b0) rq_mask_q == (rq_has_q ? 64'd1 << rq_cand : 64'd0));

  assign alloc_rx_ok   = rx_has_q;
  assign alloc_rx_buf  = rx_cand;
  assign alloc_req_ok  = rq_has_q & count_ok_q;
  assign alloc_req_buf = rq_cand;

  // -------------------------------------------------------------------------
  // Reserve for messages with a line
  // -------------------------------------------------------------------------

  // The free count is taken in three steps, each a short adder tree:
  // counts of sixteen, then of 32, then the sum and the test. The decision
  // therefore applies three cycles after the state it counts, and the
  // allocations of those three cycles are taken off it. Frees are not
  // added, which keeps ok low at worst three cycles longer than needed.

  logic [4:0] count16_d [4];
  logic [4:0] count16_q [4];
  logic [5:0] count32_q [2];
  logic [6:0] free_count;
  logic [1:0] taken_now;
  logic [1:0] taken_q1;
  logic [1:0] taken_q2;
  logic [2:0] taken_past;
  logic [2:0] count_ok_by;

  // Balanced count of sixteen
  function automatic logic [4:0] count16(logic [15:0] bits);
    logic [1:0] pairs  [8];
    logic [2:0] quads  [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = 4'(quads[2*i]) + 4'(quads[2*i+1]);
    end
    return 5'(octets[0]) + 5'(octets[1]);
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_count16
    assign count16_d[n] = count16(free[16*n +: 16]);
  end

  assign free_count = 7'(count32_q[0]) + 7'(count32_q[1]);
  assign taken_now  = 2'(rx_take) + 2'(rq_take);
  assign taken_past = 3'(taken_q1) + 3'(taken_q2);

  // The allocations of this cycle arrive late, so the test is made for
  // each count they can have and they only pick the result.
  for (genvar n = 0; n < 3; n++) begin : g_count_ok
    assign count_ok_by[n] = free_count > RESERVE + 7'(taken_past) + 7'(n);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_q1   <= '0;
      taken_q2   <= '0;
      count_ok_q <= 1'b0;
      for (int n = 0; n < 4; n++) begin
        count16_q[n] <= '0;
      end
      for (int n = 0; n < 2; n++) begin
        count32_q[n] <= '0;
      end
    end else begin
      taken_q1   <= taken_now;
      taken_q2   <= taken_q1;
      count_ok_q <= count_ok_by[taken_now];
      for (int n = 0; n < 4; n++) begin
        count16_q[n] <= count16_d[n];
      end
      for (int n = 0; n < 2; n++) begin
        count32_q[n] <= 6'(count16_q[2*n]) + 6'(count16_q[2*n+1]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Port arbitration
  // -------------------------------------------------------------------------

  // Each half has one write and one read port. The memory controller wins
  // a half unless the mesh port has lost it STARVE cycles in a row.

  logic [1:0] rx_wait_q;
  logic [1:0] tx_wait_q;
  logic       rx_first;
  logic       tx_first;
  logic       write_same;
  logic       read_same;

  assign rx_first   = rx_wait_q == STARVE;
  assign tx_first   = tx_wait_q == STARVE;
  assign write_same = mcw_half == rxw_half;
  assign read_same  = mcr_half == txr_half;

  assign mcw_ready = mcw_valid & ~(rxw_valid & write_same & rx_first);
  assign rxw_ready = rxw_valid & ~(mcw_valid & write_same & ~rx_first);
  assign mcr_ready = mcr_valid & ~(txr_valid & read_same & tx_first);
  assign txr_ready = txr_valid & ~(mcr_valid & read_same & ~tx_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_wait_q <= '0;
      tx_wait_q <= '0;
    end else begin
      rx_wait_q <= (rxw_valid & ~rxw_ready) ? rx_wait_q + 2'd1 : 2'd0;
      tx_wait_q <= (txr_valid & ~txr_ready) ? tx_wait_q + 2'd1 : 2'd0;
    end
  end

  // Read data select, one cycle after the grant
  logic tx_half_q;
  logic mc_half_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_half_q <= 1'b0;
      mc_half_q <= 1'b0;
    end else begin
      if (txr_ready) begin
        tx_half_q <= txr_half;
      end
      if (mcr_ready) begin
        mc_half_q <= mcr_half;
      end
    end
  end

  // Data ports touch only buffers that are owned or being read
  a_rx_write_held : assert property (@(posedge clk) disable iff (rst !== 1'b0) rxw_ready |-> ~free[rxw_buf]);
  a_mc_write_held : assert property (@(posedge clk) disable iff (rst !== 1'b0) mcw_ready |-> ~free[mcw_buf]);
  a_tx_read_held  : assert property (@(posedge clk) disable iff (rst !== 1'b0) txr_ready |-> ~free[txr_buf]);
  a_mc_read_held  : assert property (@(posedge clk) disable iff (rst !== 1'b0) mcr_ready |-> ~free[mcr_buf]);

  // -------------------------------------------------------------------------
  // Macros
  // -------------------------------------------------------------------------

  // Flit 0 lives in macros 0 to 3 and flit 1 in macros 4 to 7, one 64-bit
  // word of the flit in each, at the row of the buffer number.

  logic [255:0] half_rdata [2];

  for (genvar m = 0; m < 8; m++) begin : g_ram
    localparam logic HALF = 1'(m / 4);
    localparam int   WORD = m % 4;

    logic        mc_write;
    logic        rx_write;
    logic        mc_read;
    logic        tx_read;
    logic        wr_en;
    logic [5:0]  wr_addr;
    logic [63:0] wr_data;
    logic        rd_en;
    logic [5:0]  rd_addr;

    assign mc_write = mcw_ready & (mcw_half == HALF);
    assign rx_write = rxw_ready & (rxw_half == HALF);
    assign mc_read  = mcr_ready & (mcr_half == HALF);
    assign tx_read  = txr_ready & (txr_half == HALF);

    assign wr_en   = mc_write | rx_write;
    assign wr_addr = mc_write ? mcw_buf : rxw_buf;
    assign wr_data = mc_write ? mcw_data[64*WORD +: 64] : rxw_data[64*WORD +: 64];
    assign rd_en   = mc_read | tx_read;
    assign rd_addr = mc_read ? mcr_buf : txr_buf;

    sram_lbuf u_ram (
      .clk     (clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (half_rdata[HALF][64*WORD +: 64])
    );
  end

  assign txr_data = half_rdata[tx_half_q];
  assign mcr_data = half_rdata[mc_half_q];

endmodule
