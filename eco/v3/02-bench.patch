--- a/tb/gaida_dnc_tb.sv
+++ b/tb/gaida_dnc_tb.sv
@@ -309,6 +309,8 @@
   int       tx_dat_granted;
   int       tx_owed [2];
   int       tx_dat_owed;
+  int       tx_hdr_start [2];
+  int       tx_dat_start;
   logic [5:0] hold;
   arrival_t arrive_q0 [$];
   arrival_t arrive_q1 [$];
@@ -556,9 +558,9 @@
     tx_granted[0] = 0;
     tx_granted[1] = 0;
     tx_dat_granted = 0;
-    tx_owed[0] = TX_HDR_CREDITS;
-    tx_owed[1] = TX_HDR_CREDITS;
-    tx_dat_owed = TX_DAT_CREDITS;
+    tx_owed[0] = tx_hdr_start[0];
+    tx_owed[1] = tx_hdr_start[1];
+    tx_dat_owed = tx_dat_start;
     arrive_q0.delete();
     arrive_q1.delete();
     flit_owner_q.delete();
@@ -2397,6 +2399,8 @@
     test_buffer_timing();
     run_script($sformatf("%s/model_b%0d.hex", `CASE_DIR, dir_banks));
     test_err_log();
+    test_refused_read_reset();
+    test_tx_credits();
   endtask
 
   // -------------------------------------------------------------------------
@@ -3283,6 +3287,378 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // Transmit credits above the minimum
+  // -------------------------------------------------------------------------
+
+  // The mesh stop may give up to 255 credits on a wire. Each step offers
+  // CREDIT_EXTRA more headers or flits than the node holds credits for.
+  localparam int CREDIT_RESET   = 16;
+  localparam int CREDIT_EXTRA   = 14;
+  localparam int CREDIT_QUIET   = 400;
+  localparam int CREDIT_TIMEOUT = 20000;
+  localparam int CREDIT_GUARD   = 15;
+
+  function automatic string wire_name(int credit_wire);
+    case (credit_wire)
+      H_TX0:   return "class 0";
+      H_TX1:   return "class 1";
+      default: return "data";
+    endcase
+  endfunction
+
+  function automatic string wire_units(int credit_wire);
+    return credit_wire == H_TXDAT ? "data flits"
+                                  : $sformatf("%s headers", wire_name(credit_wire));
+  endfunction
+
+  function automatic longint wire_sent(int credit_wire);
+    return credit_wire == H_TXDAT ? tx_flits : tx_headers[credit_wire];
+  endfunction
+
+  // Ports 0 to 2 of every stop in turn
+  function automatic logic [6:0] traffic_core(int index);
+    return 7'({5'((index / 3) % 32), 2'(index % 3)});
+  endfunction
+
+  task automatic reset_with_credits(int class0, int class1, int data);
+    hold = '0;
+    traffic_on = 1'b0;
+    node_id_known = 1'b0;
+    tx_hdr_start[0] = class0;
+    tx_hdr_start[1] = class1;
+    tx_dat_start = data;
+    @(negedge clk);
+    rst_request = CREDIT_RESET;
+    wait (rst_request == 0);
+    wait (!chan_reset);
+    tx_hdr_start[0] = TX_HDR_CREDITS;
+    tx_hdr_start[1] = TX_HDR_CREDITS;
+    tx_dat_start = TX_DAT_CREDITS;
+    wait_core_ready();
+    set_node_id(NODE_HOME);
+    while (tx_owed[0] > 0 || tx_owed[1] > 0 || tx_dat_owed > 0)
+      @(negedge clk);
+  endtask
+
+  task automatic wait_transactions(longint target, output logic finished);
+    longint start = cycle;
+    finished = 1'b1;
+    while (done_count < target || !channel_idle() || hop_q.size() > 0
+           || retry_q.size() > 0) begin
+      @(negedge clk);
+      if (cycle - start > CREDIT_TIMEOUT) begin
+        finished = 1'b0;
+        break;
+      end
+    end
+  endtask
+
+  task automatic wait_wire_still(int credit_wire);
+    longint start = cycle;
+    longint moved = cycle;
+    longint seen = wire_sent(credit_wire);
+    while (cycle - moved < CREDIT_QUIET && cycle - start < CREDIT_TIMEOUT)
+    begin
+      @(negedge clk);
+      if (wire_sent(credit_wire) != seen) begin
+        seen = wire_sent(credit_wire);
+        moved = cycle;
+      end
+    end
+  endtask
+
+  // Returns on the wire are withheld while the traffic waits for them, so
+  // exactly the credits given must leave on it. Class 0 carries only
+  // forwards, so its lines are first owned by one set of cores and then
+  // asked for by another.
+  task automatic credit_step(int credit_wire, int credits, int tag,
+                             output string problem);
+    logic [25:0] lines [$];
+    longint      sent_mark [3];
+    longint      done_mark;
+    longint      retry_mark;
+    longint      error_mark;
+    longint      sent;
+    logic        finished;
+    int          count;
+    int          requester;
+    int          expected [3];
+
+    problem = "";
+    count = credits + CREDIT_EXTRA;
+    if (credit_wire == H_TXDAT)
+      count = (count + 1) / 2;
+    for (int i = 0; i < count; i++)
+      lines.push_back(line_at(i % 8, 16 + i / 8, tag));
+
+    // Owners first, then requesters sixteen stops away
+    requester = 0;
+    if (credit_wire == H_TX0) begin
+      done_mark = done_count;
+      foreach (lines[i])
+        void'(issue(traffic_core(i), TK_GETM, lines[i]));
+      wait_transactions(done_mark + count, finished);
+      if (!finished) begin
+        problem = $sformatf("%0d of %0d GETM before the forwards completed",
+                            done_count - done_mark, count);
+        return;
+      end
+      requester = 48;
+    end
+
+    // Traffic with the returns withheld
+    for (int k = 0; k < 3; k++)
+      sent_mark[k] = wire_sent(k);
+    done_mark = done_count;
+    retry_mark = retry_count;
+    error_mark = error_count;
+    @(negedge clk);
+    hold[credit_wire] = 1'b1;
+    foreach (lines[i])
+      if (!issue(traffic_core(requester + i), i % 2 == 0 ? TK_GETS : TK_GETM,
+                 lines[i])) begin
+        problem = $sformatf("core %0d has no free transaction",
+                            traffic_core(requester + i));
+        return;
+      end
+    wait_wire_still(credit_wire);
+    sent = wire_sent(credit_wire) - sent_mark[credit_wire];
+    if (sent != longint'(credits)) begin
+      problem = $sformatf("%0d %s left on %0d credits with the returns withheld, not %0d",
+                          sent, wire_units(credit_wire), credits, credits);
+      return;
+    end
+    note($sformatf("%s: exactly %0d %s left with the returns withheld, and %0d of %0d transactions waited",
+                   phase, sent, wire_units(credit_wire),
+                   count - (done_count - done_mark), count));
+
+    // Returns flow again
+    hold[credit_wire] = 1'b0;
+    wait_transactions(done_mark + count, finished);
+    if (!finished) begin
+      problem = $sformatf("%0d of %0d transactions completed after the returns came back",
+                          done_count - done_mark, count);
+      return;
+    end
+    expected[H_TX0] = credit_wire == H_TX0 ? count : 0;
+    expected[H_TX1] = count;
+    expected[H_TXDAT] = 2 * count;
+    checks += 4;
+    for (int k = 0; k < 3; k++)
+      if (wire_sent(k) - sent_mark[k] != longint'(expected[k])) begin
+        problem = $sformatf("%0d %s for %0d transactions, not %0d",
+                            wire_sent(k) - sent_mark[k], wire_units(k),
+                            count, expected[k]);
+        return;
+      end
+    if (retry_count != retry_mark || error_count != error_mark) begin
+      problem = $sformatf("%0d RETRY and %0d ERROR answers to lines not held",
+                          retry_count - retry_mark, error_count - error_mark);
+      return;
+    end
+    for (int i = 0; i < 4; i++)
+      audit_line(lines[i]);
+    if (credit_wire == H_TX0)
+      check_memory();
+  endtask
+
+  task automatic test_credit_wire(int credit_wire, int credits, int tag);
+    string problem;
+    string title;
+    int    errors_before;
+    int    given [3];
+
+    title = $sformatf("transmit credits %s at %0d", wire_name(credit_wire),
+                      credits);
+    phase = title;
+    errors_before = errors;
+    given[H_TX0] = TX_HDR_CREDITS;
+    given[H_TX1] = TX_HDR_CREDITS;
+    given[H_TXDAT] = TX_DAT_CREDITS;
+    given[credit_wire] = credits;
+    reset_with_credits(given[H_TX0], given[H_TX1], given[H_TXDAT]);
+    credit_step(credit_wire, credits, tag, problem);
+    checks++;
+    if (problem != "")
+      fail(problem);
+    hold = '0;
+    case_verdict(title, errors_before);
+  endtask
+
+  // Fifteen on every wire, one wire withheld at a time. Release 2.1 counts
+  // up to fifteen, so this case passes there and shows that the steps of
+  // the others work.
+  task automatic test_credit_guard();
+    string problem;
+    string title;
+    int    errors_before;
+    int    order [3];
+
+    title = $sformatf("transmit credits at %0d", CREDIT_GUARD);
+    phase = title;
+    errors_before = errors;
+    order = '{H_TX1, H_TXDAT, H_TX0};
+    reset_with_credits(CREDIT_GUARD, CREDIT_GUARD, CREDIT_GUARD);
+    foreach (order[i]) begin
+      credit_step(order[i], CREDIT_GUARD, 80 + i, problem);
+      checks++;
+      if (problem != "") begin
+        fail($sformatf("%s: %s", wire_name(order[i]), problem));
+        break;
+      end
+    end
+    hold = '0;
+    case_verdict(title, errors_before);
+  endtask
+
+  task automatic test_tx_credits();
+    traffic_defaults();
+    test_credit_guard();
+    test_credit_wire(H_TX0, 16, 90);
+    test_credit_wire(H_TX1, 16, 91);
+    test_credit_wire(H_TXDAT, 16, 92);
+    test_credit_wire(H_TX0, 255, 93);
+    test_credit_wire(H_TX1, 255, 94);
+    test_credit_wire(H_TXDAT, 255, 95);
+
+    // Back to the minimum credits
+    phase = "after transmit credits";
+    reset_with_credits(TX_HDR_CREDITS, TX_HDR_CREDITS, TX_DAT_CREDITS);
+  endtask
+
+  // -------------------------------------------------------------------------
+  // Core reset during a refused transfer
+  // -------------------------------------------------------------------------
+
+  // Start s drops rst_n on clk edge s + 1 after the hclk edge that takes
+  // the address. The read is still open for about the first half of the
+  // starts, and some of those meet its refusal on the way back to hclk.
+  localparam logic [31:0] A_UNMAPPED   = 32'h0006_0000;
+  localparam int          REFUSE_LAST  = 47;
+  localparam int          REFUSE_PULSE = 14;
+  localparam int          REFUSE_IDLE  = 8;
+
+  task automatic test_refused_read_reset();
+    string       title;
+    string       failed_starts;
+    logic [31:0] rdata;
+    logic [31:0] value;
+    logic        refused;
+    logic        err;
+    int          errors_before;
+    int          problems;
+    int          overlapped;
+
+    title = "core reset during a refused read";
+    phase = title;
+    errors_before = errors;
+    traffic_on = 1'b0;
+    node_id_known = 1'b0;
+    failed_starts = "";
+    problems = 0;
+    overlapped = 0;
+    for (int start = 0; start <= REFUSE_LAST; start++) begin
+      longint taken;
+      longint ended;
+      logic   pulsed;
+      logic   first_seen;
+      logic   broken;
+      int     stray;
+      string  problem;
+
+      pulsed = 1'b0;
+      first_seen = 1'b0;
+      broken = 1'b0;
+      stray = 0;
+      fork
+        // The read, then the idle bus until the reset is over
+        begin
+          ahb_access(1'b0, A_UNMAPPED, '0, 3'd2, rdata, refused);
+          ended = cycle;
+          while (!pulsed || rst_request != 0 || chan_reset) begin
+            @(negedge hclk);
+            if (ahb_hresp || !ahb_hreadyout)
+              stray++;
+          end
+          repeat (REFUSE_IDLE) begin
+            @(negedge hclk);
+            if (ahb_hresp || !ahb_hreadyout)
+              stray++;
+          end
+        end
+
+        // The rst_n pulse
+        begin
+          wait (ahb_in_data);
+          taken = cycle;
+          while (cycle < taken + start)
+            @(negedge clk);
+          rst_request = REFUSE_PULSE;
+          pulsed = 1'b1;
+        end
+
+        // Response shape, one sample a data-phase cycle
+        begin
+          logic ready;
+          logic resp;
+          wait (ahb_in_data);
+          do begin
+            @(negedge hclk);
+            ready = ahb_hreadyout;
+            resp = ahb_hresp;
+            if (resp && !ready) begin
+              if (first_seen)
+                broken = 1'b1;
+              first_seen = 1'b1;
+            end else if (resp != first_seen) begin
+              broken = 1'b1;
+            end
+          end while (!ready);
+        end
+      join
+      if (rst_fall_cycle > taken && rst_fall_cycle < ended)
+        overlapped++;
+
+      // The core comes back, and answers a known register
+      wait_core_ready();
+      ahb_access(1'b0, A_JUMP + 4 * T_GETS, '0, 3'd2, value, err);
+      checks += 3;
+      problem = "";
+      if (!refused && !broken)
+        problem = $sformatf("the read ended OKAY with ahb_hrdata 0x%08h",
+                            rdata);
+      else if (broken)
+        problem = "the read did not end with the two-cycle ERROR response";
+      else if (stray > 0)
+        problem = $sformatf("ahb_hresp high or ahb_hreadyout low in %0d idle hclk cycles after the read",
+                            stray);
+      else if (err)
+        problem = "the jump-table read after the core came back ended with ERROR";
+      else if (value != jump_image[T_GETS])
+        problem = $sformatf("the jump-table read after the core came back returned 0x%08h, not 0x%08h",
+                            value, jump_image[T_GETS]);
+      if (problem != "") begin
+        if (problems == 0)
+          fail($sformatf("start %0d: %s", start, problem));
+        problems++;
+        failed_starts = $sformatf("%s %0d", failed_starts, start);
+      end
+    end
+    checks++;
+    if (problems > 1)
+      fail($sformatf("%0d of %0d starts failed:%s", problems, REFUSE_LAST + 1,
+                     failed_starts));
+    if (overlapped == 0)
+      fail("rst_n never fell while the read was open; the sweep proves nothing");
+    else
+      note($sformatf("%s: rst_n fell while the read was open at %0d of %0d starts",
+                     title, overlapped, REFUSE_LAST + 1));
+    set_node_id(NODE_HOME);
+    case_verdict(title, errors_before);
+    phase = "after refused read";
+  endtask
+
+  // -------------------------------------------------------------------------
   // Collisions: hot lines, full sets, one bank, three banks
   // -------------------------------------------------------------------------
 
@@ -3948,6 +4324,9 @@
     end
     tx_headers[0] = 0;
     tx_headers[1] = 0;
+    tx_hdr_start[0] = TX_HDR_CREDITS;
+    tx_hdr_start[1] = TX_HDR_CREDITS;
+    tx_dat_start = TX_DAT_CREDITS;
     reset_channel_models();
     for (int c = 0; c < CORES; c++) begin
       core_next_issue[c] = 0;
