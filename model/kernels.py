from collections import defaultdict
from random import Random

from vdsp_model import (
    BROADCAST, ELEMENTWISE, HOLD, MAC, MODE_FULL, MODE_LANES, MODE_PAIRS, MODE_QUADS, MSUB,
    MUL, OPERAND_A, OPERAND_B, REG_AG, REG_CTRL, REG_SCALAR, SC_ADD, SC_ADDI, SC_LI,
    SC_SETBASE, SC_SETCOUNT, SC_SETSTRIDE, SC_SUB, START, STEP, TO_A, TO_B, TO_ROW,
    LANES, ModelError, encode, pack,
)

DRAIN_SLOTS = 9


class Program:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.slots = defaultdict(dict)
        self.samples = {}
        self.config = []
        self.gaps = {}
        self.live = defaultdict(list)

    def add(self, slot, **fields):
        if slot < 0:
            raise ModelError(f"{self.name}: negative slot")
        bundle = self.slots[slot]
        for name, value in fields.items():
            if name in bundle:
                raise ModelError(f"{self.name}: slot {slot} sets {name} twice")
            bundle[name] = value

    def pop(self, slot, row, word):
        self.add(slot, smp_pop=1, smp_row=row)
        self.samples[slot] = word

    def write(self, offset, data):
        self.config.append((offset, data))

    def accesses(self, generator):
        key = f"ag{generator}"
        return sorted(slot for slot, bundle in self.slots.items() if bundle.get(key))

    def free_scalar(self, slot):
        return "sc_op" not in self.slots.get(slot, {})

    # point a generator at an address for an access in a given slot
    def redirect(self, generator, address, slot):
        earlier = [s for s in self.accesses(generator) if s < slot]
        lowest = max(earlier[-1] - 1, 0) if earlier else 0
        if slot in self.accesses(generator):
            raise ModelError(f"{self.name}: redirect of generator {generator} after its access")
        set_slot = next(s for s in range(slot - 2, lowest - 1, -1) if self.free_scalar(s))
        load_slot = next(s for s in range(set_slot - 1, -1, -1) if self.free_scalar(s))
        register = next(r for r in range(1, 8)
                        if all(end < load_slot or begin > set_slot
                               for begin, end in self.live[r]))
        self.live[register].append((load_slot, set_slot))
        self.add(load_slot, sc_op=SC_LI, sc_rd=register, sc_imm=address)
        self.add(set_slot, sc_op=SC_SETBASE, sc_rd=generator, sc_rs=register)

    def bundles(self):
        readouts = [s for s, b in self.slots.items() if b.get("rd_push") or b.get("rd_wr")]
        last_readout = max(readouts)
        if max(s for s, b in self.slots.items() if b) > last_readout:
            raise ModelError(f"{self.name}: work scheduled after the last readout")
        return [(self.gaps.get(slot, 0), encode(**self.slots.get(slot, {})))
                for slot in range(last_readout + DRAIN_SLOTS + 1)]

    def sample_words(self):
        return [self.samples[slot] for slot in sorted(self.samples)]


# WORD HELPERS
def const_word(real, imag=0):
    return pack([(real, imag)] * LANES)


def random_word(rng, amplitude=32767):
    return pack([(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
                 for _ in range(LANES)])


ONE = const_word(1)


def ag_base(generator, address):
    return (REG_AG + 0x10 * generator, address)


def ag_stride(generator, stride0, stride1=0):
    return (REG_AG + 0x10 * generator + 4, (stride0 & 0xFFF) | (stride1 & 0xFFF) << 16)


def ag_count(generator, count0, count1=0):
    return (REG_AG + 0x10 * generator + 8, (count0 & 0xFF) | (count1 & 0xFF) << 8)


def stage(program, slot, items, rows):
    """Pop (generator, word) items one a slot and store each two slots later."""
    for index, (generator, word) in enumerate(items):
        row = rows[index % len(rows)]
        program.pop(slot + index, row, word)
        program.add(slot + index + 2, **{f"ag{generator}": STEP, f"st{generator}_row": row})
    return slot + len(items) + 2


def echo_load(program, slot, generator, op, one_row, acc=0):
    """Load a word into operand A, multiply by one and push it unchanged."""
    program.add(slot, **{f"ag{generator}": op, f"ld{generator}_dst": TO_A})
    program.add(slot + 4, mac_op=MUL, mac_acc=acc, mac_bsel=BROADCAST, mac_brow=one_row)
    program.add(slot + 5, rd_push=1, rd_acc=acc, rd_mode=MODE_LANES, rd_shift=0)


def echo_row(program, slot, row, acc=0):
    """With ones in operand A, push register-file row unchanged."""
    program.add(slot, mac_op=MUL, mac_acc=acc, mac_bsel=ELEMENTWISE, mac_brow=row)
    program.add(slot + 1, rd_push=1, rd_acc=acc, rd_mode=MODE_LANES, rd_shift=0)


def readout(program, slot, acc, mode, shift, **extra):
    program.add(slot, rd_push=1, rd_acc=acc, rd_mode=mode, rd_shift=shift, **extra)


# MATRIX-VECTOR PRODUCTS
def stream_products(program, first, count, acc_base=0, x_rows=(0, 1), shift=16):
    """Product p starts at first + 8p, x[p] was loaded 8 slots earlier by generator 1."""
    for p in range(count):
        start = first + 8 * p
        row = x_rows[p % 2]
        acc = acc_base + p % 2
        program.add(start - 8, ag1=STEP, ld1_dst=TO_ROW, ld1_row=row)
        for j in range(8):
            program.add(start + j, ag0=STEP, ld0_dst=TO_A)
            program.add(start + j + 4, mac_op=MUL if j == 0 else MAC, mac_acc=acc,
                        mac_bsel=BROADCAST, mac_brow=row, mac_belem=j)
        readout(program, start + 12, acc, MODE_LANES, shift)
    return first + 8 * count


def column_words(matrix):
    return [pack([matrix[i][j] for i in range(LANES)]) for j in range(LANES)]


def random_matrix(rng, amplitude):
    return [[(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
             for _ in range(LANES)] for _ in range(LANES)]


def mvp():
    program = Program("mvp", "64 back-to-back 8x8 matrix-vector products, one every 8 slots")
    rng = Random(101)
    amplitudes = (32767, 8191, 32767, 2047)
    matrices = [random_matrix(rng, amplitude) for amplitude in amplitudes]
    vectors = [random_word(rng, (32767, 16383)[n % 2]) for n in range(64)]
    program.write(*ag_base(0, 0x400))
    program.write(*ag_count(0, 32, 1))
    program.write(*ag_base(1, 0x000))
    program.write(*ag_count(1, 64, 1))
    program.write(*ag_base(2, 0x400))
    program.write(*ag_base(3, 0x000))

    items = [(2, word) for matrix in matrices for word in column_words(matrix)]
    items += [(3, word) for word in vectors]
    first_load = stage(program, 0, items, rows=(2, 3, 4, 5, 6, 7))
    stream_products(program, first_load + 8, 64)
    return program


# LEAST-SQUARES ESTIMATION
def lsq():
    program = Program("lsq", "least-squares channel estimate y * conj(p) with reductions")
    rng = Random(202)
    channel = [(rng.randint(-16000, 16000), rng.randint(-16000, 16000)) for _ in range(LANES)]
    items = []
    for _ in range(8):
        pilot = [(rng.choice((-23170, 23170)), rng.choice((-23170, 23170))) for _ in range(LANES)]
        received = []
        for (h_real, h_imag), (p_real, p_imag) in zip(channel, pilot):
            real = (h_real * p_real - h_imag * p_imag) // 32768 + rng.randint(-600, 600)
            imag = (h_real * p_imag + h_imag * p_real) // 32768 + rng.randint(-600, 600)
            received.append((max(-32768, min(32767, real)), max(-32768, min(32767, imag))))
        items += [(2, pack(received)), (3, pack(pilot))]
    program.write(*ag_base(0, 0x000))
    program.write(*ag_count(0, 8, 1))
    program.write(*ag_base(1, 0x100))
    program.write(*ag_count(1, 8, 1))
    program.write(*ag_base(2, 0x000))
    program.write(*ag_base(3, 0x100))
    first = stage(program, 0, items, rows=(1, 2, 3))

    # pass 1 per-symbol sums, pass 2 difference of halves, pass 3 received power
    for k in range(8):
        program.add(first + k, ag0=STEP, ld0_dst=TO_A, ag1=STEP, ld1_dst=TO_B)
        program.add(first + k + 4, mac_op=MUL if k % 4 == 0 else MAC, mac_acc=k // 4,
                    mac_bsel=OPERAND_B, mac_conj=1)
    for k in range(8):
        op = START if k == 0 else STEP
        program.add(first + 8 + k, ag0=op, ld0_dst=TO_A, ag1=op, ld1_dst=TO_B)
        program.add(first + 12 + k, mac_op=MUL if k == 0 else (MAC if k < 4 else MSUB),
                    mac_acc=2, mac_bsel=OPERAND_B, mac_conj=1)
    for k in range(8):
        program.add(first + 16 + k, ag0=STEP, ld0_dst=TO_A)
        program.add(first + 20 + k, mac_op=MUL if k == 0 else MAC, mac_acc=3,
                    mac_bsel=OPERAND_A, mac_conj=1)

    plan = [(first + 12, 0, MODE_LANES, 17), (first + 13, 0, MODE_PAIRS, 18),
            (first + 14, 0, MODE_QUADS, 19), (first + 15, 0, MODE_FULL, 20),
            (first + 16, 1, MODE_LANES, 17), (first + 17, 1, MODE_PAIRS, 18),
            (first + 18, 1, MODE_QUADS, 19), (first + 19, 1, MODE_FULL, 20)]
    tail = first + 28
    for index, (acc, mode, shift) in enumerate([
            (2, MODE_FULL, 18), (2, MODE_QUADS, 17), (2, MODE_PAIRS, 16), (2, MODE_LANES, 13),
            (3, MODE_LANES, 20), (3, MODE_FULL, 23), (3, MODE_PAIRS, 31), (0, MODE_FULL, 31)]):
        plan.append((tail + index, acc, mode, shift))
    for slot, acc, mode, shift in plan:
        readout(program, slot, acc, mode, shift)
    return program


# EQUALIZATION
def eq(name="eq", ctrl=None):
    program = Program(name, "equalizer inner products w^H y with full, pair and quad sums")
    rng = Random(303)
    weights = [random_word(rng, 12000) for _ in range(4)]
    symbols = [random_word(rng, 20000) for _ in range(6)]
    if ctrl is not None:
        program.write(REG_CTRL, ctrl)
    program.write(*ag_base(0, 0x200))
    program.write(*ag_count(0, 6, 1))
    program.write(*ag_base(1, 0x500))
    program.write(*ag_base(2, 0x500))
    program.write(*ag_base(3, 0x200))
    items = [(2, word) for word in weights] + [(3, word) for word in symbols]
    load = stage(program, 0, items, rows=(5, 6, 7))

    for s in range(4):
        program.add(load + s, ag1=STEP, ld1_dst=TO_ROW, ld1_row=s)
    first = load + 4
    modes = [(MODE_FULL, 17), (MODE_PAIRS, 16), (MODE_QUADS, 16)]
    for n in range(len(symbols)):
        program.add(first + 4 * n, ag0=STEP, ld0_dst=TO_A)
        for s in range(4):
            program.add(first + 4 * n + 4 + s, mac_op=MUL, mac_acc=s, mac_bsel=ELEMENTWISE,
                        mac_brow=s, mac_conj=1)
            mode, shift = modes[s] if s < 3 else ((MODE_LANES, 14) if n % 2 == 0 else (MODE_FULL, 15))
            readout(program, first + 4 * n + 8 + s, s, mode, shift)
    return program


# ROUNDING AND SATURATION
def solve_part(value, repeats):
    low = value % 32768
    multiple = (value - low) // -32768
    big = max(-32768, min(32767, round(multiple / (repeats + 1))))
    middle = multiple - repeats * big
    if middle > 32767:
        big = min(32767, big - (32767 - middle) // repeats)
    elif middle < -32768:
        big = max(-32768, big + (middle + 32768) // repeats)
    middle = multiple - repeats * big
    if not -32768 <= middle <= 32767:
        raise ModelError(f"{value} cannot be built from {repeats} products")
    return big, middle, low


def build_words(targets, repeats):
    words = ([], [], [])
    for real, imag in targets:
        parts = list(zip(solve_part(real, repeats), solve_part(imag, repeats)))
        for word, part in zip(words, parts):
            word.append(part)
    return [pack(word) for word in words]


def round_program(name, ctrl):
    program = Program(name, f"rounding and saturation corners with CTRL = {ctrl:#06x}")
    program.write(REG_CTRL, ctrl)
    program.write(*ag_base(0, 0x100))
    program.write(*ag_base(2, 0x100))
    e30, e39 = 1 << 30, 1 << 39
    groups = [
        ([(0, 1, [(32767, -32768), (32768, -32769), (-1, 1), (65535, -65536),
                  (65534, -65537), (-65538, 65536), (3, -3), (0, 2)]),
          (1, 1, [(1, -1), (2, -2), (5, -5), (-7, 7), (123456, -123456),
                  (100000, -99999), (-65535, 65533), (40000, -40001)]),
          (2, 1, [(32767 * 32768 + 16383, 32767 * 32768 + 16384),
                  (-e30 - 16384, -e30 - 16385), (16384, -16384), (-16385, 16383),
                  (3 * 16384, -3 * 16384), (e30 - 1, -e30), (5 * 16384, -5 * 16384 - 1),
                  (12345678, -12345678)]),
          (3, 3, [(e30, e30 - 1), (-e30, -e30 - 1), (3 * e30, -3 * e30), (2 * e30, -2 * e30),
                  (1, -1), (2 * e30 - 1, -2 * e30 + 1), (-3 * e30 + 1, 3 * e30 - 1), (0, 0)])],
         [(0, MODE_LANES, 0), (0, MODE_LANES, 1), (0, MODE_PAIRS, 0), (0, MODE_PAIRS, 1),
          (0, MODE_QUADS, 1), (0, MODE_FULL, 0), (0, MODE_FULL, 1),
          (1, MODE_LANES, 1), (1, MODE_LANES, 2), (1, MODE_PAIRS, 1), (1, MODE_FULL, 2),
          (2, MODE_LANES, 15), (2, MODE_PAIRS, 15), (2, MODE_QUADS, 15), (2, MODE_FULL, 15),
          (2, MODE_LANES, 16), (2, MODE_LANES, 14),
          (3, MODE_LANES, 31), (3, MODE_FULL, 31), (3, MODE_PAIRS, 31), (3, MODE_QUADS, 30),
          (3, MODE_LANES, 0), (3, MODE_LANES, 30)]),
        # accumulators at the 40-bit limits, built from 512 products
        ([(0, 512, [(e39 - 1, -e39), (-e39, e39 - 1), (e39 + 5, -e39 - 3),
                    (e39 - e30, -e39 + e30), (e39 - 1, -e39 + 1),
                    (e39 // 2 + e30 - 1, -e39 // 2 - e30), (e39 - 1, -e39),
                    (e39 - 2 * e30 + e30, -e39 + e30 - 1)])],
         [(0, MODE_LANES, 0), (0, MODE_LANES, 31), (0, MODE_LANES, 15), (0, MODE_LANES, 24),
          (0, MODE_PAIRS, 31), (0, MODE_QUADS, 31), (0, MODE_FULL, 31), (0, MODE_FULL, 15),
          (0, MODE_FULL, 0)]),
    ]

    # constants in R0 and R1, operand words staged in VB1 in load order
    table = [word for sets, _ in groups for _, repeats, targets in sets
             for word in build_words(targets, repeats)]
    program.pop(0, 0, ONE)
    program.pop(1, 1, const_word(-32768))
    slot = stage(program, 2, [(2, word) for word in table], rows=(2, 3, 4))

    for sets, readouts in groups:
        for acc, repeats, _ in sets:
            program.add(slot, ag0=STEP, ld0_dst=TO_A)
            for r in range(repeats):
                program.add(slot + 4 + r, mac_op=MUL if r == 0 else MAC, mac_acc=acc,
                            mac_bsel=BROADCAST, mac_brow=1)
            program.add(slot + repeats, ag0=STEP, ld0_dst=TO_A)
            program.add(slot + repeats + 4, mac_op=MAC, mac_acc=acc, mac_bsel=BROADCAST, mac_brow=1)
            program.add(slot + repeats + 1, ag0=STEP, ld0_dst=TO_A)
            program.add(slot + repeats + 5, mac_op=MAC, mac_acc=acc, mac_bsel=BROADCAST, mac_brow=0)
            slot += repeats + 2
        slot += 4
        for acc, mode, shift in readouts:
            readout(program, slot, acc, mode, shift)
            slot += 1
        slot -= 3
    return program


# BANK CONFLICTS DURING A PRODUCT STREAM
def conflict():
    program = Program("conflict", "2-, 3- and 4-way bank conflicts inside a product stream")
    rng = Random(505)
    matrix = random_matrix(rng, 32767)
    vectors = [random_word(rng, 32767) for _ in range(8)]
    data = [random_word(rng) for _ in range(5)]
    data_rows = (2, 3, 4, 5, 6)
    program.write(*ag_base(0, 0x400))
    program.write(*ag_count(0, 8, 1))
    program.write(*ag_base(1, 0x000))
    program.write(*ag_stride(1, 1, 0x408))
    program.write(*ag_count(1, 4, 2))
    program.write(*ag_base(2, 0x400))
    program.write(*ag_base(3, 0x000))

    # H and x[4..7] in MB0 rows 0 to 11, x[0..3] in VB0 rows 0 to 3
    items = [(2, word) for word in column_words(matrix) + vectors[4:]]
    items += [(3, word) for word in vectors[:4]]
    slot = stage(program, 0, items, rows=(0, 1))
    for row, word in zip(data_rows + (7,), data + [ONE]):
        program.pop(slot, row, word)
        slot += 1
    first = slot + 12
    stream_products(program, first, 8)
    start = [first + 8 * p for p in range(8)]

    def store(generator, address, at, row):
        program.redirect(generator, address, at)
        program.add(at, **{f"ag{generator}": HOLD, f"st{generator}_row": row})

    store(2, 0x010, start[1] + 3, 2)
    store(3, 0x011, start[1] + 3, 3)
    store(2, 0x420, start[2] + 5, 4)
    store(2, 0x421, start[4], 5)
    store(3, 0x422, start[5], 2)
    store(2, 0x422, start[5], 6)
    store(3, 0x40B, start[6], 4)
    store(2, 0x010, start[7] + 2, 3)

    # read back every stored word, then a store followed by loads of the same word
    echo = start[7] + 8
    for index, address in enumerate((0x010, 0x011, 0x420, 0x421, 0x422, 0x40B)):
        generator = index % 2
        program.redirect(generator, address, echo + 2 * index)
        echo_load(program, echo + 2 * index, generator, HOLD, 7, acc=2)
    after = echo + 16
    program.redirect(3, 0x305, after + 1)
    program.redirect(0, 0x305, after + 1)
    program.redirect(1, 0x305, after + 2)
    program.redirect(2, 0x305, after)
    program.add(after, ag2=HOLD, st2_row=6)
    program.add(after + 1, ag3=HOLD, st3_row=5)
    echo_load(program, after + 1, 0, HOLD, 7, acc=2)
    echo_load(program, after + 2, 1, HOLD, 7, acc=3)
    return program


def conflict_pair():
    program = Program("conflict_pair", "two banks with a two-way conflict each in one bundle")
    rng = Random(506)
    words = [random_word(rng) for _ in range(4)]
    program.write(*ag_base(0, 0x400))
    program.write(*ag_base(1, 0x000))
    program.write(*ag_base(2, 0x400))
    program.write(*ag_base(3, 0x000))
    program.pop(0, 7, ONE)
    slot = stage(program, 1, [(2, words[0]), (3, words[1])], rows=(1, 2))
    program.pop(slot, 3, words[2])
    program.pop(slot + 1, 4, words[3])
    hit = slot + 3
    program.add(hit, ag0=STEP, ld0_dst=TO_A, ag2=STEP, st2_row=3,
                ag1=STEP, ld1_dst=TO_ROW, ld1_row=5, ag3=STEP, st3_row=4)
    program.add(hit + 4, mac_op=MUL, mac_acc=0, mac_bsel=BROADCAST, mac_brow=7)
    readout(program, hit + 5, 0, MODE_LANES, 0)
    program.add(hit + 5, mac_op=MUL, mac_acc=1, mac_bsel=ELEMENTWISE, mac_brow=5)
    readout(program, hit + 6, 1, MODE_LANES, 15)
    echo_load(program, hit + 2, 0, HOLD, 7, acc=2)
    echo_load(program, hit + 3, 1, HOLD, 7, acc=3)
    return program


# OVERWRITE OF USED WORDS
def overwrite():
    program = Program("overwrite", "overwrite of used words with patterns holding zeros")
    rng = Random(606)
    ones = const_word(-1, -1)
    first = [ones if r % 2 == 0 else random_word(rng) for r in range(8)]
    first += [random_word(rng) if r % 3 else ones for r in range(8)]

    def zero_slice(background, slices):
        elements = [(0, 0) if e // 2 in slices else part
                    for e, part in enumerate(background)]
        return pack(elements)

    full = [(-1, -1)] * LANES
    mixed = [(rng.randint(1, 32767), -rng.randint(1, 32768)) for _ in range(LANES)]
    second = [pack([(0, 0)] * LANES), zero_slice(full, {0}), zero_slice(full, {1}),
              zero_slice(full, {2}), zero_slice(full, {3}),
              pack([(0, 0) if e % 2 else (-1, -1) for e in range(LANES)]),
              pack([(0, -1)] * LANES), pack([(1 << (e % 15), 0) for e in range(LANES)])]
    second += [zero_slice(mixed, {s}) for s in range(4)]
    second += [zero_slice(mixed, {0, 2}), zero_slice(mixed, {1, 3}),
               pack([(0, part[1]) for part in mixed]), pack([(0, 0)] * LANES)]
    third = [random_word(rng) if r % 2 else ones for r in range(16)]

    for generator in (0, 2, 3):
        program.write(*ag_base(generator, 0x100))
        program.write(*ag_stride(generator, 1, 0x500))
        program.write(*ag_count(generator, 8, 2))

    program.pop(0, 0, ONE)
    for index, word in enumerate(first):
        program.pop(1 + index, 1 + index % 3, word)
        program.add(3 + index, ag2=STEP, st2_row=1 + index % 3)
    for index, word in enumerate(second):
        program.pop(17 + index, 4 + index % 3, word)
        program.add(19 + index, ag3=STEP, st3_row=4 + index % 3)
    for index, word in enumerate(third):
        program.pop(33 + index, 1 + index % 3, word)
        program.add(35 + index, ag2=STEP, st2_row=1 + index % 3)

    # each read-back shares its bundle with the next overwrite of the same word
    for index in range(48):
        echo_load(program, 19 + index, 0, STEP, 0)
    return program


# OPERAND LOAD LATENCY
def latency(name="latency", gaps=None):
    program = Program(name, "operand A load followed by a MAC k slots later, k = 1 to 6")
    rng = Random(707)
    old = random_word(rng)
    new = [random_word(rng) for _ in range(6)]
    program.write(*ag_base(0, 0x700))
    program.write(*ag_base(1, 0x001))
    program.write(*ag_count(1, 6, 1))
    program.write(*ag_base(2, 0x001))
    program.write(*ag_base(3, 0x700))
    program.pop(0, 0, ONE)
    slot = stage(program, 1, [(3, old)] + [(2, word) for word in new], rows=(1, 2, 3))
    for k in range(1, 7):
        load = slot + 4
        program.add(slot, ag0=HOLD, ld0_dst=TO_A)
        program.add(load, ag1=STEP, ld1_dst=TO_A)
        program.add(load + k, mac_op=MUL, mac_acc=0, mac_bsel=BROADCAST, mac_brow=0)
        readout(program, load + k + 1, 0, MODE_LANES, 0)
        slot += 10
    if gaps:
        program.gaps.update(gaps)
    return program


# SCALAR PATH AND GENERATOR DESCRIPTORS
def scalar():
    program = Program("scalar", "scalar ALU, SETBASE, SETSTRIDE and SETCOUNT, 2-D strides")
    rng = Random(808)
    program.write(REG_SCALAR + 4 * 5, (16 << 16) | 2)
    program.write(REG_SCALAR + 4 * 6, (3 << 8) | 4)
    program.write(REG_SCALAR + 4 * 7, (0xFFF << 16) | 0xFFD)
    program.write(*ag_base(0, 0x210))
    program.write(*ag_base(1, 0x7FF))
    program.write(*ag_base(2, 0x200))
    program.write(*ag_base(3, 0x7FE))
    words = [pack([(row, e) for e in range(LANES)]) for row in range(48)]
    edge = [pack([(-row - 1, rng.randint(-32768, 32767)) for _ in range(LANES)]) for row in range(4)]
    program.pop(0, 0, ONE)
    items = [(2, word) for word in words] + [(3, word) for word in edge]
    slot = stage(program, 1, items, rows=(1, 2, 3))

    # generator 0 gets a new base, strides and counts one after the other
    program.add(slot, sc_op=SC_LI, sc_rd=1, sc_imm=0x200)
    program.add(slot + 1, sc_op=SC_SETBASE, sc_rd=0, sc_rs=1)
    program.add(slot + 2, sc_op=SC_SETSTRIDE, sc_rd=0, sc_rs=5)
    program.add(slot + 3, sc_op=SC_SETCOUNT, sc_rd=0, sc_rs=6)
    for index in range(16):
        echo_load(program, slot + 2 + index, 0, STEP, 0)
    slot += 18

    # address arithmetic, then negative strides from a base near zero
    program.add(slot, sc_op=SC_ADDI, sc_rd=2, sc_rs=1, sc_imm=40)
    program.add(slot + 1, sc_op=SC_ADD, sc_rd=3, sc_rs=2, sc_rt=2)
    program.add(slot + 2, sc_op=SC_SUB, sc_rd=4, sc_rs=3, sc_rt=1)
    program.add(slot + 3, sc_op=SC_ADDI, sc_rd=4, sc_rs=4, sc_imm=-0x26)
    program.add(slot + 4, sc_op=SC_SETBASE, sc_rd=0, sc_rs=4)
    program.add(slot + 5, sc_op=SC_SETSTRIDE, sc_rd=0, sc_rs=7)
    for index, op in enumerate((HOLD, HOLD, STEP, STEP, HOLD, STEP, STEP, START, STEP, STEP,
                                STEP, STEP, STEP)):
        echo_load(program, slot + 6 + index, 0, op, 0)
    slot += 19

    # generator 1 wraps from address 2047 to 0, its stores wrapped the same way
    program.add(slot, sc_op=SC_LI, sc_rd=6, sc_imm=3)
    program.add(slot + 1, sc_op=SC_SETCOUNT, sc_rd=1, sc_rs=6)
    for index in range(7):
        echo_load(program, slot + 3 + index, 1, STEP, 0, acc=1)
    return program


# REGISTER-FILE TIMING AND WRITE PORTS
def regfile():
    program = Program("regfile", "register-file latencies and write-port priorities")
    rng = Random(909)
    w = [random_word(rng) for _ in range(16)]
    program.write(*ag_base(0, 0x300))
    program.write(*ag_base(1, 0x301))
    program.write(*ag_base(2, 0x300))
    program.write(REG_CTRL, 0xFF00)

    # ones in VB3 row 0 for operand A, data words in VB3 rows 1 to 6
    slot = stage(program, 0, [(2, ONE)] + [(2, word) for word in w[:6]], rows=(0, 1))
    for row in range(8):
        program.pop(slot + row, row, w[6 + row] if row < 7 else ONE)
    slot += 8
    program.add(slot, ag0=HOLD, ld0_dst=TO_A)
    t = slot + 5

    # sample pop: old value in slot t + 1, new one from t + 2
    program.pop(t, 2, w[14])
    echo_row(program, t + 1, 2)
    echo_row(program, t + 2, 2, acc=1)
    t += 4

    # load into a row: old in t + 4, new from t + 5
    program.add(t, ag1=STEP, ld1_dst=TO_ROW, ld1_row=3)
    echo_row(program, t + 4, 3)
    echo_row(program, t + 5, 3, acc=1)
    t += 7

    # readout into a row: old in t + 8, new from t + 9
    program.add(t - 1, mac_op=MUL, mac_acc=2, mac_bsel=ELEMENTWISE, mac_brow=5)
    program.add(t, rd_wr=1, rd_row=4, rd_acc=2, rd_mode=MODE_LANES, rd_shift=0)
    echo_row(program, t + 8, 4)
    echo_row(program, t + 9, 4, acc=1)
    t += 11

    # port 0: a pop beats a load to another row in the same cycle
    program.add(t + 1, ag0=STEP, ld0_dst=TO_ROW, ld0_row=5)
    program.pop(t + 4, 6, w[15])
    echo_row(program, t + 6, 5)
    echo_row(program, t + 7, 6, acc=1)
    t += 9

    # port 1: a readout beats a load to another row in the same cycle
    program.add(t - 1, mac_op=MUL, mac_acc=2, mac_bsel=ELEMENTWISE, mac_brow=6)
    program.add(t, rd_wr=1, rd_row=5, rd_acc=2, rd_mode=MODE_LANES, rd_shift=0)
    program.add(t + 4, ag1=STEP, ld1_dst=TO_ROW, ld1_row=6)
    echo_row(program, t + 9, 5)
    echo_row(program, t + 10, 6, acc=1)
    t += 12

    # both ports on one row: port 1 wins, once with a load and once with a readout
    program.add(t, ag1=STEP, ld1_dst=TO_ROW, ld1_row=1)
    program.pop(t + 3, 1, const_word(1234, -4321))
    echo_row(program, t + 5, 1)
    program.add(t + 4, mac_op=MUL, mac_acc=3, mac_bsel=ELEMENTWISE, mac_brow=6)
    program.add(t + 5, rd_wr=1, rd_row=7, rd_acc=3, rd_mode=MODE_LANES, rd_shift=0)
    program.pop(t + 12, 7, const_word(-77, 77))
    echo_row(program, t + 14, 7, acc=1)
    t += 16

    # a store reads its row before the pop that lands at the end of the same slot
    program.redirect(1, 0x300, t)
    program.add(t, ag1=HOLD, ld1_dst=TO_B)
    program.pop(t + 1, 2, const_word(999, 999))
    program.add(t + 2, ag2=HOLD, st2_row=2)

    # operand B load: old in t + 3, new from t + 4
    program.redirect(0, 0x307, t + 3)
    program.add(t + 3, ag0=HOLD, ld0_dst=TO_B)
    program.add(t + 6, mac_op=MUL, mac_acc=0, mac_bsel=OPERAND_B)
    readout(program, t + 7, 0, MODE_LANES, 0)
    program.add(t + 7, mac_op=MUL, mac_acc=1, mac_bsel=OPERAND_B)
    readout(program, t + 8, 1, MODE_LANES, 0)
    return program


def cases():
    programs = [
        mvp(), lsq(), eq(), eq("eq_lanes", 0x5A01),
        round_program("round", 0xFF03), round_program("round_r", 0xFF01),
        round_program("round_s", 0xFF02), round_program("round_none", 0xFF00),
        conflict(), conflict_pair(), overwrite(), latency(),
        latency("latency_gaps", {20: 3, 31: 1, 44: 7, 75: 2}),
        scalar(), regfile(),
    ]
    return programs
