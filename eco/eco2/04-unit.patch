--- a/tb/unit/periph_cfg_tb.sv
+++ b/tb/unit/periph_cfg_tb.sv
@@ -172,6 +172,9 @@
   logic             dispatch_idle = 1'b0;
   logic             bad_msg = 1'b0;
   logic [NB-1:0]    unc_event = '0;
+  // Release 2.1 adds the banks' both-ways flag. This bench plants single
+  // errors only, so the flag stays low
+  logic [NB-1:0]    unc_both = '0;
   logic [NB*9-1:0]  unc_where = '0;
   logic [NB*16-1:0] cnt_corr;
   logic [NB*16-1:0] cnt_unc;
@@ -200,6 +203,7 @@
     .dispatch_idle (dispatch_idle),
     .bad_msg       (bad_msg),
     .unc_event     (unc_event),
+    .unc_both      (unc_both),
     .unc_where     (unc_where),
     .cnt_corr      (cnt_corr),
     .cnt_unc       (cnt_unc),
