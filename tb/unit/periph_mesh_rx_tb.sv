// ---------------------------------------------------------------------------
// periph_mesh_rx_tb.sv  Mesh receive with interleaved carriers and credits
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module periph_mesh_rx_tb;

  import dnc_pkg::*;

  localparam int MESSAGES = 600;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         core_ready = 1'b0;

  logic         mesh_rx_hdr_valid = 1'b0;
  logic [127:0] mesh_rx_hdr = '0;
  logic [1:0]   mesh_rx_hdr_credit;
  logic         mesh_rx_dat_valid = 1'b0;
  logic [255:0] mesh_rx_dat = '0;
  logic         mesh_rx_dat_credit;

  logic [1:0]   rxq_valid;
  logic [255:0] rxq_hdr;
  logic [11:0]  rxq_buf;
  logic [1:0]   rxq_has_buf;
  logic [1:0]   rxq_pop = '0;

  logic         alloc_valid;
  logic         alloc_ok;
  logic [5:0]   alloc_buf;
  logic         wr_valid;
  logic [5:0]   wr_buf;
  logic         wr_half;
  logic [255:0] wr_data;
  logic         wr_ready;

  logic         rel_valid = 1'b0;
  logic [5:0]   rel_buf = '0;
  logic         txr_valid = 1'b0;
  logic [5:0]   txr_buf = '0;
  logic         txr_half = 1'b0;
  logic         txr_ready;
  logic [255:0] txr_data;

  // The memory controller side keeps the write port busy now and then,
  // writing a buffer of its own
  logic         mcw_valid = 1'b0;
  logic         req_valid = 1'b0;
  logic [5:0]   scratch = '0;

  always #0.4165 clk = ~clk;

  mesh_rx dut (
    .clk                (clk),
    .rst                (rst),
    .core_ready         (core_ready),
    .mesh_rx_hdr_valid  (mesh_rx_hdr_valid),
    .mesh_rx_hdr        (mesh_rx_hdr),
    .mesh_rx_hdr_credit (mesh_rx_hdr_credit),
    .mesh_rx_dat_valid  (mesh_rx_dat_valid),
    .mesh_rx_dat        (mesh_rx_dat),
    .mesh_rx_dat_credit (mesh_rx_dat_credit),
    .rxq_valid          (rxq_valid),
    .rxq_hdr            (rxq_hdr),
    .rxq_buf            (rxq_buf),
    .rxq_has_buf        (rxq_has_buf),
    .rxq_pop            (rxq_pop),
    .alloc_valid        (alloc_valid),
    .alloc_ok           (alloc_ok),
    .alloc_buf          (alloc_buf),
    .wr_valid           (wr_valid),
    .wr_buf             (wr_buf),
    .wr_half            (wr_half),
    .wr_data            (wr_data),
    .wr_ready           (wr_ready)
  );

  logic         unused_ok;
  logic [5:0]   unused_buf;
  logic         mcw_ready;
  logic         mcr_ready;
  logic [255:0] mcr_data;

  line_buffer u_lbuf (
    .clk             (clk),
    .rst             (rst),
    .alloc_rx_valid  (alloc_valid),
    .alloc_rx_ok     (alloc_ok),
    .alloc_rx_buf    (alloc_buf),
    .alloc_req_valid (req_valid),
    .alloc_req_ok    (unused_ok),
    .alloc_req_buf   (unused_buf),
    .rel_ctx_valid   (rel_valid),
    .rel_ctx_buf     (rel_buf),
    .rel_drop_valid  (1'b0),
    .rel_drop_buf    (6'd0),
    .claim_msg_valid (1'b0),
    .claim_msg_buf   (6'd0),
    .claim_mem_valid (1'b0),
    .claim_mem_buf   (6'd0),
    .done_tx_valid   (1'b0),
    .done_tx_buf     (6'd0),
    .done_mc_valid   (1'b0),
    .done_mc_buf     (6'd0),
    .rxw_valid       (wr_valid),
    .rxw_buf         (wr_buf),
    .rxw_half        (wr_half),
    .rxw_data        (wr_data),
    .rxw_ready       (wr_ready),
    .mcw_valid       (mcw_valid),
    .mcw_buf         (scratch),
    .mcw_half        (wr_half),
    .mcw_data        ('0),
    .mcw_ready       (mcw_ready),
    .txr_valid       (txr_valid),
    .txr_buf         (txr_buf),
    .txr_half        (txr_half),
    .txr_ready       (txr_ready),
    .txr_data        (txr_data),
    .mcr_valid       (1'b0),
    .mcr_buf         (6'd0),
    .mcr_half        (1'b0),
    .mcr_ready       (mcr_ready),
    .mcr_data        (mcr_data)
  );

  // -------------------------------------------------------------------------
  // Messages
  // -------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // A bench that hangs fails
  initial begin
    #200_000;
    $display("FAIL periph_mesh_rx_tb: time-out");
    $fatal(1);
  end

  function automatic logic [127:0] header(int n, bit cls, bit carrier);
    logic [127:0] h;
    h = {$urandom, $urandom, $urandom, $urandom};
    h[H_TYPE +: 8] = {cls, carrier, 6'(n)};
    h[H_TXN +: 8]  = 8'(n);
    h[H_LINE +: LINE_W] = LINE_W'(n);
    return h;
  endfunction

  function automatic logic [255:0] flit(int n, int half);
    return {16{n[7:0], 7'd0, half[0]}};
  endfunction

  logic [127:0] sent_hdr   [MESSAGES];
  bit           sent_class [MESSAGES];
  bit           sent_carry [MESSAGES];
  int           class_order [2][$];
  int           carrier_order [$];

  initial begin
    for (int n = 0; n < MESSAGES; n++) begin
      sent_class[n] = $urandom % 2;
      sent_carry[n] = ($urandom % 5) < 2;
      sent_hdr[n]   = header(n, sent_class[n], sent_carry[n]);
      class_order[sent_class[n]].push_back(n);
      if (sent_carry[n]) carrier_order.push_back(n);
    end
  end

  // -------------------------------------------------------------------------
  // Mesh stop
  // -------------------------------------------------------------------------

  // It holds the node's credits and sends a header whenever its class has
  // one. The flits of a carrier go out behind its header, both flits of a
  // line back to back or apart, and never ahead of their header.

  int  hdr_credits [2] = '{0, 0};
  int  dat_credits = 0;
  int  next_msg = 0;
  int  next_flit = 0;
  int  flits_due = 0;
  bit  credits_early = 1'b0;
  int  init_cycle [3] = '{-1, -1, -1};
  int  init_count [3] = '{0, 0, 0};
  int  cycle = 0;
  int  ready_cycle = -1;

  always @(posedge clk) begin
    cycle++;
    if (core_ready && ready_cycle < 0) ready_cycle = cycle;
    for (int k = 0; k < 2; k++) begin
      if (mesh_rx_hdr_credit[k] === 1'b1) begin
        hdr_credits[k]++;
        if (hdr_credits[k] > 8) fail($sformatf("class %0d credits above 8", k));
        if (!core_ready) credits_early = 1'b1;
        if (init_cycle[k] < 0) init_cycle[k] = cycle;
        if (cycle < init_cycle[k] + 8) init_count[k]++;
      end else if (mesh_rx_hdr_credit[k] !== 1'b0 && !rst) begin
        fail("unknown header credit");
      end
    end
    if (mesh_rx_dat_credit === 1'b1) begin
      dat_credits++;
      if (dat_credits > 4) fail("data credits above 4");
      if (!core_ready) credits_early = 1'b1;
      if (init_cycle[2] < 0) init_cycle[2] = cycle;
      if (cycle < init_cycle[2] + 4) init_count[2]++;
    end else if (mesh_rx_dat_credit !== 1'b0 && !rst) begin
      fail("unknown data credit");
    end
  end

  always @(negedge clk) begin
    mesh_rx_hdr_valid = 1'b0;
    mesh_rx_dat_valid = 1'b0;
    if (!rst) begin
      if (next_msg < MESSAGES && hdr_credits[sent_class[next_msg]] > 0 && ($urandom % 4) != 0) begin
        mesh_rx_hdr_valid = 1'b1;
        mesh_rx_hdr       = sent_hdr[next_msg];
        hdr_credits[sent_class[next_msg]]--;
        if (sent_carry[next_msg]) flits_due += 2;
        next_msg++;
      end
      if (flits_due > 0 && dat_credits > 0 && ($urandom % 3) != 0) begin
        mesh_rx_dat_valid = 1'b1;
        mesh_rx_dat       = flit(carrier_order[next_flit / 2], next_flit % 2);
        dat_credits--;
        flits_due--;
        next_flit++;
      end
      mcw_valid = ready_cycle > 0 && ($urandom % 4) == 0;
    end
  end

  // -------------------------------------------------------------------------
  // Dispatch and line check
  // -------------------------------------------------------------------------

  int halves_written [64];
  int popped = 0;
  int reads [$];
  int read_msgs [$];

  always @(posedge clk) begin
    if (!rst && wr_valid && wr_ready) halves_written[wr_buf]++;
  end

  always @(negedge clk) begin
    rxq_pop = '0;
    if (!rst) begin
      for (int k = 0; k < 2; k++) begin
        if (rxq_valid[k] === 1'b1 && ($urandom % 3) != 0) begin
          int n;
          n = class_order[k].pop_front();
          if (rxq_hdr[128*k +: 128] !== sent_hdr[n]) fail($sformatf("class %0d head is not message %0d", k, n));
          if (rxq_has_buf[k] !== sent_carry[n]) fail($sformatf("message %0d buffer flag wrong", n));
          if (sent_carry[n]) begin
            int b;
            b = rxq_buf[6*k +: 6];
            if (halves_written[b] != 2) fail($sformatf("message %0d valid with %0d flits written", n, halves_written[b]));
            halves_written[b] = 0;
            reads.push_back(b);
            read_msgs.push_back(n);
          end
          rxq_pop[k] = 1'b1;
          popped++;
        end else if (rxq_valid[k] !== 1'b0 && rxq_valid[k] !== 1'b1) begin
          fail("unknown rxq_valid");
        end
      end
    end
  end

  // Read both flits of each carrier back, then release its buffer
  initial begin
    forever begin
      @(negedge clk);
      if (reads.size() > 0) begin
        int b;
        int n;
        b = reads.pop_front();
        n = read_msgs.pop_front();
        for (int h = 0; h < 2; h++) begin
          txr_valid = 1'b1;
          txr_buf   = 6'(b);
          txr_half  = h[0];
          #0.1;
          while (!txr_ready) begin
            @(negedge clk);
            #0.1;
          end
          @(negedge clk);
          txr_valid = 1'b0;
          if (txr_data !== flit(n, h)) fail($sformatf("message %0d flit %0d wrong in buffer %0d", n, h, b));
        end
        rel_valid = 1'b1;
        rel_buf   = 6'(b);
        @(negedge clk);
        rel_valid = 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    repeat (5) @(negedge clk);
    rst = 1'b0;
    wait (unused_ok === 1'b1);
    @(negedge clk);
    req_valid = 1'b1;
    #0.1;
    if (unused_ok !== 1'b1) fail("scratch buffer not offered");
    scratch = unused_buf;
    @(negedge clk);
    req_valid = 1'b0;

    // The walk: no credit may leave yet
    repeat (30) @(negedge clk);
    core_ready = 1'b1;

    fork
      begin
        wait (popped == MESSAGES);
        repeat (40) @(negedge clk);
      end
      begin
        repeat (20000) @(negedge clk);
        fail("messages did not drain");
      end
    join_any

    if (credits_early) fail("credit returned before core ready");
    for (int w = 0; w < 3; w++) begin
      if (init_cycle[w] != ready_cycle + 1) fail($sformatf("initial credits on wire %0d start in cycle %0d, core ready in %0d", w, init_cycle[w], ready_cycle));
      if (init_count[w] != ((w < 2) ? 8 : 4)) fail($sformatf("wire %0d gave %0d pulses in its first cycles", w, init_count[w]));
    end
    if (hdr_credits[0] != 8 || hdr_credits[1] != 8 || dat_credits != 4) fail("credits not all returned at the end");
    if (reads.size() != 0) fail("lines left unread");
    $display("messages %0d, carriers %0d", popped, carrier_order.size());
    if (errors == 0) begin
      $display("PASS periph_mesh_rx_tb");
    end else begin
      $display("FAIL periph_mesh_rx_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
