--- a/model/ref_model.py
+++ b/model/ref_model.py
@@ -300,6 +300,7 @@
         self.log_valid = False
         self.log_more = False
         self.log_place = 0
+        self.held = None
         self.vague = {}
 
     def walk(self):
@@ -324,21 +325,45 @@
     # Error log
     # -----------------------------------------------------------------------
 
-    # One cycle of ERR_LOG. Each bank reports at most one way a cycle, way 1
-    # where both are uncorrectable. A clearing write takes effect first, so
-    # a report in its cycle is logged as a new first error.
+    # One cycle of ERR_LOG. A report is (bank, set, way), and a bank whose
+    # read finds both ways uncorrectable gives two. The highest bank is
+    # logged, way 1 where both fail, and every other error sets more, as
+    # does any error while valid is set. A clearing write takes effect
+    # first, so the errors of its cycle are logged as new ones.
     def log_cycle(self, reports=(), clear=False):
         if clear:
             self.log_valid = False
             self.log_more = False
         if not reports:
             return
-        if self.log_valid:
-            self.log_more = True
-            return
-        bank, set_index, way = max(reports)
-        self.log_valid = True
-        self.log_place = entry_index(bank, set_index, way)
+        others = len(reports)
+        if not self.log_valid:
+            bank, set_index, way = max(reports)
+            self.log_valid = True
+            self.log_place = entry_index(bank, set_index, way)
+            others -= 1
+        self.log_more = self.log_more or others > 0
+
+    # The reads of one handler bundle are granted together where their
+    # banks differ, so their reports are held and logged as one cycle. Two
+    # reads of one bank are granted one after the other.
+    def hold_reports(self):
+        self.held = []
+
+    def release_reports(self):
+        held, self.held = self.held, None
+        banks = [reports[0][0] for reports in held]
+        if len(set(banks)) == len(banks):
+            self.log_cycle([report for reports in held for report in reports])
+        else:
+            for reports in held:
+                self.log_cycle(reports)
+
+    def report(self, reports):
+        if self.held is None:
+            self.log_cycle(reports)
+        else:
+            self.held.append(reports)
 
     @property
     def err_log(self):
@@ -360,7 +385,7 @@
                 poisoned.append(way)
             result.append((kind, Entry.unpack(entry)))
         if poisoned:
-            self.log_cycle([(bank, set_index, max(poisoned))])
+            self.report([(bank, set_index, way) for way in poisoned])
         return result
 
     def prefetch(self, line):
@@ -594,6 +619,7 @@
             writes = []
             actions = []
             branch = None
+            self.node.dir.hold_reports()
             for index, slot in enumerate(slots):
                 one_hot = slot.op == OP_MASK and not slot.func & 1
                 compare = slot.op == OP_BR and (slot.func >> 9) & 7 in (1, 2)
@@ -615,6 +641,7 @@
                     actions.append((index, slot))
                 elif slot.op in (OP_DWR, OP_MRD, OP_MWR):
                     raise ValueError("operation %d is not modelled" % slot.op)
+            self.node.dir.release_reports()
             cancelled = None
             if branch is not None and (branch[1].func >> 12) & 1:
                 cancelled = 1 - branch[0]
@@ -1156,9 +1183,21 @@
     node.dir.log_cycle(clear=True)
     node.dir.log_cycle([(2, 0x40, 0), (6, 0x41, 1)])
     yield "higher bank of one cycle", node.dir.err_log, (
-        (1 << 31) | entry_index(6, 0x41, 1))
+        (3 << 30) | entry_index(6, 0x41, 1))
+    node.dir.log_cycle(clear=True)
+    node.dir.log_cycle([(1, 0x50, 0), (7, 0x52, 0), (3, 0x51, 1)])
+    yield "highest of three banks", node.dir.err_log, (
+        (3 << 30) | entry_index(7, 0x52, 0))
+    node.dir.log_cycle([(2, 0x60, 1), (4, 0x61, 0)], clear=True)
+    yield "two errors in the clearing cycle", node.dir.err_log, (
+        (3 << 30) | entry_index(4, 0x61, 0))
+    node.dir.log_cycle(clear=True)
+    node.dir.log_cycle([(3, 0x62, 0)])
+    yield "one error leaves more clear", node.dir.err_log, (
+        (1 << 31) | entry_index(3, 0x62, 0))
 
-    # Both ways of a set: way 1 is logged and the counter rises by two
+    # Both ways of a set: way 1 is logged, the other way sets more and the
+    # counter rises by two
     node = Node(8)
     node.node_id = NODE
     for way in range(2):
@@ -1166,7 +1205,21 @@
     node.handle(request(GETS, CORE_A, first, 1))
     yield "both ways uncorrectable", (node.dir.err_log,
                                       node.dir.uncorrectable[5]), (
-        (1 << 31) | entry_index(5, 0x0A, 1), 2)
+        (3 << 30) | entry_index(5, 0x0A, 1), 2)
+
+    # Reads of two banks in one bundle report in one cycle
+    node = Node(8)
+    node.node_id = NODE
+    for line in (0x402, 0x416):
+        node.dir.raw_write(entry_index(line_bank(line, 8), line_set(line), 0),
+                           encode(0) ^ 0x3)
+    node.ucode[0] = ((slot(OP_DRD, rd=2, sa=7, imm=0x416) << 64)
+                     | slot(OP_DRD, rd=1, sa=7, imm=0x402))
+    node.ucode[1] = slot(OP_SEND, sb=1, length=26, imm=RETRY, func=0x60,
+                         end=1)
+    Handler(node, request(0x20, CORE_A, 0, 3), 0, False, Output()).run(0)
+    yield "two reads of one bundle", node.dir.err_log, (
+        (3 << 30) | entry_index(6, 0x41, 0))
 
     # Owner's data after the entry became uncorrectable
     node = Node()
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -962,6 +962,25 @@
     s.raw_check(line, 1)
     s.err_log()
 
+    # Both ways poisoned: way 1 is logged, the other way sets more and the
+    # counter rises by two
+    s.case("double both ways")
+    line = s.fresh_line(5)
+    bank = s.bank(line)
+    other = retag(line, 0x63)
+    words = [shared_entry(line, 0, 1 << 14), shared_entry(other, 1, 1 << 15)]
+    s.clear_counters(bank)
+    s.clear_err_log()
+    for way in range(2):
+        s.raw_write(line, way, words[way] ^ (1 << (4 + way)) ^ (1 << 30))
+    s.request(rm.GETS, CORE_B, line)
+    s.quiet()
+    s.counter(bank, uncorrectable=True)
+    s.err_log()
+    for way in range(2):
+        s.set_entry(line, way, rm.Entry())
+    s.clear_counters(bank)
+
 
 def ecc_sweep_cases(s):
     """Each error class planted in every bank and both ways."""
--- a/tests/gen_model_cases.py
+++ b/tests/gen_model_cases.py
@@ -37,6 +37,7 @@
 OLDEST = 0x24
 BURST  = 0x25
 TIMED  = 0x26
+DUAL   = 0x28
 BURST_WRITES = 40
 BURST_SETS = (64, 72, 80)
 
@@ -44,6 +45,10 @@
 TIMED_BANKS = (6, 3)
 TIMED_SET   = 90
 
+# The dual handler reads the slice with these bits flipped as well
+DUAL_FLIP = 0x3
+DUAL_SET  = 91
+
 
 class ModelScript(gc.Script):
     """A script whose case titles carry the whole case name."""
@@ -501,6 +506,16 @@
         "        send  type=RETRY to=src line=b b=r1:32",
         "        send  type=RETRY to=src line=b b=r1:0 end",
         "",
+        "; Reads of two banks in one bundle, which report in one cycle",
+        ".handler DUAL 0x%02x base=0x0f0 noprefetch" % DUAL,
+        ".start 0",
+        "        ext   rd=r2 a=hh:2 len=26",
+        "        logic rd=r3 a=r2 b=imm imm=0x%x xor" % DUAL_FLIP,
+        "        drd   rd=r1 a=hh:2",
+        "      | drd   rd=r2 a=r3",
+        "        send  type=RETRY to=src line=b b=r1:32",
+        "        send  type=RETRY to=src line=b b=r2:32 end",
+        "",
     ]
     return "\n".join(text)
 
@@ -631,6 +646,24 @@
         s.clear_set(line)
 
 
+def err_log_dual(s):
+    """One poisoned way in each set that the dual handler reads. The higher
+    bank is logged and the other bank's error sets more."""
+    s.case("err_log_dual")
+    lines = [pipe_line(5, DUAL_SET, tag=0x2D)]
+    lines.append(lines[0] ^ DUAL_FLIP)
+    for line in lines:
+        s.clear_set(line)
+        s.raw_write(line, 0, rm.encode(0) ^ 0x3)
+    s.clear_err_log()
+    s.request(DUAL, READER, lines[0])
+    s.quiet()
+    s.err_log()
+    for line in lines:
+        s.clear_set(line)
+        s.clear_counters(s.bank(line))
+
+
 def scrub_merge(s):
     s.case("model_scrub_merge")
     line = pipe_line(4, 63)
@@ -674,6 +707,7 @@
     poison_response(script)
     poison_writeback(script)
     read_timing(script)
+    err_log_dual(script)
     return script
 
 
