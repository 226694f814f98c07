diff -ruN a/tests/tb/vdsp_tile_tb.sv b/tests/tb/vdsp_tile_tb.sv
--- a/tests/tb/vdsp_tile_tb.sv	2026-12-26 13:42:28.173399091 +0000
+++ b/tests/tb/vdsp_tile_tb.sv	2026-12-26 13:52:40.421086491 +0000
@@ -2095,6 +2095,92 @@
     ahb_expect(REG_CONFLICTS, 0, '1, {what, ": CONFLICTS"});
   endtask
 
+  // Result words taken at the port while row_capture is set.
+  bit           row_capture;
+  logic [255:0] row_words[$];
+
+  initial row_capture = 1'b0;
+
+  always @(posedge clk)
+    if (row_capture && res_valid === 1'b1 && res_ready === 1'b1)
+      row_words.push_back(res_data);
+
+  // Every row multiplied in turn by operand A at one and read out in the next slot. The
+  // words are compared here instead of in the result check, so that a mismatch names its row.
+  task automatic rows_read(logic [255:0] words[$], string what, output int kept);
+    logic [255:0] expected;
+    kept = 0;
+    program_clear();
+    for (int r = 0; r < 8; r++) begin
+      void'(add_bundle(b_mac('0, MAC_MUL, 1, BSEL_ELEMENT, r, 0, 1'b0)));
+      void'(add_bundle(b_readout('0, 0, 1, 0, 1'b1, 1'b0, 0)));
+    end
+    add_nops(10);
+    row_words.delete();
+    result_check = 1'b0;
+    row_capture = 1'b1;
+    program_run(what);
+    row_capture = 1'b0;
+    result_check = 1'b1;
+    if (row_words.size() != 8)
+      fail($sformatf("%s: %0d result words seen, 8 expected", what, row_words.size()));
+    for (int r = 0; r < 8 && r < row_words.size(); r++) begin
+      expected = product_word(broadcast(32'h0000_0001), words[r], 1'b0, 0, ctrl_value[0], ctrl_value[1],
+                              ctrl_value[15:8]);
+      if (row_words[r] !== expected)
+        fail($sformatf("%s: row %0d read %h, expected %h", what, r, row_words[r], expected));
+      else
+        kept++;
+    end
+  endtask
+
+  // Rows keep their words over a core reset of the minimum length with the bundle port idle.
+  task automatic test_rows_over_reset();
+    logic [255:0] ones[$];
+    logic [255:0] words[$];
+    int low_cycles;
+    int count;
+    int kept;
+
+    // operand A at one
+    ones.push_back(broadcast(32'h0000_0001));
+    program_clear();
+    prog_fill(OPERAND_ONE, ones);
+    prog_setbase(0, OPERAND_ONE, 1);
+    void'(add_bundle(b_load('0, 0, AG_HOLD, DST_A, 0)));
+    add_nops(4);
+    program_run("operand A for the rows over a core reset");
+
+    // one word in each row, the row number in the top byte so that no two are equal
+    random_words(8, words);
+    program_clear();
+    for (int r = 0; r < 8; r++) begin
+      words[r][255:248] = 8'(r);
+      prog_pop(r, words[r]);
+    end
+    program_run("rows written before a core reset");
+    rows_read(words, "rows before a core reset", kept);
+    core_cycles(300);
+
+    // reset, its length counted in edges that sample rst_n low
+    core_reset_start(16);
+    low_cycles = 0;
+    count = 0;
+    while ((rst_request > 0 || rst_left > 0 || rst_window) && count < 1000) begin
+      @(posedge clk);
+      low_cycles += (rst_n === 1'b0) ? 1 : 0;
+      count++;
+    end
+    core_settle();
+    ctrl_value = CTRL_RESET;
+    if (low_cycles != 16)
+      fail($sformatf("bench: rst_n low for %0d core cycles, expected 16", low_cycles));
+
+    // operand A is not reset either, so it is not loaded again
+    rows_read(words, $sformatf("rows after a core reset of %0d cycles", low_cycles), kept);
+    $display("rows after a core reset of %0d cycles: %0d of 8 read back unchanged", low_cycles, kept);
+  endtask
+
   task automatic test_resets();
     int kind;
     logic [31:0] rdata;
@@ -2225,6 +2311,9 @@
              first_cycle_bundles, first_cycle_samples);
     if (first_cycle_bundles < 7 || first_cycle_samples < 7)
       fail("reset test: too few transfers offered in the first cycle after the core reset");
+
+    // Rows over a core reset, last so that the earlier cases keep their random traffic.
+    test_rows_over_reset();
   endtask
 
   // TEST: CROSSING
@@ -2371,11 +2460,11 @@
     sat_expect(8'h00, {what, ": SAT after a write of ones"});
   endtask
 
-  // After a core reset the bench no longer knows operand A or the rows.
+  // A core reset keeps operand A and the rows, and the programs that these resets cut write
+  // neither, so the bench copy of them still holds after the reset.
   function automatic void saturation_after_reset();
     ctrl_value = CTRL_RESET;
     lane_copy.control = CTRL_RESET;
-    lane_copy.forget();
     sat_value = '0;
   endfunction
 
