--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -28,6 +28,7 @@
   // Events and counters
   input  logic                    bad_msg,
   input  logic [DIR_BANKS-1:0]    unc_event,
+  input  logic [DIR_BANKS-1:0]    unc_both,
   input  logic [DIR_BANKS*9-1:0]  unc_where,
   input  logic [DIR_BANKS*16-1:0] cnt_corr,
   input  logic [DIR_BANKS*16-1:0] cnt_unc,
@@ -125,14 +126,18 @@
   // Where two banks report in one cycle the higher bank is logged. Each
   // bank is picked when no higher one reports, so the search is a tree.
   // The log keeps the first error until a write clears it, and more
-  // records every later one. An error in the cycle of the clearing write
-  // is logged as a new first error.
+  // records every error that is not the one logged: a later one, a lower
+  // bank of the same cycle (a bank that reports but is not picked), and
+  // the other way of a bank whose two ways are both uncorrectable. An
+  // error in the cycle of the clearing write is logged as a new first
+  // error, and more then records the others of that cycle.
   logic                 err_valid_q;
   logic                 err_more_q;
   logic [3:0]           err_bank_q;
   logic [8:0]           err_where_q;
   logic                 err_clear;
   logic                 err_first;
+  logic                 unc_extra;
   logic                 unc_any;
   logic [DIR_BANKS-1:0] unc_pick;
   logic [3:0]           unc_bank;
@@ -158,6 +163,7 @@
   assign unc_any   = |unc_event;
   assign err_clear = writes & pick_q[3];
   assign err_first = unc_any & (err_clear | ~err_valid_q);
+  assign unc_extra = |(unc_event & ~unc_pick) | |(unc_event & unc_both);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -165,10 +171,10 @@
       err_more_q  <= 1'b0;
     end else if (err_clear) begin
       err_valid_q <= unc_any;
-      err_more_q  <= 1'b0;
+      err_more_q  <= unc_extra;
     end else if (unc_any) begin
       err_valid_q <= 1'b1;
-      err_more_q  <= err_more_q | err_valid_q;
+      err_more_q  <= err_more_q | err_valid_q | unc_extra;
     end
   end
 
--- a/rtl/dir_bank.sv
+++ b/rtl/dir_bank.sv
@@ -25,6 +25,7 @@
   // Initial walk, errors and counters
   output logic              walk_done,
   output logic              unc_event,
+  output logic              unc_both,
   output logic [8:0]        unc_where,
   output logic [15:0]       cnt_corr,
   output logic [15:0]       cnt_unc,
@@ -545,11 +546,11 @@
   // -------------------------------------------------------------------------
 
   // Every read or write counts each way that it finds corrected or
-  // uncorrectable. The log takes the last uncorrectable way of the set.
+  // uncorrectable. The log takes the last uncorrectable way of the set,
+  // and unc_both tells it that the other way was uncorrectable too.
   logic [1:0] corr_found;
   logic [1:0] unc_found;
   logic [1:0] corr_count;
-  logic       unc_both;
 
   assign corr_found = fixed & {2{s4_valid & normal}};
   assign unc_found  = poison & {2{s4_valid & normal}};
--- a/rtl/gaida_dnc.sv
+++ b/rtl/gaida_dnc.sv
@@ -269,6 +269,7 @@
   logic             dispatch_idle;
   logic             bad_msg;
   logic [NB-1:0]    unc_event;
+  logic [NB-1:0]    unc_both;
   logic [NB*9-1:0]  unc_where;
   logic [NB*16-1:0] cnt_corr;
   logic [NB*16-1:0] cnt_unc;
@@ -526,6 +527,7 @@
       .ret_data    (b_ret_data[b*64 +: 64]),
       .walk_done   (walk_done[b]),
       .unc_event   (unc_event[b]),
+      .unc_both    (unc_both[b]),
       .unc_where   (unc_where[b*9 +: 9]),
       .cnt_corr    (cnt_corr[b*16 +: 16]),
       .cnt_unc     (cnt_unc[b*16 +: 16]),
@@ -708,6 +710,7 @@
     .dispatch_idle  (dispatch_idle),
     .bad_msg        (bad_msg),
     .unc_event      (unc_event),
+    .unc_both       (unc_both),
     .unc_where      (unc_where),
     .cnt_corr       (cnt_corr),
     .cnt_unc        (cnt_unc),
