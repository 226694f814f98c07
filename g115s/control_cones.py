#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from def_reader import ParseError, kit_lefs, outputs_of, read_lef

CONTROL = [
    r"u_config\.", r"u_ahb_slave\.", r"u_clock_control\.", r"u_issue\.",
    r"u_sample_buffer\.(count|write_pointer|read_pointer|smp_ready)",
    r"u_bundle_buffer\.(count|write_pointer|read_pointer|d_valid|bnd_ready)",
    r"u_result_buffer\.(count|write_pointer|read_pointer|reserved|res_valid)",
    r"reset_",
]
FLOP = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\($")
PIN = re.compile(r"\.(\w+)\((.*)\)")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="synthesized netlist with RTL register names")
parser.add_argument("--kit", required=True)
parser.add_argument("--edits", help="an ECO's edit script, whose added cells are counted too")
args = parser.parse_args()

try:
    sites, masters = read_lef(kit_lefs(args.kit))
except ParseError as error:
    sys.exit(f"cones: {error}")


# NETLIST
def split_nets(text):
    text = text.strip().strip("{}")
    return [net.strip() for net in text.split(",") if net.strip()]


cells = {}
instance = None
for line in open(args.netlist):
    match = INSTANCE.match(line)
    if match:
        instance = match.group(2).lstrip("\\")
        cells[instance] = (match.group(1), {})
        continue
    if instance is None:
        continue
    pin = PIN.search(line)
    if pin:
        cells[instance][1][pin.group(1)] = split_nets(pin.group(2))
    if line.strip() == ");":
        instance = None

if len(cells) != sum(1 for line in open(args.netlist) if "_ASAP7_75t_" in line or line.lstrip().startswith("fakeram")):
    sys.exit(f"cones: {len(cells)} instances read, not every instance of {args.netlist}")

driver = {}
for name, (master, pins) in cells.items():
    if master not in masters:
        sys.exit(f"cones: {name}: master {master} not in the kit's LEF")
    for pin in outputs_of(masters[master]):
        for net in pins.get(pin, []):
            driver[net] = name


# CONES
def function(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"(x\d+(p\d+)?|xp\d+)(f|DC)?$", "", base)


def cone(starts):
    seen = set()
    stack = list(starts)
    while stack:
        net = stack.pop()
        name = driver.get(net)
        if name is None or name in seen:
            continue
        master, pins = cells[name]
        if FLOP.match(master) or masters[master]["class"].startswith("BLOCK"):
            continue
        seen.add(name)
        for pin, nets in pins.items():
            if pin not in outputs_of(masters[master]):
                stack.extend(nets)
    return seen


FAMILIES = [
    ("INV", r"INV"), ("BUF", r"BUF|HB"), ("NAND2", r"NAND2"), ("NOR2", r"NOR2"), ("AND2", r"AND2"),
    ("OR2", r"OR2"), ("AND3 to AND5", r"AND[345]"), ("OR3 to OR5", r"OR[345]"), ("NAND3, NOR3", r"N(AND|OR)3"),
    ("AO", r"AO\d+"), ("OA", r"OA\d+"), ("AOI", r"AOI\d+"), ("OAI", r"OAI\d+"), ("XOR, XNOR", r"XN?OR\d"),
    ("FA, HA, MAJ", r"FA|HA|MAJ"), ("flops", r"(SDF|DFF)\w*"),
]


def families(histogram):
    totals = Counter()
    for name, count in histogram.items():
        family = next((label for label, pattern in FAMILIES if re.fullmatch(pattern, name)), "other " + name)
        totals[family] += count
    return ", ".join(f"{label} {totals[label]}" for label in
                     [label for label, _ in FAMILIES] + sorted(k for k in totals if k.startswith("other")) if totals[label])


registers = [name for name, (master, pins) in cells.items()
             if re.match(r"^(DFF|SDF)", master) and any(re.match(pattern, name) for pattern in CONTROL)]
starts = [net for name in registers for net in cells[name][1].get("D", [])]
gates = cone(starts)
histogram = Counter(function(cells[name][0]) for name in gates)
print(f"cones: {len(registers)} control registers, {len(gates)} gates in their fan-in cones")
groups = Counter(re.sub(r"\[\d+\].*|\$.*", "", name).rsplit(".", 1)[0] for name in registers)
print("cones: registers by unit " + ", ".join(f"{unit} {count}" for unit, count in sorted(groups.items())))
for name, count in histogram.most_common():
    print(f"control {name} {count}")
print(f"control families: {families(histogram)}")

# Read data registers capture a wide select tree, so the next-state logic is also counted alone.
read_data = re.compile(r"^(u_config\.cfg_rdata|u_ahb_slave\.hrdata)")
state_registers = [name for name in registers if not read_data.match(name)]
next_state = cone([net for name in state_registers for net in cells[name][1].get("D", [])])
print(f"cones: {len(state_registers)} registers and {len(next_state)} gates without the read data registers")
next_histogram = Counter(function(cells[name][0]) for name in next_state)
for name, count in next_histogram.most_common():
    print(f"next-state {name} {count}")
print(f"next-state families: {families(next_histogram)}")

if args.edits:
    added = Counter()
    for line in open(args.edits):
        words = line.split()
        if words[:1] in (["eco_cell"], ["eco_flop"]):
            added[function(words[2])] += 1
    print(f"cones: {sum(added.values())} cells added by {args.edits}")
    for name, count in added.most_common():
        print(f"eco {name} {count}")
    print(f"eco families: {families(added)}")
