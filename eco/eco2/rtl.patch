diff -ruN a/rtl/clock/vdsp_clock_control.sv b/rtl/clock/vdsp_clock_control.sv
--- a/rtl/clock/vdsp_clock_control.sv	2026-12-24 22:29:05.118505173 +0000
+++ b/rtl/clock/vdsp_clock_control.sv	2026-12-24 22:29:06.857806849 +0000
@@ -15,7 +15,8 @@
   output logic [LANES-1:0]     clk_lane,
   output logic [BANKS-1:0]     clk_bank,
   output logic [RF_GROUPS-1:0] clk_rf_group,
-  output logic                 clk_control
+  output logic                 clk_control,
+  output logic                 control_enable
 );
 
   // ENABLE FLOPS
@@ -26,7 +27,6 @@
   logic [LANES-1:0]     lane_enable;
   logic [BANKS-1:0]     bank_enable;
   logic [RF_GROUPS-1:0] rf_group_enable;
-  logic                 control_enable;
 
   assign force_open = !rst_n || reset;
 
diff -ruN a/rtl/ctrl/vdsp_config.sv b/rtl/ctrl/vdsp_config.sv
--- a/rtl/ctrl/vdsp_config.sv	2026-12-24 22:29:05.123476969 +0000
+++ b/rtl/ctrl/vdsp_config.sv	2026-12-24 22:29:25.092092670 +0000
@@ -4,6 +4,7 @@
 (
   input  logic                      clk,
   input  logic                      clk_control,
+  input  logic                      control_enable,   // gate enable of clk_control, read by an assertion
   input  logic                      reset,
 
   // crossing from the fabric domain, held stable while the request is high
@@ -154,6 +155,28 @@
     end
   end
 
+  // SATURATION AGAIN
+  // SAT bit 8 runs on the ungated clock, because the metal-only change makes it from a spare
+  // flop on a core-clock leaf, and it holds through its own next state. Its set needs a
+  // readout and its clear an applied write, and both open the control gate, so it changes in
+  // the same cycles as bits 7:0.
+  logic again;
+  logic again_set;
+  logic again_clear;
+  logic again_next;
+
+  assign again_set = |(sat_set & saturation);
+  assign again_clear = write && select_sat && cfg_wdata[8];
+  assign again_next = (again && !again_clear) || again_set;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      again <= 1'b0;
+    end else begin
+      again <= again_next;
+    end
+  end
+
   // SCALAR AND DESCRIPTOR WRITES
   // Scalar SET operations write in slots and configuration writes in stall cycles, so
   // the two never share a cycle of the descriptor port.
@@ -177,6 +200,7 @@
 
   // READ DATA
   logic [31:0] read_value;
+  logic [31:0] read_data;
 
   always_comb begin
     read_value = '0;
@@ -200,12 +224,19 @@
     end
   end
 
+  // SAT bit 8 is ORed in behind the select chain, whose bit 8 is 0 at SAT's index, so that
+  // the metal-only change needs one gate ahead of the read data flop.
+  assign read_data = {read_value[31:9], read_value[8] | (select_sat && again), read_value[7:0]};
+
   always_ff @(posedge clk_control) begin
     if (apply) begin
-      cfg_rdata <= read_value;
+      cfg_rdata <= read_data;
     end
   end
 
   descriptor_port_shared : assert property (@(posedge clk) disable iff (reset) !(set_enable && apply));
 
+  // Bit 8 changes only in cycles in which clk_control has an edge, reset cycles included.
+  again_gated : assert property (@(posedge clk) (reset ? again : (again_next != again)) |-> control_enable);
+
 endmodule
diff -ruN a/rtl/vdsp_tile.sv b/rtl/vdsp_tile.sv
--- a/rtl/vdsp_tile.sv	2026-12-24 22:29:05.125037347 +0000
+++ b/rtl/vdsp_tile.sv	2026-12-24 22:29:12.593525723 +0000
@@ -72,6 +72,7 @@
   logic [BANKS-1:0]     clk_bank;
   logic [RF_GROUPS-1:0] clk_rf_group;
   logic                 clk_control;
+  logic                 control_enable;
   logic                 live_next;
   logic [BANKS-1:0]     bank_busy_next;
   logic [RF_GROUPS-1:0] rf_group_next;
@@ -82,18 +83,19 @@
     .BANKS     (BANKS),
     .RF_GROUPS (RF_GROUPS)
   ) u_clock_control (
-    .clk           (clk),
-    .rst_n         (rst_n),
-    .reset         (reset_clock),
-    .scan_en       (scan_en),
-    .lane_next     (live_next),
-    .bank_next     (bank_busy_next),
-    .rf_group_next (rf_group_next),
-    .control_next  (control_next),
-    .clk_lane      (clk_lane),
-    .clk_bank      (clk_bank),
-    .clk_rf_group  (clk_rf_group),
-    .clk_control   (clk_control)
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .reset          (reset_clock),
+    .scan_en        (scan_en),
+    .lane_next      (live_next),
+    .bank_next      (bank_busy_next),
+    .rf_group_next  (rf_group_next),
+    .control_next   (control_next),
+    .clk_lane       (clk_lane),
+    .clk_bank       (clk_bank),
+    .clk_rf_group   (clk_rf_group),
+    .clk_control    (clk_control),
+    .control_enable (control_enable)
   );
 
   // BUNDLE PORT
@@ -338,6 +340,7 @@
   vdsp_config u_config (
     .clk             (clk),
     .clk_control     (clk_control),
+    .control_enable  (control_enable),
     .reset           (reset_control),
     .cfg_request     (cfg_request),
     .cfg_write       (cfg_write),
