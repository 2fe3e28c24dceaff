--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -79,7 +79,7 @@
   assign is_err_log = ~counters & (offset == A_ERR_LOG);
   assign is_bad_msg = ~counters & (offset == A_BAD_MSG);
   assign is_counter = counters & (offset[14:7] == 8'd0) & (offset[1:0] == 2'd0) & (5'(offset[6:3]) < 5'(DIR_BANKS));
-  assign read_only  = is_status | is_err_log;
+  assign read_only  = is_status;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -124,9 +124,15 @@
 
   // Where two banks report in one cycle the higher bank is logged. Each
   // bank is picked when no higher one reports, so the search is a tree.
+  // The log keeps the first error until a write clears it, and more
+  // records every later one. An error in the cycle of the clearing write
+  // is logged as a new first error.
   logic                 err_valid_q;
+  logic                 err_more_q;
   logic [3:0]           err_bank_q;
   logic [8:0]           err_where_q;
+  logic                 err_clear;
+  logic                 err_first;
   logic                 unc_any;
   logic [DIR_BANKS-1:0] unc_pick;
   logic [3:0]           unc_bank;
@@ -149,15 +155,28 @@
     end
   end
 
-  assign unc_any = |unc_event;
+  assign unc_any   = |unc_event;
+  assign err_clear = writes & pick_q[3];
+  assign err_first = unc_any & (err_clear | ~err_valid_q);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       err_valid_q <= 1'b0;
-      err_bank_q  <= '0;
-      err_where_q <= '0;
+      err_more_q  <= 1'b0;
+    end else if (err_clear) begin
+      err_valid_q <= unc_any;
+      err_more_q  <= 1'b0;
     end else if (unc_any) begin
       err_valid_q <= 1'b1;
+      err_more_q  <= err_more_q | err_valid_q;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      err_bank_q  <= '0;
+      err_where_q <= '0;
+    end else if (err_first) begin
       err_bank_q  <= unc_bank;
       err_where_q <= unc_at;
     end
@@ -222,7 +241,7 @@
       reg_rdata[9:0] = node_id;
     end
     if (pick_q[3]) begin
-      reg_rdata = {err_valid_q, 18'd0, err_bank_q, err_where_q};
+      reg_rdata = {err_valid_q, err_more_q, 17'd0, err_bank_q, err_where_q};
     end
     if (pick_q[4]) begin
       reg_rdata[15:0] = bad_count_q;
