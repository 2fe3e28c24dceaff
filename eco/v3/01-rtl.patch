--- a/rtl/cfg_bridge.sv
+++ b/rtl/cfg_bridge.sv
@@ -333,7 +333,6 @@
       state_q      <= B_IDLE;
       armed_q      <= 1'b0;
       cx_ack       <= 1'b0;
-      cx_err       <= 1'b0;
       cx_flush_ack <= 1'b0;
       jt_cfg_valid <= 1'b0;
       uc_cfg_valid <= 1'b0;
@@ -355,7 +354,6 @@
       if (finish) begin
         state_q <= B_ACK;
         cx_ack  <= 1'b1;
-        cx_err  <= finish_err;
       end else begin
         case (state_q)
           B_IDLE: begin
@@ -420,6 +418,15 @@
     end
   end
 
+  // The error flag is held like the read data: the bus domain reads it on
+  // the synchronized acknowledge, which a core reset does not withdraw at
+  // once, so the reset leaves it as it is.
+  always_ff @(posedge clk) begin
+    if (finish) begin
+      cx_err <= finish_err;
+    end
+  end
+
   a_request_taken : assert property (@(posedge clk) disable iff (rst !== 1'b0) dq_valid |-> dq_ready);
 
   cg_reg #(
--- a/rtl/mesh_tx.sv
+++ b/rtl/mesh_tx.sv
@@ -44,13 +44,17 @@
   localparam logic [2:0] DEPTH    = 3'd4;
   localparam logic [2:0] DF_DEPTH = 3'd4;
 
+  localparam int         CREDIT_W   = 8;
+  localparam logic [CREDIT_W-1:0] CREDIT_MAX = '1;
+
   // -------------------------------------------------------------------------
   // Credit delay and counters
   // -------------------------------------------------------------------------
 
   // The credit inputs take two flops without reset, matching the two reset
   // stages, so the counters see every pulse from the first cycle after the
-  // pin's release.
+  // pin's release. Each counter holds up to CREDIT_MAX credits, the most
+  // that the mesh stop may give on one wire.
 
   logic [1:0] hdr_credit_d1;
   logic [1:0] hdr_credit_d2;
@@ -210,7 +214,7 @@
   // Header departure
   // -------------------------------------------------------------------------
 
-  logic [3:0] hdr_credit_q [2];
+  logic [CREDIT_W-1:0] hdr_credit_q [2];
   logic [1:0] can;
   logic [2:0] head_entry [2];
   logic       both;
@@ -229,16 +233,16 @@
   for (genvar k = 0; k < 2; k++) begin : g_depart
     assign head_entry[k] = {1'(k), q_head[k]};
     assign head_data[k]  = q_data[head_entry[k]];
-    assign can[k]        = (q_count[k] != 3'd0) & (hdr_credit_q[k] != 4'd0) & (~head_data[k] | df_room);
+    assign can[k]        = (q_count[k] != 3'd0) & (hdr_credit_q[k] != '0) & (~head_data[k] | df_room);
     assign pop[k]        = send & (pick == 1'(k));
 
     // The count after a send is formed beside the count without one, and
     // the late send only picks between them
-    logic [3:0] credit_kept;
-    logic [3:0] credit_spent;
+    logic [CREDIT_W-1:0] credit_kept;
+    logic [CREDIT_W-1:0] credit_spent;
 
-    assign credit_kept  = hdr_credit_q[k] + 4'(hdr_credit_d2[k]);
-    assign credit_spent = credit_kept - 4'd1;
+    assign credit_kept  = hdr_credit_q[k] + CREDIT_W'(hdr_credit_d2[k]);
+    assign credit_spent = credit_kept - CREDIT_W'(1);
 
     always_ff @(posedge clk) begin
       if (rst) begin
@@ -248,7 +252,7 @@
       end
     end
 
-    a_credit_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0) hdr_credit_d2[k] |-> (hdr_credit_q[k] != 4'hf));
+    a_credit_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0) hdr_credit_d2[k] |-> (hdr_credit_q[k] != CREDIT_MAX));
   end
 
   // Round robin when both classes can go
@@ -343,7 +347,7 @@
   // flop. The flit reaches the pin register in the cycle after the data,
   // two cycles after the grant.
 
-  logic [3:0] dat_credit_q;
+  logic [CREDIT_W-1:0] dat_credit_q;
   logic       line_q;
   logic [5:0] line_buf_q;
   logic       line_half_q;
@@ -356,7 +360,7 @@
   logic       pq_valid0_q;
   logic       pq_valid1_q;
 
-  assign issue     = line_q & (dat_credit_q != 4'd0) & ~pq_valid1_q;
+  assign issue     = line_q & (dat_credit_q != '0) & ~pq_valid1_q;
   assign next_line = ~line_q | (issue & line_half_q);
   assign df_pop    = next_line & (df_count_q != 3'd0);
 
@@ -367,7 +371,7 @@
       line_buf_q   <= '0;
       line_half_q  <= 1'b0;
     end else begin
-      dat_credit_q <= dat_credit_q + 4'(dat_credit_d2) - 4'(issue);
+      dat_credit_q <= dat_credit_q + CREDIT_W'(dat_credit_d2) - CREDIT_W'(issue);
       if (next_line) begin
         line_q <= df_count_q != 3'd0;
       end
@@ -422,7 +426,7 @@
     end
   end
 
-  a_dat_credit_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0) dat_credit_d2 |-> (dat_credit_q != 4'hf));
+  a_dat_credit_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0) dat_credit_d2 |-> (dat_credit_q != CREDIT_MAX));
 
   cg_reg #(
     .WIDTH (256)
