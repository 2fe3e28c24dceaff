// ---------------------------------------------------------------------------
// mc_if.sv  Memory controller interface and parked replies
// ---------------------------------------------------------------------------

module mc_if
  import dnc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_ready,

  // Memory controller
  output logic         mc_cmd_valid,
  input  logic         mc_cmd_ready,
  output logic [63:0]  mc_cmd,
  input  logic         mc_rd_valid,
  output logic         mc_rd_ready,
  input  logic [255:0] mc_rd_data,
  output logic         mc_wr_valid,
  input  logic         mc_wr_ready,
  output logic [255:0] mc_wr_data,

  // Operations from send
  input  logic         push_valid,
  input  logic         push_write,
  input  logic [25:0]  push_line,
  input  logic [5:0]   push_buf,
  input  logic         push_reply,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] push_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         room,

  // Parked replies to mesh transmit
  output logic         park_valid,
  output logic [127:0] park_hdr,
  output logic [5:0]   park_buf,
  input  logic         park_ready,

  // Line buffer write of read beats
  output logic         wr_valid,
  output logic [5:0]   wr_buf,
  output logic         wr_half,
  output logic [255:0] wr_data,
  input  logic         wr_ready,

  // Line buffer read of write beats
  output logic         rd_valid,
  output logic [5:0]   rd_buf,
  output logic         rd_half,
  input  logic         rd_ready,
  input  logic [255:0] rd_data,

  // Write reads finished
  output logic         done_valid,
  output logic [5:0]   done_buf
);

  localparam int         CQ_DEPTH  = 8;
  localparam int         WQ_DEPTH  = 8;
  // 48 entries cover 80 cycles of read latency at the sustained rate
  localparam int         RRF_DEPTH = 48;
  localparam int         PARK_W    = H_SRC_PORT - H_ACK;

  // -------------------------------------------------------------------------
  // Input register
  // -------------------------------------------------------------------------

  // Send decides its push late in the cycle, so every push is registered
  // here before it enters the queues. Room counts the push in flight.

  logic              in_valid_q;
  logic              in_write_q;
  logic [25:0]       in_line_q;
  logic [5:0]        in_buf_q;
  logic              in_reply_q;
  logic [9:0]        in_src_q;
  logic [PARK_W-1:0] in_park_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= push_valid;
    end
  end

  cg_reg #(
    .WIDTH (34 + 10 + PARK_W)
  ) u_in (
    .clk     (clk),
    .en      (push_valid),
    .d       ({push_write, push_line, push_buf, push_reply, push_hdr[127:H_ACK]}),
    .q       ({in_write_q, in_line_q, in_buf_q, in_reply_q, in_src_q, in_park_q})
  );

  // -------------------------------------------------------------------------
  // Command queue
  // -------------------------------------------------------------------------

  logic        cq_write [CQ_DEPTH];
  logic [25:0] cq_line  [CQ_DEPTH];
  logic [2:0]  cq_head_q;
  logic [2:0]  cq_tail_q;
  logic [3:0]  cq_count_q;
  logic [3:0]  cq_count_d;
  logic        cmd_load;
  logic        cq_pop;
  logic [1:0]  cmd_op_q;
  logic [25:0] cmd_line_q;

  for (genvar n = 0; n < CQ_DEPTH; n++) begin : g_cmd
    cg_reg #(
      .WIDTH (27)
    ) u_entry (
      .clk     (clk),
      .en      (in_valid_q & (cq_tail_q == 3'(n))),
      .d       ({in_write_q, in_line_q}),
      .q       ({cq_write[n], cq_line[n]})
    );
  end

  // The pin's ready selects the next load of the command register, so a
  // command can leave every cycle.
  assign cmd_load   = ~mc_cmd_valid | mc_cmd_ready;
  assign cq_pop     = cmd_load & (cq_count_q != 4'd0);
  assign cq_count_d = cq_count_q + 4'(in_valid_q) - 4'(cq_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      cq_head_q    <= '0;
      cq_tail_q    <= '0;
      cq_count_q   <= '0;
      mc_cmd_valid <= 1'b0;
    end else begin
      if (in_valid_q) begin
        cq_tail_q <= cq_tail_q + 3'd1;
      end
      if (cq_pop) begin
        cq_head_q <= cq_head_q + 3'd1;
      end
      cq_count_q <= cq_count_d;
      if (cmd_load) begin
        mc_cmd_valid <= cq_count_q != 4'd0;
      end
    end
  end

  cg_reg #(
    .WIDTH (28)
  ) u_cmd_out (
    .clk     (clk),
    .en      (cq_pop),
    .d       ({cq_write[cq_head_q] ? MC_WRITE : MC_READ, cq_line[cq_head_q]}),
    .q       ({cmd_op_q, cmd_line_q})
  );

  assign mc_cmd = {cmd_op_q, 36'd0, cmd_line_q};

  a_cq_overrun : assert property (@(posedge clk) disable iff (rst !== 1'b0) in_valid_q |-> (cq_count_q < 4'(CQ_DEPTH)));

  // -------------------------------------------------------------------------
  // Read-return FIFO
  // -------------------------------------------------------------------------

  // Entries are pushed in command order. Beats fill the entry at the beat
  // pointer. Entries between the release pointer and the beat pointer hold
  // both beats and wait to hand their reply to mesh transmit.

  logic [5:0]        rrf_buf   [RRF_DEPTH];
  logic [RRF_DEPTH-1:0] rrf_reply;
  logic [PARK_W-1:0] rrf_hdr   [RRF_DEPTH];
  logic [5:0]        rrf_tail_q;
  logic [5:0]        rrf_beat_q;
  logic [RRF_DEPTH-1:0] rrf_rel_q;
  logic [5:0]        rrf_count_q;
  logic [5:0]        rrf_count_d;
  logic [5:0]        ready_count_q;
  logic [5:0]        ready_count_d;
  logic              ready_any_q;
  logic              rrf_push;
  logic              rel;
  logic              beat_take;
  logic              beat_half_q;
  logic              line_done;

  assign rrf_push = in_valid_q & ~in_write_q;

  for (genvar n = 0; n < RRF_DEPTH; n++) begin : g_rrf
    logic load;

    assign load = rrf_push & (rrf_tail_q == 6'(n));

    cg_reg #(
      .WIDTH (PARK_W)
    ) u_hdr (
      .clk     (clk),
      .en      (load),
      .d       (in_park_q),
      .q       (rrf_hdr[n])
    );

    always_ff @(posedge clk) begin
      if (load) begin
        rrf_buf[n]   <= in_buf_q;
        rrf_reply[n] <= in_reply_q;
      end
    end
  end

  assign line_done   = beat_take & beat_half_q;
  assign rrf_count_d   = rrf_count_q + 6'(rrf_push) - 6'(rel);
  assign ready_count_d = ready_count_q + 6'(line_done) - 6'(rel);

  always_ff @(posedge clk) begin
    if (rst) begin
      rrf_tail_q    <= '0;
      rrf_beat_q    <= '0;
      rrf_rel_q     <= RRF_DEPTH'(1);
      rrf_count_q   <= '0;
      ready_count_q <= '0;
      ready_any_q   <= 1'b0;
      beat_half_q   <= 1'b0;
    end else begin
      if (rrf_push) begin
        rrf_tail_q <= (rrf_tail_q == 6'(RRF_DEPTH - 1)) ? 6'd0 : rrf_tail_q + 6'd1;
      end
      if (line_done) begin
        rrf_beat_q <= (rrf_beat_q == 6'(RRF_DEPTH - 1)) ? 6'd0 : rrf_beat_q + 6'd1;
      end
      if (rel) begin
        rrf_rel_q <= {rrf_rel_q[RRF_DEPTH-2:0], rrf_rel_q[RRF_DEPTH-1]};
      end
      if (beat_take) begin
        beat_half_q <= ~beat_half_q;
      end
      rrf_count_q   <= rrf_count_d;
      ready_count_q <= ready_count_d;
      ready_any_q   <= ready_count_d != 6'd0;
    end
  end

  a_rrf_overrun : assert property (@(posedge clk) disable iff (rst !== 1'b0) rrf_push |-> (rrf_count_q < 6'(RRF_DEPTH)));
  a_beat_owed   : assert property (@(posedge clk) disable iff (rst !== 1'b0) beat_take |-> (rrf_count_q > ready_count_q));

  // -------------------------------------------------------------------------
  // Read beats
  // -------------------------------------------------------------------------

  // A beat is taken at the pin when valid and ready are both high, and the
  // pin register writes it to the line buffer in the next cycle. The write
  // port never refuses it: the beats alternate halves, so mesh receive
  // never waits twice in a row for a half and never takes the priority.

  logic         rd_valid_pin_q;
  logic [255:0] rd_data_pin_q;
  logic         rd_ready_prev_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid_pin_q  <= 1'b0;
      rd_ready_prev_q <= 1'b0;
      mc_rd_ready     <= 1'b0;
    end else begin
      rd_valid_pin_q  <= mc_rd_valid;
      rd_ready_prev_q <= mc_rd_ready;
      mc_rd_ready     <= core_ready;
    end
  end

  always_ff @(posedge clk) begin
    rd_data_pin_q <= mc_rd_data;
  end

  assign wr_valid  = rd_valid_pin_q & rd_ready_prev_q;
  assign wr_data   = rd_data_pin_q;
  assign wr_buf    = rrf_buf[rrf_beat_q];
  assign wr_half   = beat_half_q;
  assign beat_take = wr_valid & wr_ready;

  a_beat_taken : assert property (@(posedge clk) disable iff (rst !== 1'b0) wr_valid |-> wr_ready);

  // -------------------------------------------------------------------------
  // Parked replies
  // -------------------------------------------------------------------------

  // Send fills the source fields from NODE_ID. They are the same for every
  // reply, so one register keeps them from the latest parked header.

  logic [9:0]        src_q;
  logic [PARK_W-1:0] park_hdr_q;
  logic              park_load;
  logic [PARK_W-1:0] rel_hdr;
  logic [5:0]        rel_buf;
  logic              rel_reply;

  // The release pointer is one-hot, so the entry is picked without a decode
  always_comb begin
    rel_hdr   = '0;
    rel_buf   = '0;
    rel_reply = 1'b0;
    for (int n = 0; n < RRF_DEPTH; n++) begin
      rel_hdr   = rel_hdr   | (rrf_hdr[n] & {PARK_W{rrf_rel_q[n]}});
      rel_buf   = rel_buf   | (rrf_buf[n] & {6{rrf_rel_q[n]}});
      rel_reply = rel_reply | (rrf_reply[n] & rrf_rel_q[n]);
    end
  end

  assign park_load = ~park_valid | park_ready;
  assign rel       = park_load & ready_any_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      park_valid <= 1'b0;
      park_buf   <= '0;
      src_q      <= '0;
    end else begin
      if (park_load) begin
        park_valid <= rel & rel_reply;
      end
      if (rel) begin
        park_buf <= rel_buf;
      end
      if (rrf_push & in_reply_q) begin
        src_q <= in_src_q;
      end
    end
  end

  cg_reg #(
    .WIDTH (PARK_W)
  ) u_park (
    .clk     (clk),
    .en      (rel),
    .d       (rel_hdr),
    .q       (park_hdr_q)
  );

  assign park_hdr = {src_q, park_hdr_q, 40'd0};

  // -------------------------------------------------------------------------
  // Write data queue
  // -------------------------------------------------------------------------

  logic [5:0] wq_buf [WQ_DEPTH];
  logic [2:0] wq_head_q;
  logic [2:0] wq_tail_q;
  logic [3:0] wq_count_q;
  logic [3:0] wq_count_d;
  logic       wq_push;
  logic       wq_pop;

  assign wq_push    = in_valid_q & in_write_q;
  assign wq_count_d = wq_count_q + 4'(wq_push) - 4'(wq_pop);

  // Buffer numbers are read only behind their counts and need no reset
  always_ff @(posedge clk) begin
    if (wq_push) begin
      wq_buf[wq_tail_q] <= in_buf_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wq_head_q  <= '0;
      wq_tail_q  <= '0;
      wq_count_q <= '0;
    end else begin
      if (wq_push) begin
        wq_tail_q <= wq_tail_q + 3'd1;
      end
      if (wq_pop) begin
        wq_head_q <= wq_head_q + 3'd1;
      end
      wq_count_q <= wq_count_d;
    end
  end

  // -------------------------------------------------------------------------
  // Write beats
  // -------------------------------------------------------------------------

  // A half is read only when the output register and its skid register
  // can hold every beat already read, counted without the beat that may
  // leave in this cycle.

  logic         busy_q;
  logic         busy_d;
  logic         rd_valid_q;
  logic [5:0]   rd_buf_q;
  logic         rd_half_q;
  logic         grant;
  logic         next_line;
  logic         arrive_q;
  logic         skid_valid_q;
  logic [255:0] skid_q;
  logic         depart;
  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic [1:0]   held;

  // The read port never refuses these reads either, for the same reason
  // as the write port: the halves alternate.
  assign grant     = rd_valid_q;
  assign next_line = ~busy_q | (grant & rd_half_q);
  assign wq_pop    = next_line & (wq_count_q != 4'd0);
  assign busy_d    = next_line ? (wq_count_q != 4'd0) : 1'b1;
  assign held      = 2'(mc_wr_valid) + 2'(skid_valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q     <= 1'b0;
      rd_valid_q <= 1'b0;
      rd_buf_q   <= '0;
      rd_half_q  <= 1'b0;
      arrive_q   <= 1'b0;
      done_valid <= 1'b0;
      done_buf   <= '0;
    end else begin
      busy_q     <= busy_d;
      rd_valid_q <= busy_d & (3'(held) + 3'(arrive_q) + 3'(grant) <= 3'd1);
      if (wq_pop) begin
        rd_buf_q  <= wq_buf[wq_head_q];
        rd_half_q <= 1'b0;
      end else if (grant) begin
        rd_half_q <= 1'b1;
      end
      arrive_q   <= grant;
      done_valid <= grant & rd_half_q;
      if (grant) begin
        done_buf <= rd_buf_q;
      end
    end
  end

  // Output register and skid
  assign depart    = mc_wr_valid & mc_wr_ready;
  assign out_free  = ~mc_wr_valid | depart;
  assign out_load  = out_free & (skid_valid_q | arrive_q);
  assign skid_load = arrive_q & (skid_valid_q | ~out_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_wr_valid  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_free) begin
        mc_wr_valid <= skid_valid_q | arrive_q;
      end
      skid_valid_q <= skid_load | (skid_valid_q & ~out_free);
    end
  end

  cg_reg #(
    .WIDTH (256)
  ) u_wr_out (
    .clk     (clk),
    .en      (out_load),
    .d       (skid_valid_q ? skid_q : rd_data),
    .q       (mc_wr_data)
  );

  cg_reg #(
    .WIDTH (256)
  ) u_skid (
    .clk     (clk),
    .en      (skid_load),
    .d       (rd_data),
    .q       (skid_q)
  );

  a_read_taken : assert property (@(posedge clk) disable iff (rst !== 1'b0) rd_valid_q |-> rd_ready);

  a_skid_free : assert property (@(posedge clk) disable iff (rst !== 1'b0) skid_load |-> (~skid_valid_q | out_free));

  assign rd_valid = rd_valid_q;
  assign rd_buf   = rd_buf_q;
  assign rd_half  = rd_half_q;

  // -------------------------------------------------------------------------
  // Room
  // -------------------------------------------------------------------------

  logic push_mrd;
  logic push_mwr;

  assign push_mrd = push_valid & ~push_write;
  assign push_mwr = push_valid & push_write;

  // One push fits in the next cycle beside the one in flight. What leaves
  // in this cycle is counted one cycle later, which keeps the count off
  // the release path.
  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
    end else begin
      room <= (cq_count_q + 4'(in_valid_q) + 4'(push_valid) < 4'(CQ_DEPTH)) &
              (wq_count_q + 4'(wq_push) + 4'(push_mwr) < 4'(WQ_DEPTH)) &
              (rrf_count_q + 6'(rrf_push) + 6'(push_mrd) < 6'(RRF_DEPTH));
    end
  end

endmodule
