from collections import defaultdict
from dataclasses import dataclass, field

LANES = 8
ISSUE_DELAY = 2
RESULT_DELAY = 8
ADDRESS_SPACE = 2048

# BUNDLE FIELDS
FIELDS = (
    ("ag0", 0, 2),
    ("ag1", 2, 2),
    ("ag2", 4, 2),
    ("ag3", 6, 2),
    ("ld0_dst", 8, 2),
    ("ld0_row", 10, 3),
    ("ld1_dst", 13, 2),
    ("ld1_row", 15, 3),
    ("st2_row", 18, 3),
    ("st3_row", 21, 3),
    ("mac_op", 24, 2),
    ("mac_conj", 26, 1),
    ("mac_acc", 27, 2),
    ("mac_bsel", 29, 2),
    ("mac_brow", 31, 3),
    ("mac_belem", 34, 3),
    ("rd_mode", 37, 2),
    ("rd_acc", 39, 2),
    ("rd_shift", 41, 5),
    ("rd_push", 46, 1),
    ("rd_wr", 47, 1),
    ("rd_row", 48, 3),
    ("smp_pop", 51, 1),
    ("smp_row", 52, 3),
    ("sc_op", 55, 3),
    ("sc_rd", 58, 3),
    ("sc_rs", 61, 3),
    ("sc_rt", 64, 3),
    ("sc_imm", 67, 16),
)
FIELD_NAMES = tuple(name for name, _, _ in FIELDS)

NONE, STEP, START, HOLD = 0, 1, 2, 3
TO_ROW, TO_A, TO_B, TO_AB = 0, 1, 2, 3
MUL, MAC, MSUB = 1, 2, 3
BROADCAST, ELEMENTWISE, OPERAND_B, OPERAND_A = 0, 1, 2, 3
MODE_LANES, MODE_PAIRS, MODE_QUADS, MODE_FULL = 0, 1, 2, 3
SC_NOP, SC_LI, SC_ADDI, SC_ADD, SC_SUB, SC_SETBASE, SC_SETSTRIDE, SC_SETCOUNT = range(8)

# AHB OFFSETS
REG_ID = 0x000
REG_CTRL = 0x004
REG_AG = 0x010
REG_SCALAR = 0x080
REG_BUNDLES = 0x0A0
REG_CONFLICTS = 0x0A4
CTRL_RESET = 0x0000FF03
CTRL_MASK = 0x0000FF03


class ModelError(Exception):
    pass


def encode(**fields):
    bundle = 0
    for name, lsb, width in FIELDS:
        value = fields.pop(name, 0)
        if name == "sc_imm" and value < 0:
            value += 1 << 16
        if not 0 <= value < (1 << width):
            raise ModelError(f"{name}={value} does not fit {width} bits")
        bundle |= value << lsb
    if fields:
        raise ModelError(f"unknown bundle fields {sorted(fields)}")
    return bundle


def decode(bundle):
    if bundle >> 86:
        raise ModelError("reserved bundle bits set")
    return {name: (bundle >> lsb) & ((1 << width) - 1) for name, lsb, width in FIELDS}


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def wrap40(value):
    return signed(value, 40)


def pack(elements):
    word = 0
    for index, (real, imag) in enumerate(elements):
        for part in (real, imag):
            if not -32768 <= part <= 32767:
                raise ModelError(f"element part {part} is not 16-bit")
        word |= ((real & 0xFFFF) | (imag & 0xFFFF) << 16) << (32 * index)
    return word


def unpack(word):
    elements = []
    for index in range(LANES):
        sample = (word >> (32 * index)) & 0xFFFFFFFF
        elements.append((signed(sample, 16), signed(sample >> 16, 16)))
    return elements


def complex_product(a, b, conj):
    a_real, a_imag = a
    b_real, b_imag = b
    if conj:
        b_imag = -b_imag
    return a_real * b_real - a_imag * b_imag, a_real * b_imag + a_imag * b_real


def round_part(value, shift, round_en, sat_en):
    if round_en and shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    else:
        value >>= shift
    if sat_en:
        return max(-32768, min(32767, value))
    return signed(value, 16)


class Generator:
    def __init__(self):
        self.base = 0
        self.stride0 = 1
        self.count0 = 0
        self.stride1 = 0
        self.count1 = 0
        self.restart()

    def restart(self):
        self.address = self.base
        self.row_start = self.base
        self.i = 0
        self.j = 0

    def set_base(self, value):
        self.base = value & 0x7FF
        self.restart()

    def set_stride(self, value):
        self.stride0 = value & 0xFFF
        self.stride1 = (value >> 16) & 0xFFF

    def set_count(self, value):
        self.count0 = value & 0xFF
        self.count1 = (value >> 8) & 0xFF

    def advance(self):
        inner = self.count0 or 256
        outer = self.count1 or 256
        if self.i < inner - 1:
            self.i += 1
            self.address = (self.address + signed(self.stride0, 12)) % ADDRESS_SPACE
        elif self.j < outer - 1:
            self.i = 0
            self.j += 1
            self.row_start = (self.row_start + signed(self.stride1, 12)) % ADDRESS_SPACE
            self.address = self.row_start
        else:
            self.restart()

    def access(self, op):
        if op == START:
            self.restart()
        address = self.address
        if op in (STEP, START):
            self.advance()
        return address


@dataclass
class Run:
    results: list
    cycles: int
    slots: int
    conflict_stalls: int
    gap_stalls: int
    issue_cycles: list
    result_cycles: list
    collisions: list = field(default_factory=list)
    conflict_slots: list = field(default_factory=list)
    readout_slots: list = field(default_factory=list)


class Tile:
    def __init__(self):
        self.ctrl = CTRL_RESET
        self.generators = [Generator() for _ in range(4)]
        self.scalars = [0] * 8
        self.banks = {}
        self.rows = [[None] * LANES for _ in range(8)]
        self.operand_a = [None] * LANES
        self.operand_b = [None] * LANES
        self.accumulators = [[None] * 4 for _ in range(LANES)]
        self.bundle_count = 0
        self.conflict_count = 0

    # AHB WRITES
    def ahb_write(self, address, data):
        offset = address & 0xFFF
        data &= 0xFFFFFFFF
        if offset & 3:
            raise ModelError(f"unaligned AHB offset {offset:#x}")
        if offset == REG_ID:
            return
        if offset == REG_CTRL:
            self.ctrl = data & CTRL_MASK
            return
        if REG_AG <= offset < REG_AG + 0x40:
            generator = self.generators[(offset - REG_AG) >> 4]
            register = offset & 0xF
            if register == 0x0:
                generator.set_base(data)
            elif register == 0x4:
                generator.set_stride(data)
            elif register == 0x8:
                generator.set_count(data)
            return
        if REG_SCALAR <= offset < REG_SCALAR + 0x20:
            self.scalars[(offset - REG_SCALAR) >> 2] = data
            return
        if offset == REG_BUNDLES:
            self.bundle_count = 0
            return
        if offset == REG_CONFLICTS:
            self.conflict_count = 0
            return
        raise ModelError(f"unmapped AHB offset {offset:#x}")

    @property
    def lane_enable(self):
        return [(self.ctrl >> (8 + lane)) & 1 == 1 for lane in range(LANES)]

    def bank_word(self, address):
        return list(self.banks.get(address, [None] * LANES))

    # READOUT
    def readout(self, accumulator, mode, shift):
        round_en = self.ctrl & 1
        sat_en = (self.ctrl >> 1) & 1
        values = []
        for lane, enabled in enumerate(self.lane_enable):
            if not enabled:
                values.append((0, 0))
                continue
            value = self.accumulators[lane][accumulator]
            if value is None:
                raise ModelError(f"readout of undefined accumulator {accumulator} in lane {lane}")
            values.append(value)
        group = {MODE_LANES: 1, MODE_PAIRS: 2, MODE_QUADS: 4, MODE_FULL: 8}[mode]
        elements = [(0, 0)] * LANES
        for g in range(LANES // group):
            members = values[g * group:(g + 1) * group]
            real = sum(value[0] for value in members)
            imag = sum(value[1] for value in members)
            elements[g] = (round_part(real, shift, round_en, sat_en),
                           round_part(imag, shift, round_en, sat_en))
        return elements

    # SLOT LEVEL RUN
    def run(self, bundles, samples):
        operand_writes = defaultdict(list)
        row_writes = defaultdict(list)
        generator_writes = defaultdict(list)
        result_entries = defaultdict(list)
        sample_queue = list(samples)
        stalls = []
        collisions = []
        readout_slots = []

        for slot, (_, bundle) in enumerate(bundles):
            f = decode(bundle)
            self.bundle_count += 1

            for action in generator_writes.pop(slot, []):
                action()
            for target, lane_values in operand_writes.pop(slot, []):
                registers = self.operand_a if target == "a" else self.operand_b
                for lane, value in lane_values.items():
                    registers[lane] = value

            # reads at issue
            b_row = list(self.rows[f["mac_brow"]])
            store_data = {2: list(self.rows[f["st2_row"]]), 3: list(self.rows[f["st3_row"]])}
            rs_value = self.scalars[f["sc_rs"]]
            rt_value = self.scalars[f["sc_rt"]]

            if f["rd_push"] or f["rd_wr"]:
                word = self.readout(f["rd_acc"], f["rd_mode"], f["rd_shift"])
                readout_slots.append(slot)
                if f["rd_push"]:
                    result_entries[slot + RESULT_DELAY].append(pack(word))
                if f["rd_wr"]:
                    row_writes[slot + RESULT_DELAY].append((1, "readout", f["rd_row"], word))

            if f["mac_op"]:
                self.multiply_accumulate(f, b_row)

            stalls.append(self.access_banks(slot, f, store_data, operand_writes, row_writes))

            if f["smp_pop"]:
                if not sample_queue:
                    raise ModelError(f"slot {slot} pops an empty sample stream")
                row_writes[slot + 1].append((0, "pop", f["smp_row"], unpack(sample_queue.pop(0))))

            self.scalar_op(slot, f, rs_value, rt_value, generator_writes)

            collisions.extend(self.write_rows(slot, row_writes.pop(slot, [])))

        if sample_queue:
            raise ModelError(f"{len(sample_queue)} samples left unread")
        pending = [slot for slot in list(result_entries) + list(row_writes) if slot >= len(bundles)]
        if pending:
            raise ModelError(f"results still in flight after the last bundle (slot {min(pending)})")

        return self.count_cycles(bundles, stalls, result_entries, collisions, readout_slots)

    def multiply_accumulate(self, f, b_row):
        for lane, enabled in enumerate(self.lane_enable):
            if not enabled:
                continue
            a = self.operand_a[lane]
            bsel = f["mac_bsel"]
            if bsel == BROADCAST:
                b = b_row[f["mac_belem"]]
            elif bsel == ELEMENTWISE:
                b = b_row[lane]
            elif bsel == OPERAND_B:
                b = self.operand_b[lane]
            else:
                b = self.operand_a[lane]
            old = self.accumulators[lane][f["mac_acc"]]
            if a is None or b is None:
                new = None
            else:
                product = complex_product(a, b, f["mac_conj"])
                if f["mac_op"] == MUL:
                    new = product
                elif old is None:
                    new = None
                elif f["mac_op"] == MAC:
                    new = (wrap40(old[0] + product[0]), wrap40(old[1] + product[1]))
                else:
                    new = (wrap40(old[0] - product[0]), wrap40(old[1] - product[1]))
            self.accumulators[lane][f["mac_acc"]] = new

    def access_banks(self, slot, f, store_data, operand_writes, row_writes):
        addresses = {}
        for g in range(4):
            op = f[f"ag{g}"]
            if op:
                addresses[g] = self.generators[g].access(op)

        # loads see the banks before this bundle's stores
        enabled = self.lane_enable
        for path in (0, 1):
            if path not in addresses:
                continue
            word = self.bank_word(addresses[path])
            destination = f[f"ld{path}_dst"]
            if destination == TO_ROW:
                row_writes[slot + 4].append((path, "load", f[f"ld{path}_row"], word))
                continue
            lane_values = {lane: word[lane] for lane in range(LANES) if enabled[lane]}
            if destination in (TO_A, TO_AB):
                operand_writes[slot + 4].append(("a", lane_values))
            if destination in (TO_B, TO_AB):
                operand_writes[slot + 4].append(("b", lane_values))
        for g in (2, 3):
            if g in addresses:
                self.banks[addresses[g]] = store_data[g]

        banks = defaultdict(int)
        for address in addresses.values():
            banks[address >> 8] += 1
        stall = sum(count - 1 for count in banks.values())
        self.conflict_count += stall
        return stall

    def scalar_op(self, slot, f, rs_value, rt_value, generator_writes):
        op = f["sc_op"]
        immediate = signed(f["sc_imm"], 16)
        destination = f["sc_rd"]
        if op == SC_LI:
            self.scalars[destination] = immediate & 0xFFFFFFFF
        elif op == SC_ADDI:
            self.scalars[destination] = (rs_value + immediate) & 0xFFFFFFFF
        elif op == SC_ADD:
            self.scalars[destination] = (rs_value + rt_value) & 0xFFFFFFFF
        elif op == SC_SUB:
            self.scalars[destination] = (rs_value - rt_value) & 0xFFFFFFFF
        elif op in (SC_SETBASE, SC_SETSTRIDE, SC_SETCOUNT):
            generator = self.generators[destination & 3]
            method = {SC_SETBASE: generator.set_base,
                      SC_SETSTRIDE: generator.set_stride,
                      SC_SETCOUNT: generator.set_count}[op]
            generator_writes[slot + 2].append(lambda method=method, value=rs_value: method(value))

    def write_rows(self, slot, writes):
        collisions = []
        ports = {0: [], 1: []}
        for port, kind, row, word in writes:
            ports[port].append((kind, row, word))
        winners = {}
        for port, winner_kind in ((0, "pop"), (1, "readout")):
            candidates = ports[port]
            if len(candidates) > 1:
                collisions.append((slot, f"write port {port}: {winner_kind} wins over load"))
                candidates = [c for c in candidates if c[0] == winner_kind]
            if candidates:
                winners[port] = candidates[0]
        if 0 in winners and 1 in winners and winners[0][1] == winners[1][1]:
            collisions.append((slot, f"row {winners[0][1]}: write port 1 wins"))
        for port in (0, 1):
            if port in winners:
                _, row, word = winners[port]
                self.rows[row] = list(word)
        return collisions

    # CYCLES AT THE PORTS
    def count_cycles(self, bundles, stalls, result_entries, collisions, readout_slots):
        issue_cycles = []
        accept = 0
        gap_stalls = 0
        for slot, (gap, _) in enumerate(bundles):
            if slot == 0:
                accept = 0
                issue = ISSUE_DELAY
            else:
                pipeline_ready = issue_cycles[-1] + 1 + stalls[slot - 1]
                offer = accept + 1 + gap
                accept = max(offer, pipeline_ready - ISSUE_DELAY)
                issue = max(accept + ISSUE_DELAY, pipeline_ready)
                gap_stalls += issue - pipeline_ready
            issue_cycles.append(issue)

        results = []
        result_cycles = []
        last = -1
        for slot in sorted(result_entries):
            for word in result_entries[slot]:
                last = max(issue_cycles[slot] + 1, last + 1)
                results.append(word)
                result_cycles.append(last)
        return Run(results=results,
                   cycles=last if results else -1,
                   slots=len(bundles),
                   conflict_stalls=sum(stalls),
                   gap_stalls=gap_stalls,
                   issue_cycles=issue_cycles,
                   result_cycles=result_cycles,
                   collisions=collisions,
                   conflict_slots=[slot for slot, stall in enumerate(stalls) if stall],
                   readout_slots=readout_slots)


def simulate(config, bundles, samples):
    tile = Tile()
    for address, data in config:
        tile.ahb_write(address, data)
    return tile.run(bundles, samples), tile
