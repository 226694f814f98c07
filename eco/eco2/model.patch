diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-24 22:34:59.810692846 +0000
+++ b/model/README.rst	2026-12-24 22:34:59.822736829 +0000
@@ -61,9 +61,10 @@
 * Reduction sums and the rounding add are exact, so ``2^39 - 1`` rounds to 256
   at shift 31. Without ``sat_en`` the low 16 bits of the shifted value are
   kept.
-* A readout sets its SAT bits in its own slot, not at slot t + 8. The model
-  takes AHB writes only before the first bundle and runs until the last word
-  is written, so the value left at the end is the same.
+* A readout sets its SAT bits, bit 8 (``again``) included, in its own slot,
+  not at slot t + 8. The model takes AHB writes only before the first bundle
+  and runs until the last word is written, so the readouts land in the same
+  order and the value left at the end is the same.
 * A disabled lane adds zero to every reduction, drops loads into its operand
   registers and still lets loads into register-file rows through.
 * A lost write on a shared write port is lost even when the two rows differ.
diff -ruN a/model/test_vdsp_model.py b/model/test_vdsp_model.py
--- a/model/test_vdsp_model.py	2026-12-24 22:34:59.810793575 +0000
+++ b/model/test_vdsp_model.py	2026-12-24 22:34:59.822802102 +0000
@@ -9,8 +9,8 @@
 from kernels import ONE, Program, echo_load, readout, stage
 from vdsp_model import (
     BROADCAST, MAC, MODE_FULL, MODE_LANES, MODE_PAIRS, MODE_QUADS, MUL, OPERAND_B, REG_CTRL,
-    REG_SAT, STEP, TO_A, TO_B, ModelError, Tile, decode, encode, pack, round_part, simulate,
-    unpack,
+    REG_SAT, SAT_AGAIN, STEP, TO_A, TO_B, ModelError, Tile, decode, encode, pack, round_part,
+    simulate, unpack,
 )
 
 MAKE_CASES = Path(__file__).resolve().parent / "make_cases.py"
@@ -245,6 +245,67 @@
         self.assertEqual(tile.sat_status, 0x01)
 
 
+class SaturationAgain(unittest.TestCase):
+    def setUp(self):
+        self.tile = Tile()
+        self.tile.accumulators = [[(0, 0)] * 4 for _ in range(8)]
+        self.tile.accumulators[2][0] = (40000, 0)
+        self.tile.accumulators[5][1] = (0, -40000)
+
+    def test_clip_twice_before_a_clear(self):
+        tile = self.tile
+        tile.readout(0, MODE_LANES, 0)
+        tile.readout(1, MODE_LANES, 0)
+        self.assertEqual(tile.sat_status, 0x024)
+        tile.readout(0, MODE_LANES, 0)
+        self.assertEqual(tile.sat_status, SAT_AGAIN | 0x024)
+        tile.ahb_write(REG_SAT, 0x0FF)
+        self.assertEqual(tile.sat_status, SAT_AGAIN)
+        tile.ahb_write(REG_SAT, 0xFFFFFE00)
+        self.assertEqual(tile.sat_status, SAT_AGAIN)
+        tile.ahb_write(REG_SAT, 0x100)
+        self.assertEqual(tile.sat_status, 0)
+
+    def test_clear_between_the_clips(self):
+        tile = self.tile
+        tile.readout(0, MODE_LANES, 0)
+        tile.ahb_write(REG_SAT, 0x004)
+        tile.readout(0, MODE_LANES, 0)
+        self.assertEqual(tile.sat_status, 0x004)
+        tile.ahb_write(REG_SAT, 0x020)
+        tile.readout(0, MODE_LANES, 0)
+        self.assertEqual(tile.sat_status, SAT_AGAIN | 0x004)
+
+    def test_set_and_clear_in_one_cycle(self):
+        tile = self.tile
+        tile.readout(0, MODE_LANES, 0)
+        tile.update_sat(sets=0x004, clear=0x1FF)
+        self.assertEqual(tile.sat_status, SAT_AGAIN | 0x004)
+        tile.update_sat(sets=0x004, clear=0x104)
+        self.assertEqual(tile.sat_status, SAT_AGAIN | 0x004)
+        tile.update_sat(sets=0x020, clear=0x104)
+        self.assertEqual(tile.sat_status, 0x020)
+
+    def test_modes_count_their_own_elements(self):
+        # the pair sum of lanes 4 and 5 clips element 2, which lane 2 clipped before
+        tile = self.tile
+        tile.readout(0, MODE_LANES, 0)
+        tile.readout(1, MODE_PAIRS, 0)
+        self.assertEqual(tile.sat_status, SAT_AGAIN | 0x004)
+
+    def test_again_through_the_tile(self):
+        square = (-32768, 0), (-32768, 0), 0
+        program = product_program(*square, 14)
+        readout(program, 11, 1, MODE_LANES, 16)
+        readout(program, 12, 1, MODE_LANES, 14)
+        _, tile = simulate(program.config, program.bundles(), program.sample_words())
+        self.assertEqual(tile.sat_status, SAT_AGAIN | 0xFF)
+        program = product_program(*square, 14)
+        readout(program, 11, 1, MODE_LANES, 16)
+        _, tile = simulate(program.config, program.bundles(), program.sample_words())
+        self.assertEqual(tile.sat_status, 0xFF)
+
+
 class CaseFiles(unittest.TestCase):
     def test_corrupted_expectation_fails(self):
         with tempfile.TemporaryDirectory() as folder:
diff -ruN a/model/vdsp_model.py b/model/vdsp_model.py
--- a/model/vdsp_model.py	2026-12-24 22:34:59.810997157 +0000
+++ b/model/vdsp_model.py	2026-12-24 22:34:59.822986117 +0000
@@ -55,6 +55,8 @@
 REG_BUNDLES = 0x0A0
 REG_CONFLICTS = 0x0A4
 REG_SAT = 0x0A8
+SAT_ELEMENTS = 0x0FF
+SAT_AGAIN = 0x100
 CTRL_RESET = 0x0000FF03
 CTRL_MASK = 0x0000FF03
 
@@ -244,7 +246,7 @@
             self.conflict_count = 0
             return
         if offset == REG_SAT:
-            self.sat_status &= ~data & 0xFF
+            self.update_sat(clear=data)
             return
         raise ModelError(f"unmapped AHB offset {offset:#x}")
 
@@ -252,6 +254,13 @@
     def lane_enable(self):
         return [(self.ctrl >> (8 + lane)) & 1 == 1 for lane in range(LANES)]
 
+    # SATURATION STATUS
+    # A clip of an element whose bit is already set also sets SAT_AGAIN. The test takes the
+    # bits as they stand before the update, and a set wins over a clear of the same bit.
+    def update_sat(self, sets=0, clear=0):
+        again = SAT_AGAIN if self.sat_status & sets & SAT_ELEMENTS else 0
+        self.sat_status = (self.sat_status & ~clear & (SAT_ELEMENTS | SAT_AGAIN)) | sets | again
+
     def bank_word(self, address):
         return list(self.banks.get(address, [None] * LANES))
 
@@ -270,6 +279,7 @@
             values.append(value)
         group = {MODE_LANES: 1, MODE_PAIRS: 2, MODE_QUADS: 4, MODE_FULL: 8}[mode]
         elements = [(0, 0)] * LANES
+        clipped = 0
         for g in range(LANES // group):
             members = values[g * group:(g + 1) * group]
             real = sum(value[0] for value in members)
@@ -277,7 +287,8 @@
             elements[g] = (round_part(real, shift, round_en, sat_en),
                            round_part(imag, shift, round_en, sat_en))
             if clips(real, shift, round_en) or clips(imag, shift, round_en):
-                self.sat_status |= 1 << g
+                clipped |= 1 << g
+        self.update_sat(sets=clipped)
         return elements
 
     # SLOT LEVEL RUN
