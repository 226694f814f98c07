diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-24 06:42:35.207383175 +0000
+++ b/model/README.rst	2026-12-24 06:44:01.875760557 +0000
@@ -61,6 +61,9 @@
 * Reduction sums and the rounding add are exact, so ``2^39 - 1`` rounds to 256
   at shift 31. Without ``sat_en`` the low 16 bits of the shifted value are
   kept.
+* A readout sets its SAT bits in its own slot, not at slot t + 8. The model
+  takes AHB writes only before the first bundle and runs until the last word
+  is written, so the value left at the end is the same.
 * A disabled lane adds zero to every reduction, drops loads into its operand
   registers and still lets loads into register-file rows through.
 * A lost write on a shared write port is lost even when the two rows differ.
diff -ruN a/model/test_vdsp_model.py b/model/test_vdsp_model.py
--- a/model/test_vdsp_model.py	2026-12-24 06:42:35.207592337 +0000
+++ b/model/test_vdsp_model.py	2026-12-24 06:54:37.750506386 +0000
@@ -8,8 +8,9 @@
 import kernels
 from kernels import ONE, Program, echo_load, readout, stage
 from vdsp_model import (
-    BROADCAST, MAC, MODE_FULL, MODE_LANES, MODE_PAIRS, MUL, OPERAND_B, STEP, TO_A, TO_B,
-    ModelError, decode, encode, pack, round_part, simulate, unpack,
+    BROADCAST, MAC, MODE_FULL, MODE_LANES, MODE_PAIRS, MODE_QUADS, MUL, OPERAND_B, REG_CTRL,
+    REG_SAT, STEP, TO_A, TO_B, ModelError, Tile, decode, encode, pack, round_part, simulate,
+    unpack,
 )
 
 MAKE_CASES = Path(__file__).resolve().parent / "make_cases.py"
@@ -20,7 +21,7 @@
     return result
 
 
-def one_product(a, b, conj, shift=0, mode=MODE_LANES, ctrl=None):
+def product_program(a, b, conj, shift=0, mode=MODE_LANES, ctrl=None):
     program = Program("unit", "")
     if ctrl is not None:
         program.write(0x004, ctrl)
@@ -32,7 +33,19 @@
     program.add(5, ag0=STEP, ld0_dst=TO_A, ag1=STEP, ld1_dst=TO_B)
     program.add(9, mac_op=MUL, mac_acc=1, mac_bsel=OPERAND_B, mac_conj=conj)
     readout(program, 10, 1, mode, shift)
-    return run(program)
+    return program
+
+
+def one_product(*arguments, **options):
+    return run(product_program(*arguments, **options))
+
+
+def read_out(values, mode=MODE_LANES, shift=0, ctrl=0xFF03):
+    tile = Tile()
+    tile.ahb_write(REG_CTRL, ctrl)
+    for lane, value in enumerate(values):
+        tile.accumulators[lane][0] = value
+    return tile.readout(0, mode, shift), tile.sat_status
 
 
 class Encoding(unittest.TestCase):
@@ -167,6 +180,71 @@
             run(program)
 
 
+class SaturationStatus(unittest.TestCase):
+    def test_clip_is_flagged_with_and_without_clamp(self):
+        values = [(0, 0)] * 3 + [(32768, 0)] + [(0, 0)] * 4
+        elements, status = read_out(values)
+        self.assertEqual((elements[3], status), ((32767, 0), 0x08))
+        elements, status = read_out(values, ctrl=0xFF01)
+        self.assertEqual((elements[3], status), ((-32768, 0), 0x08))
+
+    def test_both_parts_and_signs(self):
+        values = [(32768, 0), (-32769, 0), (0, 32768), (0, -32769),
+                  (32767, -32768), (-32768, 32767), (0, 0), (1 << 38, -(1 << 39))]
+        self.assertEqual(read_out(values)[1], 0x8F)
+        self.assertEqual(read_out(values, ctrl=0xFF00)[1], 0x8F)
+
+    def test_range_is_taken_after_rounding(self):
+        # at shift 1, rounding takes 65535 up to 32768 and -65537 up to -32768, in range
+        values = [(65535, 0), (0, -65538), (-65537, 0), (65533, 65533)] + [(0, 0)] * 4
+        self.assertEqual(read_out(values, shift=1)[1], 0x03)
+        self.assertEqual(read_out(values, shift=1, ctrl=0xFF02)[1], 0x06)
+
+    def test_modes_flag_only_their_groups(self):
+        wide = [(40000, 0)] * 8
+        self.assertEqual(read_out(wide)[1], 0xFF)
+        self.assertEqual(read_out(wide, MODE_PAIRS)[1], 0x0F)
+        self.assertEqual(read_out(wide, MODE_QUADS)[1], 0x03)
+        self.assertEqual(read_out(wide, MODE_FULL)[1], 0x01)
+        opposite = [(40000, -40000), (-40000, 40000)] * 4
+        self.assertEqual(read_out(opposite)[1], 0xFF)
+        self.assertEqual(read_out(opposite, MODE_PAIRS)[1], 0x00)
+        narrow = [(20000, 0)] * 8
+        self.assertEqual(read_out(narrow)[1], 0x00)
+        self.assertEqual(read_out(narrow, MODE_PAIRS)[1], 0x0F)
+
+    def test_disabled_lane_never_flags(self):
+        wide = [(40000, 0)] * 8
+        self.assertEqual(read_out(wide, ctrl=0xB703)[1], 0xB7)
+        self.assertEqual(read_out([(40000, 0), (-40000, 0)] * 4, MODE_PAIRS, ctrl=0xFD03)[1], 0x01)
+
+    def test_write_one_to_clear(self):
+        tile = Tile()
+        tile.accumulators = [[(40000, 0)] * 4 for _ in range(8)]
+        tile.readout(0, MODE_LANES, 0)
+        self.assertEqual(tile.sat_status, 0xFF)
+        tile.ahb_write(REG_SAT, 0x00000105)
+        self.assertEqual(tile.sat_status, 0xFA)
+        tile.ahb_write(REG_SAT, 0)
+        self.assertEqual(tile.sat_status, 0xFA)
+        tile.ahb_write(REG_SAT, 0xFFFFFFFF)
+        self.assertEqual(tile.sat_status, 0)
+        with self.assertRaises(ModelError):
+            tile.ahb_write(REG_SAT + 4, 0)
+
+    def test_flags_through_the_tile(self):
+        # (-32768)(-32768) = 2^30 in every lane: 2^16 at shift 14, 2^14 at shift 16
+        square = (-32768, 0), (-32768, 0), 0
+        for shift, ctrl, status in ((14, None, 0xFF), (14, 0xFF00, 0xFF), (16, None, 0x00)):
+            program = product_program(*square, shift, ctrl=ctrl)
+            _, tile = simulate(program.config, program.bundles(), program.sample_words())
+            self.assertEqual(tile.sat_status, status, f"shift {shift}")
+        program = product_program(*square, 18, MODE_FULL)
+        program.write(REG_SAT, 0xFF)
+        _, tile = simulate(program.config, program.bundles(), program.sample_words())
+        self.assertEqual(tile.sat_status, 0x01)
+
+
 class CaseFiles(unittest.TestCase):
     def test_corrupted_expectation_fails(self):
         with tempfile.TemporaryDirectory() as folder:
diff -ruN a/model/vdsp_model.py b/model/vdsp_model.py
--- a/model/vdsp_model.py	2026-12-24 06:42:35.207642651 +0000
+++ b/model/vdsp_model.py	2026-12-24 06:43:29.162588688 +0000
@@ -54,6 +54,7 @@
 REG_SCALAR = 0x080
 REG_BUNDLES = 0x0A0
 REG_CONFLICTS = 0x0A4
+REG_SAT = 0x0A8
 CTRL_RESET = 0x0000FF03
 CTRL_MASK = 0x0000FF03
 
@@ -117,11 +118,18 @@
     return a_real * b_real - a_imag * b_imag, a_real * b_imag + a_imag * b_real
 
 
-def round_part(value, shift, round_en, sat_en):
+def shift_part(value, shift, round_en):
     if round_en and shift > 0:
-        value = (value + (1 << (shift - 1))) >> shift
-    else:
-        value >>= shift
+        return (value + (1 << (shift - 1))) >> shift
+    return value >> shift
+
+
+def clips(value, shift, round_en):
+    return not -32768 <= shift_part(value, shift, round_en) <= 32767
+
+
+def round_part(value, shift, round_en, sat_en):
+    value = shift_part(value, shift, round_en)
     if sat_en:
         return max(-32768, min(32767, value))
     return signed(value, 16)
@@ -203,6 +211,7 @@
         self.accumulators = [[None] * 4 for _ in range(LANES)]
         self.bundle_count = 0
         self.conflict_count = 0
+        self.sat_status = 0
 
     # AHB WRITES
     def ahb_write(self, address, data):
@@ -234,6 +243,9 @@
         if offset == REG_CONFLICTS:
             self.conflict_count = 0
             return
+        if offset == REG_SAT:
+            self.sat_status &= ~data & 0xFF
+            return
         raise ModelError(f"unmapped AHB offset {offset:#x}")
 
     @property
@@ -264,6 +276,8 @@
             imag = sum(value[1] for value in members)
             elements[g] = (round_part(real, shift, round_en, sat_en),
                            round_part(imag, shift, round_en, sat_en))
+            if clips(real, shift, round_en) or clips(imag, shift, round_en):
+                self.sat_status |= 1 << g
         return elements
 
     # SLOT LEVEL RUN
