--- a/rtl/rcu_detector.sv
+++ b/rtl/rcu_detector.sv
@@ -98,12 +98,14 @@
     logic                          product_enable;
     logic                          product_clk;
 
-    // Threshold H = (THRESHOLD * E) >> 24
+    // Threshold H + 1, where H = (THRESHOLD * E) >> 24
     // The product is formed one multiplier bit a cycle, least significant
     // first, keeping only bits 49:16. The first step is taken in the cycle
     // after opp_start, so the context may be latched at that edge.
     // THRESHOLD is copied into a shift register at opp_start, so that the
     // adder's select comes from a flop rather than a 16:1 mux.
+    // The product starts at 2^24, which adds exactly 1 to bits 33:8 after
+    // the sixteen halvings, so the compare below detects M > H.
     assign product_sum = {1'b0, product} + (multiplier[0] ? {1'b0, opp_energy} : 35'd0);
     assign threshold   = product[33:8];
 
@@ -125,7 +127,7 @@
             multiplier   <= '0;
             product_busy <= 1'b0;
         end else if (opp_start) begin
-            product      <= '0;
+            product      <= 34'd1 << 24;
             product_bit  <= '0;
             multiplier   <= opp_threshold;
             product_busy <= 1'b1;
--- a/rtl/rcu_csr.sv
+++ b/rtl/rcu_csr.sv
@@ -71,6 +71,7 @@
 );
 
   localparam logic [3:0] RecordReadback = 4'b0100;
+  localparam logic [7:0] Revision       = 8'h02;
 
   // ==========================================================================
   // Table requests
@@ -311,7 +312,7 @@
 
   always_comb begin
     case (request_tag[7:0])
-      8'h00:   register_value = {16'd0, 8'h01, 8'(LANES)};
+      8'h00:   register_value = {16'd0, Revision, 8'(LANES)};
       8'h01:   register_value = {16'd0, threshold};
       8'h02:   register_value = {16'd0, ranging_target};
       8'h03:   register_value = {16'd0, cinr_target};
