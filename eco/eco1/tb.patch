--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=resets +seed=1",
       "+test=resets +seed=2",
       "+test=crossing +seed=4",
-      "+test=crossing +seed=9 +fab_phase_ns=1.913"
+      "+test=crossing +seed=9 +fab_phase_ns=1.913",
+      "+test=saturation +seed=6"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tests/tb/vdsp_tb_pkg.sv
+++ b/tests/tb/vdsp_tb_pkg.sv
@@ -37,6 +37,7 @@
   localparam logic [31:0] REG_CTRL      = 32'h004;
   localparam logic [31:0] REG_BUNDLES   = 32'h0A0;
   localparam logic [31:0] REG_CONFLICTS = 32'h0A4;
+  localparam logic [31:0] REG_SAT       = 32'h0A8;
   localparam logic [31:0] CTRL_RESET    = 32'h0000_FF03;
 
   function automatic logic [31:0] reg_ag(int g, int field);
@@ -128,6 +129,16 @@
     return v[15:0];
   endfunction
 
+  // Whether one part leaves the 16-bit range after the shift and rounding, before any clamp.
+  function automatic bit out_of_range(longint value, int shift, bit round_en);
+    longint v;
+    v = value;
+    if (round_en && shift > 0)
+      v = v + (longint'(1) <<< (shift - 1));
+    v = v >>> shift;
+    return v > 32767 || v < -32768;
+  endfunction
+
   // Value of one lane's accumulator after a single MUL of a and b.
   function automatic void complex_product(logic [31:0] a, logic [31:0] b, bit conj,
                                           output longint re, output longint im);
@@ -174,4 +185,447 @@
     return word;
   endfunction
 
+  // BENCH COPY OF THE LANES
+  // Operand A, the accumulators and the register-file rows as the readouts of a directed
+  // program see them, with the bundles, samples, result words and SAT bits of that program.
+  localparam int OPERAND_ONE = 12'h7F0;       // memory words for operand A
+  localparam int OPERAND_TWO = 12'h7F1;
+  localparam int OPERAND_BIG = 12'h7F2;
+
+  class lane_model;
+    logic [31:0]  control;                    // CTRL as the bundles see it
+    logic [31:0]  operand_a[8];
+    longint       acc_real[8][4];
+    longint       acc_imag[8][4];
+    logic [255:0] rows[8];
+    logic [127:0] bundles[$];
+    logic [255:0] samples[$];
+    int           poppers[$];                 // bundle that pops each sample
+    logic [255:0] results[$];
+    logic [7:0]   flags[$];                   // SAT bits of each readout
+    string        problem;
+
+    function new();
+      control = 32'h0000_FF03;
+      for (int e = 0; e < 8; e++)
+        for (int a = 0; a < 4; a++) begin
+          acc_real[e][a] = 0;
+          acc_imag[e][a] = 0;
+        end
+      forget();
+      start();
+    endfunction
+
+    function void forget();
+      for (int e = 0; e < 8; e++) begin
+        operand_a[e] = 'x;
+        rows[e] = 'x;
+      end
+    endfunction
+
+    function void start();
+      bundles.delete();
+      samples.delete();
+      poppers.delete();
+      results.delete();
+      flags.delete();
+      problem = "";
+    endfunction
+
+    function void add(logic [127:0] b);
+      bundles.push_back(b);
+    endfunction
+
+    function void nops(int count);
+      for (int i = 0; i < count; i++)
+        add('0);
+    endfunction
+
+    function void pop(int row, logic [255:0] word);
+      poppers.push_back(bundles.size());
+      samples.push_back(word);
+      add(b_pop('0, row));
+      rows[row] = word;
+    endfunction
+
+    // Operand A of every lane from a memory word, loaded only when the copy differs.
+    function void operand(int address, logic [31:0] element);
+      bit same;
+      same = 1'b1;
+      for (int e = 0; e < 8; e++)
+        same &= (operand_a[e] === element);
+      if (same)
+        return;
+      add(b_scalar('0, SC_LI, 1, 0, 0, address));
+      add(b_scalar('0, SC_SETBASE, 0, 1, 0, 0));
+      add('0);
+      add(b_load('0, 0, AG_HOLD, DST_A, 0));
+      nops(4);
+      for (int e = 0; e < 8; e++)
+        if (control[8 + e])
+          operand_a[e] = element;
+    endfunction
+
+    function logic [127:0] mac(logic [127:0] b, int op, int acc, int bsel, int brow, int belem);
+      logic [255:0] b_word;
+      longint re;
+      longint im;
+      logic [39:0] low;
+      b_word = (bsel == BSEL_BROADCAST) ? broadcast(rows[brow][32 * belem +: 32]) : rows[brow];
+      for (int e = 0; e < 8; e++) begin
+        if (!control[8 + e])
+          continue;
+        complex_product(operand_a[e], b_word[32 * e +: 32], 1'b0, re, im);
+        if (op == MAC_MAC) begin
+          re = acc_real[e][acc] + re;
+          im = acc_imag[e][acc] + im;
+        end else if (op == MAC_MSUB) begin
+          re = acc_real[e][acc] - re;
+          im = acc_imag[e][acc] - im;
+        end
+        low = re[39:0];
+        acc_real[e][acc] = longint'($signed(low));
+        low = im[39:0];
+        acc_imag[e][acc] = longint'($signed(low));
+      end
+      return b_mac(b, op, acc, bsel, brow, belem, 1'b0);
+    endfunction
+
+    // Readout before the MAC of the same bundle, as the timing table has it.
+    function logic [127:0] readout(logic [127:0] b, int mode, int acc, int shift, bit push, bit write, int row);
+      logic [255:0] word;
+      logic [7:0] bits;
+      int size;
+      longint re;
+      longint im;
+      size = 1 << mode;
+      word = '0;
+      bits = '0;
+      for (int g = 0; g < 8 / size; g++) begin
+        re = 0;
+        im = 0;
+        for (int e = g * size; e < (g + 1) * size; e++) begin
+          if (control[8 + e]) begin
+            re += acc_real[e][acc];
+            im += acc_imag[e][acc];
+          end
+        end
+        word[32 * g +: 16] = round_part(re, shift, control[0], control[1]);
+        word[32 * g + 16 +: 16] = round_part(im, shift, control[0], control[1]);
+        bits[g] = out_of_range(re, shift, control[0]) || out_of_range(im, shift, control[0]);
+      end
+      if (push)
+        results.push_back(word);
+      if (write)
+        rows[row] = word;
+      if (push || write)
+        flags.push_back(bits);
+      return b_readout(b, mode, acc, shift, push, write, row);
+    endfunction
+
+    // One share of a value split into parts that each fit 16 bits.
+    function logic [15:0] share(longint value, int parts, int k);
+      longint part;
+      longint rest;
+      part = value / parts;
+      rest = value - part * parts;
+      if (rest > 0 && k < rest)
+        part++;
+      if (rest < 0 && k < -rest)
+        part--;
+      return part[15:0];
+    endfunction
+
+    // Accumulator acc of every lane set to (re, im) with operand A at one: the values are split
+    // into row words, popped, and summed by a MUL and MACs.
+    function void accumulate(int acc, longint re[8], longint im[8]);
+      longint most;
+      int parts;
+      logic [255:0] word;
+      most = 1;
+      for (int e = 0; e < 8; e++) begin
+        if (re[e] > most)
+          most = re[e];
+        if (-re[e] > most)
+          most = -re[e];
+        if (im[e] > most)
+          most = im[e];
+        if (-im[e] > most)
+          most = -im[e];
+      end
+      parts = (most + 32766) / 32767;
+      if (parts > 8) begin
+        problem = $sformatf("accumulator value %0d needs more than eight rows", most);
+        parts = 8;
+      end
+      operand(OPERAND_ONE, 32'h0000_0001);
+
+      // split values
+      for (int k = 0; k < parts; k++) begin
+        for (int e = 0; e < 8; e++) begin
+          word[32 * e +: 16] = share(re[e], parts, k);
+          word[32 * e + 16 +: 16] = share(im[e], parts, k);
+        end
+        pop(k, word);
+      end
+      nops(1);
+
+      // sum
+      for (int k = 0; k < parts; k++)
+        add(mac('0, (k == 0) ? MAC_MUL : MAC_MAC, acc, BSEL_ELEMENT, k, 0));
+      for (int e = 0; e < 8; e++)
+        if (control[8 + e] && (acc_real[e][acc] != re[e] || acc_imag[e][acc] != im[e]))
+          problem = $sformatf("lane %0d accumulator set to %0d %0d instead of %0d %0d", e, acc_real[e][acc],
+                              acc_imag[e][acc], re[e], im[e]);
+    endfunction
+
+    // Row j for the single-element clips: with operand A at two, element j gives 32768 in I
+    // (even j) or -32770 in Q (odd j), and the other elements stay small.
+    function logic [255:0] pulse_word(int j);
+      logic [255:0] word;
+      word = broadcast(32'h0010_0010);
+      word[32 * j +: 32] = (j % 2 == 0) ? 32'h0000_4000 : 32'hBFFF_0003;
+      return word;
+    endfunction
+
+    function void pulse_rows();
+      bit popped;
+      popped = 1'b0;
+      for (int j = 0; j < 8; j++) begin
+        if (rows[j] !== pulse_word(j)) begin
+          pop(j, pulse_word(j));
+          popped = 1'b1;
+        end
+      end
+      if (popped)
+        nops(1);
+    endfunction
+
+    // A readout in every slot after the first, each clipping the element listed for it (-1 for
+    // none): a MUL of accumulator 0 by the element's row, read out in the next slot.
+    function void pulses(int elements[$]);
+      logic [127:0] b;
+      bit none;
+      for (int e = 0; e < 8; e++)
+        if (operand_a[e] !== 32'h0000_0002)
+          problem = "pulses need operand A at two";
+      for (int k = 0; k <= elements.size(); k++) begin
+        b = '0;
+        if (k > 0)
+          b = readout(b, 0, 0, 0, 1'b1, 1'b0, 0);
+
+        // One call with the operands chosen first: Verilator ran both calls of an if-else
+        // whose branches assign b from this method.
+        if (k < elements.size()) begin
+          none = elements[k] < 0;
+          b = mac(b, MAC_MUL, 0, none ? BSEL_BROADCAST : BSEL_ELEMENT, none ? 0 : elements[k], none ? 1 : 0);
+        end
+        add(b);
+      end
+    endfunction
+
+    function void pulse_program(int elements[$]);
+      operand(OPERAND_TWO, 32'h0000_0002);
+      pulse_rows();
+      pulses(elements);
+      nops(9);
+    endfunction
+  endclass
+
+  // SATURATION CASES
+  // Accumulator values for every lane, the readout that follows and the SAT bits expected.
+  typedef struct {
+    string       name;
+    int          mode;
+    int          shift;
+    logic [31:0] control;
+    int          acc;
+    longint      re[8];
+    longint      im[8];
+    int          listed;                      // SAT expected, or -1 for the bench model's value
+    bit          push;
+    bit          write;
+    bit          stalls;                      // random gaps and result backpressure
+  } saturation_case_t;
+
+  class saturation_cases;
+    saturation_case_t entries[$];
+
+    function void add(string name, int mode, int shift, logic [31:0] control, int acc, longint re[8], longint im[8],
+                      int listed, bit push = 1'b1, bit write = 1'b0);
+      saturation_case_t entry;
+      entry.name = name;
+      entry.mode = mode;
+      entry.shift = shift;
+      entry.control = control;
+      entry.acc = acc;
+      entry.re = re;
+      entry.im = im;
+      entry.listed = listed;
+      entry.push = push;
+      entry.write = write;
+      entry.stalls = 1'b0;
+      entries.push_back(entry);
+    endfunction
+
+    function logic [7:0] rotate_bits(logic [7:0] bits, int count, int width);
+      logic [7:0] mask;
+      mask = (width == 8) ? 8'hFF : ((8'd1 << width) - 1);
+      return ((bits << count) | (bits >> (width - count))) & mask;
+    endfunction
+
+    // Every readout mode, each part and sign of overflow, the values just inside the range,
+    // and the clamp on and off.
+    function void modes();
+      longint base_re[8];
+      longint base_im[8];
+      longint re[8];
+      longint im[8];
+      logic [31:0] control;
+
+      for (int sat = 1; sat >= 0; sat--) begin
+        control = sat ? 32'h0000_FF03 : 32'h0000_FF01;
+
+        // lanes: I over, I under, Q over, Q under, two just inside, far over, zero
+        base_re = '{32768, -32769, -7, 0, 32767, -32768, 131068, 0};
+        base_im = '{0, 5, 32768, -32769, -32768, 32767, -131068, 0};
+        for (int r = 0; r < 8; r++) begin
+          if (!sat && r % 3 != 0)
+            continue;
+          for (int e = 0; e < 8; e++) begin
+            re[(e + r) % 8] = base_re[e];
+            im[(e + r) % 8] = base_im[e];
+          end
+          add($sformatf("mode 0 rotated %0d, sat_en %0d", r, sat), 0, 0, control, r % 4, re, im,
+              rotate_bits(8'h4F, r, 8));
+        end
+
+        // pairs: one over, one just inside, huge lanes that cancel, one under in Q
+        base_re = '{20000, 12768, 16384, 16383, 100000, -100000, 0, 0};
+        base_im = '{3, -3, -16384, -16384, -3, 3, -16385, -16384};
+        for (int r = 0; r < 4; r++) begin
+          for (int e = 0; e < 8; e++) begin
+            re[(e + 2 * r) % 8] = base_re[e];
+            im[(e + 2 * r) % 8] = base_im[e];
+          end
+          add($sformatf("mode 1 rotated %0d, sat_en %0d", r, sat), 1, 0, control, (r + 1) % 4, re, im,
+              rotate_bits(8'h09, r, 4));
+        end
+
+        // quads: one over in I beside huge lanes that cancel, the same swapped, one under in Q
+        re = '{8192, 8192, 8192, 8192, 131068, -131068, 50000, -50000};
+        im = '{100, -100, 0, 0, 0, 0, 32767, 0};
+        add($sformatf("mode 2 quad 0 over, sat_en %0d", sat), 2, 0, control, 2, re, im, 8'h01);
+        re = '{131068, -131068, 50000, -50000, 8192, 8192, 8192, 8192};
+        im = '{0, 0, 32767, 0, 100, -100, 0, 0};
+        add($sformatf("mode 2 quad 1 over, sat_en %0d", sat), 2, 0, control, 3, re, im, 8'h02);
+        re = '{-8192, -8192, -8192, -8192, 0, 0, 0, 0};
+        im = '{8191, 8192, 8192, 8192, -8192, -8192, -8192, -8193};
+        add($sformatf("mode 2 Q under, sat_en %0d", sat), 2, 0, control, 0, re, im, 8'h02);
+
+        // full sum: just inside from huge lanes, Q under, I over
+        re = '{100000, -100000, 32767, 0, 0, 0, 0, 0};
+        im = '{-100000, 100000, 0, 0, 0, 0, 0, -32768};
+        add($sformatf("mode 3 just inside, sat_en %0d", sat), 3, 0, control, 1, re, im, 8'h00);
+        re = '{5, 0, 0, 0, 0, 0, 0, 0};
+        im = '{-4096, -4096, -4096, -4096, -4096, -4096, -4096, -4097};
+        add($sformatf("mode 3 Q under, sat_en %0d", sat), 3, 0, control, 2, re, im, 8'h01);
+        re = '{4096, 4096, 4096, 4096, 4096, 4096, 131068, -122876};
+        im = '{0, 0, 0, 0, 0, 0, 0, 0};
+        add($sformatf("mode 3 I over, sat_en %0d", sat), 3, 0, control, 3, re, im, 8'h01);
+      end
+    endfunction
+
+    // Rounding that carries 32767.5 up to 32768, and truncation that takes -32768.5 down.
+    function void rounding();
+      longint re[8];
+      longint im[8];
+      logic [31:0] control;
+      for (int sat = 1; sat >= 0; sat--) begin
+        for (int round = 1; round >= 0; round--) begin
+          control = {16'h0000, 8'hFF, 6'd0, sat[0], round[0]};
+          re = '{65535, 65534, -65537, -65536, 0, 0, -65538, 0};
+          im = '{0, 0, 0, 0, 65535, -65537, 0, 0};
+          add($sformatf("shift 1, round_en %0d, sat_en %0d", round, sat), 0, 1, control, 1, re, im,
+              round ? 8'h51 : 8'h64);
+          re = '{131070, -131074, 0, 0, 131068, -131072, 0, 0};
+          im = '{0, 0, 131070, -131074, 0, 0, 131071, 0};
+          add($sformatf("shift 2, round_en %0d, sat_en %0d", round, sat), 0, 2, control, 2, re, im,
+              round ? 8'h45 : 8'h0A);
+        end
+      end
+    endfunction
+
+    // Lanes cleared in lane_en give zero to the readout, and the readout destinations.
+    function void lanes_and_destinations();
+      longint re[8];
+      longint im[8];
+      re = '{131068, 131068, 131068, 131068, 131068, 131068, 131068, 131068};
+      im = '{-131068, -131068, -131068, -131068, -131068, -131068, -131068, -131068};
+      add("mode 0, lanes A5 on", 0, 0, 32'h0000_A503, 0, re, im, 8'hA5);
+      re = '{20000, 20000, 20000, 20000, 20000, 20000, 20000, 20000};
+      im = '{0, 0, 0, 0, 0, 0, 0, 0};
+      add("mode 1, lanes 7D on", 1, 0, 32'h0000_7D03, 1, re, im, 8'h06);
+      re = '{0, 0, 0, 200000, 0, 0, 0, 0};
+      im = '{0, 0, 0, -200000, 0, 0, 0, 0};
+      add("mode 3, the far lane off", 3, 0, 32'h0000_F703, 2, re, im, 8'h00);
+      add("mode 3, the far lane on", 3, 0, 32'h0000_FF03, 2, re, im, 8'h01);
+
+      // result stream, register-file row, both, and readout fields with neither
+      re = '{32768, 0, 0, 0, 0, 0, 0, -32769};
+      im = '{0, 0, 0, 40000, 0, 0, 0, 0};
+      add("readout to a row", 0, 0, CTRL_RESET, 0, re, im, 8'h89, 1'b0, 1'b1);
+      add("readout to a row and the stream", 0, 0, CTRL_RESET, 1, re, im, 8'h89, 1'b1, 1'b1);
+      add("readout fields without a destination", 0, 0, CTRL_RESET, 2, re, im, 8'h00, 1'b0, 1'b0);
+    endfunction
+
+    // Groups near the range limits in random modes, shifts and controls, every other one
+    // under random stalls.
+    function void random_groups(int count);
+      longint re[8];
+      longint im[8];
+      longint target[2];
+      longint limit;
+      longint part;
+      int mode;
+      int shift;
+      int size;
+      logic [31:0] control;
+      for (int round = 0; round < count; round++) begin
+        mode = $urandom % 4;
+        shift = $urandom % 3;
+        size = 1 << mode;
+        control = {16'h0000, ($urandom % 2) ? 8'hFF : 8'($urandom), 6'd0, 2'($urandom)};
+        limit = 32768 << shift;
+        for (int g = 0; g < 8 / size; g++) begin
+          for (int i = 0; i < 2; i++) begin
+            case ($urandom % 4)
+              0: target[i] = limit - 2 - shift + int'($urandom % (4 + 2 * shift));
+              1: target[i] = -limit - 2 - shift + int'($urandom % (4 + 2 * shift));
+              2: target[i] = longint'($urandom % (2 * limit)) - limit;
+              default: target[i] = 0;
+            endcase
+          end
+          // the group's lanes share the target unevenly
+          for (int e = g * size; e < (g + 1) * size; e++) begin
+            if (e == (g + 1) * size - 1) begin
+              re[e] = target[0];
+              im[e] = target[1];
+            end else begin
+              part = longint'($urandom % 30001) - 15000;
+              re[e] = part;
+              target[0] -= part;
+              part = longint'($urandom % 30001) - 15000;
+              im[e] = part;
+              target[1] -= part;
+            end
+          end
+        end
+        add($sformatf("random %0d: mode %0d shift %0d CTRL %h", round, mode, shift, control), mode, shift,
+            control, round % 4, re, im, -1);
+        entries[$].stalls = round % 2;
+      end
+    endfunction
+  endclass
+
 endpackage
--- a/tests/tb/vdsp_tile_tb.sv
+++ b/tests/tb/vdsp_tile_tb.sv
@@ -1764,6 +1764,7 @@
       ahb_expect(reg_scalar(r), 0, '1, $sformatf("S%0d reset value", r));
     ahb_expect(REG_BUNDLES, 0, '1, "BUNDLES reset value");
     ahb_expect(REG_CONFLICTS, 0, '1, "CONFLICTS reset value");
+    ahb_expect(REG_SAT, 0, '1, "SAT reset value");
 
     // writes and readback
     for (int i = 0; i < 3; i++) begin
@@ -1809,7 +1810,7 @@
     ahb_expect(REG_BUNDLES, 0, '1, "BUNDLES after a write");
 
     // ERROR responses
-    errors = '{32'h008, 32'h00C, 32'h050, 32'h07C, 32'h0A8, 32'h0AC, 32'h0C0, 32'h100, 32'h7FC, 32'hFFC, 32'h005, 32'h006,
+    errors = '{32'h008, 32'h00C, 32'h050, 32'h07C, 32'h0AC, 32'h0C0, 32'h100, 32'h7FC, 32'hFFC, 32'h005, 32'h006,
                32'h007, 32'h082, 32'h0A1};
     foreach (errors[i]) begin
       ahb_access(1'b0, errors[i], 3'd2, '0, kind, rdata);
@@ -2334,6 +2335,464 @@
     end
   endtask
 
+  // TEST: SATURATION
+  lane_model       lane_copy;
+  logic [7:0]      sat_value;                 // SAT once every readout so far has landed
+  saturation_cases cases;
+
+  function automatic void program_load(lane_model copy);
+    int first;
+    first = bundle_queue.size();
+    foreach (copy.bundles[i])
+      void'(add_bundle(copy.bundles[i]));
+    foreach (copy.samples[i])
+      add_sample(copy.samples[i], first + copy.poppers[i]);
+    foreach (copy.results[i])
+      add_expect(copy.results[i]);
+    if (copy.problem != "")
+      fail({"bench: ", copy.problem});
+  endfunction
+
+  task automatic saturation_control(logic [31:0] value);
+    if (ctrl_value !== value) begin
+      ahb_write(REG_CTRL, value);
+      ctrl_value = value;
+    end
+    lane_copy.control = value;
+  endtask
+
+  task automatic sat_expect(logic [7:0] value, string what);
+    ahb_expect(REG_SAT, {24'd0, value}, '1, what);
+  endtask
+
+  task automatic sat_clear(string what);
+    ahb_write(REG_SAT, 32'hFFFF_FFFF);
+    sat_value = '0;
+    sat_expect(8'h00, {what, ": SAT after a write of ones"});
+  endtask
+
+  // After a core reset the bench no longer knows operand A or the rows.
+  function automatic void saturation_after_reset();
+    ctrl_value = CTRL_RESET;
+    lane_copy.control = CTRL_RESET;
+    lane_copy.forget();
+    sat_value = '0;
+  endfunction
+
+  // Readouts that clip the elements listed, run to the end, and SAT checked.
+  task automatic saturation_clip(int elements[$], string what);
+    lane_copy.start();
+    lane_copy.pulse_program(elements);
+    program_clear();
+    program_load(lane_copy);
+    program_run(what);
+    foreach (lane_copy.flags[i])
+      sat_value |= lane_copy.flags[i];
+    sat_expect(sat_value, {what, ": SAT"});
+  endtask
+
+  // Accumulate with every lane on, read out under the case's mode, control and shift, and
+  // compare SAT with the bits listed.
+  task automatic saturation_case(saturation_case_t entry);
+    logic [7:0] flags;
+    logic [31:0] value;
+    saturation_control({entry.control[31:16], 8'hFF, entry.control[7:0]});
+    lane_copy.start();
+    lane_copy.accumulate(entry.acc, entry.re, entry.im);
+    lane_copy.nops(1);
+    program_clear();
+    program_load(lane_copy);
+    program_run({entry.name, ": accumulate"});
+
+    saturation_control(entry.control);
+    lane_copy.start();
+    lane_copy.add(lane_copy.readout('0, entry.mode, entry.acc, entry.shift, entry.push, entry.write, 7));
+    lane_copy.nops(9);
+    flags = (lane_copy.flags.size() > 0) ? lane_copy.flags[0] : 8'h00;
+    program_clear();
+    program_load(lane_copy);
+    if (entry.stalls) begin
+      bundle_random_gap = 40;
+      res_mode = RES_RANDOM;
+      res_percent = 40;
+    end
+    program_run(entry.name);
+    if (entry.listed >= 0 && flags !== entry.listed[7:0])
+      fail($sformatf("bench: %s: model gives SAT %h, the case lists %h", entry.name, flags, entry.listed[7:0]));
+
+    // software clears by writing back what it read
+    ahb_read(REG_SAT, value);
+    if (value !== {24'd0, flags})
+      fail($sformatf("%s: SAT expected %h seen %h", entry.name, flags, value));
+    ahb_write(REG_SAT, value);
+    sat_expect(8'h00, {entry.name, ": SAT after writing back its value"});
+  endtask
+
+  // Accumulators near 2^33 (operand A 32767, eight MACs of 32767 + 32767j) read out with
+  // lanes switched off.
+  task automatic saturation_huge();
+    logic [31:0] controls[4];
+    int modes[4];
+    logic [7:0] listed[4];
+    logic [7:0] flags;
+    saturation_control(CTRL_RESET);
+    lane_copy.start();
+    lane_copy.pop(0, broadcast(32'h7FFF_7FFF));
+    lane_copy.operand(OPERAND_BIG, 32'h0000_7FFF);
+    for (int k = 0; k < 8; k++)
+      lane_copy.add(lane_copy.mac('0, (k == 0) ? MAC_MUL : MAC_MAC, 3, BSEL_ELEMENT, 0, 0));
+    lane_copy.nops(1);
+    program_clear();
+    program_load(lane_copy);
+    program_run("huge accumulators");
+
+    controls = '{32'h0000_3C03, 32'h0000_0003, 32'h0000_3C01, 32'h0000_8101};
+    modes = '{0, 3, 3, 1};
+    listed = '{8'h3C, 8'h00, 8'h01, 8'h09};
+    for (int i = 0; i < 4; i++) begin
+      saturation_control(controls[i]);
+      lane_copy.start();
+      lane_copy.add(lane_copy.readout('0, modes[i], 3, 4, 1'b1, 1'b0, 0));
+      lane_copy.nops(9);
+      flags = lane_copy.flags[0];
+      program_clear();
+      program_load(lane_copy);
+      program_run($sformatf("huge accumulators, mode %0d, CTRL %h", modes[i], controls[i]));
+      if (flags !== listed[i])
+        fail($sformatf("bench: huge accumulators, mode %0d: model gives SAT %h", modes[i], flags));
+      sat_expect(listed[i], $sformatf("huge accumulators, mode %0d, CTRL %h", modes[i], controls[i]));
+      sat_clear("huge accumulators");
+    end
+    saturation_control(CTRL_RESET);
+  endtask
+
+  // Write one to clear: only the bits written as one clear, and bits 31:8 read zero.
+  task automatic saturation_write_clear();
+    logic [31:0] masks[$];
+    logic [31:0] mask;
+    saturation_clip('{0, 1, 2, 3, 4, 5, 6, 7}, "every element clipped");
+    masks = '{32'h0000_005A, 32'hFFFF_FF00, 32'h0000_0021, 32'h0000_0000, 32'h8000_0100};
+    for (int i = 0; i < 3; i++)
+      masks.push_back($urandom & 32'hFFFF_FF7F);
+    masks.push_back(32'hFFFF_FFFF);
+    foreach (masks[i]) begin
+      mask = masks[i];
+      ahb_write(REG_SAT, mask);
+      sat_value &= ~mask[7:0];
+      sat_expect(sat_value, $sformatf("SAT after a write of %h", mask));
+    end
+  endtask
+
+  // A clip that lands between a read of SAT and the write that clears what was read, first
+  // with the two apart, then during traffic where every readout clips element 5.
+  task automatic saturation_clip_kept();
+    int elements[$];
+    int total;
+    logic [31:0] value;
+    for (int step = 0; step < 2; step++) begin
+      saturation_clip(step ? '{5} : '{0}, step ? "element 5 after the read" : "element 0 before the read");
+      if (step == 0)
+        ahb_read(REG_SAT, value);
+    end
+    ahb_write(REG_SAT, value);
+    sat_value = 8'h20;
+    sat_expect(8'h20, "SAT after writing back the value read before the clip of element 5");
+
+    // during traffic
+    saturation_clip('{0}, "element 0 before traffic");
+    ahb_write(REG_SAT, 32'h0000_0020);
+    sat_value = 8'h01;
+    sat_expect(8'h01, "SAT before traffic");
+    for (int k = 0; k < 200; k++)
+      elements.push_back(5);
+    lane_copy.start();
+    lane_copy.pulse_program(elements);
+    program_clear();
+    program_load(lane_copy);
+    total = bundle_queue.size();
+    go = 1'b1;
+    wait_bundles_taken(total - 190);
+    ahb_read(REG_SAT, value);
+    if (value !== 32'h0000_0001 && value !== 32'h0000_0021)
+      fail($sformatf("SAT read during traffic: %h, expected 00000001 or 00000021", value));
+    ahb_write(REG_SAT, value);
+    if (bundle_next > total - 20)
+      fail($sformatf("bench: clearing write answered with %0d of %0d bundles taken", bundle_next, total));
+    program_finish("clips of element 5 during a read and clear", 3000);
+    go = 1'b0;
+    sat_value = 8'h20;
+    sat_expect(8'h20, "SAT after a read and clear during traffic");
+  endtask
+
+  task automatic wait_bundles_taken(int count);
+    int limit;
+    limit = 0;
+    while (bundle_next < count && limit < 4000) begin
+      @(posedge clk);
+      limit++;
+    end
+    if (bundle_next < count)
+      fail($sformatf("bench: only %0d of %0d bundles taken", bundle_next, count));
+  endtask
+
+  // Readouts of element j at slot u - (distance - j) for j = 0..7, then a gap on the bundle
+  // port in which SAT is read, written with the mask and read again. Bundles of slot u and
+  // later follow once the write has been answered.
+  task automatic saturation_clear_boundary(int distance, logic [7:0] mask);
+    int elements[$];
+    logic [7:0] landed;
+    logic [7:0] later;
+    string what;
+    what = $sformatf("readouts %0d to %0d slots before a clear of %h", distance, distance - 7, mask);
+    elements = '{0, 1, 2, 3, 4, 5, 6, 7};
+    ahb_write(REG_BUNDLES, 0);
+    lane_copy.start();
+    lane_copy.operand(OPERAND_TWO, 32'h0000_0002);
+    lane_copy.pulse_rows();
+    lane_copy.pulses(elements);
+    lane_copy.nops(distance - 8);
+    landed = '0;
+    later = '0;
+    for (int j = 0; j < 8; j++) begin
+      if (distance - j >= 10)
+        landed |= lane_copy.flags[j];
+      else
+        later |= lane_copy.flags[j];
+    end
+    program_clear();
+    program_load(lane_copy);
+
+    go = 1'b1;
+    wait_bundles_taken(bundle_queue.size());
+    core_cycles(24);
+    ahb_expect(REG_BUNDLES, bundle_queue.size(), '1, {what, ": bundles issued before the gap"});
+    sat_expect(landed, {what, ": SAT read in the gap"});
+    ahb_write(REG_SAT, {24'd0, mask});
+    sat_expect(landed & ~mask, {what, ": SAT read after the write, still in the gap"});
+    add_nops(12);
+    program_finish(what, 2000);
+    go = 1'b0;
+    sat_value = (landed & ~mask) | later;
+    sat_expect(sat_value, {what, ": SAT at the end"});
+    sat_clear(what);
+  endtask
+
+  // Offsets next to SAT, other sizes, and the upper address bits.
+  task automatic saturation_access();
+    int kind;
+    logic [31:0] rdata;
+    logic [31:0] offsets[4];
+
+    saturation_clip('{1, 6}, "elements 1 and 6 for the access checks");
+    ahb_read(REG_SAT, rdata, AHB_OKAY);
+    if (rdata !== 32'h0000_0042)
+      fail($sformatf("SAT read: %h, expected 00000042", rdata));
+    offsets = '{32'h0A9, 32'h0AA, 32'h0AB, 32'h0AC};
+    for (int i = 0; i < 4; i++) begin
+      for (int write = 0; write < 2; write++) begin
+        ahb_access(write, offsets[i], 3'd2, 32'hFFFF_FFFF, kind, rdata);
+        if (kind != AHB_ERROR)
+          fail($sformatf("AHB %s of offset %h: expected ERROR seen %s", write ? "write" : "read", offsets[i],
+                         kind_name(kind)));
+      end
+    end
+    for (int size = 0; size < 8; size++) begin
+      for (int write = 0; write < 2; write++) begin
+        if (size == 2)
+          continue;
+        ahb_access(write, REG_SAT, size[2:0], 32'hFFFF_FFFF, kind, rdata);
+        if (kind != AHB_ERROR)
+          fail($sformatf("SAT %s with hsize %0d: expected ERROR seen %s", write ? "write" : "read", size,
+                         kind_name(kind)));
+      end
+    end
+    sat_expect(8'h42, "SAT after refused accesses");
+    ahb_expect(32'hFFFF_F000 | REG_SAT, 32'h0000_0042, '1, "SAT read through an alias");
+    ahb_write(32'h8000_1000 | REG_SAT, 32'h0000_0002);
+    sat_value = 8'h40;
+    sat_expect(8'h40, "SAT after a write through an alias");
+  endtask
+
+  // Core resets: one in mid-traffic with clipping readouts in flight and a program offered in
+  // the first cycle after it, a longer one with SAT accessed inside it, and accesses in the
+  // first fabric cycle after it ends.
+  task automatic saturation_core_resets();
+    int elements[$];
+    int start;
+    int id;
+    int kind;
+    logic [31:0] rdata;
+
+    for (int round = 0; round < 7; round++) begin
+      saturation_clip('{0, 1, 2, 3}, $sformatf("elements 0 to 3 before core reset %0d", round));
+      if (round < 3) begin
+        elements.delete();
+        for (int k = 0; k < 32; k++)
+          elements.push_back(4 + k % 4);
+        lane_copy.start();
+        lane_copy.operand(OPERAND_TWO, 32'h0000_0002);
+        lane_copy.pulse_rows();
+        start = lane_copy.bundles.size();
+        lane_copy.pulses(elements);
+        lane_copy.nops(9);
+        program_clear();
+        program_load(lane_copy);
+        go = 1'b1;
+        wait_bundles_taken(start + 3 + 5 * round);
+      end
+      core_reset_start((round == 3) ? 64 : 16);
+      while (!rst_window)
+        @(posedge clk);
+      saturation_after_reset();
+
+      if (round < 3) begin
+        // clipping readouts of element 0, 1 or 2 from the first cycle after the reset
+        lane_copy.start();
+        lane_copy.pulse_program('{-1, round, -1});
+        program_clear();
+        program_load(lane_copy);
+        go_at_release = 1'b1;
+        core_cycles(3);
+        ahb_read(REG_SAT, rdata, AHB_ERROR);
+        core_reset_wait();
+        program_finish($sformatf("pulses after core reset %0d", round), 2000);
+        go = 1'b0;
+        sat_value = 8'h01 << round;
+      end else if (round == 3) begin
+        core_cycles(3);
+        ahb_read(REG_SAT, rdata, AHB_ERROR);
+        ahb_write(REG_SAT, 32'h0000_0000, AHB_ERROR);
+        if (rst_left == 0)
+          fail("bench: the long core reset ended before its accesses");
+      end else begin
+        // ERROR, or OKAY and SAT at zero
+        while (rst_left > 0)
+          @(posedge clk);
+        fab_cycles(round % 2);
+        id = ahb_post(1'b0, round > 4, REG_SAT, 3'd2, 32'h0000_00FF, 0, -1);
+        ahb_wait(id, kind, rdata);
+        if (kind == AHB_ABORT)
+          fail($sformatf("SAT access just after core reset %0d: no response", round));
+        if (round <= 4 && kind == AHB_OKAY && rdata !== 32'h0)
+          fail($sformatf("SAT read just after core reset %0d: OKAY with %h", round, rdata));
+      end
+      core_reset_wait();
+      core_settle();
+      sat_expect(sat_value, $sformatf("SAT after core reset %0d", round));
+      sat_clear("after a core reset");
+    end
+  endtask
+
+  // Fabric resets leave SAT alone: one in mid-traffic with a read in the first cycle after it,
+  // a write in the first cycle after one, and writes cut by one.
+  task automatic saturation_fabric_resets();
+    int elements[$];
+    int id;
+    int kind;
+    int accesses;
+    logic [31:0] rdata;
+
+    saturation_clip('{0, 1, 2, 3}, "elements 0 to 3 before a fabric reset");
+    for (int k = 0; k < 40; k++)
+      elements.push_back(6);
+    lane_copy.start();
+    lane_copy.pulse_program(elements);
+    program_clear();
+    program_load(lane_copy);
+    go = 1'b1;
+    wait_bundles_taken(8);
+    for (int write = 0; write < 2; write++) begin
+      @(posedge hclk);
+      accesses = first_cycle_accesses;
+      frst_request = 8;
+      id = ahb_post(1'b0, write, REG_SAT, 3'd2, 32'h0000_0041, 0, 0);
+      ahb_wait(id, kind, rdata);
+      if (first_cycle_accesses != accesses + 1)
+        fail("bench: SAT access not in the first cycle after the fabric reset");
+      if (kind != AHB_OKAY)
+        fail($sformatf("SAT %s in the first cycle after a fabric reset: %s", write ? "write" : "read",
+                       kind_name(kind)));
+      if (!write && rdata !== 32'h0000_000F && rdata !== 32'h0000_004F)
+        fail($sformatf("SAT read in the first cycle after a fabric reset during traffic: %h", rdata));
+      if (!write) begin
+        program_finish("clips of element 6 across a fabric reset", 3000);
+        go = 1'b0;
+        sat_value = 8'h4F;
+        sat_expect(8'h4F, "SAT after a fabric reset in mid-traffic");
+      end
+    end
+    sat_value = 8'h0E;
+    sat_expect(8'h0E, "SAT after a write in the first cycle after a fabric reset");
+
+    // a write cut by a fabric reset may or may not land, and lands if it was answered
+    for (int offset = 0; offset < 3; offset++) begin
+      id = ahb_post(1'b0, 1'b1, REG_SAT, 3'd2, 32'h0000_0002 << offset, 0, -1);
+      while (!rsp_issued[id % AHB_SLOTS])
+        @(posedge hclk);
+      fab_cycles(offset);
+      frst_request = 8;
+      ahb_wait(id, kind, rdata);
+      fab_reset_wait();
+      ahb_read(REG_SAT, rdata);
+      if (rdata !== {24'd0, sat_value} && rdata !== {24'd0, sat_value & ~(8'h02 << offset)})
+        fail($sformatf("SAT after a write cut by a fabric reset at offset %0d: %h", offset, rdata));
+      if (kind == AHB_OKAY && rdata !== {24'd0, sat_value & ~(8'h02 << offset)})
+        fail($sformatf("SAT write answered OKAY before a fabric reset at offset %0d did not land", offset));
+      sat_value = rdata[7:0];
+    end
+    sat_clear("after the fabric resets");
+  endtask
+
+  task automatic test_saturation();
+    logic [255:0] words[$];
+    int distances[$];
+    logic [7:0] masks[$];
+    lane_copy = new();
+    sat_value = '0;
+    sat_expect(8'h00, "SAT after the first reset");
+    words = '{broadcast(32'h0000_0001), broadcast(32'h0000_0002), broadcast(32'h0000_7FFF)};
+    program_clear();
+    prog_fill(OPERAND_ONE, words);
+    add_nops(2);
+    program_run("operand words");
+
+    saturation_access();
+    sat_clear("access checks");
+    cases = new();
+    cases.modes();
+    cases.rounding();
+    cases.lanes_and_destinations();
+    cases.random_groups(12);
+    foreach (cases.entries[i])
+      saturation_case(cases.entries[i]);
+    saturation_control(CTRL_RESET);
+    saturation_huge();
+    saturation_write_clear();
+    saturation_clip('{3, -1, 6}, "elements 3 and 6 after the clears");
+    sat_clear("elements 3 and 6");
+    saturation_clip_kept();
+    sat_clear("clip between a read and its clear");
+    distances = '{16, 15, 14, 13, 12, 11, 10, 9, 8, 12};
+    masks = '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h33};
+    foreach (distances[i])
+      saturation_clear_boundary(distances[i], masks[i]);
+    saturation_core_resets();
+    saturation_fabric_resets();
+  endtask
+
+  // This test runs in a process of its own. The Verilator build makes each process one
+  // function, and one large function takes minutes to compile.
+  bit saturation_go;
+  bit saturation_done;
+
+  initial begin : saturation_process
+    saturation_go = 1'b0;
+    saturation_done = 1'b0;
+    wait (saturation_go);
+    test_saturation();
+    saturation_done = 1'b1;
+  end
+
   // MAIN
   initial begin : main
     int seed;
@@ -2353,6 +2812,10 @@
       "registers": test_registers();
       "resets":    test_resets();
       "crossing":  test_crossing();
+      "saturation": begin
+        saturation_go = 1'b1;
+        wait (saturation_done);
+      end
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     core_cycles(10);
