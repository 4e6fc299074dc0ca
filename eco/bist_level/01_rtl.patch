diff --git a/rtl/vdll_top.sv b/rtl/vdll_top.sv
index 4c54db8..a90f122 100644
--- a/rtl/vdll_top.sv
+++ b/rtl/vdll_top.sv
@@ -52,6 +52,7 @@ module vdll_top #(
   logic sample_valid;
   logic tick;
   logic bist_level;
+  logic bist_low_seen;
 
   logic command_valid;
   logic command_write;
@@ -192,11 +193,21 @@ module vdll_top #(
     if (!core_reset_n) begin
       sample_valid <= 1'b0;
       tick <= 1'b0;
-      bist_level <= 1'b0;
     end else begin
       sample_valid <= fe_sample_valid;
       tick <= fe_tick;
-      bist_level <= bist_start;
+    end
+  end
+
+  // The BIST level follows the pin only once the pin has been sampled low out of reset, so a level that
+  // is already high when the core domain leaves reset makes no rising edge against the cleared history.
+  always_ff @(posedge clk_core or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      bist_low_seen <= 1'b0;
+      bist_level <= 1'b0;
+    end else begin
+      bist_low_seen <= bist_low_seen | !bist_start;
+      bist_level <= bist_start & bist_low_seen;
     end
   end
 
