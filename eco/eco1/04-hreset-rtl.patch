--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -5,6 +5,7 @@
 module ahb_slave (
   input  logic        hclk,
   input  logic        rst,
+  input  logic        rst_pin,
 
   // AHB-Lite
   input  logic        ahb_hsel,
@@ -98,6 +99,12 @@
   // taken while rst is still high: fresh_q marks it, and its address and
   // data phase go on through the reset, while a transfer that was held
   // when the reset came is dropped at the first reset edge.
+  //
+  // The transfer state resets from the pin stage too (rst_pin), which is
+  // one cycle ahead of rst while hresetn falls. Its first reset edge is
+  // then the second hclk edge of hresetn low, from any start state, so
+  // ahb_hreadyout is high from the third cycle. While hresetn rises,
+  // rst_pin ends a cycle before rst, so the release is rst's alone.
 
   state_t state_q;
   logic   fresh_q;
@@ -105,14 +112,16 @@
   logic   size_ok;
   logic   start;
   logic   not_ready;
+  logic   rst_xfer;
 
+  assign rst_xfer  = rst | rst_pin;
   assign accept    = ahb_hsel & ahb_hready & ahb_htrans[1];
   assign size_ok   = ahb_hsize == SIZE_WORD;
   assign start     = ~cx_flush & ~flush_ack_s & ~ack_s;
   assign not_ready = settle_q[1] & ~core_ready_s;
 
   always_ff @(posedge hclk) begin
-    if (rst) begin
+    if (rst_xfer) begin
       fresh_q  <= accept;
       cx_req   <= 1'b0;
       cx_flush <= 1'b1;
--- a/rtl/gaida_dnc.sv
+++ b/rtl/gaida_dnc.sv
@@ -78,23 +78,25 @@
   logic          rst_bank;
   logic          rst_south;
   logic          rst_fabric;
+  logic          rst_fabric_pin;
   logic          core_ready;
   logic [NB-1:0] walk_done;
 
   rst_tree #(
     .DIR_BANKS (NB)
   ) u_rst (
-    .clk        (clk),
-    .rst_n      (rst_n),
-    .hclk       (hclk),
-    .hresetn    (hresetn),
-    .walk_done  (walk_done),
-    .rst_north  (rst_north),
-    .rst_centre (rst_centre),
-    .rst_bank   (rst_bank),
-    .rst_south  (rst_south),
-    .rst_fabric (rst_fabric),
-    .core_ready (core_ready)
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .hclk           (hclk),
+    .hresetn        (hresetn),
+    .walk_done      (walk_done),
+    .rst_north      (rst_north),
+    .rst_centre     (rst_centre),
+    .rst_bank       (rst_bank),
+    .rst_south      (rst_south),
+    .rst_fabric     (rst_fabric),
+    .rst_fabric_pin (rst_fabric_pin),
+    .core_ready     (core_ready)
   );
 
   // -------------------------------------------------------------------------
@@ -623,6 +625,7 @@
   ahb_slave u_ahb (
     .hclk           (hclk),
     .rst            (rst_fabric),
+    .rst_pin        (rst_fabric_pin),
     .ahb_hsel       (ahb_hsel),
     .ahb_haddr      (ahb_haddr),
     .ahb_htrans     (ahb_htrans),
--- a/rtl/rst_tree.sv
+++ b/rtl/rst_tree.sv
@@ -15,6 +15,7 @@
   output logic                 rst_bank,
   output logic                 rst_south,
   output logic                 rst_fabric,
+  output logic                 rst_fabric_pin,
   output logic                 core_ready
 );
 
@@ -62,4 +63,9 @@
 
   assign rst_fabric = ~hrun_fabric_q;
 
+  // The pin stage alone, one cycle ahead of rst_fabric while hresetn falls
+  // and one cycle ahead of it while hresetn rises. The AHB slave's port
+  // outputs start their reset from it.
+  assign rst_fabric_pin = ~hrun_pin_q;
+
 endmodule
