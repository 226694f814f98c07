diff -ruN a/tests/tb/vdsp_tb_pkg.sv b/tests/tb/vdsp_tb_pkg.sv
--- a/tests/tb/vdsp_tb_pkg.sv	2026-12-25 01:47:28.497934976 +0000
+++ b/tests/tb/vdsp_tb_pkg.sv	2026-12-25 01:47:28.550529496 +0000
@@ -139,6 +139,17 @@
     return v > 32767 || v < -32768;
   endfunction
 
+  // SAT after the bits of one readout land. Bit 8 is set by a clip of an element whose bit
+  // is already set.
+  function automatic logic [8:0] sat_landed(logic [8:0] status, logic [7:0] flags);
+    return {status[8] | (|(status[7:0] & flags)), status[7:0] | flags};
+  endfunction
+
+  // SAT after a write, which clears the bits written as one.
+  function automatic logic [8:0] sat_written(logic [8:0] status, logic [31:0] data);
+    return status & ~data[8:0];
+  endfunction
+
   // Value of one lane's accumulator after a single MUL of a and b.
   function automatic void complex_product(logic [31:0] a, logic [31:0] b, bit conj,
                                           output longint re, output longint im);
@@ -203,6 +214,7 @@
     int           poppers[$];                 // bundle that pops each sample
     logic [255:0] results[$];
     logic [7:0]   flags[$];                   // SAT bits of each readout
+    int           readers[$];                 // bundle of each readout
     string        problem;
 
     function new();
@@ -229,6 +241,7 @@
       poppers.delete();
       results.delete();
       flags.delete();
+      readers.delete();
       problem = "";
     endfunction
 
@@ -318,11 +331,30 @@
         results.push_back(word);
       if (write)
         rows[row] = word;
-      if (push || write)
+      if (push || write) begin
         flags.push_back(bits);
+        readers.push_back(bundles.size());
+      end
       return b_readout(b, mode, acc, shift, push, write, row);
     endfunction
 
+    // SAT once readouts first to last - 1 have landed on status, all of them for last < 0.
+    function logic [8:0] sat_after(logic [8:0] status, int first = 0, int last = -1);
+      if (last < 0)
+        last = flags.size();
+      for (int i = first; i < last; i++)
+        status = sat_landed(status, flags[i]);
+      return status;
+    endfunction
+
+    // The fewest readouts that, landed on status, give the value read, or -1 if no count does.
+    function int landed_count(logic [8:0] status, logic [31:0] value);
+      for (int k = 0; k <= flags.size(); k++)
+        if (value === {23'd0, sat_after(status, 0, k)})
+          return k;
+      return -1;
+    endfunction
+
     // One share of a value split into parts that each fit 16 bits.
     function logic [15:0] share(longint value, int parts, int k);
       longint part;
diff -ruN a/tests/tb/vdsp_tile_tb.sv b/tests/tb/vdsp_tile_tb.sv
--- a/tests/tb/vdsp_tile_tb.sv	2026-12-25 01:47:28.498367127 +0000
+++ b/tests/tb/vdsp_tile_tb.sv	2026-12-25 01:47:37.349071175 +0000
@@ -2337,7 +2337,7 @@
 
   // TEST: SATURATION
   lane_model       lane_copy;
-  logic [7:0]      sat_value;                 // SAT once every readout so far has landed
+  logic [8:0]      sat_value;                 // SAT once every readout so far has landed
   saturation_cases cases;
 
   function automatic void program_load(lane_model copy);
@@ -2361,8 +2361,8 @@
     lane_copy.control = value;
   endtask
 
-  task automatic sat_expect(logic [7:0] value, string what);
-    ahb_expect(REG_SAT, {24'd0, value}, '1, what);
+  task automatic sat_expect(logic [8:0] value, string what);
+    ahb_expect(REG_SAT, {23'd0, value}, '1, what);
   endtask
 
   task automatic sat_clear(string what);
@@ -2386,8 +2386,7 @@
     program_clear();
     program_load(lane_copy);
     program_run(what);
-    foreach (lane_copy.flags[i])
-      sat_value |= lane_copy.flags[i];
+    sat_value = lane_copy.sat_after(sat_value);
     sat_expect(sat_value, {what, ": SAT"});
   endtask
 
@@ -2466,7 +2465,7 @@
     saturation_control(CTRL_RESET);
   endtask
 
-  // Write one to clear: only the bits written as one clear, and bits 31:8 read zero.
+  // Write one to clear: only the bits written as one clear, and bits 31:9 read zero.
   task automatic saturation_write_clear();
     logic [31:0] masks[$];
     logic [31:0] mask;
@@ -2478,7 +2477,7 @@
     foreach (masks[i]) begin
       mask = masks[i];
       ahb_write(REG_SAT, mask);
-      sat_value &= ~mask[7:0];
+      sat_value = sat_written(sat_value, mask);
       sat_expect(sat_value, $sformatf("SAT after a write of %h", mask));
     end
   endtask
@@ -2488,7 +2487,15 @@
   task automatic saturation_clip_kept();
     int elements[$];
     int total;
+    int read_count;
+    int taken;
+    int write_count;
+    bit known;
+    logic [8:0] prior;
+    logic [8:0] shown;
     logic [31:0] value;
+    logic [31:0] ending;
+    string endings;
     for (int step = 0; step < 2; step++) begin
       saturation_clip(step ? '{5} : '{0}, step ? "element 5 after the read" : "element 0 before the read");
       if (step == 0)
@@ -2510,18 +2517,41 @@
     program_clear();
     program_load(lane_copy);
     total = bundle_queue.size();
+    prior = sat_value;
     go = 1'b1;
     wait_bundles_taken(total - 190);
     ahb_read(REG_SAT, value);
-    if (value !== 32'h0000_0001 && value !== 32'h0000_0021)
-      fail($sformatf("SAT read during traffic: %h, expected 00000001 or 00000021", value));
+    read_count = lane_copy.landed_count(prior, value);
+    if (read_count < 0)
+      fail($sformatf("SAT read during traffic: %h, which no number of landed readouts gives", value));
     ahb_write(REG_SAT, value);
-    if (bundle_next > total - 20)
+    taken = bundle_next;
+    if (taken > total - 20)
       fail($sformatf("bench: clearing write answered with %0d of %0d bundles taken", bundle_next, total));
     program_finish("clips of element 5 during a read and clear", 3000);
     go = 1'b0;
-    sat_value = 8'h20;
-    sat_expect(8'h20, "SAT after a read and clear during traffic");
+
+    // The write lands after the read and ahead of every readout whose bundle was not yet
+    // taken when it was answered. Each number of readouts landed before it in that range
+    // gives a value of SAT at the end.
+    write_count = 0;
+    foreach (lane_copy.readers[i])
+      if (lane_copy.readers[i] < taken)
+        write_count = i + 1;
+    ahb_read(REG_SAT, ending);
+    known = 1'b0;
+    endings = "";
+    shown = 'x;
+    for (int k = (read_count < 0) ? 0 : read_count; k <= write_count; k++) begin
+      sat_value = lane_copy.sat_after(sat_written(lane_copy.sat_after(prior, 0, k), value), k);
+      if (sat_value !== shown)
+        endings = {endings, $sformatf(" %h", sat_value)};
+      shown = sat_value;
+      known |= ending === {23'd0, sat_value};
+    end
+    if (!known)
+      fail($sformatf("SAT after a read and clear during traffic: %h, the model gives%s", ending, endings));
+    sat_value = ending[8:0];
   endtask
 
   task automatic wait_bundles_taken(int count);
@@ -2540,8 +2570,8 @@
   // later follow once the write has been answered.
   task automatic saturation_clear_boundary(int distance, logic [7:0] mask);
     int elements[$];
-    logic [7:0] landed;
-    logic [7:0] later;
+    int count;
+    logic [8:0] landed;
     string what;
     what = $sformatf("readouts %0d to %0d slots before a clear of %h", distance, distance - 7, mask);
     elements = '{0, 1, 2, 3, 4, 5, 6, 7};
@@ -2551,14 +2581,11 @@
     lane_copy.pulse_rows();
     lane_copy.pulses(elements);
     lane_copy.nops(distance - 8);
-    landed = '0;
-    later = '0;
-    for (int j = 0; j < 8; j++) begin
+    count = 0;
+    for (int j = 0; j < 8; j++)
       if (distance - j >= 10)
-        landed |= lane_copy.flags[j];
-      else
-        later |= lane_copy.flags[j];
-    end
+        count = j + 1;
+    landed = lane_copy.sat_after(sat_value, 0, count);
     program_clear();
     program_load(lane_copy);
 
@@ -2568,11 +2595,12 @@
     ahb_expect(REG_BUNDLES, bundle_queue.size(), '1, {what, ": bundles issued before the gap"});
     sat_expect(landed, {what, ": SAT read in the gap"});
     ahb_write(REG_SAT, {24'd0, mask});
-    sat_expect(landed & ~mask, {what, ": SAT read after the write, still in the gap"});
+    sat_value = sat_written(landed, {24'd0, mask});
+    sat_expect(sat_value, {what, ": SAT read after the write, still in the gap"});
     add_nops(12);
     program_finish(what, 2000);
     go = 1'b0;
-    sat_value = (landed & ~mask) | later;
+    sat_value = lane_copy.sat_after(sat_value, count);
     sat_expect(sat_value, {what, ": SAT at the end"});
     sat_clear(what);
   endtask
@@ -2712,17 +2740,17 @@
       if (kind != AHB_OKAY)
         fail($sformatf("SAT %s in the first cycle after a fabric reset: %s", write ? "write" : "read",
                        kind_name(kind)));
-      if (!write && rdata !== 32'h0000_000F && rdata !== 32'h0000_004F)
+      if (!write && lane_copy.landed_count(sat_value, rdata) < 0)
         fail($sformatf("SAT read in the first cycle after a fabric reset during traffic: %h", rdata));
       if (!write) begin
         program_finish("clips of element 6 across a fabric reset", 3000);
         go = 1'b0;
-        sat_value = 8'h4F;
-        sat_expect(8'h4F, "SAT after a fabric reset in mid-traffic");
+        sat_value = lane_copy.sat_after(sat_value);
+        sat_expect(sat_value, "SAT after a fabric reset in mid-traffic");
       end
     end
-    sat_value = 8'h0E;
-    sat_expect(8'h0E, "SAT after a write in the first cycle after a fabric reset");
+    sat_value = sat_written(sat_value, 32'h0000_0041);
+    sat_expect(sat_value, "SAT after a write in the first cycle after a fabric reset");
 
     // a write cut by a fabric reset may or may not land, and lands if it was answered
     for (int offset = 0; offset < 3; offset++) begin
@@ -2734,11 +2762,11 @@
       ahb_wait(id, kind, rdata);
       fab_reset_wait();
       ahb_read(REG_SAT, rdata);
-      if (rdata !== {24'd0, sat_value} && rdata !== {24'd0, sat_value & ~(8'h02 << offset)})
+      if (rdata !== {23'd0, sat_value} && rdata !== {23'd0, sat_written(sat_value, 32'h0000_0002 << offset)})
         fail($sformatf("SAT after a write cut by a fabric reset at offset %0d: %h", offset, rdata));
-      if (kind == AHB_OKAY && rdata !== {24'd0, sat_value & ~(8'h02 << offset)})
+      if (kind == AHB_OKAY && rdata !== {23'd0, sat_written(sat_value, 32'h0000_0002 << offset)})
         fail($sformatf("SAT write answered OKAY before a fabric reset at offset %0d did not land", offset));
-      sat_value = rdata[7:0];
+      sat_value = rdata[8:0];
     end
     sat_clear("after the fabric resets");
   endtask
@@ -2780,6 +2808,158 @@
     saturation_fabric_resets();
   endtask
 
+  // TEST: SATURATION AGAIN
+  // Bit 8 of SAT, set by a readout that clips an element whose bit is already set.
+  task automatic again_expect(bit again, string what);
+    if (sat_value[8] !== again)
+      fail($sformatf("bench: %s: model gives SAT %h, the case needs bit 8 at %0d", what, sat_value, again));
+  endtask
+
+  // Software clears SAT by writing back the value that it read.
+  task automatic again_write_back(string what);
+    logic [31:0] value;
+    ahb_read(REG_SAT, value);
+    ahb_write(REG_SAT, value);
+    sat_value = sat_written(sat_value, value);
+    sat_expect(sat_value, {what, ": SAT after writing back its value"});
+  endtask
+
+  // One readout of accumulator 0 after a MUL by the pulse row given, in the mode and to the
+  // destinations given.
+  task automatic again_readout(int row, int mode, bit push, bit write, string what);
+    lane_copy.start();
+    lane_copy.operand(OPERAND_TWO, 32'h0000_0002);
+    lane_copy.pulse_rows();
+    lane_copy.add(lane_copy.mac('0, MAC_MUL, 0, BSEL_ELEMENT, row, 0));
+    lane_copy.add(lane_copy.readout('0, mode, 0, 0, push, write, 7));
+    lane_copy.nops(9);
+    program_clear();
+    program_load(lane_copy);
+    program_run(what);
+    sat_value = lane_copy.sat_after(sat_value);
+    sat_expect(sat_value, {what, ": SAT"});
+  endtask
+
+  // A first clip of element e, a second one at slot u - distance, and a gap on the bundle
+  // port in which SAT is read, written with the mask and read again. Bundles of slot u and
+  // later follow once the write has been answered.
+  task automatic again_clear_boundary(int e, int distance, logic [8:0] mask);
+    int count;
+    logic [8:0] landed;
+    string what;
+    what = $sformatf("second clip of element %0d %0d slots before a clear of %h", e, distance, mask);
+    ahb_write(REG_BUNDLES, 0);
+    lane_copy.start();
+    lane_copy.operand(OPERAND_TWO, 32'h0000_0002);
+    lane_copy.pulse_rows();
+    lane_copy.pulses('{e, -1, -1, -1, -1, -1, -1, e});
+    lane_copy.nops(distance - 1);
+    count = 0;
+    for (int j = 0; j < 8; j++)
+      if (distance + 7 - j >= 10)
+        count = j + 1;
+    landed = lane_copy.sat_after(sat_value, 0, count);
+    program_clear();
+    program_load(lane_copy);
+
+    go = 1'b1;
+    wait_bundles_taken(bundle_queue.size());
+    core_cycles(24);
+    ahb_expect(REG_BUNDLES, bundle_queue.size(), '1, {what, ": bundles issued before the gap"});
+    sat_expect(landed, {what, ": SAT read in the gap"});
+    ahb_write(REG_SAT, {23'd0, mask});
+    sat_value = sat_written(landed, {23'd0, mask});
+    sat_expect(sat_value, {what, ": SAT read after the write, still in the gap"});
+    add_nops(12);
+    program_finish(what, 2000);
+    go = 1'b0;
+    sat_value = lane_copy.sat_after(sat_value, count);
+    again_expect(distance >= 10 && !mask[8], what);
+    sat_expect(sat_value, {what, ": SAT at the end"});
+    sat_clear(what);
+  endtask
+
+  task automatic test_again();
+    logic [255:0] words[$];
+    int distances[$];
+    logic [8:0] masks[$];
+    lane_copy = new();
+    sat_clear("ahead of the second clips");
+    words = '{broadcast(32'h0000_0001), broadcast(32'h0000_0002), broadcast(32'h0000_7FFF)};
+    program_clear();
+    prog_fill(OPERAND_ONE, words);
+    add_nops(2);
+    program_run("operand words");
+
+    // twice before a clear
+    saturation_clip('{2, 2}, "element 2 clipped twice before a clear");
+    again_expect(1'b1, "element 2 clipped twice");
+    again_write_back("element 2 clipped twice");
+    saturation_clip('{6}, "element 6 clipped in one program");
+    saturation_clip('{6}, "element 6 clipped again in the next program");
+    again_expect(1'b1, "element 6 clipped in two programs");
+    again_write_back("element 6 clipped in two programs");
+    saturation_clip('{1, 4, -1, 3, 1}, "element 1 clipped twice among others");
+    again_expect(1'b1, "element 1 clipped twice among others");
+    again_write_back("element 1 clipped twice among others");
+
+    // cleared between the clips
+    saturation_clip('{2}, "element 2 clipped before a clear");
+    again_write_back("element 2 clipped before a clear");
+    saturation_clip('{2}, "element 2 clipped after its clear");
+    again_expect(1'b0, "element 2 clipped after its clear");
+    saturation_clip('{3, 5, 7}, "elements 3, 5 and 7 clipped once each");
+    again_expect(1'b0, "elements 2, 3, 5 and 7 clipped once each");
+    sat_clear("elements clipped once each");
+
+    // bit 8 cleared only by a one in bit 8
+    saturation_clip('{3, 3}, "element 3 clipped twice before the writes");
+    ahb_write(REG_SAT, 32'hFFFF_FEFF);
+    sat_value = sat_written(sat_value, 32'hFFFF_FEFF);
+    sat_expect(sat_value, "SAT after a write of ones but bit 8");
+    ahb_write(REG_SAT, 32'h0000_0000);
+    sat_expect(sat_value, "SAT after a write of zeros");
+    again_expect(1'b1, "bit 8 kept through writes of zero in bit 8");
+    ahb_write(reg_scalar(7), 32'h0000_0000);
+    ahb_expect(reg_scalar(7), 32'h0000_0000, '1, "S7 read while SAT bit 8 is set");
+    ahb_write(REG_SAT, 32'h0000_0100);
+    sat_value = sat_written(sat_value, 32'h0000_0100);
+    sat_expect(sat_value, "SAT after a write of bit 8");
+
+    // destinations and readout modes
+    again_readout(5, 0, 1'b1, 1'b0, "element 5 to the result stream");
+    again_readout(5, 0, 1'b0, 1'b1, "element 5 again to a register-file row");
+    again_expect(1'b1, "element 5 to the stream and to a row");
+    sat_clear("element 5 to the stream and to a row");
+    again_readout(5, 0, 1'b1, 1'b0, "element 5 to the result stream");
+    again_readout(5, 0, 1'b0, 1'b0, "element 5 again with no destination");
+    again_expect(1'b0, "element 5 again with no destination");
+    sat_clear("element 5 again with no destination");
+    again_readout(4, 1, 1'b1, 1'b1, "lanes 4 and 5 summed into element 2");
+    saturation_clip('{2}, "element 2 clipped after its pair sum");
+    again_expect(1'b1, "element 2 clipped after its pair sum");
+    sat_clear("element 2 after its pair sum");
+
+    // slot timing
+    distances = '{11, 10, 9, 8, 10, 9};
+    masks = '{9'h008, 9'h008, 9'h008, 9'h008, 9'h1FF, 9'h1FF};
+    foreach (distances[i])
+      again_clear_boundary(3, distances[i], masks[i]);
+
+    // resets
+    saturation_clip('{4, 4}, "element 4 clipped twice before a core reset");
+    again_expect(1'b1, "element 4 clipped twice before a core reset");
+    core_reset(16);
+    saturation_after_reset();
+    sat_expect(sat_value, "SAT after a core reset");
+    saturation_clip('{7, 7}, "element 7 clipped twice before a fabric reset");
+    again_expect(1'b1, "element 7 clipped twice before a fabric reset");
+    frst_request = 8;
+    fab_reset_wait();
+    sat_expect(sat_value, "SAT after a fabric reset");
+    sat_clear("after the resets");
+  endtask
+
   // This test runs in a process of its own. The Verilator build makes each process one
   // function, and one large function takes minutes to compile.
   bit saturation_go;
@@ -2793,6 +2973,17 @@
     saturation_done = 1'b1;
   end
 
+  bit again_go;
+  bit again_done;
+
+  initial begin : again_process
+    again_go = 1'b0;
+    again_done = 1'b0;
+    wait (again_go);
+    test_again();
+    again_done = 1'b1;
+  end
+
   // MAIN
   initial begin : main
     int seed;
@@ -2812,9 +3003,17 @@
       "registers": test_registers();
       "resets":    test_resets();
       "crossing":  test_crossing();
+      // The bench has twelve runs at most, so the second clips of ECO 2 follow the
+      // saturation cases in the same run.
       "saturation": begin
         saturation_go = 1'b1;
         wait (saturation_done);
+        again_go = 1'b1;
+        wait (again_done);
+      end
+      "again": begin
+        again_go = 1'b1;
+        wait (again_done);
       end
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
