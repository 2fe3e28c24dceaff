--- a/tb/gaida_dnc_tb.sv
+++ b/tb/gaida_dnc_tb.sv
@@ -3416,6 +3416,7 @@
 
   task automatic test_reset_fabric();
     logic [31:0] jump_gets;
+    int          held_before;
     traffic_defaults();
     for (int i = 0; i < 32; i++)
       pool.push_back(line_at(i % 16, 30 + i / 16, 8));
@@ -3443,6 +3444,22 @@
     note($sformatf("%0d of 24 hresetn pulses fell in a transfer's data phase; each next transfer, in the first hclk cycle after the pulse, ended with its own data",
                    pulses_caught));
 
+    // Six-cycle pulses over a held transfer. The bench checks
+    // ahb_hreadyout in every cycle of hresetn from the third on, which the
+    // pulses above end before.
+    phase = "hresetn over a held transfer";
+    held_before = pulses_caught;
+    for (int after = 0; after < 4; after++) begin
+      fabric_pulse(1'b0, A_NODE_ID, '0, after, 6, A_JUMP + 4 * T_GETS,
+                   jump_gets);
+      traffic_until(30, 100000);
+    end
+    checks++;
+    if (pulses_caught == held_before)
+      fail("no six-cycle hresetn pulse fell in a held transfer");
+    note($sformatf("%0d of 4 six-cycle hresetn pulses fell in a held transfer; ahb_hreadyout was checked from the third cycle of each",
+                   pulses_caught - held_before));
+
     // A long fabric reset while the core runs on
     phase = "hresetn long";
     hrst_request = 400;
--- a/tb/unit/periph_cfg_tb.sv
+++ b/tb/unit/periph_cfg_tb.sv
@@ -32,23 +32,25 @@
   logic          rst_bank;
   logic          rst_south;
   logic          rst_fabric;
+  logic          rst_fabric_pin;
   logic          core_ready;
   logic [NB-1:0] walk_done = '0;
 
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
 
   logic        hsel = 1'b0;
@@ -74,6 +76,7 @@
   ahb_slave u_ahb (
     .hclk          (hclk),
     .rst           (rst_fabric),
+    .rst_pin       (rst_fabric_pin),
     .ahb_hsel      (hsel),
     .ahb_haddr     (haddr),
     .ahb_htrans    (htrans),
@@ -469,7 +472,18 @@
     @(negedge clk);
     unc_event = '0;
     expect_read (32'h0004_000C, {1'b1, 18'd0, 4'd7, 9'h15b}, "ERR_LOG");
-    expect_error(32'h0004_000C, 1'b1, 3'd2, "ERR_LOG write");
+
+    // From release 1.1 the log keeps the first error, a later one sets
+    // more, and a write answers OKAY and clears both
+    @(negedge clk);
+    unc_event[2]       = 1'b1;
+    unc_where[18 +: 9] = 9'h0a1;
+    @(negedge clk);
+    unc_event = '0;
+    expect_read (32'h0004_000C, {2'b11, 17'd0, 4'd7, 9'h15b}, "ERR_LOG after a second error");
+    expect_write(32'h0004_000C, 32'hffff_ffff, "ERR_LOG clear");
+    // Bank, set and way keep their old values after a clear
+    expect_read (32'h0004_000C, {2'b00, 17'd0, 4'd7, 9'h15b}, "ERR_LOG after its clear");
 
     // Bank counters
     expect_read (32'h0005_0000 + 8 * 3, 32'h1103, "corrected count");
--- /dev/null
+++ b/tb/unit/periph_hreset_tb.sv
@@ -0,0 +1,176 @@
+// ---------------------------------------------------------------------------
+// periph_hreset_tb.sv  AHB port outputs during hresetn, from any start state
+// ---------------------------------------------------------------------------
+//
+// The reset tree and the AHB slave start from whatever state the run's
+// random initialisation gives every register (Verilator's unique initial
+// values, drawn from the run's seed). The bench checks the interface's
+// rule that ahb_hreadyout is high from the third hclk cycle of hresetn low:
+//
+//   1. at power-on, with hresetn low from time zero;
+//   2. during a transfer that the slave holds, since the clk side never
+//      answers, with hresetn pulsed low for six cycles;
+//   3. after each release, that a transfer taken in the first cycle after
+//      hresetn rises still gets its wait state (the release is unchanged).
+//
+// It prints PASS or FAIL with the cycle of the first miss, and exits
+// nonzero on a miss.
+
+`timescale 1ns / 1ps
+
+module periph_hreset_tb;
+
+  logic clk = 1'b0;
+  logic hclk = 1'b0;
+  logic rst_n = 1'b0;
+  logic hresetn = 1'b0;
+
+  always #0.4165 clk = ~clk;
+  always #1.25 hclk = ~hclk;
+
+  // -------------------------------------------------------------------------
+  // Units
+  // -------------------------------------------------------------------------
+
+  logic rst_north;
+  logic rst_centre;
+  logic rst_bank;
+  logic rst_south;
+  logic rst_fabric;
+  logic rst_fabric_pin;
+  logic core_ready;
+
+  rst_tree #(
+    .DIR_BANKS (8)
+  ) u_rst (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .hclk           (hclk),
+    .hresetn        (hresetn),
+    .walk_done      (8'h00),
+    .rst_north      (rst_north),
+    .rst_centre     (rst_centre),
+    .rst_bank       (rst_bank),
+    .rst_south      (rst_south),
+    .rst_fabric     (rst_fabric),
+    .rst_fabric_pin (rst_fabric_pin),
+    .core_ready     (core_ready)
+  );
+
+  logic        hsel = 1'b0;
+  logic [1:0]  htrans = 2'b00;
+  logic [31:0] hrdata;
+  logic        hreadyout;
+  logic        hresp;
+  logic        cx_req;
+  logic        cx_flush;
+  logic [31:0] cx_addr;
+  logic        cx_write;
+  logic [31:0] cx_wdata;
+
+  // The clk side is ready, acknowledges every flush and never answers a
+  // request, so a transfer stays held until hresetn
+  ahb_slave u_ahb (
+    .hclk          (hclk),
+    .rst           (rst_fabric),
+    .rst_pin       (rst_fabric_pin),
+    .ahb_hsel      (hsel),
+    .ahb_haddr     (32'h0000_1000),
+    .ahb_htrans    (htrans),
+    .ahb_hwrite    (1'b0),
+    .ahb_hsize     (3'd2),
+    .ahb_hburst    (3'd0),
+    .ahb_hprot     (4'd3),
+    .ahb_hmastlock (1'b0),
+    .ahb_hready    (hreadyout),
+    .ahb_hwdata    (32'h0),
+    .ahb_hrdata    (hrdata),
+    .ahb_hreadyout (hreadyout),
+    .ahb_hresp     (hresp),
+    .cx_req        (cx_req),
+    .cx_flush      (cx_flush),
+    .cx_addr       (cx_addr),
+    .cx_write      (cx_write),
+    .cx_wdata      (cx_wdata),
+    .cx_ack        (1'b0),
+    .cx_flush_ack  (cx_flush),
+    .cx_rdata      (32'h0),
+    .cx_err        (1'b0),
+    .cx_core_ready (1'b1)
+  );
+
+  // -------------------------------------------------------------------------
+  // Sequence and checks, sampled at each rising hclk edge
+  // -------------------------------------------------------------------------
+
+  int  edge_n = 0;       // hclk edges since time zero
+  int  low_cycle = 0;    // cycle of hresetn low that ends at this edge
+  int  errors = 0;
+  int  checks = 0;
+  int  held_seen = 0;
+  int  fresh_seen = 0;
+
+  task automatic miss(string what);
+    errors++;
+    if (errors <= 5)
+      $display("ERROR edge %0d: %s", edge_n, what);
+  endtask
+
+  // Power-on: hresetn low up to edge 8. A transfer is presented in the
+  // first cycle after each release; the clk side never answers the first,
+  // so it is still held when hresetn falls after edge 24 for six cycles.
+  always @(posedge hclk) begin
+    edge_n++;
+
+    // hresetn is low in the cycle that ends at this edge
+    if (!hresetn) begin
+      low_cycle++;
+      if (low_cycle >= 3) begin
+        checks++;
+        if (!hreadyout)
+          miss($sformatf("ahb_hreadyout low in cycle %0d of hresetn", low_cycle));
+      end
+    end else begin
+      low_cycle = 0;
+    end
+
+    case (edge_n)
+      8, 30: hresetn <= 1'b1;
+      24: begin
+        if (!hreadyout) held_seen++;
+        hresetn <= 1'b0;
+      end
+      default: ;
+    endcase
+
+    // A transfer in the first cycle after each release
+    if (edge_n == 8 || edge_n == 30) begin
+      hsel <= 1'b1;
+      htrans <= 2'b10;
+    end
+    if (edge_n == 9 || edge_n == 31) begin
+      hsel <= 1'b0;
+      htrans <= 2'b00;
+    end
+    if (edge_n == 10 || edge_n == 32) begin
+      checks++;
+      if (hreadyout)
+        miss("transfer taken in the first cycle after hresetn rose got no wait state");
+      else
+        fresh_seen++;
+    end
+
+    if (edge_n == 40) begin
+      if (held_seen != 1)
+        miss("the transfer was not held when hresetn fell");
+      if (errors == 0 && fresh_seen == 2)
+        $display("PASS periph_hreset_tb: %0d checks", checks);
+      else
+        $display("FAIL periph_hreset_tb: %0d errors in %0d checks", errors, checks);
+      if (errors != 0)
+        $fatal(1, "periph_hreset_tb failed");
+      $finish;
+    end
+  end
+
+endmodule
--- a/tb/unit/periph_mesh_tx_tb.sv
+++ b/tb/unit/periph_mesh_tx_tb.sv
@@ -18,6 +18,7 @@
   logic         rst_bank;
   logic         rst_south;
   logic         rst_fabric;
+  logic         rst_fabric_pin;
   logic         core_ready;
 
   logic         mesh_tx_hdr_valid;
@@ -49,17 +50,18 @@
   rst_tree #(
     .DIR_BANKS (8)
   ) u_rst (
-    .clk        (clk),
-    .rst_n      (rst_n),
-    .hclk       (clk),
-    .hresetn    (rst_n),
-    .walk_done  (8'hff),
-    .rst_north  (rst_north),
-    .rst_centre (rst_centre),
-    .rst_bank   (rst_bank),
-    .rst_south  (rst_south),
-    .rst_fabric (rst_fabric),
-    .core_ready (core_ready)
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .hclk           (clk),
+    .hresetn        (rst_n),
+    .walk_done      (8'hff),
+    .rst_north      (rst_north),
+    .rst_centre     (rst_centre),
+    .rst_bank       (rst_bank),
+    .rst_south      (rst_south),
+    .rst_fabric     (rst_fabric),
+    .rst_fabric_pin (rst_fabric_pin),
+    .core_ready     (core_ready)
   );
 
   mesh_tx dut (
