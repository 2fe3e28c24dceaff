// ---------------------------------------------------------------------------
// mesh_tx.sv  Mesh transmit: class queues, data flits, credits
// ---------------------------------------------------------------------------

module mesh_tx
  import dnc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Mesh stop
  output logic         mesh_tx_hdr_valid,
  output logic [127:0] mesh_tx_hdr,
  input  logic [1:0]   mesh_tx_hdr_credit,
  output logic         mesh_tx_dat_valid,
  output logic [255:0] mesh_tx_dat,
  input  logic         mesh_tx_dat_credit,

  // Messages from send
  input  logic         push_valid,
  input  logic [127:0] push_hdr,
  input  logic         push_data,
  input  logic [5:0]   push_buf,
  output logic [1:0]   room,

  // Parked replies from the memory controller interface
  input  logic         park_valid,
  input  logic [127:0] park_hdr,
  input  logic [5:0]   park_buf,
  output logic         park_ready,

  // Line buffer read
  output logic         rd_valid,
  output logic [5:0]   rd_buf,
  output logic         rd_half,
  input  logic         rd_ready,
  input  logic [255:0] rd_data,

  // Reads finished
  output logic         done_valid,
  output logic [5:0]   done_buf
);

  localparam logic [2:0] DEPTH    = 3'd4;
  localparam logic [2:0] DF_DEPTH = 3'd4;

  // -------------------------------------------------------------------------
  // Credit delay and counters
  // -------------------------------------------------------------------------

  // The credit inputs take two flops without reset, matching the two reset
  // stages, so the counters see every pulse from the first cycle after the
  // pin's release.

  logic [1:0] hdr_credit_d1;
  logic [1:0] hdr_credit_d2;
  logic       dat_credit_d1;
  logic       dat_credit_d2;

  always_ff @(posedge clk) begin
    hdr_credit_d1 <= mesh_tx_hdr_credit;
    hdr_credit_d2 <= hdr_credit_d1;
    dat_credit_d1 <= mesh_tx_dat_credit;
    dat_credit_d2 <= dat_credit_d1;
  end

  // -------------------------------------------------------------------------
  // Class queues
  // -------------------------------------------------------------------------

  // Entry e = 4 x class + slot. Send decides its push late in the cycle,
  // so every push is registered here before it enters its queue. Class 1
  // takes a parked reply and a registered send in one cycle, the parked
  // reply first.

  logic         in_valid_q;
  logic [127:0] in_hdr_q;
  logic         in_data_q;
  logic [5:0]   in_buf_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= push_valid;
    end
  end

  cg_reg #(
    .WIDTH (135)
  ) u_in (
    .clk     (clk),
    .en      (push_valid),
    .d       ({push_hdr, push_data, push_buf}),
    .q       ({in_hdr_q, in_data_q, in_buf_q})
  );

  logic         push_class;
  logic         park_take;
  logic [1:0]   push_to;
  logic [1:0]   pop;
  logic [1:0]   q_head  [2];
  logic [1:0]   q_tail  [2];
  logic [2:0]   q_count [2];
  logic [2:0]   q_count_d [2];
  logic [127:0] q_hdr   [8];
  logic [7:0]   q_data;
  logic [5:0]   q_buf   [8];
  logic [1:0]   push_slot [2];

  assign push_class   = in_hdr_q[H_TYPE + T_CLASS];
  assign park_take    = park_valid & park_ready;
  assign push_to[0]   = in_valid_q & ~push_class;
  assign push_to[1]   = in_valid_q & push_class;
  assign push_slot[0] = q_tail[0];
  assign push_slot[1] = q_tail[1] + 2'(park_take);

  for (genvar e = 0; e < 8; e++) begin : g_entry
    localparam int   CLASS = e / 4;
    localparam logic [1:0] SLOT = 2'(e % 4);

    logic         park_here;
    logic         push_here;
    logic [127:0] hdr_d;

    if (CLASS == 1) begin : g_park
      assign park_here = park_take & (q_tail[1] == SLOT);
    end else begin : g_send
      assign park_here = 1'b0;
    end

    assign push_here = push_to[CLASS] & (push_slot[CLASS] == SLOT);
    assign hdr_d     = park_here ? park_hdr : in_hdr_q;

    cg_reg #(
      .WIDTH (128)
    ) u_hdr (
      .clk     (clk),
      .en      (park_here | push_here),
      .d       (hdr_d),
      .q       (q_hdr[e])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        q_data[e] <= 1'b0;
        q_buf[e]  <= '0;
      end else if (park_here) begin
        q_data[e] <= 1'b1;
        q_buf[e]  <= park_buf;
      end else if (push_here) begin
        q_data[e] <= in_data_q;
        q_buf[e]  <= in_buf_q;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_class
    logic [1:0] writes;

    if (k == 1) begin : g_park
      assign writes = 2'(push_to[1]) + 2'(park_take);
    end else begin : g_send
      assign writes = 2'(push_to[0]);
    end

    assign q_count_d[k] = q_count[k] + 3'(writes) - 3'(pop[k]);

    always_ff @(posedge clk) begin
      if (rst) begin
        q_head[k]  <= '0;
        q_tail[k]  <= '0;
        q_count[k] <= '0;
      end else begin
        q_tail[k]  <= q_tail[k] + writes;
        q_count[k] <= q_count_d[k];
        if (pop[k]) begin
          q_head[k] <= q_head[k] + 2'd1;
        end
      end
    end

    a_no_overrun : assert property (@(posedge clk) disable iff (rst !== 1'b0) q_count[k] + 3'(writes) <= DEPTH);
  end

  // Room for one send in the next cycle beside the one in flight, and in
  // class 1 beside a parked reply as well. Pops of this cycle are counted
  // one cycle later.
  // The late push of send only picks between the results with and
  // without it.
  logic [2:0] held [2];
  logic       push_high;

  assign push_high = push_hdr[H_TYPE + T_CLASS];
  assign held[0]   = q_count[0] + 3'(push_to[0]);
  assign held[1]   = q_count[1] + 3'(push_to[1]) + 3'(park_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      room       <= '0;
      park_ready <= 1'b0;
    end else begin
      room[0]    <= (push_valid & ~push_high) ? held[0] < DEPTH - 3'd1 : held[0] < DEPTH;
      room[1]    <= (push_valid & push_high) ? held[1] < DEPTH - 3'd2 : held[1] < DEPTH - 3'd1;
      park_ready <= (push_valid & push_high) ? held[1] < DEPTH - 3'd1 : held[1] < DEPTH;
    end
  end

  // -------------------------------------------------------------------------
  // Header departure
  // -------------------------------------------------------------------------

  logic [3:0] hdr_credit_q [2];
  logic [1:0] can;
  logic [2:0] head_entry [2];
  logic       both;
  logic       pick;
  logic       pick_last_q;
  logic       send;
  logic [2:0] df_count_q;
  logic       df_room;

  // The class and entry that leave are chosen in one cycle and read out in
  // the next, so the wide select starts from flops. The entry may be
  // written again at the end of that cycle, after it has been read.
  logic [1:0] head_data;
  logic [7:0] sent_q;

  for (genvar k = 0; k < 2; k++) begin : g_depart
    assign head_entry[k] = {1'(k), q_head[k]};
    assign head_data[k]  = q_data[head_entry[k]];
    assign can[k]        = (q_count[k] != 3'd0) & (hdr_credit_q[k] != 4'd0) & (~head_data[k] | df_room);
    assign pop[k]        = send & (pick == 1'(k));

    // The count after a send is formed beside the count without one, and
    // the late send only picks between them
    logic [3:0] credit_kept;
    logic [3:0] credit_spent;

    assign credit_kept  = hdr_credit_q[k] + 4'(hdr_credit_d2[k]);
    assign credit_spent = credit_kept - 4'd1;

    always_ff @(posedge clk) begin
      if (rst) begin
        hdr_credit_q[k] <= '0;
      end else begin
        hdr_credit_q[k] <= pop[k] ? credit_spent : credit_kept;
      end
    end

    a_credit_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0) hdr_credit_d2[k] |-> (hdr_credit_q[k] != 4'hf));
  end

  // Round robin when both classes can go
  assign both = &can;
  assign pick = both ? ~pick_last_q : can[1];
  assign send = |can;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_last_q       <= 1'b0;
      sent_q            <= '0;
      mesh_tx_hdr_valid <= 1'b0;
    end else begin
      if (both) begin
        pick_last_q <= pick;
      end
      sent_q            <= send ? 8'd1 << head_entry[pick] : 8'd0;
      mesh_tx_hdr_valid <= |sent_q;
    end
  end

  // Entry that left in the last cycle
  logic [127:0] sent_hdr;
  logic         sent_data;
  logic [5:0]   sent_buf;

  always_comb begin
    sent_hdr  = '0;
    sent_data = 1'b0;
    sent_buf  = '0;
    for (int e = 0; e < 8; e++) begin
      sent_hdr  = sent_hdr  | (q_hdr[e] & {128{sent_q[e]}});
      sent_data = sent_data | (q_data[e] & sent_q[e]);
      sent_buf  = sent_buf  | (q_buf[e] & {6{sent_q[e]}});
    end
  end

  cg_reg #(
    .WIDTH (128)
  ) u_hdr_out (
    .clk     (clk),
    .en      (|sent_q),
    .d       (sent_hdr),
    .q       (mesh_tx_hdr)
  );

  // -------------------------------------------------------------------------
  // Data order
  // -------------------------------------------------------------------------

  // Buffers of the messages whose headers have left, in header order. A
  // buffer enters the list one cycle after its header is chosen, so the
  // room check keeps a place for the one in flight.
  logic [5:0] df_buf [4];
  logic [1:0] df_head_q;
  logic [1:0] df_tail_q;
  logic       df_push;
  logic       df_pop;

  assign df_room = df_count_q < DF_DEPTH - 3'd1;
  assign df_push = sent_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      df_head_q  <= '0;
      df_tail_q  <= '0;
      df_count_q <= '0;
    end else begin
      if (df_push) begin
        df_tail_q <= df_tail_q + 2'd1;
      end
      if (df_pop) begin
        df_head_q <= df_head_q + 2'd1;
      end
      df_count_q <= df_count_q + 3'(df_push) - 3'(df_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (df_push) begin
      df_buf[df_tail_q] <= sent_buf;
    end
  end

  // -------------------------------------------------------------------------
  // Line reads and data flits
  // -------------------------------------------------------------------------

  // A half is issued only with a data credit, which it spends at once. The
  // issued halves wait in a port queue of two beside the line buffer, so
  // rd_ready is used where it arrives, and the queue gives its room from a
  // flop. The flit reaches the pin register in the cycle after the data,
  // two cycles after the grant.

  logic [3:0] dat_credit_q;
  logic       line_q;
  logic [5:0] line_buf_q;
  logic       line_half_q;
  logic       issue;
  logic       next_line;
  logic       grant;
  logic       capture_q;
  logic [6:0] pq_slot0_q;
  logic [6:0] pq_slot1_q;
  logic       pq_valid0_q;
  logic       pq_valid1_q;

  assign issue     = line_q & (dat_credit_q != 4'd0) & ~pq_valid1_q;
  assign next_line = ~line_q | (issue & line_half_q);
  assign df_pop    = next_line & (df_count_q != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      dat_credit_q <= '0;
      line_q       <= 1'b0;
      line_buf_q   <= '0;
      line_half_q  <= 1'b0;
    end else begin
      dat_credit_q <= dat_credit_q + 4'(dat_credit_d2) - 4'(issue);
      if (next_line) begin
        line_q <= df_count_q != 3'd0;
      end
      if (df_pop) begin
        line_buf_q  <= df_buf[df_head_q];
        line_half_q <= 1'b0;
      end else if (issue) begin
        line_half_q <= 1'b1;
      end
    end
  end

  // Port queue, its head always in slot 0 so the request leaves from flops
  assign grant = pq_valid0_q & rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pq_valid0_q <= 1'b0;
      pq_valid1_q <= 1'b0;
      pq_slot0_q  <= '0;
      pq_slot1_q  <= '0;
    end else begin
      if (grant & pq_valid1_q) begin
        pq_slot0_q <= pq_slot1_q;
      end else if (issue & (~pq_valid0_q | grant)) begin
        pq_slot0_q <= {line_buf_q, line_half_q};
      end
      if (issue & (grant ? pq_valid1_q : pq_valid0_q)) begin
        pq_slot1_q <= {line_buf_q, line_half_q};
      end
      pq_valid0_q <= (pq_valid0_q & ~grant) | pq_valid1_q | issue;
      pq_valid1_q <= issue & pq_valid0_q & (~grant | pq_valid1_q) | (pq_valid1_q & ~grant);
    end
  end

  assign rd_valid          = pq_valid0_q;
  assign {rd_buf, rd_half} = pq_slot0_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_q         <= 1'b0;
      mesh_tx_dat_valid <= 1'b0;
      done_valid        <= 1'b0;
      done_buf          <= '0;
    end else begin
      capture_q         <= grant;
      mesh_tx_dat_valid <= capture_q;
      done_valid        <= grant & rd_half;
      if (grant) begin
        done_buf <= rd_buf;
      end
    end
  end

  a_dat_credit_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0) dat_credit_d2 |-> (dat_credit_q != 4'hf));

  cg_reg #(
    .WIDTH (256)
  ) u_dat_out (
    .clk     (clk),
    .en      (capture_q),
    .d       (rd_data),
    .q       (mesh_tx_dat)
  );

endmodule
