diff -ruN a/rtl/ctrl/vdsp_register_file.sv b/rtl/ctrl/vdsp_register_file.sv
--- a/rtl/ctrl/vdsp_register_file.sv	2026-12-26 13:42:34.752572156 +0000
+++ b/rtl/ctrl/vdsp_register_file.sv	2026-12-26 13:42:34.915216451 +0000
@@ -112,9 +112,11 @@
       end
     end
 
+    // The rows are not reset, so their gate opens for a write alone, also while the row
+    // group's root gate is held open in a core reset.
     vdsp_clock_gate u_gate (
       .clk_in      (clk_group[r / GROUP_ROWS]),
-      .enable      (reset || port0_hit || port1_hit),
+      .enable      (port0_hit || port1_hit),
       .test_enable (scan_en),
       .clk_out     (row_clock)
     );
