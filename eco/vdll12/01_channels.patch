diff -ru a/rtl/vdll_top.sv b/rtl/vdll_top.sv
--- a/rtl/vdll_top.sv
+++ b/rtl/vdll_top.sv
@@ -1,5 +1,5 @@
 module vdll_top #(
-  parameter int NUM_CHANNELS = 8
+  parameter int NUM_CHANNELS = 12
 ) (
   input  logic clk_core,
   input  logic rst_n,
