// ---------------------------------------------------------------------------
// periph_mc_if_tb.sv  Memory controller order and parked replies
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module periph_mc_if_tb;

  import dnc_pkg::*;

  localparam int OPS = 400;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         core_ready = 1'b0;

  logic         mc_cmd_valid;
  logic         mc_cmd_ready = 1'b0;
  logic [63:0]  mc_cmd;
  logic         mc_rd_valid = 1'b0;
  logic         mc_rd_ready;
  logic [255:0] mc_rd_data = '0;
  logic         mc_wr_valid;
  logic         mc_wr_ready = 1'b0;
  logic [255:0] mc_wr_data;

  logic         push_valid = 1'b0;
  logic         push_write = 1'b0;
  logic [25:0]  push_line = '0;
  logic [5:0]   push_buf = '0;
  logic         push_reply = 1'b0;
  logic [127:0] push_hdr = '0;
  logic         room;
  logic         park_valid;
  logic [127:0] park_hdr;
  logic [5:0]   park_buf;
  logic         park_ready = 1'b0;

  logic         mcw_valid;
  logic [5:0]   mcw_buf;
  logic         mcw_half;
  logic [255:0] mcw_data;
  logic         mcw_ready;
  logic         mcr_valid;
  logic [5:0]   mcr_buf;
  logic         mcr_half;
  logic         mcr_ready;
  logic [255:0] mcr_data;
  logic         done_mc_valid;
  logic [5:0]   done_mc_buf;

  // Dispatch, send and mesh side of the line buffer, driven here
  logic         alloc_valid = 1'b0;
  logic         alloc_ok;
  logic [5:0]   alloc_buf;
  logic         rel_valid = 1'b0;
  logic [5:0]   rel_buf = '0;
  logic         claim_valid = 1'b0;
  logic [5:0]   claim_buf = '0;
  logic         done_tx_valid = 1'b0;
  logic [5:0]   done_tx_buf = '0;
  logic         rxw_valid = 1'b0;
  logic [5:0]   rxw_buf = '0;
  logic         rxw_half = 1'b0;
  logic [255:0] rxw_data = '0;
  logic         rxw_ready;
  logic         txr_valid = 1'b0;
  logic [5:0]   txr_buf = '0;
  logic         txr_half = 1'b0;
  logic         txr_ready;
  logic [255:0] txr_data;

  always #0.4165 clk = ~clk;

  mc_if dut (
    .clk          (clk),
    .rst          (rst),
    .core_ready   (core_ready),
    .mc_cmd_valid (mc_cmd_valid),
    .mc_cmd_ready (mc_cmd_ready),
    .mc_cmd       (mc_cmd),
    .mc_rd_valid  (mc_rd_valid),
    .mc_rd_ready  (mc_rd_ready),
    .mc_rd_data   (mc_rd_data),
    .mc_wr_valid  (mc_wr_valid),
    .mc_wr_ready  (mc_wr_ready),
    .mc_wr_data   (mc_wr_data),
    .push_valid   (push_valid),
    .push_write   (push_write),
    .push_line    (push_line),
    .push_buf     (push_buf),
    .push_reply   (push_reply),
    .push_hdr     (push_hdr),
    .room         (room),
    .park_valid   (park_valid),
    .park_hdr     (park_hdr),
    .park_buf     (park_buf),
    .park_ready   (park_ready),
    .wr_valid     (mcw_valid),
    .wr_buf       (mcw_buf),
    .wr_half      (mcw_half),
    .wr_data      (mcw_data),
    .wr_ready     (mcw_ready),
    .rd_valid     (mcr_valid),
    .rd_buf       (mcr_buf),
    .rd_half      (mcr_half),
    .rd_ready     (mcr_ready),
    .rd_data      (mcr_data),
    .done_valid   (done_mc_valid),
    .done_buf     (done_mc_buf)
  );

  logic       rx_ok;
  logic [5:0] rx_buf;

  line_buffer u_lbuf (
    .clk             (clk),
    .rst             (rst),
    .alloc_rx_valid  (1'b0),
    .alloc_rx_ok     (rx_ok),
    .alloc_rx_buf    (rx_buf),
    .alloc_req_valid (alloc_valid),
    .alloc_req_ok    (alloc_ok),
    .alloc_req_buf   (alloc_buf),
    .rel_ctx_valid   (rel_valid),
    .rel_ctx_buf     (rel_buf),
    .rel_drop_valid  (1'b0),
    .rel_drop_buf    (6'd0),
    .claim_msg_valid (1'b0),
    .claim_msg_buf   (6'd0),
    .claim_mem_valid (claim_valid),
    .claim_mem_buf   (claim_buf),
    .done_tx_valid   (done_tx_valid),
    .done_tx_buf     (done_tx_buf),
    .done_mc_valid   (done_mc_valid),
    .done_mc_buf     (done_mc_buf),
    .rxw_valid       (rxw_valid),
    .rxw_buf         (rxw_buf),
    .rxw_half        (rxw_half),
    .rxw_data        (rxw_data),
    .rxw_ready       (rxw_ready),
    .mcw_valid       (mcw_valid),
    .mcw_buf         (mcw_buf),
    .mcw_half        (mcw_half),
    .mcw_data        (mcw_data),
    .mcw_ready       (mcw_ready),
    .txr_valid       (txr_valid),
    .txr_buf         (txr_buf),
    .txr_half        (txr_half),
    .txr_ready       (txr_ready),
    .txr_data        (txr_data),
    .mcr_valid       (mcr_valid),
    .mcr_buf         (mcr_buf),
    .mcr_half        (mcr_half),
    .mcr_ready       (mcr_ready),
    .mcr_data        (mcr_data)
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // A bench that hangs fails
  initial begin
    #400_000;
    $display("FAIL periph_mc_if_tb: time-out");
    $fatal(1);
  end

  task automatic step(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  function automatic logic [255:0] memory_beat(logic [25:0] line, bit half);
    return {8{6'd0, line, 31'h5a5a5a5a, half}};
  endfunction

  function automatic logic [255:0] write_beat(int op, bit half);
    return {8{op[15:0], 15'h1234, half}};
  endfunction

  // The node's source fields, as send fills them from NODE_ID
  localparam logic [9:0] SOURCE = 10'h2c5;

  // -------------------------------------------------------------------------
  // Operations
  // -------------------------------------------------------------------------

  typedef struct {
    int           op;
    bit           write;
    bit           reply;
    logic [25:0]  line;
    logic [5:0]   buf_id;
    logic [127:0] hdr;
  } op_t;

  op_t cmd_order [$];
  op_t write_order [$];
  op_t read_order [$];
  op_t done_order [$];
  op_t park_order [$];
  op_t line_reads [$];
  op_t quiet_reads [$];
  int  buffers [$];
  int  issued = 0;
  int  parks = 0;
  int  writes_seen = 0;
  int  wait_for_room = 0;
  int  rrf_peak = 0;
  bit  burst = 1'b0;

  // Dispatch keeps a pool of buffers
  always @(negedge clk) begin
    alloc_valid = !rst && buffers.size() < 40;
    #0.1;
    if (alloc_valid && alloc_ok) buffers.push_back(alloc_buf);
  end

  // Prefill of a write's buffer through the mesh receive port
  task automatic fill(logic [5:0] b, int op);
    for (int h = 0; h < 2; h++) begin
      rxw_valid = 1'b1;
      rxw_buf   = b;
      rxw_half  = h[0];
      rxw_data  = write_beat(op, h[0]);
      #0.1;
      while (!rxw_ready) begin
        step();
        #0.1;
      end
      step();
      rxw_valid = 1'b0;
    end
  endtask

  // Send: reads with and without a parked reply, and writes
  initial begin
    wait (core_ready);
    step(5);
    for (int n = 0; n < OPS; n++) begin
      op_t o;
      o.op     = n;
      o.write  = ($urandom % 3) == 0;
      o.reply  = !o.write && ($urandom % 5) != 0;
      o.line   = 26'($urandom);
      o.hdr    = {SOURCE, $urandom, $urandom, $urandom, 22'($urandom)};
      o.hdr[39:0] = '0;
      while (buffers.size() == 0) step();
      o.buf_id = 6'(buffers.pop_front());
      if (o.write) fill(o.buf_id, n);

      step($urandom % 3);
      #0.1;
      while (!room) begin
        wait_for_room++;
        step();
        #0.1;
      end
      push_valid  = 1'b1;
      push_write  = o.write;
      push_line   = o.line;
      push_buf    = o.buf_id;
      push_reply  = o.reply;
      push_hdr    = o.hdr;
      claim_valid = o.write || o.reply;
      claim_buf   = o.buf_id;
      cmd_order.push_back(o);
      if (o.write) begin
        write_order.push_back(o);
        done_order.push_back(o);
      end else begin
        read_order.push_back(o);
        if (o.reply) park_order.push_back(o);
        else quiet_reads.push_back(o);
      end
      issued++;
      step();
      push_valid  = 1'b0;
      claim_valid = 1'b0;

      // The context ends at once unless nothing else holds the buffer
      if (o.write || o.reply) begin
        rel_valid = 1'b1;
        rel_buf   = o.buf_id;
        step();
        rel_valid = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && dut.rrf_count_q > rrf_peak) rrf_peak = dut.rrf_count_q;
  end

  // -------------------------------------------------------------------------
  // Memory controller
  // -------------------------------------------------------------------------

  op_t         returns [$];
  int          return_at [$];
  int          cycle = 0;
  logic [25:0] wr_line;
  int          wr_half = 0;
  op_t         wr_op;

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (mc_rd_ready !== 1'b0 && !core_ready) fail("mc_rd_ready high before core ready");
      if (mc_cmd_valid === 1'b1 && mc_cmd_ready) begin
        op_t o;
        if (cmd_order.size() == 0) begin
          fail("command that was never pushed");
        end else begin
          o = cmd_order.pop_front();
          if (mc_cmd !== {o.write ? MC_WRITE : MC_READ, 36'd0, o.line}) fail($sformatf("command %0d wrong: %h", o.op, mc_cmd));
          if (!o.write) begin
            returns.push_back(o);
            // The first reads wait long, so the read-return FIFO fills
            return_at.push_back(burst ? cycle + 40 : cycle + ((o.op < 60) ? 400 : 12 + $urandom % 30));
          end
        end
      end
      if (mc_wr_valid === 1'b1 && mc_wr_ready) begin
        if (wr_half == 0) begin
          if (write_order.size() == 0) fail("write beat with no write");
          else wr_op = write_order.pop_front();
        end
        if (mc_wr_data !== write_beat(wr_op.op, wr_half[0])) fail($sformatf("write %0d beat %0d wrong", wr_op.op, wr_half));
        wr_half = 1 - wr_half;
        writes_seen++;
      end
      if (done_mc_valid === 1'b1) begin
        op_t o;
        o = done_order.pop_front();
        if (done_mc_buf !== o.buf_id) fail($sformatf("done for buffer %0d, expected %0d", done_mc_buf, o.buf_id));
      end
    end
  end

  // Read beats go out in command order, each held until ready
  int   beat = 0;
  logic mc_rd_ready_at_edge = 1'b0;
  int   burst_stalls = 0;
  int   burst_beats = 0;

  always @(posedge clk) begin
    mc_rd_ready_at_edge <= mc_rd_ready;
    if (burst && mc_rd_valid) begin
      if (mc_rd_ready) burst_beats++;
      else burst_stalls++;
    end
  end

  always @(negedge clk) begin
    mc_cmd_ready = ($urandom % 4) != 0;
    mc_wr_ready  = ($urandom % 3) != 0;
    if (mc_rd_valid && mc_rd_ready_at_edge) begin
      beat = 1 - beat;
      if (beat == 0) begin
        void'(returns.pop_front());
        void'(return_at.pop_front());
      end
    end
    mc_rd_valid = 1'b0;
    if (returns.size() > 0 && return_at[0] <= cycle && (burst || ($urandom % 5) != 0)) begin
      mc_rd_valid = 1'b1;
      mc_rd_data  = memory_beat(returns[0].line, beat[0]);
    end
  end

  // -------------------------------------------------------------------------
  // Parked replies and the mesh side
  // -------------------------------------------------------------------------

  int   halves [64];

  always @(posedge clk) begin
    if (!rst && mcw_valid && mcw_ready) begin
      halves[mcw_buf]++;
      if (mcw_half == 1'b1 && read_order.size() > 0) begin
        op_t o;
        o = read_order.pop_front();
        if (o.buf_id !== mcw_buf) fail($sformatf("read %0d beats went to buffer %0d", o.op, mcw_buf));
        if (!o.reply) line_reads.push_back(o);
      end
    end
    if (!rst && park_valid === 1'b1 && park_ready) begin
      op_t o;
      if (park_order.size() == 0) begin
        fail("parked reply that was never pushed");
      end else begin
        o = park_order.pop_front();
        if (park_hdr !== {SOURCE, o.hdr[117:40], 40'd0}) fail($sformatf("parked header of read %0d wrong", o.op));
        if (park_buf !== o.buf_id) fail($sformatf("parked buffer of read %0d wrong", o.op));
        if (halves[o.buf_id] != 2) fail($sformatf("reply of read %0d released with %0d beats written", o.op, halves[o.buf_id]));
        line_reads.push_back(o);
      end
      parks++;
    end else if (!rst && park_valid !== 1'b0 && park_valid !== 1'b1) begin
      fail("unknown park_valid");
    end
  end

  always @(negedge clk) begin
    park_ready = ($urandom % 3) != 0;
  end

  // Mesh transmit reads each released line and checks the memory data
  initial begin
    forever begin
      step();
      if (line_reads.size() > 0) begin
        op_t o;
        o = line_reads.pop_front();
        for (int h = 0; h < 2; h++) begin
          txr_valid = 1'b1;
          txr_buf   = o.buf_id;
          txr_half  = h[0];
          #0.1;
          while (!txr_ready) begin
            step();
            #0.1;
          end
          step();
          txr_valid = 1'b0;
          if (txr_data !== memory_beat(o.line, h[0])) fail($sformatf("read %0d half %0d wrong in its buffer", o.op, h));
        end
        halves[o.buf_id] = 0;
        if (o.reply) begin
          done_tx_valid = 1'b1;
          done_tx_buf   = o.buf_id;
        end else begin
          rel_valid = 1'b1;
          rel_buf   = o.buf_id;
        end
        step();
        done_tx_valid = 1'b0;
        rel_valid     = 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    step(5);
    rst = 1'b0;
    step(40);
    if (mc_rd_ready !== 1'b0) fail("mc_rd_ready high during the walk");
    core_ready = 1'b1;

    fork
      begin
        wait (issued == OPS && cmd_order.size() == 0 && write_order.size() == 0 && park_order.size() == 0 &&
              read_order.size() == 0 && line_reads.size() == 0 && done_order.size() == 0 && wr_half == 0);
        step(50);
      end
      begin
        step(40000);
        fail("operations did not drain");
      end
    join_any

    // Back-to-back read beats with the write port free are taken every cycle
    burst = 1'b1;
    for (int n = 0; n < 12; n++) begin
      op_t o;
      o.op     = OPS + n;
      o.write  = 1'b0;
      o.reply  = 1'b1;
      o.line   = 26'($urandom);
      o.hdr    = {SOURCE, $urandom, $urandom, $urandom, 22'($urandom)};
      o.hdr[39:0] = '0;
      while (buffers.size() == 0) step();
      o.buf_id = 6'(buffers.pop_front());
      push_valid  = 1'b1;
      push_write  = 1'b0;
      push_line   = o.line;
      push_buf    = o.buf_id;
      push_reply  = 1'b1;
      push_hdr    = o.hdr;
      claim_valid = 1'b1;
      claim_buf   = o.buf_id;
      cmd_order.push_back(o);
      read_order.push_back(o);
      park_order.push_back(o);
      step();
      push_valid  = 1'b0;
      claim_valid = 1'b0;
      rel_valid   = 1'b1;
      rel_buf     = o.buf_id;
      step();
      rel_valid   = 1'b0;
    end
    wait (park_order.size() == 0 && line_reads.size() == 0);
    step(20);
    burst = 1'b0;
    if (burst_beats != 24 || burst_stalls != 0) fail($sformatf("burst of 24 beats took %0d with %0d stalls", burst_beats, burst_stalls));

    $display("operations %0d, parked %0d, write beats %0d, cycles waiting for room %0d, read FIFO peak %0d",
             issued, parks, writes_seen, wait_for_room, rrf_peak);
    if (rrf_peak != 48) fail("the read-return FIFO never filled");
    if (quiet_reads.size() == 0) fail("no read without a reply");
    if (errors == 0) begin
      $display("PASS periph_mc_if_tb");
    end else begin
      $display("FAIL periph_mc_if_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
