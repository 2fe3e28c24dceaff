--- a/tb/gaida_dnc_tb.sv
+++ b/tb/gaida_dnc_tb.sv
@@ -2748,10 +2748,26 @@
   localparam int PAIR_FIRST  = 1;
   localparam int PAIR_LAST   = 9;
 
+  // The same for the dual read: the GETS's gap behind it in the three-bank
+  // sweep, and its release against a clearing write that is issued
+  // DUAL_CLEAR_WAIT hclk cycles later than in the clear sweep. Its reports
+  // meet the GETS's at gap 7 and the write at step 7.
+  localparam int TRIPLE_FIRST     = 3;
+  localparam int TRIPLE_LAST      = 11;
+  localparam int DUAL_CLEAR_WAIT  = 2;
+  localparam int DUAL_CLEAR_FIRST = 3;
+  localparam int DUAL_CLEAR_LAST  = 11;
+
   // The timed test handler's entry is copied to this opcode, so that the
   // read timing probe leaves its reads of poisoned sets alone
   localparam logic [7:0] T_READ = 8'h27;
 
+  // The dual test handler, loaded with the model script, reads the set of
+  // the header's line and the set of the line with DUAL_FLIP flipped, of
+  // another bank, in one bundle
+  localparam logic [7:0]  T_DUAL    = 8'h28;
+  localparam logic [25:0] DUAL_FLIP = 26'h3;
+
   localparam header_t NO_REQUESTER = ~(128'h3_FFFF << 48);
 
   // Written by the log probe where it is bound: the cycle of the last
@@ -2793,17 +2809,33 @@
     script_quiet(32, 20000, title);
   endtask
 
+  // Neither set of the dual read hits, so both results carry nothing in
+  // bits 57:32
+  task automatic dual_read(logic [25:0] line, longint at);
+    logic [6:0] core = core_of(4'd6, 4'd1, 2'd2);
+    log_txn++;
+    push_request(make_header(place_of(core), node_id, T_DUAL, log_txn, line,
+                             '0, '0, '0), '0, at);
+    for (int reply = 0; reply < 2; reply++)
+      expect_message(make_header(node_id, place_of(core), T_RETRY, log_txn,
+                                 '0, '0, '0, '0), '1, '0);
+  endtask
+
   task automatic test_err_log();
     logic [25:0] low;
     logic [25:0] high;
     logic [25:0] timed;
+    logic [25:0] dual;
+    logic [25:0] partner;
+    logic [25:0] both;
     logic [31:0] value;
+    logic [31:0] place;
     logic [6:0]  reader;
     string       title;
     int          errors_before;
     int          kept_from;
     int          met;
-    int          together;
+    int          turned;
     int          problems;
 
     scripted = 1'b1;
@@ -2811,10 +2843,24 @@
     low = line_at(2, 240, 70);
     high = line_at(5, 241, 71);
     timed = line_at(5, 242, 72);
+    dual = line_at(5, 243, 73);
+    partner = dual ^ DUAL_FLIP;
+    both = line_at(4, 244, 74);
     write_entry(low, 1, '0);
     write_entry(high, 1, '0);
+    write_entry(dual, 1, '0);
+    write_entry(partner, 0, '0);
+    write_entry(partner, 1, '0);
     poison_way(low, 0);
     poison_way(high, 0);
+    poison_way(dual, 0);
+
+    // The dual test handler must be loaded
+    ahb_read(A_JUMP + 4 * T_DUAL, value);
+    checks++;
+    if (value[11:9] != 3'b101)
+      fail($sformatf("jump-table entry 0x%08h of the dual test handler is not a valid one without prefetch",
+                     value));
 
     // A later error in a higher bank leaves the first in place
     title = "err_log first kept";
@@ -2856,6 +2902,27 @@
     ahb_expect(A_ERR_LOG, 32'h0, LOG_FLAGS);
     case_verdict(title, errors_before);
 
+    // One error with the log clear leaves more clear, also where the dual
+    // read's other set reads clean in the same cycle
+    title = "err_log one error";
+    phase = title;
+    errors_before = errors;
+    ahb_write(A_ERR_LOG, 32'h0);
+    log_error(low, title);
+    ahb_expect(A_ERR_LOG, LOG_VALID | log_place(low, 0), '1);
+    ahb_write(A_ERR_LOG, 32'h0);
+    dual_read(dual, cycle);
+    script_quiet(32, 20000, title);
+    ahb_expect(A_ERR_LOG, LOG_VALID | log_place(dual, 0), '1);
+    if (log_probe_bound) begin
+      checks++;
+      if (log_report_banks != 1)
+        fail($sformatf("%0d banks reported in the dual read's error cycle, not 1",
+                       log_report_banks));
+    end
+    case_verdict(title, errors_before);
+    poison_way(partner, 0);
+
     // Each step logs an error, then releases a GETS of the higher bank one
     // cycle later than the step before against a clearing write. Its
     // report ahead of the write is cleared with the first error, and in
@@ -2935,25 +3002,29 @@
     end
     case_verdict(title, errors_before);
 
-    // The read reports both ways of its set in bank 5, and the GETS's
-    // prefetch way 0 in bank 2. Two reports that leave more clear came in
-    // one cycle, and the higher bank's must be logged.
+    // The timed handler's read reports one way of bank 5 and the GETS's
+    // prefetch one way of bank 2, the GETS one cycle later at each gap.
+    // The log turns from bank 2 to bank 5 at the first gap whose reports
+    // come in one cycle, and more must be set there. Release 1.1 poisoned
+    // both ways of bank 5 and took more 0 as the sign of one cycle, which
+    // bank 5's own two ways set from release 2.1 on. Without the probe the
+    // turn stands for the cycle, so a sweep that steps over it passes.
     title = "err_log two banks";
     phase = title;
     errors_before = errors;
     reader = core_of(4'd6, 4'd1, 2'd2);
     poison_way(timed, 0);
-    poison_way(timed, 1);
     ahb_read(A_JUMP + 4 * T_TIMED, value);
     checks++;
     if (value[11:9] != 3'b101)
       fail($sformatf("jump-table entry 0x%08h of the timed test handler is not a valid one without prefetch",
                      value));
     ahb_write(A_JUMP + 4 * T_READ, value);
-    together = 0;
+    turned = -1;
     problems = 0;
     for (int gap = PAIR_FIRST; gap <= PAIR_LAST; gap++) begin
       logic  err;
+      logic  turn;
       string problem;
 
       ahb_access(1'b1, A_ERR_LOG, 32'h0, 3'd2, value, err);
@@ -2968,18 +3039,22 @@
       script_quiet(32, 20000, title);
       ahb_read(A_ERR_LOG, value);
       checks += 2;
+      place = value & LOG_PLACE;
+      turn = value[31] && place == log_place(timed, 0) && turned < 0;
       problem = "";
-      if (!value[31])
+      if (err)
+        problem = "the clearing write ended with ERROR";
+      else if (!value[31])
         problem = "the log is not valid after two errors";
-      else if (!value[30] && value[12:0] != log_place(timed, 1))
-        problem = $sformatf("one cycle's reports left bank %0d way 1 out",
-                            bank_of(timed));
-      else if (value[12:0] != log_place(timed, 1)
-               && value[12:0] != log_place(low, 0))
+      else if (place != log_place(timed, 0) && place != log_place(low, 0))
         problem = "the log holds neither error";
-      else if (err)
-        problem = "the clearing write ended with ERROR";
-      else if (log_probe_bound && (log_report_banks == 2) == value[30])
+      else if (place == log_place(low, 0) && turned >= 0)
+        problem = $sformatf("the log went back to bank %0d after it turned at gap %0d",
+                            bank_of(low), turned);
+      else if (!value[30])
+        problem = turn ? "the log turned with more clear, so one cycle's second report was lost"
+                       : "more is clear after two errors";
+      else if (log_probe_bound && (log_report_banks == 2) != turn)
         problem = $sformatf("%0d banks reported in the last error cycle",
                             log_report_banks);
       if (problem != "") begin
@@ -2988,25 +3063,221 @@
                          problem));
         problems++;
       end
-      if (!err && value[31:30] == 2'b10)
-        together++;
+      if (turn)
+        turned = gap;
     end
     checks++;
     if (problems > 1)
       fail($sformatf("%0d of %0d gaps failed", problems,
                      PAIR_LAST - PAIR_FIRST + 1));
-    if (together == 0)
-      fail("no gap brought both reports into one cycle; the sweep proves nothing");
+    if (turned < 0)
+      fail($sformatf("the log never turned from bank %0d to bank %0d; the sweep proves nothing",
+                     bank_of(low), bank_of(timed)));
+    else if (turned == PAIR_FIRST)
+      fail($sformatf("the log held bank %0d from the first gap; the sweep proves nothing",
+                     bank_of(timed)));
     else
-      note($sformatf("%s: both reports came in one cycle at %0d of %0d gaps",
-                     title, together, PAIR_LAST - PAIR_FIRST + 1));
+      note($sformatf("%s: the log turned from bank %0d to bank %0d at gap %0d of %0d to %0d",
+                     title, bank_of(low), bank_of(timed), turned, PAIR_FIRST,
+                     PAIR_LAST));
+    case_verdict(title, errors_before);
+
+    // The dual read's two reports come in one cycle with the log clear.
+    // The higher bank is logged and the lower one sets more. Without the
+    // probe the case cannot see that the two reads were granted together.
+    title = "err_log two banks at once";
+    phase = title;
+    errors_before = errors;
+    ahb_write(A_ERR_LOG, 32'h0);
+    dual_read(dual, cycle);
+    script_quiet(32, 20000, title);
+    ahb_expect(A_ERR_LOG, LOG_VALID | LOG_MORE | log_place(partner, 0), '1);
+    if (log_probe_bound) begin
+      checks++;
+      if (log_report_banks != 2)
+        fail($sformatf("%0d banks reported in the dual read's error cycle, not 2",
+                       log_report_banks));
+    end
+    case_verdict(title, errors_before);
+
+    // One bank finds both ways uncorrectable with the log clear. Way 1 is
+    // logged and way 0 sets more.
+    title = "err_log both ways";
+    phase = title;
+    errors_before = errors;
+    poison_way(both, 0);
+    poison_way(both, 1);
+    ahb_write(A_ERR_LOG, 32'h0);
+    log_error(both, title);
+    ahb_expect(A_ERR_LOG, LOG_VALID | LOG_MORE | log_place(both, 1), '1);
+    if (log_probe_bound) begin
+      checks++;
+      if (log_report_banks != 1)
+        fail($sformatf("%0d banks reported in the error cycle, not 1",
+                       log_report_banks));
+    end
+    case_verdict(title, errors_before);
+
+    // The dual read reports banks 5 and 6 in one cycle and the GETS's
+    // prefetch bank 2, the GETS one cycle later at each gap. The log turns
+    // from bank 2 to bank 6 at the gap where the three meet, and more must
+    // be set there. With the probe that gap must show three banks in one
+    // cycle. Without it the turn stands for the meeting.
+    title = "err_log three banks";
+    phase = title;
+    errors_before = errors;
+    turned = -1;
+    problems = 0;
+    for (int gap = TRIPLE_FIRST; gap <= TRIPLE_LAST; gap++) begin
+      logic  err;
+      logic  turn;
+      string problem;
+
+      ahb_access(1'b1, A_ERR_LOG, 32'h0, 3'd2, value, err);
+      @(negedge clk);
+      dual_read(dual, cycle);
+      poisoned_gets(low, cycle + gap);
+      script_quiet(32, 20000, title);
+      ahb_read(A_ERR_LOG, value);
+      checks += 2;
+      place = value & LOG_PLACE;
+      turn = value[31] && place == log_place(partner, 0) && turned < 0;
+      problem = "";
+      if (err)
+        problem = "the clearing write ended with ERROR";
+      else if (!value[31])
+        problem = "the log is not valid after three errors";
+      else if (place != log_place(partner, 0) && place != log_place(low, 0))
+        problem = "the log holds neither the highest bank nor the first error";
+      else if (place == log_place(low, 0) && turned >= 0)
+        problem = $sformatf("the log went back to bank %0d after it turned at gap %0d",
+                            bank_of(low), turned);
+      else if (!value[30])
+        problem = turn ? "the log turned with more clear, so one cycle's other reports were lost"
+                       : "more is clear after three errors";
+      else if (log_probe_bound && (log_report_banks == 3) != turn)
+        problem = $sformatf("%0d banks reported in the last error cycle",
+                            log_report_banks);
+      if (problem != "") begin
+        if (problems == 0)
+          fail($sformatf("gap %0d: ERR_LOG 0x%08h, %s", gap, value,
+                         problem));
+        problems++;
+      end
+      if (turn)
+        turned = gap;
+    end
+    checks++;
+    if (problems > 1)
+      fail($sformatf("%0d of %0d gaps failed", problems,
+                     TRIPLE_LAST - TRIPLE_FIRST + 1));
+    if (turned < 0)
+      fail($sformatf("the log never turned from bank %0d to bank %0d; the sweep proves nothing",
+                     bank_of(low), bank_of(partner)));
+    else if (turned == TRIPLE_FIRST)
+      fail($sformatf("the log held bank %0d from the first gap; the sweep proves nothing",
+                     bank_of(partner)));
+    else
+      note($sformatf("%s: the log turned from bank %0d to bank %0d at gap %0d of %0d to %0d",
+                     title, bank_of(low), bank_of(partner), turned,
+                     TRIPLE_FIRST, TRIPLE_LAST));
+    case_verdict(title, errors_before);
+
+    // Each step logs an error, then releases the dual read one cycle later
+    // than the step before against a clearing write. Its two reports ahead
+    // of the write are cleared with the first error, and in the write's
+    // cycle or after it they are new errors: bank 6 logged and more set.
+    // Without the probe the steps are checked for their order and for more
+    // in every kept step, and no step is known to have met the write.
+    title = "err_log clear two banks";
+    phase = title;
+    errors_before = errors;
+    kept_from = -1;
+    met = -1;
+    problems = 0;
+    for (int step = DUAL_CLEAR_FIRST; step <= DUAL_CLEAR_LAST; step++) begin
+      longint edge_cycle;
+      longint clear_mark;
+      longint distance;
+      logic   kept;
+      logic   err;
+      string  problem;
+
+      log_error(low, title);
+      clear_mark = log_clear_cycle;
+      @(negedge hclk);
+      edge_cycle = cycle;
+      dual_read(dual, edge_cycle + step);
+      repeat (DUAL_CLEAR_WAIT)
+        @(negedge hclk);
+      ahb_access(1'b1, A_ERR_LOG, 32'h0, 3'd2, value, err);
+      script_quiet(32, 20000, title);
+      ahb_read(A_ERR_LOG, value);
+      checks += 2;
+      kept = value[31];
+      distance = log_report_cycle - log_clear_cycle;
+      problem = "";
+      if (kept && (value & LOG_PLACE) != log_place(partner, 0))
+        problem = $sformatf("the log is not bank %0d of the dual read",
+                            bank_of(partner));
+      else if (kept && !value[30])
+        problem = "the dual read's two errors left more clear";
+      else if (!kept && (value & LOG_FLAGS) != '0)
+        problem = "the log is neither clear nor the dual read's errors";
+      else if (!kept && kept_from >= 0)
+        problem = $sformatf("the log is clear after step %0d kept the dual read's errors",
+                            kept_from);
+      else if (err)
+        problem = "the clearing write ended with ERROR";
+      else if (log_probe_bound && log_clear_cycle == clear_mark)
+        problem = "the register port took no clearing write";
+      else if (log_probe_bound && kept != (distance >= 0))
+        problem = $sformatf("the dual read's errors came %0d cycles after the clearing write",
+                            distance);
+      else if (log_probe_bound && log_report_banks != 2)
+        problem = $sformatf("%0d banks reported in the dual read's error cycle",
+                            log_report_banks);
+      if (problem != "") begin
+        if (problems == 0)
+          fail($sformatf("step %0d: ERR_LOG 0x%08h, %s", step, value,
+                         problem));
+        problems++;
+      end
+      if (kept && kept_from < 0)
+        kept_from = step;
+      if (log_probe_bound && distance == 0 && log_report_banks == 2
+          && log_clear_cycle != clear_mark)
+        met = step;
+    end
+    checks++;
+    if (problems > 1)
+      fail($sformatf("%0d of %0d steps failed", problems,
+                     DUAL_CLEAR_LAST - DUAL_CLEAR_FIRST + 1));
+    if (kept_from < 0)
+      fail("the log never kept the dual read's errors; the sweep proves nothing");
+    else if (kept_from == DUAL_CLEAR_FIRST)
+      fail("the log kept the dual read's errors from the first step; the sweep proves nothing");
+    else
+      note($sformatf("%s: the log kept the dual read's errors from step %0d of %0d to %0d",
+                     title, kept_from, DUAL_CLEAR_FIRST, DUAL_CLEAR_LAST));
+    if (log_probe_bound) begin
+      checks++;
+      if (met < 0)
+        fail("no two reports met a clearing write; the sweep proves nothing");
+      else
+        note($sformatf("%s: both reports came in the clearing write's cycle at step %0d",
+                       title, met));
+    end
     case_verdict(title, errors_before);
 
     ahb_write(A_JUMP + 4 * T_READ, 32'h0);
     write_entry(low, 0, '0);
     write_entry(high, 0, '0);
     write_entry(timed, 0, '0);
-    write_entry(timed, 1, '0);
+    write_entry(dual, 0, '0);
+    write_entry(partner, 0, '0);
+    write_entry(both, 0, '0);
+    write_entry(both, 1, '0);
     scripted = 1'b0;
     phase = "after error log";
   endtask
