--- a/tb/gaida_dnc_tb_pkg.sv
+++ b/tb/gaida_dnc_tb_pkg.sv
@@ -46,6 +46,13 @@
   localparam logic [31:0] A_BAD_MSG = 32'h0004_0010;
   localparam logic [31:0] A_COUNT   = 32'h0005_0000;
 
+  // ERR_LOG fields. The place (bank, set, way) is read only while valid
+  // is set, because a clear leaves it as it was.
+  localparam logic [31:0] LOG_VALID = 32'h8000_0000;
+  localparam logic [31:0] LOG_MORE  = 32'h4000_0000;
+  localparam logic [31:0] LOG_FLAGS = 32'hFFFF_E000;
+  localparam logic [31:0] LOG_PLACE = 32'h0000_1FFF;
+
   // =========================================================================
   // Script records
   // =========================================================================
--- a/tb/gaida_dnc_tb.sv
+++ b/tb/gaida_dnc_tb.sv
@@ -4,6 +4,11 @@
 
 `timescale 1ns/1ps
 
+// Folder of the generated cases, relative to the project's root
+`ifndef CASE_DIR
+`define CASE_DIR "tests/cases"
+`endif
+
 module gaida_dnc_tb;
   import gaida_dnc_tb_pkg::*;
 
@@ -1797,7 +1802,7 @@
     string path;
     int    bundles;
     int    entries;
-    path = {"tests/cases/load_", name, ".hex"};
+    path = {`CASE_DIR, "/load_", name, ".hex"};
     require_file(path);
     for (int i = 0; i < 2048; i++)
       load_list[i] = '0;
@@ -2386,11 +2391,12 @@
 
   task automatic test_directed();
     load_handlers("full");
-    run_script($sformatf("tests/cases/directed_b%0d.hex", dir_banks));
+    run_script($sformatf("%s/directed_b%0d.hex", `CASE_DIR, dir_banks));
     test_masked_write_held();
     test_buffer_pool();
     test_buffer_timing();
-    run_script($sformatf("tests/cases/model_b%0d.hex", dir_banks));
+    run_script($sformatf("%s/model_b%0d.hex", `CASE_DIR, dir_banks));
+    test_err_log();
   endtask
 
   // -------------------------------------------------------------------------
@@ -2435,7 +2441,9 @@
     if (req_q.size() == 0)
       fail("the node took every GETS; no handler waits between its read and its update");
 
-    // Plant a double error in every entry, then let the handlers run
+    // Plant a double error in every entry, then let the handlers run. The
+    // log is cleared first, so that it must name a planted way.
+    ahb_write(A_ERR_LOG, 32'h0);
     foreach (lines[i]) begin
       ahb_post(A_RAW + entry_base(lines[i]), planted[i][31:0]);
       ahb_post(A_RAW + entry_base(lines[i]) + 4, planted[i][63:32]);
@@ -2460,8 +2468,17 @@
     end
     ahb_read(A_ERR_LOG, value);
     checks++;
-    if (!value[31])
-      fail("ERR_LOG not valid after uncorrectable errors");
+    if (value[31:30] != 2'b11)
+      fail($sformatf("ERR_LOG 0x%08h after uncorrectable errors, valid and more not both set",
+                     value));
+    else begin
+      logic logged = 1'b0;
+      foreach (lines[i])
+        if (value[12:0] == {bank_of(lines[i]), line_set(lines[i]), 1'b0})
+          logged = 1'b1;
+      if (!logged)
+        fail($sformatf("ERR_LOG 0x%08h logs no planted way", value));
+    end
     note($sformatf("%0d GETS answered with data and %0d with ERROR; every planted word kept",
                    lines.size() - refused, refused));
 
@@ -2718,6 +2735,283 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // Error log: first error, more, clear
+  // -------------------------------------------------------------------------
+
+  // Release of the second GETS in the clear sweep, in clk cycles from the
+  // hclk edge ahead of the clearing write, and its gap behind the read in
+  // the pair sweep. With the node's present latencies the GETS's report
+  // meets the write at step 8 and the read's report at gap 5, so each
+  // sweep reaches at least four cycles beyond on both sides.
+  localparam int CLEAR_FIRST = 2;
+  localparam int CLEAR_LAST  = 14;
+  localparam int PAIR_FIRST  = 1;
+  localparam int PAIR_LAST   = 9;
+
+  // The timed test handler's entry is copied to this opcode, so that the
+  // read timing probe leaves its reads of poisoned sets alone
+  localparam logic [7:0] T_READ = 8'h27;
+
+  localparam header_t NO_REQUESTER = ~(128'h3_FFFF << 48);
+
+  // Written by the log probe where it is bound: the cycle of the last
+  // clearing write that the register port took, and the cycle and bank
+  // count of the last error report
+  logic   log_probe_bound = 1'b0;
+  longint log_clear_cycle = 0;
+  longint log_report_cycle = 0;
+  int     log_report_banks = 0;
+
+  logic [7:0] log_txn = '0;
+
+  function automatic logic [31:0] log_place(logic [25:0] line, int way);
+    return {19'b0, bank_of(line), line_set(line), 1'(way)};
+  endfunction
+
+  // A shared entry of the line with two data bits flipped
+  task automatic poison_way(logic [25:0] line, int way);
+    logic [55:0] entry = {line_tag(line), 2'd1, 7'd0, 32'h0000_0001};
+    logic [63:0] word = encode_entry(entry) ^ 64'h3;
+    ahb_post(A_RAW + entry_base(line) + 32'(8 * way), word[31:0]);
+    ahb_post(A_RAW + entry_base(line) + 32'(8 * way) + 4, word[63:32]);
+    ahb_drain();
+  endtask
+
+  // A GETS of a line whose other way is invalid finds no hit. Its prefetch
+  // reports the error, and the requester gets ERROR.
+  task automatic poisoned_gets(logic [25:0] line, longint at);
+    logic [6:0] core = core_of(4'd3, 4'd2, 2'd0);
+    log_txn++;
+    push_request(make_header(place_of(core), node_id, T_GETS, log_txn, line,
+                             '0, '0, '0), '0, at);
+    expect_message(make_header(node_id, place_of(core), T_ERROR, log_txn,
+                               line, '0, '0, '0), NO_REQUESTER, '0);
+  endtask
+
+  task automatic log_error(logic [25:0] line, string title);
+    poisoned_gets(line, cycle);
+    script_quiet(32, 20000, title);
+  endtask
+
+  task automatic test_err_log();
+    logic [25:0] low;
+    logic [25:0] high;
+    logic [25:0] timed;
+    logic [31:0] value;
+    logic [6:0]  reader;
+    string       title;
+    int          errors_before;
+    int          kept_from;
+    int          met;
+    int          together;
+    int          problems;
+
+    scripted = 1'b1;
+    flits_mark = tx_flits;
+    low = line_at(2, 240, 70);
+    high = line_at(5, 241, 71);
+    timed = line_at(5, 242, 72);
+    write_entry(low, 1, '0);
+    write_entry(high, 1, '0);
+    poison_way(low, 0);
+    poison_way(high, 0);
+
+    // A later error in a higher bank leaves the first in place
+    title = "err_log first kept";
+    phase = title;
+    errors_before = errors;
+    ahb_write(A_ERR_LOG, 32'h0);
+    ahb_expect(A_ERR_LOG, 32'h0, LOG_FLAGS);
+    log_error(low, title);
+    ahb_expect(A_ERR_LOG, LOG_VALID | log_place(low, 0), '1);
+    log_error(high, title);
+    ahb_expect(A_ERR_LOG, LOG_VALID | log_place(low, 0),
+               LOG_VALID | LOG_PLACE);
+    case_verdict(title, errors_before);
+
+    // Every error after the first sets more, and the first stays
+    title = "err_log more";
+    phase = title;
+    errors_before = errors;
+    ahb_write(A_ERR_LOG, 32'h0);
+    log_error(high, title);
+    ahb_expect(A_ERR_LOG, LOG_VALID | log_place(high, 0), '1);
+    log_error(low, title);
+    ahb_expect(A_ERR_LOG, LOG_VALID | LOG_MORE | log_place(high, 0), '1);
+    log_error(high, title);
+    ahb_expect(A_ERR_LOG, LOG_VALID | LOG_MORE | log_place(high, 0), '1);
+    case_verdict(title, errors_before);
+
+    // A write of any data answers OKAY and clears valid and more
+    title = "err_log clear";
+    phase = title;
+    errors_before = errors;
+    ahb_write(A_ERR_LOG, 32'hFFFF_FFFF);
+    ahb_expect(A_ERR_LOG, 32'h0, LOG_FLAGS);
+    ahb_write(A_ERR_LOG, 32'h0);
+    ahb_expect(A_ERR_LOG, 32'h0, LOG_FLAGS);
+    log_error(low, title);
+    ahb_expect(A_ERR_LOG, LOG_VALID | log_place(low, 0), '1);
+    ahb_write(A_ERR_LOG, LOG_VALID | LOG_MORE);
+    ahb_expect(A_ERR_LOG, 32'h0, LOG_FLAGS);
+    case_verdict(title, errors_before);
+
+    // Each step logs an error, then releases a GETS of the higher bank one
+    // cycle later than the step before against a clearing write. Its
+    // report ahead of the write is cleared with the first error, and in
+    // the write's cycle or after it is the new first error. Only the probe
+    // tells which step met the write's cycle, so without it the steps are
+    // checked for their order alone.
+    title = "err_log clear cycle";
+    phase = title;
+    errors_before = errors;
+    kept_from = -1;
+    met = -1;
+    problems = 0;
+    for (int step = CLEAR_FIRST; step <= CLEAR_LAST; step++) begin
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
+      poisoned_gets(high, edge_cycle + step);
+      ahb_access(1'b1, A_ERR_LOG, 32'h0, 3'd2, value, err);
+      script_quiet(32, 20000, title);
+      ahb_read(A_ERR_LOG, value);
+      checks += 2;
+      kept = value[31];
+      distance = log_report_cycle - log_clear_cycle;
+      problem = "";
+      if (kept && (value & (LOG_FLAGS | LOG_PLACE))
+                  != (LOG_VALID | log_place(high, 0)))
+        problem = "the log is not the GETS's error as a new first one";
+      else if (!kept && (value & LOG_FLAGS) != '0)
+        problem = "the log is neither clear nor the GETS's error";
+      else if (!kept && kept_from >= 0)
+        problem = $sformatf("the log is clear after step %0d kept the GETS's error",
+                            kept_from);
+      else if (err)
+        problem = "the clearing write ended with ERROR";
+      else if (log_probe_bound && log_clear_cycle == clear_mark)
+        problem = "the register port took no clearing write";
+      else if (log_probe_bound && kept != (distance >= 0))
+        problem = $sformatf("the GETS's error came %0d cycles after the clearing write",
+                            distance);
+      if (problem != "") begin
+        if (problems == 0)
+          fail($sformatf("step %0d: ERR_LOG 0x%08h, %s", step, value,
+                         problem));
+        problems++;
+      end
+      if (kept && kept_from < 0)
+        kept_from = step;
+      if (log_probe_bound && distance == 0 && log_clear_cycle != clear_mark)
+        met = step;
+    end
+    checks++;
+    if (problems > 1)
+      fail($sformatf("%0d of %0d steps failed", problems,
+                     CLEAR_LAST - CLEAR_FIRST + 1));
+    if (kept_from < 0)
+      fail("the log never kept the GETS's error; the sweep proves nothing");
+    else if (kept_from == CLEAR_FIRST)
+      fail("the log kept the GETS's error from the first step; the sweep proves nothing");
+    else
+      note($sformatf("%s: the log kept the GETS's error from step %0d of %0d to %0d",
+                     title, kept_from, CLEAR_FIRST, CLEAR_LAST));
+    if (log_probe_bound) begin
+      checks++;
+      if (met < 0)
+        fail("no error report met a clearing write; the sweep proves nothing");
+      else
+        note($sformatf("%s: the GETS's error came in the clearing write's cycle at step %0d",
+                       title, met));
+    end
+    case_verdict(title, errors_before);
+
+    // The read reports both ways of its set in bank 5, and the GETS's
+    // prefetch way 0 in bank 2. Two reports that leave more clear came in
+    // one cycle, and the higher bank's must be logged.
+    title = "err_log two banks";
+    phase = title;
+    errors_before = errors;
+    reader = core_of(4'd6, 4'd1, 2'd2);
+    poison_way(timed, 0);
+    poison_way(timed, 1);
+    ahb_read(A_JUMP + 4 * T_TIMED, value);
+    checks++;
+    if (value[11:9] != 3'b101)
+      fail($sformatf("jump-table entry 0x%08h of the timed test handler is not a valid one without prefetch",
+                     value));
+    ahb_write(A_JUMP + 4 * T_READ, value);
+    together = 0;
+    problems = 0;
+    for (int gap = PAIR_FIRST; gap <= PAIR_LAST; gap++) begin
+      logic  err;
+      string problem;
+
+      ahb_access(1'b1, A_ERR_LOG, 32'h0, 3'd2, value, err);
+      @(negedge clk);
+      log_txn++;
+      push_request(make_header(place_of(reader), node_id, T_READ, log_txn,
+                               timed, '0, '0, '0), '0, cycle);
+      for (int reply = 0; reply < 2; reply++)
+        expect_message(make_header(node_id, place_of(reader), T_RETRY,
+                                   log_txn, '0, '0, '0, '0), '1, '0);
+      poisoned_gets(low, cycle + gap);
+      script_quiet(32, 20000, title);
+      ahb_read(A_ERR_LOG, value);
+      checks += 2;
+      problem = "";
+      if (!value[31])
+        problem = "the log is not valid after two errors";
+      else if (!value[30] && value[12:0] != log_place(timed, 1))
+        problem = $sformatf("one cycle's reports left bank %0d way 1 out",
+                            bank_of(timed));
+      else if (value[12:0] != log_place(timed, 1)
+               && value[12:0] != log_place(low, 0))
+        problem = "the log holds neither error";
+      else if (err)
+        problem = "the clearing write ended with ERROR";
+      else if (log_probe_bound && (log_report_banks == 2) == value[30])
+        problem = $sformatf("%0d banks reported in the last error cycle",
+                            log_report_banks);
+      if (problem != "") begin
+        if (problems == 0)
+          fail($sformatf("gap %0d: ERR_LOG 0x%08h, %s", gap, value,
+                         problem));
+        problems++;
+      end
+      if (!err && value[31:30] == 2'b10)
+        together++;
+    end
+    checks++;
+    if (problems > 1)
+      fail($sformatf("%0d of %0d gaps failed", problems,
+                     PAIR_LAST - PAIR_FIRST + 1));
+    if (together == 0)
+      fail("no gap brought both reports into one cycle; the sweep proves nothing");
+    else
+      note($sformatf("%s: both reports came in one cycle at %0d of %0d gaps",
+                     title, together, PAIR_LAST - PAIR_FIRST + 1));
+    case_verdict(title, errors_before);
+
+    ahb_write(A_JUMP + 4 * T_READ, 32'h0);
+    write_entry(low, 0, '0);
+    write_entry(high, 0, '0);
+    write_entry(timed, 0, '0);
+    write_entry(timed, 1, '0);
+    scripted = 1'b0;
+    phase = "after error log";
+  endtask
+
+  // -------------------------------------------------------------------------
   // Collisions: hot lines, full sets, one bank, three banks
   // -------------------------------------------------------------------------
 
@@ -2889,6 +3183,79 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // Error log across a core reset
+  // -------------------------------------------------------------------------
+
+  localparam int LOG_POLLS = 400;
+
+  // A GETS from a core of the traffic to a poisoned line outside the pool
+  task automatic traffic_error(logic [25:0] line);
+    longint seen = error_count;
+    write_entry(line, 1, '0);
+    poison_way(line, 0);
+    expect_errors = 1'b1;
+    @(negedge clk);
+    void'(issue(7'd9, TK_GETS, line));
+    for (int wait_cycles = 0; wait_cycles < 5000 && error_count == seen;
+         wait_cycles++)
+      @(negedge clk);
+    expect_errors = 1'b0;
+    checks++;
+    if (error_count != seen + 1)
+      fail($sformatf("GETS of poisoned line 0x%07h got %0d ERROR answers, not 1",
+                     line, error_count - seen));
+  endtask
+
+  // ERR_LOG is read from the reset on with two reads always queued, so
+  // the first read that the node answers starts at most one refused
+  // transfer after the node allows it. A clearing write and a read follow
+  // at once. Nothing is judged here, because the credit script runs
+  // meanwhile under its own case names.
+  logic [31:0] reset_log_value;
+  int          reset_log_refused;
+  longint      reset_log_cycle;
+  logic        reset_log_walked;
+  logic        reset_clear_err;
+  logic [31:0] reset_clear_value;
+
+  task automatic poll_log_after_reset();
+    int          queued [$];
+    int          issued;
+    logic        answered;
+    logic [31:0] value;
+    logic        err;
+
+    issued = 0;
+    answered = 1'b0;
+    reset_log_refused = 0;
+    while (!(queued.size() == 0 && (answered || issued == LOG_POLLS))) begin
+      @(negedge hclk);
+      while (!answered && queued.size() < 2 && issued < LOG_POLLS) begin
+        queued.push_back(ahb_push(1'b0, A_ERR_LOG, '0, 3'd2, 1'b0));
+        issued++;
+      end
+      while (queued.size() > 0 && ahb_err_of.exists(queued[0])) begin
+        int id = queued.pop_front();
+        if (!answered && ahb_err_of[id]) begin
+          reset_log_refused++;
+        end else if (!answered) begin
+          answered = 1'b1;
+          reset_log_value = ahb_rdata_of[id];
+          reset_log_cycle = cycle;
+          reset_log_walked = walk_done;
+        end
+        ahb_rdata_of.delete(id);
+        ahb_err_of.delete(id);
+        ahb_abort_of.delete(id);
+      end
+    end
+    ahb_access(1'b1, A_ERR_LOG, 32'hFFFF_FFFF, 3'd2, value, reset_clear_err);
+    ahb_access(1'b0, A_ERR_LOG, '0, 3'd2, reset_clear_value, err);
+    if (err)
+      reset_clear_value = '1;
+  endtask
+
+  // -------------------------------------------------------------------------
   // Core reset in mid-traffic
   // -------------------------------------------------------------------------
 
@@ -2896,6 +3263,10 @@
     logic [31:0] rdata;
     logic        err;
     logic [31:0] value;
+    logic [25:0] poisoned;
+    string       log_title;
+    int          log_errors;
+    int          errors_before;
     load_handlers("full");
     traffic_defaults();
     for (int i = 0; i < 32; i++)
@@ -2906,6 +3277,16 @@
     phase = "reset traffic";
     traffic_until(1000, 100000);
 
+    // Two uncorrectable errors in mid-traffic, the first one kept
+    log_title = "err_log core reset";
+    phase = log_title;
+    errors_before = errors;
+    poisoned = line_at(3, 60, 12);
+    traffic_error(poisoned);
+    traffic_error(line_at(6, 61, 12));
+    ahb_expect(A_ERR_LOG, LOG_VALID | LOG_MORE | log_place(poisoned, 0), '1);
+    log_errors = errors - errors_before;
+
     // An AHB write held across rst_n must end with ERROR
     phase = "rst_n pulse";
     fork
@@ -2931,9 +3312,15 @@
     if (!err && !walk_done)
       fail("AHB read during the core reset or walk ended OKAY");
 
-    // Credits right after the walk, counted from the first cycle
-    wait (!chan_reset);
-    run_script($sformatf("tests/cases/reset_credit_b%0d.hex", dir_banks));
+    // Credits right after the walk, counted from the first cycle, and
+    // ERR_LOG from the first cycle that allows an access
+    fork
+      begin
+        wait (!chan_reset);
+        run_script($sformatf("%s/reset_credit_b%0d.hex", `CASE_DIR, dir_banks));
+      end
+      poll_log_after_reset();
+    join
     wait_core_ready();
     ahb_read(A_NODE_ID, value);
     checks++;
@@ -2941,6 +3328,36 @@
       fail("the write held across rst_n was performed after reset");
     set_node_id(NODE_HOME);
 
+    // The log reads as reset, a write clears it, and a new error is the
+    // first again
+    phase = log_title;
+    errors_before = errors;
+    checks += 3;
+    if (reset_log_refused == LOG_POLLS) begin
+      fail($sformatf("ERR_LOG read refused %0d times after the reset",
+                     LOG_POLLS));
+    end else begin
+      if (!reset_log_walked)
+        fail("ERR_LOG read OKAY during the core reset or walk");
+      if (reset_log_value != 32'h0)
+        fail($sformatf("first ERR_LOG read after the reset 0x%08h, not 0",
+                       reset_log_value));
+      note($sformatf("%s: the first ERR_LOG read that the node allowed followed %0d refused ones and ended %0d cycles after the walk",
+                     log_title, reset_log_refused,
+                     reset_log_cycle - walk_done_cycle));
+    end
+    if (reset_clear_err)
+      fail("ERR_LOG write right after the reset ended with ERROR");
+    if ((reset_clear_value & LOG_FLAGS) != '0)
+      fail($sformatf("ERR_LOG 0x%08h after the write that followed the reset",
+                     reset_clear_value));
+    poisoned = line_at(3, 62, 12);
+    traffic_error(poisoned);
+    ahb_expect(A_ERR_LOG, LOG_VALID | log_place(poisoned, 0), '1);
+    write_entry(poisoned, 0, '0);
+    log_errors += errors - errors_before;
+    case_verdict(log_title, errors - log_errors);
+
     // Traffic again, on the rewritten directory
     phase = "after reset";
     traffic_until(1000, 100000);
@@ -3053,10 +3470,10 @@
 
     // A relocated copy of the GETS handler, written while it is unreachable
     phase = "handler swap";
-    require_file("tests/cases/swap_gets.hex");
+    require_file({`CASE_DIR, "/swap_gets.hex"});
     for (int i = 0; i < 512; i++)
       swap_list[i] = '0;
-    $readmemh("tests/cases/swap_gets.hex", swap_list);
+    $readmemh({`CASE_DIR, "/swap_gets.hex"}, swap_list);
     moved = 0;
     jump_moved = '0;
     spare = -1;
@@ -3166,7 +3583,7 @@
     read_counters(1'b1);
     ahb_write(A_COUNT + 8 * 5, 0);
     ahb_expect(A_COUNT + 8 * 5, 0, '1);
-    ahb_expect(A_ERR_LOG, 0, 32'h8000_0000);
+    ahb_expect(A_ERR_LOG, 0, LOG_FLAGS);
     audit_pool(32);
     check_memory();
   endtask
--- a/tb/gaida_dnc_probes.sv
+++ b/tb/gaida_dnc_probes.sv
@@ -470,3 +470,39 @@
 endmodule
 
 bind dir_bank gaida_dnc_bank_probe #(.BANK(BANK)) u_bank_probe (.*);
+
+// ---------------------------------------------------------------------------
+// Error log events
+// ---------------------------------------------------------------------------
+
+// The cycles of the clearing writes that the register port takes and of
+// the banks' error reports, for the bench's error log cases, because the
+// ports do not show whether a report met a clearing write. Events are
+// sampled on the falling edge.
+module gaida_dnc_log_probe #(
+  parameter int DIR_BANKS = 16
+) (
+  input logic                 clk,
+  input logic                 rst,
+  input logic                 reg_valid,
+  input logic                 reg_write,
+  input logic [15:0]          reg_addr,
+  input logic                 reg_err,
+  input logic [DIR_BANKS-1:0] unc_event
+);
+
+  always @(negedge clk) begin
+    gaida_dnc_tb.log_probe_bound = 1'b1;
+    if (rst === 1'b0) begin
+      if (reg_valid && reg_write && !reg_err && reg_addr == 16'h000C)
+        gaida_dnc_tb.log_clear_cycle = gaida_dnc_tb.cycle;
+      if (|unc_event) begin
+        gaida_dnc_tb.log_report_cycle = gaida_dnc_tb.cycle;
+        gaida_dnc_tb.log_report_banks = $countones(unc_event);
+      end
+    end
+  end
+
+endmodule
+
+bind cfg_regs gaida_dnc_log_probe #(.DIR_BANKS(DIR_BANKS)) u_log_probe (.*);
