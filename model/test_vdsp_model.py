import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import kernels
from kernels import ONE, Program, echo_load, readout, stage
from vdsp_model import (
    BROADCAST, MAC, MODE_FULL, MODE_LANES, MODE_PAIRS, MUL, OPERAND_B, STEP, TO_A, TO_B,
    ModelError, decode, encode, pack, round_part, simulate, unpack,
)

MAKE_CASES = Path(__file__).resolve().parent / "make_cases.py"


def run(program):
    result, _ = simulate(program.config, program.bundles(), program.sample_words())
    return result


def one_product(a, b, conj, shift=0, mode=MODE_LANES, ctrl=None):
    program = Program("unit", "")
    if ctrl is not None:
        program.write(0x004, ctrl)
    program.write(0x010, 0x100)
    program.write(0x014 + 0x10, 0x1)
    program.write(0x010 + 0x10, 0x101)
    program.write(0x010 + 0x20, 0x100)
    stage(program, 0, [(2, pack([a] * 8)), (2, pack([b] * 8))], rows=(0, 1))
    program.add(5, ag0=STEP, ld0_dst=TO_A, ag1=STEP, ld1_dst=TO_B)
    program.add(9, mac_op=MUL, mac_acc=1, mac_bsel=OPERAND_B, mac_conj=conj)
    readout(program, 10, 1, mode, shift)
    return run(program)


class Encoding(unittest.TestCase):
    def test_fields_round_trip(self):
        fields = dict(ag0=1, ag3=3, ld1_row=5, mac_belem=7, rd_shift=31, sc_imm=0xFFFF, sc_rt=6)
        decoded = decode(encode(**fields))
        for name, value in fields.items():
            self.assertEqual(decoded[name], value)

    def test_field_positions(self):
        self.assertEqual(encode(rd_push=1), 1 << 46)
        self.assertEqual(encode(smp_pop=1), 1 << 51)
        self.assertEqual(encode(sc_imm=-1), 0xFFFF << 67)

    def test_word_layout(self):
        word = pack([(1, -1)] + [(0, 0)] * 7)
        self.assertEqual(word, 0xFFFF0001)
        self.assertEqual(unpack(word << 32)[1], (1, -1))


class Arithmetic(unittest.TestCase):
    def test_product_by_hand(self):
        # (3 + 4j)(1 + 2j) = -5 + 10j, and with conj(B) 11 - 2j
        self.assertEqual(unpack(one_product((3, 4), (1, 2), 0).results[0])[0], (-5, 10))
        self.assertEqual(unpack(one_product((3, 4), (1, 2), 1).results[0])[0], (11, -2))

    def test_full_sum_by_hand(self):
        # eight lanes of (-32768)(-32768) = 2^30 sum to 2^33, shifted by 18 gives 32768
        word = unpack(one_product((-32768, 0), (-32768, 0), 0, 18, MODE_FULL).results[0])
        self.assertEqual(word[0], (32767, 0))
        self.assertEqual(word[1:], [(0, 0)] * 7)
        word = unpack(one_product((-32768, 0), (-32768, 0), 0, 18, MODE_FULL, 0xFF00).results[0])
        self.assertEqual(word[0], (-32768, 0))

    def test_rounding_by_hand(self):
        self.assertEqual(round_part(5, 1, 1, 1), 3)
        self.assertEqual(round_part(-5, 1, 1, 1), -2)
        self.assertEqual(round_part(-5, 1, 0, 1), -3)
        self.assertEqual(round_part(7, 0, 1, 1), 7)
        self.assertEqual(round_part(32767 * 32768 + 16384, 15, 1, 1), 32767)
        self.assertEqual(round_part(32767 * 32768 + 16384, 15, 1, 0), -32768)
        self.assertEqual(round_part(32767 * 32768 + 16383, 15, 1, 0), 32767)
        self.assertEqual(round_part((1 << 39) - 1, 31, 1, 1), 256)
        self.assertEqual(round_part(-(1 << 39), 31, 1, 1), -256)
        self.assertEqual(round_part(-(1 << 30), 31, 1, 1), 0)
        self.assertEqual(round_part(-(1 << 30) - 1, 31, 1, 1), -1)

    def test_rounding_through_the_tile(self):
        # (3 * 2^14) is 1.5 at shift 15: 2 when rounded, 1 when truncated
        product = (24576, 0), (2, 0)
        self.assertEqual(unpack(one_product(*product, 0, 15).results[0])[0], (2, 0))
        self.assertEqual(unpack(one_product(*product, 0, 15, ctrl=0xFF02).results[0])[0], (1, 0))

    def test_accumulator_wraps(self):
        program = kernels.round_program("round", 0xFF00)
        result = run(program)
        lanes = unpack(result.results[24])
        self.assertEqual(lanes[2], (-256, 255))


class Kernels(unittest.TestCase):
    def test_matrix_vector_products(self):
        program = kernels.mvp()
        result = run(program)
        samples = [unpack(word) for word in program.sample_words()]
        columns, vectors = samples[:32], samples[32:]
        for p in range(64):
            matrix = columns[8 * (p % 4):8 * (p % 4) + 8]
            expected = []
            for i in range(8):
                real = sum(matrix[j][i][0] * vectors[p][j][0] - matrix[j][i][1] * vectors[p][j][1]
                           for j in range(8))
                imag = sum(matrix[j][i][0] * vectors[p][j][1] + matrix[j][i][1] * vectors[p][j][0]
                           for j in range(8))
                expected.append(tuple(max(-32768, min(32767, (v + (1 << 15)) >> 16))
                                      for v in (real, imag)))
            self.assertEqual(unpack(result.results[p]), expected, f"product {p}")
        gaps = {b - a for a, b in zip(result.result_cycles, result.result_cycles[1:])}
        self.assertEqual(gaps, {8})

    def test_single_readout_latency(self):
        program = Program("unit", "")
        program.write(0x010, 0x100)
        program.write(0x030, 0x100)
        stage(program, 0, [(2, ONE)], rows=(0,))
        program.pop(1, 7, ONE)
        echo_load(program, 4, 0, STEP, 7)
        result = run(program)
        self.assertEqual(result.result_cycles[0] - result.issue_cycles[9] + 2, 11)

    def test_operand_latency(self):
        program = kernels.latency()
        result = run(program)
        old, new = program.sample_words()[1], program.sample_words()[2:]
        self.assertEqual(result.results[:3], [old] * 3)
        self.assertEqual(result.results[3:], new[3:])

    def test_overwrite_reads_back(self):
        program = kernels.overwrite()
        words = program.sample_words()[1:]
        self.assertEqual(run(program).results, words)

    def test_conflict_words(self):
        program = kernels.conflict()
        result = run(program)
        data = program.sample_words()[16:21]
        self.assertEqual(result.results[8:],
                         [data[1], data[1], data[2], data[3], data[0], data[2], data[4], data[3]])
        self.assertEqual(result.conflict_stalls, 11)

    def test_conflict_pair_stalls(self):
        self.assertEqual(run(kernels.conflict_pair()).conflict_stalls, 2)

    def test_gaps_add_cycles(self):
        plain = run(kernels.latency())
        gapped = run(kernels.latency("latency_gaps", {20: 3, 31: 1, 44: 7, 75: 2}))
        self.assertEqual(gapped.results, plain.results)
        self.assertEqual(gapped.cycles - plain.cycles, 13)

    def test_disabled_lanes_read_zero(self):
        result = run(kernels.eq("eq_lanes", 0x5A01))
        for word in result.results[3::8]:
            lanes = unpack(word)
            self.assertEqual([lanes[e] for e in (0, 2, 5, 7)], [(0, 0)] * 4)

    def test_undefined_readout_is_refused(self):
        program = Program("unit", "")
        program.pop(0, 0, ONE)
        program.add(2, mac_op=MAC, mac_acc=0, mac_bsel=BROADCAST, mac_brow=0)
        readout(program, 3, 0, MODE_PAIRS, 0)
        with self.assertRaises(ModelError):
            run(program)


class CaseFiles(unittest.TestCase):
    def test_corrupted_expectation_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            output = Path(folder) / "cases"
            command = [sys.executable, str(MAKE_CASES), "--output", str(output)]
            subprocess.run(command, check=True, capture_output=True)
            check = subprocess.run(command + ["--check"], capture_output=True, text=True)
            self.assertEqual(check.returncode, 0, check.stderr)

            results = output / "mvp" / "results.hex"
            lines = results.read_text().splitlines()
            lines[17] = lines[17][:-1] + "%x" % (int(lines[17][-1], 16) ^ 1)
            results.write_text("\n".join(lines) + "\n")
            check = subprocess.run(command + ["--check"], capture_output=True, text=True)
            self.assertEqual(check.returncode, 1)
            self.assertIn("mvp/results.hex", check.stderr)

            shutil.rmtree(output / "latency")
            check = subprocess.run(command + ["--check"], capture_output=True, text=True)
            self.assertEqual(check.returncode, 1)


if __name__ == "__main__":
    unittest.main()
