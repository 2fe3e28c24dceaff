// ---------------------------------------------------------------------------
// mesh_rx.sv  Mesh receive: class queues, data flits, credits
// ---------------------------------------------------------------------------

module mesh_rx
  import dnc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_ready,

  // Mesh stop
  input  logic         mesh_rx_hdr_valid,
  input  logic [127:0] mesh_rx_hdr,
  output logic [1:0]   mesh_rx_hdr_credit,
  input  logic         mesh_rx_dat_valid,
  input  logic [255:0] mesh_rx_dat,
  output logic         mesh_rx_dat_credit,

  // Queue heads to dispatch
  output logic [1:0]   rxq_valid,
  output logic [255:0] rxq_hdr,
  output logic [11:0]  rxq_buf,
  output logic [1:0]   rxq_has_buf,
  input  logic [1:0]   rxq_pop,

  // Line buffer allocation
  output logic         alloc_valid,
  input  logic         alloc_ok,
  input  logic [5:0]   alloc_buf,

  // Line buffer write
  output logic         wr_valid,
  output logic [5:0]   wr_buf,
  output logic         wr_half,
  output logic [255:0] wr_data,
  input  logic         wr_ready
);

  // Eight headers of each class cover the receive credit loop, about
  // eight cycles through a mesh stop, at one request every two cycles
  localparam int          DEPTH        = 8;
  localparam int          QW           = $clog2(DEPTH);
  localparam int          EW           = QW + 1;
  localparam int          ENTRIES      = 2 * DEPTH;
  localparam logic [3:0]  HDR_CREDITS  = 4'(DEPTH);
  localparam logic [3:0]  DAT_CREDITS  = 4'd4;

  // -------------------------------------------------------------------------
  // Pin registers
  // -------------------------------------------------------------------------

  logic         hdr_in_valid_q;
  logic [127:0] hdr_in_q;
  logic         dat_in_valid_q;
  logic [255:0] dat_in_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_in_valid_q <= 1'b0;
      dat_in_valid_q <= 1'b0;
    end else begin
      hdr_in_valid_q <= mesh_rx_hdr_valid;
      dat_in_valid_q <= mesh_rx_dat_valid;
    end
  end

  always_ff @(posedge clk) begin
    hdr_in_q <= mesh_rx_hdr;
    dat_in_q <= mesh_rx_dat;
  end

  // -------------------------------------------------------------------------
  // Class queues
  // -------------------------------------------------------------------------

  // Entry e = DEPTH x class + slot. A carrier entry gets its buffer number
  // when its first flit reaches the line buffer port, and is full once
  // its second flit is written. The head of each class is copied into
  // registers, so dispatch gets every head field from a flop.

  logic         hdr_class;
  logic         hdr_carrier;
  logic [EW-1:0]      push_entry;
  logic [QW-1:0]      q_tail  [2];
  logic [QW:0]        q_count [2];
  logic [127:0]       q_hdr   [ENTRIES];
  logic [ENTRIES-1:0] q_carrier;
  logic [ENTRIES-1:0] q_full;
  logic [5:0]         q_buf   [ENTRIES];

  assign hdr_class   = hdr_in_q[H_TYPE + T_CLASS];
  assign hdr_carrier = hdr_in_q[H_TYPE + T_DATA];
  assign push_entry  = {hdr_class, q_tail[hdr_class]};

  // Carrier being written, and its events registered beside the line
  // buffer before they reach the queues
  logic       take;
  logic       drain;
  logic       drain_last;
  logic [EW-1:0] pq_entry_head;
  logic       given_q;
  logic [5:0] given_buf_q;
  logic       filled_q;
  logic       written_q;
  logic [EW-1:0]      event_entry_q;
  logic [ENTRIES-1:0] carrier_d;
  logic [ENTRIES-1:0] full_d;
  logic [5:0]         buf_d [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic load;

    assign load = hdr_in_valid_q & (push_entry == EW'(e));

    // Next state, which the head copies also take
    assign carrier_d[e] = load ? hdr_carrier : q_carrier[e];
    assign full_d[e]    = ~load & (q_full[e] | (filled_q & (event_entry_q == EW'(e))));
    assign buf_d[e]     = (given_q & (event_entry_q == EW'(e))) ? given_buf_q : q_buf[e];

    cg_reg #(
      .WIDTH (128)
    ) u_hdr (
      .clk     (clk),
      .en      (load),
      .d       (hdr_in_q),
      .q       (q_hdr[e])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        q_carrier[e] <= 1'b0;
        q_full[e]    <= 1'b0;
        q_buf[e]     <= '0;
      end else begin
        q_carrier[e] <= carrier_d[e];
        q_full[e]    <= full_d[e];
        q_buf[e]     <= buf_d[e];
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_class
    logic         push;
    logic [DEPTH-1:0] head_q;
    logic [DEPTH-1:0] second;
    logic [EW-1:0]    head_entry;
    logic [QW:0]      count_d;
    logic [QW:0]      stay_count;
    logic [QW:0]      pop_count;
    logic         head_carrier_q;
    logic         head_full_q;
    logic [5:0]   head_buf_q;
    logic         carrier_at   [2];
    logic         full_at      [2];
    logic [5:0]   buf_at       [2];
    logic [127:0] second_hdr;

    // The head pointer is one-hot, so the entries are picked without a
    // decode. Both possible heads are formed first, because rxq_pop comes
    // late, and the pop only picks between them.
    assign push       = hdr_in_valid_q & (hdr_class == 1'(k));
    assign second     = {head_q[DEPTH-2:0], head_q[DEPTH-1]};
    assign stay_count = q_count[k] + (QW+1)'(push);
    assign pop_count  = q_count[k] + (QW+1)'(push) - (QW+1)'(1);
    assign count_d    = rxq_pop[k] ? pop_count : stay_count;

    always_comb begin
      head_entry    = '0;
      carrier_at[0] = 1'b0;
      carrier_at[1] = 1'b0;
      full_at[0]    = 1'b0;
      full_at[1]    = 1'b0;
      buf_at[0]     = '0;
      buf_at[1]     = '0;
      second_hdr    = '0;
      for (int n = 0; n < DEPTH; n++) begin
        head_entry    = head_entry    | ({EW{head_q[n]}} & EW'(DEPTH * k + n));
        carrier_at[0] = carrier_at[0] | (head_q[n] & carrier_d[DEPTH*k+n]);
        carrier_at[1] = carrier_at[1] | (second[n] & carrier_d[DEPTH*k+n]);
        full_at[0]    = full_at[0]    | (head_q[n] & full_d[DEPTH*k+n]);
        full_at[1]    = full_at[1]    | (second[n] & full_d[DEPTH*k+n]);
        buf_at[0]     = buf_at[0]     | ({6{head_q[n]}} & buf_d[DEPTH*k+n]);
        buf_at[1]     = buf_at[1]     | ({6{second[n]}} & buf_d[DEPTH*k+n]);
        second_hdr    = second_hdr    | ({128{second[n]}} & q_hdr[DEPTH*k+n]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head_q         <= DEPTH'(1);
        q_tail[k]      <= '0;
        q_count[k]     <= '0;
        head_carrier_q <= 1'b0;
        head_full_q    <= 1'b0;
        head_buf_q     <= '0;
        rxq_valid[k]   <= 1'b0;
      end else begin
        if (push) begin
          q_tail[k] <= q_tail[k] + QW'(1);
        end
        if (rxq_pop[k]) begin
          head_q <= second;
        end
        q_count[k]     <= count_d;
        head_carrier_q <= rxq_pop[k] ? carrier_at[1] : carrier_at[0];
        head_full_q    <= rxq_pop[k] ? full_at[1] : full_at[0];
        head_buf_q     <= rxq_pop[k] ? buf_at[1] : buf_at[0];
        rxq_valid[k]   <= rxq_pop[k] ? (pop_count != '0) & (~carrier_at[1] | full_at[1]) :
                                       (stay_count != '0) & (~carrier_at[0] | full_at[0]);
      end
    end

    // The header copy loads when another entry becomes the head. That is
    // the arriving header when the queue is empty, or holds one entry that
    // leaves now.
    logic take_arriving;

    assign take_arriving = ~rxq_pop[k] | (push & (q_count[k] == (QW+1)'(1)));

    cg_reg #(
      .WIDTH (128)
    ) u_head_hdr (
      .clk     (clk),
      .en      (rxq_pop[k] | (push & (q_count[k] == '0))),
      .d       (take_arriving ? hdr_in_q : second_hdr),
      .q       (rxq_hdr[128*k +: 128])
    );

    assign rxq_buf[6*k +: 6] = head_buf_q;
    assign rxq_has_buf[k]    = head_carrier_q;

    a_no_overrun : assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> (q_count[k] < (QW+1)'(DEPTH)));
    a_pop_valid  : assert property (@(posedge clk) disable iff (rst !== 1'b0) rxq_pop[k] |-> rxq_valid[k]);
    a_head_copy  : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                    (q_count[k] != '0) |-> ((rxq_hdr[128*k +: 128] == q_hdr[head_entry]) & (head_carrier_q == q_carrier[head_entry]) &
                                                      (head_full_q == q_full[head_entry]) & (head_buf_q == q_buf[head_entry])));
  end

  // -------------------------------------------------------------------------
  // Carrier order
  // -------------------------------------------------------------------------

  // Data flits arrive in header order across both classes, so the entries
  // of carriers are kept in arrival order and each flit is tagged with the
  // entry at the head as it arrives. A flit may arrive in the cycle of its
  // header, which then stands in for the empty list. The list shifts on
  // every pop, so its head comes from a flop.

  logic [EW-1:0] carrier_entry [ENTRIES];
  logic [EW:0]   carrier_count_q;
  logic       carrier_push;
  logic       carrier_pop;
  logic       tag_half_q;
  logic [EW-1:0] tag_entry;

  assign carrier_push = hdr_in_valid_q & hdr_carrier;
  assign carrier_pop  = dat_in_valid_q & tag_half_q;
  assign tag_entry    = (carrier_count_q == '0) ? push_entry : carrier_entry[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      carrier_count_q <= '0;
      tag_half_q      <= 1'b0;
      for (int n = 0; n < ENTRIES; n++) begin
        carrier_entry[n] <= '0;
      end
    end else begin
      for (int n = 0; n < ENTRIES; n++) begin
        if (carrier_push & (carrier_pop ? (carrier_count_q == (EW+1)'(n + 1)) : (carrier_count_q == (EW+1)'(n)))) begin
          carrier_entry[n] <= push_entry;
        end else if (carrier_pop) begin
          carrier_entry[n] <= (n < ENTRIES - 1) ? carrier_entry[(n + 1) % ENTRIES] : '0;
        end
      end
      if (dat_in_valid_q) begin
        tag_half_q <= ~tag_half_q;
      end
      carrier_count_q <= carrier_count_q + (EW+1)'(carrier_push) - (EW+1)'(carrier_pop);
    end
  end

  a_flit_after_header : assert property (@(posedge clk) disable iff (rst !== 1'b0) dat_in_valid_q |-> ((carrier_count_q != '0) | carrier_push));

  // -------------------------------------------------------------------------
  // Data queue and port queue
  // -------------------------------------------------------------------------

  // The four flits that the data credits allow are held in two queues of
  // two: the data queue beside the pins and the port queue beside the
  // line buffer, with the write port and the allocation request. The port
  // queue gives its room from a flop, so wr_ready and alloc_ok are used
  // where they arrive and cross the block only as registered results.

  localparam int FLIT_W = 256 + 1 + EW;

  logic [FLIT_W-1:0] dq_flit [2];
  logic              dq_head_q;
  logic              dq_tail_q;
  logic [1:0]        dq_count_q;
  logic              move;
  logic [FLIT_W-1:0] pq_flit [2];
  logic              pq_head_q;
  logic              pq_tail_q;
  logic [1:0]        pq_count_q;
  logic              pq_room;

  for (genvar n = 0; n < 2; n++) begin : g_dq
    cg_reg #(
      .WIDTH (FLIT_W)
    ) u_flit (
      .clk     (clk),
      .en      (dat_in_valid_q & (dq_tail_q == 1'(n))),
      .d       ({tag_entry, tag_half_q, dat_in_q}),
      .q       (dq_flit[n])
    );
  end

  assign pq_room = pq_count_q != 2'd2;
  assign move    = (dq_count_q != 2'd0) & pq_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      dq_head_q  <= 1'b0;
      dq_tail_q  <= 1'b0;
      dq_count_q <= '0;
    end else begin
      if (dat_in_valid_q) begin
        dq_tail_q <= ~dq_tail_q;
      end
      if (move) begin
        dq_head_q <= ~dq_head_q;
      end
      dq_count_q <= dq_count_q + 2'(dat_in_valid_q) - 2'(move);
    end
  end

  a_data_overrun : assert property (@(posedge clk) disable iff (rst !== 1'b0) dat_in_valid_q |-> ((dq_count_q != 2'd2) | move));

  for (genvar n = 0; n < 2; n++) begin : g_pq
    cg_reg #(
      .WIDTH (FLIT_W)
    ) u_flit (
      .clk     (clk),
      .en      (move & (pq_tail_q == 1'(n))),
      .d       (dq_flit[dq_head_q]),
      .q       (pq_flit[n])
    );
  end

  // Head of the port queue
  logic [255:0] pq_data_head;
  logic         pq_half_head;

  assign {pq_entry_head, pq_half_head, pq_data_head} = pq_flit[pq_head_q];

  // A first flit waits at the head for its buffer, which is written in
  // the next cycle. The request looks at the head of the cycle before,
  // which cannot have moved while it waits.
  logic       cur_has_buf_q;
  logic [5:0] cur_buf_q;
  logic       alloc_valid_q;
  logic       cur_has_buf_d;

  assign take          = alloc_valid_q & alloc_ok;
  assign wr_valid      = (pq_count_q != 2'd0) & cur_has_buf_q;
  assign drain         = wr_valid & wr_ready;
  assign drain_last    = drain & pq_half_head;
  assign cur_has_buf_d = take | (cur_has_buf_q & ~drain_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      pq_head_q     <= 1'b0;
      pq_tail_q     <= 1'b0;
      pq_count_q    <= '0;
      cur_has_buf_q <= 1'b0;
      cur_buf_q     <= '0;
      alloc_valid_q <= 1'b0;
    end else begin
      if (move) begin
        pq_tail_q <= ~pq_tail_q;
      end
      if (drain) begin
        pq_head_q <= ~pq_head_q;
      end
      pq_count_q    <= pq_count_q + 2'(move) - 2'(drain);
      cur_has_buf_q <= cur_has_buf_d;
      alloc_valid_q <= (pq_count_q != 2'd0) & ~pq_half_head & ~cur_has_buf_d;
      if (take) begin
        cur_buf_q <= alloc_buf;
      end
    end
  end

  // Events to the queues and the credit, one cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      given_q   <= 1'b0;
      filled_q  <= 1'b0;
      written_q <= 1'b0;
    end else begin
      given_q   <= take;
      filled_q  <= drain_last;
      written_q <= drain;
    end
  end

  // Both events concern the entry at the head of the port queue
  always_ff @(posedge clk) begin
    event_entry_q <= pq_entry_head;
    given_buf_q   <= alloc_buf;
  end

  a_first_flit : assert property (@(posedge clk) disable iff (rst !== 1'b0) take |-> ((pq_count_q != 2'd0) & ~pq_half_head));

  assign alloc_valid = alloc_valid_q;
  assign wr_buf      = cur_buf_q;
  assign wr_half     = pq_half_head;
  assign wr_data     = pq_data_head;

  // -------------------------------------------------------------------------
  // Credits
  // -------------------------------------------------------------------------

  // No credit leaves before the walk ends. The initial credits then go out
  // as one pulse a cycle on every wire. A header can come back on an early
  // credit while later initial ones are still owed, so each wire keeps a
  // count of the pulses it owes, and a pop or a write with nothing owed
  // goes out in the next cycle as before.

  logic       init_done_q;
  logic       init_now;
  logic [3:0] owed_hdr_q [2];
  logic [3:0] owed_dat_q;

  logic [1:0] hdr_pulse;
  logic       dat_pulse;

  assign init_now     = core_ready & ~init_done_q;
  assign hdr_pulse[0] = (owed_hdr_q[0] != 4'd0) | rxq_pop[0] | init_now;
  assign hdr_pulse[1] = (owed_hdr_q[1] != 4'd0) | rxq_pop[1] | init_now;
  assign dat_pulse    = (owed_dat_q != 4'd0) | written_q | init_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done_q        <= 1'b0;
      owed_hdr_q[0]      <= '0;
      owed_hdr_q[1]      <= '0;
      owed_dat_q         <= '0;
      mesh_rx_hdr_credit <= '0;
      mesh_rx_dat_credit <= 1'b0;
    end else begin
      init_done_q <= init_done_q | core_ready;
      for (int k = 0; k < 2; k++) begin
        mesh_rx_hdr_credit[k] <= hdr_pulse[k];
        owed_hdr_q[k]         <= owed_hdr_q[k] + 4'(rxq_pop[k]) + (init_now ? HDR_CREDITS : 4'd0) - 4'(hdr_pulse[k]);
      end
      mesh_rx_dat_credit <= dat_pulse;
      owed_dat_q         <= owed_dat_q + 4'(written_q) + (init_now ? DAT_CREDITS : 4'd0) - 4'(dat_pulse);
    end
  end

  // Nothing is popped or written before the first credit has gone out
  a_init_first : assert property (@(posedge clk) disable iff (rst !== 1'b0) ~init_done_q |-> ~(|rxq_pop | written_q));

endmodule
