--- a/model/ref_model.py
+++ b/model/ref_model.py
@@ -297,7 +297,9 @@
                       for _ in range(banks)]
         self.corrected = [0] * banks
         self.uncorrectable = [0] * banks
-        self.err_log = 0
+        self.log_valid = False
+        self.log_more = False
+        self.log_place = 0
         self.vague = {}
 
     def walk(self):
@@ -318,9 +320,35 @@
     def vague_fields(self, index):
         return self.vague.get(index, set())
 
+    # -----------------------------------------------------------------------
+    # Error log
+    # -----------------------------------------------------------------------
+
+    # One cycle of ERR_LOG. Each bank reports at most one way a cycle, way 1
+    # where both are uncorrectable. A clearing write takes effect first, so
+    # a report in its cycle is logged as a new first error.
+    def log_cycle(self, reports=(), clear=False):
+        if clear:
+            self.log_valid = False
+            self.log_more = False
+        if not reports:
+            return
+        if self.log_valid:
+            self.log_more = True
+            return
+        bank, set_index, way = max(reports)
+        self.log_valid = True
+        self.log_place = entry_index(bank, set_index, way)
+
+    @property
+    def err_log(self):
+        return ((int(self.log_valid) << 31) | (int(self.log_more) << 30)
+                | self.log_place)
+
     # A request of any kind reads the whole set
     def read_set(self, bank, set_index):
         result = []
+        poisoned = []
         for way in range(2):
             kind, entry = decode(self.words[bank][set_index][way])
             if kind in (CORRECTED, CHECK_FIXED):
@@ -329,9 +357,10 @@
             elif kind == UNCORRECTABLE:
                 self.uncorrectable[bank] = min(self.uncorrectable[bank] + 1,
                                                0xFFFF)
-                self.err_log = ((1 << 31) | (bank << 9) | (set_index << 1)
-                                | way)
+                poisoned.append(way)
             result.append((kind, Entry.unpack(entry)))
+        if poisoned:
+            self.log_cycle([(bank, set_index, max(poisoned))])
         return result
 
     def prefetch(self, line):
@@ -929,7 +958,10 @@
                 self.node_id = data & 0x3FF
             return OKAY, self.node_id
         if address == A_ERR_LOG:
-            return (ERR, 0) if write else (OKAY, self.dir.err_log)
+            if write:
+                self.dir.log_cycle(clear=True)
+                return OKAY, 0
+            return OKAY, self.dir.err_log
         if address == A_BAD_MSG:
             if write:
                 self.bad_msg = 0
@@ -1099,6 +1131,43 @@
     node.ahb(A_ENTRY + 8 * index + 4, True, 0)
     yield "full write clears", decode(node.dir.raw_read(index))[0], CLEAN
 
+    # Error log: the first error holds, later ones set more, a write of any
+    # data answers OKAY and clears valid and more
+    node = Node(8)
+    node.node_id = NODE
+    first, second = 0x0A5, 0x1B2
+    for line in (first, second):
+        index = entry_index(line_bank(line, 8), line_set(line), 1)
+        node.dir.raw_write(index, encode(0) ^ 0x3)
+    node.handle(request(GETS, CORE_A, first, 1))
+    yield "first error logged", node.ahb(A_ERR_LOG), (
+        OKAY, (1 << 31) | entry_index(5, 0x0A, 1))
+    node.handle(request(GETS, CORE_B, second, 2))
+    yield "first error kept", node.ahb(A_ERR_LOG), (
+        OKAY, (3 << 30) | entry_index(5, 0x0A, 1))
+    yield "error log write", node.ahb(A_ERR_LOG, True, 0xFFFF_FFFF), (OKAY, 0)
+    yield "error log cleared", node.ahb(A_ERR_LOG)[1] >> 13, 0
+    node.handle(request(GETS, CORE_A, second, 3))
+    yield "new first error", node.dir.err_log, (
+        (1 << 31) | entry_index(2, 0x1B, 1))
+    node.dir.log_cycle([(4, 0x33, 0)], clear=True)
+    yield "error in the clearing cycle", node.dir.err_log, (
+        (1 << 31) | entry_index(4, 0x33, 0))
+    node.dir.log_cycle(clear=True)
+    node.dir.log_cycle([(2, 0x40, 0), (6, 0x41, 1)])
+    yield "higher bank of one cycle", node.dir.err_log, (
+        (1 << 31) | entry_index(6, 0x41, 1))
+
+    # Both ways of a set: way 1 is logged and the counter rises by two
+    node = Node(8)
+    node.node_id = NODE
+    for way in range(2):
+        node.dir.raw_write(entry_index(5, 0x0A, way), encode(0) ^ 0x3)
+    node.handle(request(GETS, CORE_A, first, 1))
+    yield "both ways uncorrectable", (node.dir.err_log,
+                                      node.dir.uncorrectable[5]), (
+        (1 << 31) | entry_index(5, 0x0A, 1), 2)
+
     # Owner's data after the entry became uncorrectable
     node = Node()
     node.node_id = NODE
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -260,6 +260,16 @@
     def clear_counters(self, bank, uncorrectable=False):
         self.ahb_write(rm.A_COUNT + 8 * bank + (4 if uncorrectable else 0), 0)
 
+    def clear_err_log(self):
+        self.ahb_write(rm.A_ERR_LOG, 0)
+
+    # The bank, set and way of ERR_LOG hold their old values after a clear,
+    # so they are compared only while valid is set
+    def err_log(self):
+        _, value = self.node.ahb(rm.A_ERR_LOG)
+        self.ahb_read(rm.A_ERR_LOG,
+                      mask=0xFFFF_FFFF if value >> 31 else 0xFFFF_E000)
+
 
 def retag(line, tag):
     return (line & 0xFFF) | (tag << 12)
@@ -536,7 +546,6 @@
     s.ahb_read(0x0004_0020)
     s.ahb_write(0x0004_0014, 5)
     s.ahb_write(rm.A_STATUS, 1)
-    s.ahb_write(rm.A_ERR_LOG, 1)
     s.ahb_read(rm.A_CTRL, size=0)
     s.ahb_write(rm.A_NODE_ID, 0x155, size=1)
     s.ahb_read(rm.A_NODE_ID)
@@ -885,13 +894,14 @@
     bank = s.bank(line)
     good = shared_entry(line, 0, 1 << 9)
     s.clear_counters(bank)
+    s.clear_err_log()
     poisoned = good ^ (1 << 3) ^ (1 << 20)
     s.raw_write(line, 0, poisoned)
     s.check_way(line, 0)
     s.request(rm.GETS, CORE_G, line)
     s.quiet()
     s.counter(bank, uncorrectable=True, nonzero=True)
-    s.ahb_read(rm.A_ERR_LOG)
+    s.err_log()
     s.request(rm.GETM, CORE_H, line)
     s.request(rm.PUTM, CORE_F, line, s.new_data(CORE_F))
     s.request(rm.GETS, CORE_A, retag(line, 0x60))
@@ -900,7 +910,7 @@
     s.raw_check(line, 1)
     s.check_way(line, 0)
     s.counter(bank, uncorrectable=True, nonzero=True)
-    s.ahb_read(rm.A_ERR_LOG)
+    s.err_log()
     s.counter(bank)
 
     # A write to either counter clears both of the bank
@@ -919,13 +929,14 @@
     other = retag(line, 0x61)
     good = shared_entry(line, 0, 1 << 11)
     shared_entry(other, 1, 1 << 12)
+    s.clear_err_log()
     s.raw_write(line, 0, good ^ (1 << 0) ^ (1 << 58))
     s.request(rm.GETS, CORE_C, other)
     s.request(rm.GETS, CORE_D, line)
     s.quiet()
     s.raw_check(line, 0)
     s.check_way(line, 1)
-    s.ahb_read(rm.A_ERR_LOG)
+    s.err_log()
 
     # A full write clears the poisoned way
     s.case("full write")
@@ -944,11 +955,12 @@
     s.case("double free way")
     line = s.fresh_line(14)
     good = shared_entry(line, 0, 1 << 13)
+    s.clear_err_log()
     s.raw_write(line, 0, good ^ (1 << 40) ^ (1 << 41))
     s.request(rm.GETM, CORE_G, retag(line, 0x62))
     s.quiet()
     s.raw_check(line, 1)
-    s.ahb_read(rm.A_ERR_LOG)
+    s.err_log()
 
 
 def ecc_sweep_cases(s):
@@ -990,12 +1002,13 @@
             # other way's line is served
             good = s.node.dir.raw_read(s.index(line, way))
             s.clear_counters(bank)
+            s.clear_err_log()
             s.raw_write(line, way,
                         good ^ (1 << (bank + 2)) ^ (1 << (bank + 19)))
             s.request(rm.GETS, reader, line)
             s.quiet()
             s.counter(bank, uncorrectable=True, nonzero=True)
-            s.ahb_read(rm.A_ERR_LOG)
+            s.err_log()
             s.request(rm.GETS, cores[(bank + way + 5) % len(cores)], other)
             s.quiet()
             s.raw_check(line, way)
