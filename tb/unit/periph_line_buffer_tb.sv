// ---------------------------------------------------------------------------
// periph_line_buffer_tb.sv  Line buffer allocation, claims and ports
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module periph_line_buffer_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  logic         alloc_rx_valid = 1'b0;
  logic         alloc_rx_ok;
  logic [5:0]   alloc_rx_buf;
  logic         alloc_req_valid = 1'b0;
  logic         alloc_req_ok;
  logic [5:0]   alloc_req_buf;
  logic         rel_ctx_valid = 1'b0;
  logic [5:0]   rel_ctx_buf = '0;
  logic         rel_drop_valid = 1'b0;
  logic [5:0]   rel_drop_buf = '0;
  logic         claim_msg_valid = 1'b0;
  logic [5:0]   claim_msg_buf = '0;
  logic         claim_mem_valid = 1'b0;
  logic [5:0]   claim_mem_buf = '0;
  logic         done_tx_valid = 1'b0;
  logic [5:0]   done_tx_buf = '0;
  logic         done_mc_valid = 1'b0;
  logic [5:0]   done_mc_buf = '0;
  logic         rxw_valid = 1'b0;
  logic [5:0]   rxw_buf = '0;
  logic         rxw_half = 1'b0;
  logic [255:0] rxw_data = '0;
  logic         rxw_ready;
  logic         mcw_valid = 1'b0;
  logic [5:0]   mcw_buf = '0;
  logic         mcw_half = 1'b0;
  logic [255:0] mcw_data = '0;
  logic         mcw_ready;
  logic         txr_valid = 1'b0;
  logic [5:0]   txr_buf = '0;
  logic         txr_half = 1'b0;
  logic         txr_ready;
  logic [255:0] txr_data;
  logic         mcr_valid = 1'b0;
  logic [5:0]   mcr_buf = '0;
  logic         mcr_half = 1'b0;
  logic         mcr_ready;
  logic [255:0] mcr_data;

  always #0.4165 clk = ~clk;

  line_buffer dut (
    .clk             (clk),
    .rst             (rst),
    .alloc_rx_valid  (alloc_rx_valid),
    .alloc_rx_ok     (alloc_rx_ok),
    .alloc_rx_buf    (alloc_rx_buf),
    .alloc_req_valid (alloc_req_valid),
    .alloc_req_ok    (alloc_req_ok),
    .alloc_req_buf   (alloc_req_buf),
    .rel_ctx_valid   (rel_ctx_valid),
    .rel_ctx_buf     (rel_ctx_buf),
    .rel_drop_valid  (rel_drop_valid),
    .rel_drop_buf    (rel_drop_buf),
    .claim_msg_valid (claim_msg_valid),
    .claim_msg_buf   (claim_msg_buf),
    .claim_mem_valid (claim_mem_valid),
    .claim_mem_buf   (claim_mem_buf),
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

  // -------------------------------------------------------------------------
  // Reference state
  // -------------------------------------------------------------------------

  // The unit registers every release, claim and completion once, so the
  // reference applies them one cycle late and then matches it exactly.

  int          errors = 0;
  bit          owned   [64];
  int          readers [64];
  logic [255:0] mem    [64][2];
  int          rx_allocs = 0;
  int          req_allocs = 0;
  int          req_refused_low = 0;

  bit          ev_rel_ctx, ev_rel_drop, ev_claim_msg, ev_claim_mem, ev_done_tx, ev_done_mc;
  int          ev_rel_ctx_buf, ev_rel_drop_buf, ev_claim_msg_buf, ev_claim_mem_buf, ev_done_tx_buf, ev_done_mc_buf;

  function automatic int free_count();
    int count = 0;
    for (int i = 0; i < 64; i++) begin
      if (!owned[i] && readers[i] == 0) count++;
    end
    return count;
  endfunction

  function automatic bit is_free(int i);
    return !owned[i] && readers[i] == 0;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // A bench that hangs fails
  initial begin
    #200_000;
    $display("FAIL periph_line_buffer_tb: time-out");
    $fatal(1);
  end

  always @(posedge clk) begin
    if (!rst) begin
      // Allocation checks against the state of this cycle
      if (alloc_rx_valid && alloc_rx_ok) begin
        if (!is_free(alloc_rx_buf)) fail($sformatf("rx allocation of busy buffer %0d", alloc_rx_buf));
        rx_allocs++;
      end
      if (alloc_req_valid && alloc_req_ok) begin
        if (!is_free(alloc_req_buf)) fail($sformatf("req allocation of busy buffer %0d", alloc_req_buf));
        if (free_count() <= 8) fail($sformatf("req allocation with %0d free", free_count()));
        req_allocs++;
      end
      if (alloc_rx_valid && alloc_rx_ok && alloc_req_valid && alloc_req_ok && alloc_rx_buf == alloc_req_buf) begin
        fail("both allocations got one buffer");
      end
      if (alloc_req_valid && !alloc_req_ok && free_count() <= 8) req_refused_low++;

      // Delayed events
      if (ev_rel_ctx)   owned[ev_rel_ctx_buf] = 1'b0;
      if (ev_rel_drop)  owned[ev_rel_drop_buf] = 1'b0;
      if (ev_claim_msg) readers[ev_claim_msg_buf]++;
      if (ev_claim_mem) readers[ev_claim_mem_buf]++;
      if (ev_done_tx)   readers[ev_done_tx_buf]--;
      if (ev_done_mc)   readers[ev_done_mc_buf]--;
      if (alloc_rx_valid && alloc_rx_ok)   owned[alloc_rx_buf] = 1'b1;
      if (alloc_req_valid && alloc_req_ok) owned[alloc_req_buf] = 1'b1;
    end
    ev_rel_ctx       = rel_ctx_valid;
    ev_rel_ctx_buf   = rel_ctx_buf;
    ev_rel_drop      = rel_drop_valid;
    ev_rel_drop_buf  = rel_drop_buf;
    ev_claim_msg     = claim_msg_valid;
    ev_claim_msg_buf = claim_msg_buf;
    ev_claim_mem     = claim_mem_valid;
    ev_claim_mem_buf = claim_mem_buf;
    ev_done_tx       = done_tx_valid;
    ev_done_tx_buf   = done_tx_buf;
    ev_done_mc       = done_mc_valid;
    ev_done_mc_buf   = done_mc_buf;
  end

  // -------------------------------------------------------------------------
  // Data port checks
  // -------------------------------------------------------------------------

  bit           tx_expect = 1'b0;
  bit           mc_expect = 1'b0;
  logic [255:0] tx_value;
  logic [255:0] mc_value;
  int           rx_wait = 0;
  int           tx_wait = 0;
  int           rx_worst = 0;
  int           tx_worst = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (tx_expect && txr_data !== tx_value) fail($sformatf("tx read data %h, expected %h", txr_data[63:0], tx_value[63:0]));
      if (mc_expect && mcr_data !== mc_value) fail($sformatf("mc read data %h, expected %h", mcr_data[63:0], mc_value[63:0]));
      tx_expect = txr_valid && txr_ready;
      mc_expect = mcr_valid && mcr_ready;
      if (tx_expect) tx_value = mem[txr_buf][txr_half];
      if (mc_expect) mc_value = mem[mcr_buf][mcr_half];
      if (rxw_valid && rxw_ready) mem[rxw_buf][rxw_half] = rxw_data;
      if (mcw_valid && mcw_ready) mem[mcw_buf][mcw_half] = mcw_data;
      if (rxw_valid && rxw_ready && mcw_valid && mcw_ready && rxw_half == mcw_half) fail("two writes to one half");
      if (txr_valid && txr_ready && mcr_valid && mcr_ready && txr_half == mcr_half) fail("two reads of one half");

      // Starvation bound of the mesh ports
      rx_wait = (rxw_valid && !rxw_ready) ? rx_wait + 1 : 0;
      tx_wait = (txr_valid && !txr_ready) ? tx_wait + 1 : 0;
      if (rx_wait > rx_worst) rx_worst = rx_wait;
      if (tx_wait > tx_worst) tx_worst = tx_wait;
      if (rx_wait > 3) fail("mesh write waited more than 3 cycles");
      if (tx_wait > 3) fail("mesh read waited more than 3 cycles");
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  task automatic step(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  function automatic logic [255:0] pattern(int b, int h, int round);
    return {8{b[7:0], h[7:0], round[15:0]}};
  endfunction

  int got_rx [$];
  int got_req [$];

  // Takes buffers through both ports, with dispatch asking every cycle
  task automatic allocate(int rx_count, int req_count);
    int rx_left = rx_count;
    int req_left = req_count;
    int guard = 0;
    while ((rx_left > 0 || req_left > 0) && guard < 400) begin
      alloc_rx_valid  = rx_left > 0;
      alloc_req_valid = req_left > 0;
      #0.1;
      if (alloc_rx_valid && alloc_rx_ok) begin
        got_rx.push_back(alloc_rx_buf);
        rx_left--;
      end
      if (alloc_req_valid && alloc_req_ok) begin
        got_req.push_back(alloc_req_buf);
        req_left--;
      end
      step();
      guard++;
    end
    alloc_rx_valid  = 1'b0;
    alloc_req_valid = 1'b0;
  endtask

  task automatic release_ctx(int b);
    rel_ctx_valid = 1'b1;
    rel_ctx_buf   = 6'(b);
    step();
    rel_ctx_valid = 1'b0;
  endtask

  int held;
  int round;

  initial begin
    step(4);
    rst = 1'b0;
    step(6);

    // Both ports in one cycle
    if (!alloc_rx_ok || !alloc_req_ok) fail("no allocation offered after reset");
    allocate(1, 1);
    if (got_rx.size() != 1 || got_req.size() != 1) fail("simultaneous allocation failed");

    // Dispatch alone until the reserve stops it
    alloc_req_valid = 1'b1;
    repeat (80) begin
      #0.1;
      if (alloc_req_ok) got_req.push_back(alloc_req_buf);
      step();
    end
    alloc_req_valid = 1'b0;
    if (got_req.size() != 64 - 9) fail($sformatf("dispatch took %0d buffers, expected 55", got_req.size()));

    // Mesh receive takes the reserve down to nothing
    allocate(8, 0);
    if (got_rx.size() != 9) fail($sformatf("mesh receive holds %0d buffers", got_rx.size()));
    step(3);
    if (alloc_rx_ok) fail("allocation offered with no free buffer");

    // A claimed buffer outlives its owner until its last reader is done
    claim_msg_valid = 1'b1;
    claim_msg_buf   = 6'(got_rx[0]);
    claim_mem_valid = 1'b1;
    claim_mem_buf   = 6'(got_rx[0]);
    step();
    claim_msg_valid = 1'b0;
    claim_mem_valid = 1'b0;
    release_ctx(got_rx[0]);
    step(4);
    if (alloc_rx_ok) fail("buffer freed while it has readers");
    done_tx_valid = 1'b1;
    done_tx_buf   = 6'(got_rx[0]);
    step();
    done_tx_valid = 1'b0;
    step(4);
    if (alloc_rx_ok) fail("buffer freed with one reader left");
    done_mc_valid = 1'b1;
    done_mc_buf   = 6'(got_rx[0]);
    step();
    done_mc_valid = 1'b0;
    step(4);
    if (!alloc_rx_ok || alloc_rx_buf != got_rx[0]) fail("buffer not offered after its last reader");
    if (alloc_req_ok) fail("dispatch offered a buffer with one free");

    // Drops bring back the reserve, and one more frees dispatch
    got_rx.delete(0);
    for (int i = 0; i < 7; i++) begin
      rel_drop_valid = 1'b1;
      rel_drop_buf   = 6'(got_rx[i]);
      step();
    end
    rel_drop_valid = 1'b0;
    step(4);
    if (alloc_req_ok) fail("dispatch offered a buffer with eight free");
    release_ctx(got_rx[7]);
    step(5);
    if (!alloc_req_ok) fail("dispatch refused with nine free");
    got_rx.delete();

    // Ports: the 32 buffers in got_rx are owned from here on
    foreach (got_req[i]) begin
      rel_ctx_valid = 1'b1;
      rel_ctx_buf   = 6'(got_req[i]);
      step();
    end
    rel_ctx_valid = 1'b0;
    step(5);
    got_req.delete();
    allocate(32, 0);
    held = 0;
    foreach (got_rx[i]) if (got_rx[i] < 33) held++;
    if (held != 32) fail("mesh receive not given the lowest free buffers");

    // Fill every half once, the mesh port racing the controller
    for (int b = 0; b < 32; b += 2) begin
      for (int h = 0; h < 2; h++) begin
        rxw_valid = 1'b1;
        rxw_buf   = 6'(got_rx[b]);
        rxw_half  = h[0];
        rxw_data  = pattern(got_rx[b], h, 0);
        mcw_valid = 1'b1;
        mcw_buf   = 6'(got_rx[b + 1]);
        mcw_half  = h[0];
        mcw_data  = pattern(got_rx[b + 1], h, 0);
        while (rxw_valid || mcw_valid) begin
          #0.1;
          if (rxw_valid && rxw_ready) begin
            step();
            rxw_valid = 1'b0;
          end else if (mcw_valid && mcw_ready) begin
            step();
            mcw_valid = 1'b0;
          end else begin
            step();
          end
        end
      end
    end

    // Random traffic: writes to one half of the owned buffers, reads of the other
    for (round = 1; round < 400; round++) begin
      rxw_valid = ($urandom % 3) != 0;
      rxw_buf   = 6'(got_rx[16 + $urandom % 16]);
      rxw_half  = $urandom % 2;
      rxw_data  = pattern(rxw_buf, rxw_half, round);
      mcw_valid = ($urandom % 4) != 0;
      mcw_buf   = 6'(got_rx[16 + $urandom % 16]);
      mcw_half  = $urandom % 2;
      mcw_data  = pattern(mcw_buf, mcw_half, round + 1000);
      txr_valid = ($urandom % 3) != 0;
      txr_buf   = 6'(got_rx[$urandom % 16]);
      txr_half  = $urandom % 2;
      mcr_valid = ($urandom % 4) != 0;
      mcr_buf   = 6'(got_rx[$urandom % 16]);
      mcr_half  = $urandom % 2;
      // Hold each request until it is served
      forever begin
        #0.1;
        if (rxw_valid && rxw_ready) begin
          step();
          rxw_valid = 1'b0;
        end else if (txr_valid && txr_ready) begin
          step();
          txr_valid = 1'b0;
        end else begin
          step();
        end
        if (mcw_valid && $urandom % 2) mcw_valid = 1'b0;
        if (mcr_valid && $urandom % 2) mcr_valid = 1'b0;
        if (!rxw_valid && !txr_valid) break;
      end
      mcw_valid = 1'b0;
      mcr_valid = 1'b0;
    end

    // The controller on both halves every cycle cannot starve the mesh
    mcw_valid = 1'b1;
    mcr_valid = 1'b1;
    mcw_buf   = 6'(got_rx[20]);
    mcr_buf   = 6'(got_rx[3]);
    for (round = 0; round < 40; round++) begin
      mcw_half  = round[0];
      mcr_half  = round[0];
      mcw_data  = pattern(got_rx[20], round % 2, round + 5000);
      rxw_valid = 1'b1;
      rxw_buf   = 6'(got_rx[21]);
      rxw_half  = round[0];
      rxw_data  = pattern(got_rx[21], round % 2, round + 6000);
      txr_valid = 1'b1;
      txr_buf   = 6'(got_rx[4]);
      txr_half  = round[0];
      step();
    end
    mcw_valid = 1'b0;
    mcr_valid = 1'b0;
    rxw_valid = 1'b0;
    txr_valid = 1'b0;
    step(4);

    $display("rx allocations %0d, req allocations %0d, mesh waits at most %0d and %0d cycles",
             rx_allocs, req_allocs, rx_worst, tx_worst);
    if (rx_worst != 3 || tx_worst != 3) fail("starvation bound not reached by the test");
    if (errors == 0) begin
      $display("PASS periph_line_buffer_tb");
    end else begin
      $display("FAIL periph_line_buffer_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
