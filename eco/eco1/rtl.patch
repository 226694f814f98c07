diff -ruN a/rtl/ctrl/vdsp_config.sv b/rtl/ctrl/vdsp_config.sv
--- a/rtl/ctrl/vdsp_config.sv	2026-12-24 06:42:35.205874024 +0000
+++ b/rtl/ctrl/vdsp_config.sv	2026-12-24 06:43:24.085474604 +0000
@@ -18,6 +18,7 @@
   input  logic                      mid_slot,
   input  logic                      issue,
   input  logic                      conflict_stall,
+  input  logic [7:0]                sat_set,
   output logic                      apply_next,
 
   // registers of other units
@@ -83,12 +84,14 @@
   localparam logic [5:0] INDEX_CTRL      = 6'd1;
   localparam logic [5:0] INDEX_BUNDLES   = 6'd40;
   localparam logic [5:0] INDEX_CONFLICTS = 6'd41;
+  localparam logic [5:0] INDEX_SAT       = 6'd42;
 
   logic       select_ctrl;
   logic       select_descriptor;
   logic       select_scalar;
   logic       select_bundles;
   logic       select_conflicts;
+  logic       select_sat;
   logic [1:0] generator;
   logic       write;
 
@@ -98,6 +101,7 @@
   assign select_scalar = cfg_index[5:3] == 3'b100;
   assign select_bundles = cfg_index == INDEX_BUNDLES;
   assign select_conflicts = cfg_index == INDEX_CONFLICTS;
+  assign select_sat = cfg_index == INDEX_SAT;
   assign write = apply && cfg_write;
 
   // MODE REGISTER
@@ -135,6 +139,21 @@
     end
   end
 
+  // SATURATION STATUS
+  // Write one to clear, and a clip in the clearing cycle wins over the clear.
+  logic [7:0] saturation;
+  logic [7:0] sat_clear;
+
+  assign sat_clear = (write && select_sat) ? cfg_wdata[7:0] : 8'd0;
+
+  always_ff @(posedge clk_control) begin
+    if (reset) begin
+      saturation <= '0;
+    end else begin
+      saturation <= (saturation & ~sat_clear) | sat_set;
+    end
+  end
+
   // SCALAR AND DESCRIPTOR WRITES
   // Scalar SET operations write in slots and configuration writes in stall cycles, so
   // the two never share a cycle of the descriptor port.
@@ -176,6 +195,8 @@
       read_value = bundles;
     end else if (select_conflicts) begin
       read_value = conflicts;
+    end else if (select_sat) begin
+      read_value = {24'd0, saturation};
     end
   end
 
diff -ruN a/rtl/fabric/vdsp_ahb_slave.sv b/rtl/fabric/vdsp_ahb_slave.sv
--- a/rtl/fabric/vdsp_ahb_slave.sv	2026-12-24 06:42:35.206236373 +0000
+++ b/rtl/fabric/vdsp_ahb_slave.sv	2026-12-24 06:42:49.898970070 +0000
@@ -59,7 +59,7 @@
   assign id_access = word == 10'd0;
   assign mapped_core = word == 10'd1
                     || (word >= 10'd4 && word <= 10'd19)
-                    || (word >= 10'd32 && word <= 10'd41);
+                    || (word >= 10'd32 && word <= 10'd42);
   assign bad_access = !aligned || !(id_access || mapped_core);
 
   // DATA PHASE
diff -ruN a/rtl/lane/vdsp_lanes.sv b/rtl/lane/vdsp_lanes.sv
--- a/rtl/lane/vdsp_lanes.sv	2026-12-24 06:42:35.206762531 +0000
+++ b/rtl/lane/vdsp_lanes.sv	2026-12-24 06:43:24.084862276 +0000
@@ -30,7 +30,8 @@
   output logic [255:0]     ro_word,
   output logic             ro_push,
   output logic             ro_wr,
-  output logic [2:0]       ro_row
+  output logic [2:0]       ro_row,
+  output logic [7:0]       ro_clip
 );
 
   localparam int BEATS = ELEMENTS / LANES;
@@ -230,7 +231,8 @@
     .ro_word         (ro_word),
     .ro_push         (ro_push),
     .ro_wr           (ro_wr),
-    .ro_row          (ro_row)
+    .ro_row          (ro_row),
+    .ro_clip         (ro_clip)
   );
 
 endmodule
diff -ruN a/rtl/lane/vdsp_readout.sv b/rtl/lane/vdsp_readout.sv
--- a/rtl/lane/vdsp_readout.sv	2026-12-24 06:42:35.206818626 +0000
+++ b/rtl/lane/vdsp_readout.sv	2026-12-24 06:43:14.910210306 +0000
@@ -23,7 +23,8 @@
   output logic [255:0]     ro_word,
   output logic             ro_push,
   output logic             ro_wr,
-  output logic [2:0]       ro_row
+  output logic [2:0]       ro_row,
+  output logic [7:0]       ro_clip
 );
 
   logic [4:0]   valid;                 // stage k holds a readout
@@ -50,15 +51,22 @@
   logic [42:0]  wide3_imag;
   logic [31:0]  rounded1;
   logic [31:0]  rounded0;
+  logic [1:0]   clipped1;              // imag, real
+  logic [1:0]   clipped0;
   logic [31:0]  held2 [2:7];           // rounded elements held in stage 2
   logic [31:0]  held3 [1:7];
   logic [31:0]  held4 [8];
+  logic [7:2]   clip2;                 // clip flags of the held elements
+  logic [7:1]   clip3;
+  logic [7:0]   clip4;
   logic [7:0]   keep;
   logic [255:0] word;
+  logic [7:0]   clip;
   logic [255:0] word_held;
   logic         word_push;
   logic         word_wr;
   logic [2:0]   word_row;
+  logic [7:0]   word_clip;
 
   // CONTROL
   assign valid[0] = sample_valid;
@@ -158,6 +166,8 @@
   for (genvar e = 2; e < 8; e++) begin : g_element2
     logic [15:0] rounded_real;
     logic [15:0] rounded_imag;
+    logic        clipped_real;
+    logic        clipped_imag;
 
     if (e < 4) begin : g_wide
       vdsp_round_saturate #(.WIDTH(41)) u_real (
@@ -165,7 +175,8 @@
         .shift    (rounding1_real[e][4:0]),
         .round_en (rounding1_real[e][5]),
         .sat_en   (rounding1_real[e][6]),
-        .result   (rounded_real)
+        .result   (rounded_real),
+        .clipped  (clipped_real)
       );
 
       vdsp_round_saturate #(.WIDTH(41)) u_imag (
@@ -173,7 +184,8 @@
         .shift    (rounding1_imag[e][4:0]),
         .round_en (rounding1_imag[e][5]),
         .sat_en   (rounding1_imag[e][6]),
-        .result   (rounded_imag)
+        .result   (rounded_imag),
+        .clipped  (clipped_imag)
       );
     end else begin : g_narrow
       vdsp_round_saturate #(.WIDTH(40)) u_real (
@@ -181,7 +193,8 @@
         .shift    (rounding1_real[e][4:0]),
         .round_en (rounding1_real[e][5]),
         .sat_en   (rounding1_real[e][6]),
-        .result   (rounded_real)
+        .result   (rounded_real),
+        .clipped  (clipped_real)
       );
 
       vdsp_round_saturate #(.WIDTH(40)) u_imag (
@@ -189,16 +202,17 @@
         .shift    (rounding1_imag[e][4:0]),
         .round_en (rounding1_imag[e][5]),
         .sat_en   (rounding1_imag[e][6]),
-        .result   (rounded_imag)
+        .result   (rounded_imag),
+        .clipped  (clipped_imag)
       );
     end
 
-    vdsp_gated_register #(.WIDTH(32)) u_held2 (
+    vdsp_gated_register #(.WIDTH(33)) u_held2 (
       .clk     (clk),
       .enable  (advance & valid[1]),
       .scan_en (scan_en),
-      .d       ({rounded_imag, rounded_real}),
-      .q       (held2[e])
+      .d       ({clipped_real | clipped_imag, rounded_imag, rounded_real}),
+      .q       ({clip2[e], held2[e]})
     );
   end
 
@@ -219,7 +233,8 @@
     .shift    (rounding[2][4:0]),
     .round_en (rounding[2][5]),
     .sat_en   (rounding[2][6]),
-    .result   (rounded1[15:0])
+    .result   (rounded1[15:0]),
+    .clipped  (clipped1[0])
   );
 
   vdsp_round_saturate #(.WIDTH(42)) u_element1_imag (
@@ -227,15 +242,17 @@
     .shift    (rounding_imag[2][4:0]),
     .round_en (rounding_imag[2][5]),
     .sat_en   (rounding_imag[2][6]),
-    .result   (rounded1[31:16])
+    .result   (rounded1[31:16]),
+    .clipped  (clipped1[1])
   );
 
-  vdsp_gated_register #(.WIDTH(7 * 32)) u_held3 (
+  // The clip flags go above the element bits, so every element flop keeps its bit number.
+  vdsp_gated_register #(.WIDTH(7 * 33)) u_held3 (
     .clk     (clk),
     .enable  (advance & valid[2]),
     .scan_en (scan_en),
-    .d       ({held2[7], held2[6], held2[5], held2[4], held2[3], held2[2], rounded1}),
-    .q       ({held3[7], held3[6], held3[5], held3[4], held3[3], held3[2], held3[1]})
+    .d       ({clip2, |clipped1, held2[7], held2[6], held2[5], held2[4], held2[3], held2[2], rounded1}),
+    .q       ({clip3, held3[7], held3[6], held3[5], held3[4], held3[3], held3[2], held3[1]})
   );
 
   // STAGE 4: ROUNDING OF ELEMENT 0
@@ -244,7 +261,8 @@
     .shift    (rounding[3][4:0]),
     .round_en (rounding[3][5]),
     .sat_en   (rounding[3][6]),
-    .result   (rounded0[15:0])
+    .result   (rounded0[15:0]),
+    .clipped  (clipped0[0])
   );
 
   vdsp_round_saturate #(.WIDTH(43)) u_element0_imag (
@@ -252,15 +270,16 @@
     .shift    (rounding_imag[3][4:0]),
     .round_en (rounding_imag[3][5]),
     .sat_en   (rounding_imag[3][6]),
-    .result   (rounded0[31:16])
+    .result   (rounded0[31:16]),
+    .clipped  (clipped0[1])
   );
 
-  vdsp_gated_register #(.WIDTH(8 * 32)) u_held4 (
+  vdsp_gated_register #(.WIDTH(8 * 33)) u_held4 (
     .clk     (clk),
     .enable  (advance & valid[3]),
     .scan_en (scan_en),
-    .d       ({held3[7], held3[6], held3[5], held3[4], held3[3], held3[2], held3[1], rounded0}),
-    .q       ({held4[7], held4[6], held4[5], held4[4], held4[3], held4[2], held4[1], held4[0]})
+    .d       ({clip3, |clipped0, held3[7], held3[6], held3[5], held3[4], held3[3], held3[2], held3[1], rounded0}),
+    .q       ({clip4, held4[7], held4[6], held4[5], held4[4], held4[3], held4[2], held4[1], held4[0]})
   );
 
   // STAGE 5: WORD
@@ -278,6 +297,8 @@
     assign word[32*e +: 32] = keep[e] ? held4[e] : '0;
   end
 
+  assign clip = keep & clip4;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       word_push <= 1'b0;
@@ -288,12 +309,12 @@
     end
   end
 
-  vdsp_gated_register #(.WIDTH(259)) u_word (
+  vdsp_gated_register #(.WIDTH(267)) u_word (
     .clk     (clk),
     .enable  (advance & valid[4]),
     .scan_en (scan_en),
-    .d       ({result[4][6:4], word}),
-    .q       ({word_row, word_held})
+    .d       ({clip, result[4][6:4], word}),
+    .q       ({word_clip, word_row, word_held})
   );
 
   // OUTPUTS
@@ -310,18 +331,19 @@
       end
     end
 
-    vdsp_gated_register #(.WIDTH(259)) u_delay (
+    vdsp_gated_register #(.WIDTH(267)) u_delay (
       .clk     (clk),
       .enable  (advance & (word_push | word_wr)),
       .scan_en (scan_en),
-      .d       ({word_row, word_held}),
-      .q       ({ro_row, ro_word})
+      .d       ({word_clip, word_row, word_held}),
+      .q       ({ro_clip, ro_row, ro_word})
     );
   end else begin : g_direct
     assign ro_word = word_held;
     assign ro_push = word_push;
     assign ro_wr = word_wr;
     assign ro_row = word_row;
+    assign ro_clip = word_clip;
   end
 
 endmodule
diff -ruN a/rtl/lane/vdsp_round_saturate.sv b/rtl/lane/vdsp_round_saturate.sv
--- a/rtl/lane/vdsp_round_saturate.sv	2026-12-24 06:42:35.206870503 +0000
+++ b/rtl/lane/vdsp_round_saturate.sv	2026-12-24 06:50:08.303387497 +0000
@@ -6,7 +6,8 @@
   input  logic [4:0]       shift,
   input  logic             round_en,
   input  logic             sat_en,
-  output logic [15:0]      result
+  output logic [15:0]      result,
+  output logic             clipped
 );
 
   logic signed [WIDTH:0]  extended;
@@ -17,6 +18,7 @@
   logic [WIDTH-17:0]      reach;
   logic [WIDTH-17:0]      differ;
   logic                   agree;
+  logic                   agree_above;
   logic                   carry;
   logic                   fits;
   logic [15:0]            rounded;
@@ -38,6 +40,12 @@
   assign carry = round_bit & (&quotient[14:0]);
   assign fits = agree & (sign | ~carry);
 
+  // CLIP FLAG
+  // The clamp also takes a quotient of -32769 that rounds up to -32768, with no change
+  // of value, but that is no clip. Its bits from 16 + shift up agree with the sign.
+  assign agree_above = ~|(differ & (reach << 1));
+  assign clipped = ~fits & ~(sign & carry & agree_above);
+
   // RESULT
   assign rounded = quotient[15:0] + {15'd0, round_bit};
 
diff -ruN a/rtl/vdsp_tile.sv b/rtl/vdsp_tile.sv
--- a/rtl/vdsp_tile.sv	2026-12-24 06:42:35.207261176 +0000
+++ b/rtl/vdsp_tile.sv	2026-12-24 06:43:24.085241848 +0000
@@ -202,6 +202,7 @@
   logic                 ro_push;
   logic                 ro_wr;
   logic [2:0]           ro_row;
+  logic [7:0]           ro_clip;
 
   vdsp_sample_buffer u_sample_buffer (
     .clk       (clk),
@@ -330,6 +331,9 @@
   logic             round_en;
   logic             sat_en;
   logic [7:0]       lane_en;
+  logic [7:0]       sat_set;
+
+  assign sat_set = {8{advance && (ro_push || ro_wr)}} & ro_clip;
 
   vdsp_config u_config (
     .clk             (clk),
@@ -344,6 +348,7 @@
     .mid_slot        (mid_slot),
     .issue           (issue),
     .conflict_stall  (conflict_stall),
+    .sat_set         (sat_set),
     .apply_next      (apply_next),
     .scalar          (scalar),
     .scalar_write    (scalar_write),
@@ -449,7 +454,8 @@
     .ro_word     (ro_word),
     .ro_push     (ro_push),
     .ro_wr       (ro_wr),
-    .ro_row      (ro_row)
+    .ro_row      (ro_row),
+    .ro_clip     (ro_clip)
   );
 
   // SCAN
