#!/usr/bin/env python3
import argparse
import re
import sys

import os

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "g115s"))
from def_reader import ParseError, inputs_of, kit_lefs, outputs_of, read_def, read_lef

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
BUFFER_LIKE = re.compile(r"^(BUF|INV|CKINV|HB)")
SPARE_NAME = re.compile(r"^spare_c(\d{3})_(\d{2})_(\w+)$")
TIE_NAME = re.compile(r"^spare_c(\d{3})_tie$")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True, help="placed or routed layout")
parser.add_argument("--kit", required=True, help="kit folder with lef/")
parser.add_argument("--settings", required=True, help="the base's flow settings")
parser.add_argument("--clock", default="clk", help="core clock port")
parser.add_argument("--clock-gate", default="u_clock_control.u_control_gate.u_cell",
                    help="the gate whose output clocks the spare flops")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--step", type=float, default=0.486, help="um between row samples, at most 0.5")
args = parser.parse_args()


def stop(message):
    print(f"spares: FAIL: {message}")
    sys.exit(1)


# SETTINGS
def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"settings: {error}")
    values = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        values[match.group(1)] = match.group(2).strip("{}").split()
    return values


settings = read_settings(args.settings)
try:
    spare_masters = settings["spare_masters"]
    spare_tie = settings["spare_tie"][0]
    reach_limit = float(settings["spare_reach"][0])
    share_min = float(settings["spare_share_min"][0])
    macro_halo = float(settings["macro_halo"][0])
    core_chains = [chain for chain in range(int(settings["scan_chains"][0]))
                   if chain != int(settings["fabric_chain"][0])]
except (KeyError, IndexError, ValueError) as error:
    stop(f"settings: {error!r} missing or unreadable")
if not spare_masters or args.step > 0.5:
    stop("settings: no spare masters, or a row step over 0.5 um")

try:
    sites, masters = read_lef(kit_lefs(args.kit))
    layout = read_def(args.def_path)
except (ParseError, OSError, ValueError, IndexError) as error:
    stop(f"{args.def_path}: {error}")
units = layout.units
for name, (master, status, x, y, orient) in layout.components.items():
    if master not in masters or masters[master]["size"] is None:
        stop(f"component {name}: master {master} not in the kit's LEF")
    if status == "UNPLACED":
        stop(f"component {name} is not placed")

failures = {}


def fail(item, message):
    failures.setdefault(item, []).append(message)


def box_of(name):
    master, status, x, y, orient = layout.components[name]
    width, height = masters[master]["size"]
    width, height = round(width * units), round(height * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# CLUSTERS
clusters = {}
ties = {}
for name in layout.components:
    if not name.startswith("spare_"):
        continue
    match = SPARE_NAME.match(name)
    tie = TIE_NAME.match(name)
    if match:
        clusters.setdefault(match.group(1), {})[int(match.group(2))] = name
    elif tie:
        ties[tie.group(1)] = name
    else:
        fail("clusters", f"{name}: not a cluster member's name")
for number in set(ties) - set(clusters):
    fail("clusters", f"cluster {number} has a tie and no spare cells")
if not clusters:
    stop(f"{args.def_path}: no spare clusters")

# REACH
# Rows come from the DEF and lose the parts under a macro grown by its halo, where no cell
# can stand. Both long edges of every row are sampled, since the x plus y distance to a box
# is largest at one of them.
macro_boxes = []
halo = round(macro_halo * units)
for name, (master, *_rest) in layout.components.items():
    if masters[master]["class"].startswith("BLOCK"):
        x0, y0, x1, y1 = box_of(name)
        macro_boxes.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))

cell_boxes = []
for number, members in clusters.items():
    for index, name in members.items():
        cell_boxes.append(box_of(name))
cell_boxes = np.array(cell_boxes, dtype=np.int64)

step = round(args.step * units)
row_length = 0
excluded = 0
points = []
for x0, y0, x1, site, orient, row_name in layout.rows:
    if site not in sites:
        stop(f"row {row_name}: site {site} not in the kit's LEF")
    y1 = y0 + round(sites[site][1] * units)
    intervals = [(x0, x1)]
    for bx0, by0, bx1, by1 in macro_boxes:
        if by0 >= y1 or by1 <= y0:
            continue
        kept = []
        for ix0, ix1 in intervals:
            if bx1 <= ix0 or bx0 >= ix1:
                kept.append((ix0, ix1))
                continue
            excluded += min(ix1, bx1) - max(ix0, bx0)
            if ix0 < bx0:
                kept.append((ix0, bx0))
            if bx1 < ix1:
                kept.append((bx1, ix1))
        intervals = kept
    for ix0, ix1 in intervals:
        row_length += ix1 - ix0
        xs = np.append(np.arange(ix0, ix1, step), ix1)
        for y in (y0, y1):
            points.append(np.stack([xs, np.full_like(xs, y)], axis=1))
if not points:
    stop(f"{args.def_path}: no standard-cell row outside the macros")
points = np.concatenate(points)

limit = reach_limit * units
worst = -1
worst_point = None
beyond = 0
for start in range(0, len(points), 4096):
    chunk = points[start:start + 4096]
    px = chunk[:, 0:1]
    py = chunk[:, 1:2]
    dx = np.maximum(np.maximum(cell_boxes[:, 0] - px, px - cell_boxes[:, 2]), 0)
    dy = np.maximum(np.maximum(cell_boxes[:, 1] - py, py - cell_boxes[:, 3]), 0)
    nearest = (dx + dy).min(axis=1)
    beyond += int((nearest > limit).sum())
    index = int(nearest.argmax())
    if nearest[index] > worst:
        worst = int(nearest[index])
        worst_point = chunk[index]
reach_text = (f"worst {worst / units:.2f} um at ({worst_point[0] / units:.2f}, {worst_point[1] / units:.2f}), "
              f"limit {reach_limit:g} um, {len(layout.rows)} rows, {row_length / units:.0f} um of row, "
              f"{len(points)} points every {step / units:.3f} um, {excluded / units:.1f} um under macros and halo left out")
if worst > limit:
    fail("reach", f"{beyond} row points beyond {reach_limit:g} um")

# COUNT
# The netlist's instances are the components that are not physical-only cells.
spare_count = sum(len(members) for members in clusters.values())
netlist_count = sum(1 for master, *_rest in layout.components.values() if not master.startswith(PHYSICAL_ONLY))
all_count = len(layout.components)
count_text = (f"{spare_count} spare cells in {len(clusters)} clusters, {100.0 * spare_count / netlist_count:.2f}% "
              f"of {netlist_count} netlist instances, {100.0 * spare_count / all_count:.2f}% of {all_count} components")
if spare_count < share_min * netlist_count:
    fail("count", f"below {100 * share_min:g}% of the netlist")


# CONNECTIONS
def driver_of(net):
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN":
            return instance, pin
        master = masters[layout.components[instance][0]]
        if pin in outputs_of(master):
            return instance, pin
    return None


def source_port(net, allow_gates):
    # The port that a net comes from through buffers and inverters, with the cells passed.
    passed = []
    for depth in range(64):
        driver = driver_of(net)
        if driver is None:
            return None, passed
        instance, pin = driver
        if instance == "PIN":
            return pin, passed
        master = layout.components[instance][0]
        passed.append(master)
        if BUFFER_LIKE.match(master):
            net = layout.net_of.get((instance, "A"))
        elif allow_gates and master.startswith("ICG"):
            net = layout.net_of.get((instance, "CLK"))
        else:
            return None, passed
        if net is None:
            return None, passed
    return None, passed


def gate_output(net):
    # The clock gate that a net comes from through buffers and inverters, if its input is an
    # ungated clock net and its enable is driven by logic, not a tie.
    for depth in range(64):
        driver = driver_of(net) if net else None
        if driver is None or driver[0] == "PIN":
            return None
        instance, pin = driver
        master = layout.components[instance][0]
        if BUFFER_LIKE.match(master):
            net = layout.net_of.get((instance, "A"))
            continue
        if not master.startswith("ICG"):
            return None
        port, passed = source_port(layout.net_of.get((instance, "CLK")), False)
        enable = driver_of(layout.net_of.get((instance, "ENA")))
        if port != args.clock or enable is None or enable[0] == "PIN":
            return None
        if layout.components[enable[0]][0].startswith("TIE"):
            return None
        return instance
    return None


def chain_of(port):
    # The flops of a chain in order, from its scan-in port through buffers to its scan-out port.
    chain = []
    net = layout.pins.get(port)
    end = port.replace("scan_in", "scan_out")
    for length in range(100000):
        if net is None:
            return chain, False
        found = []
        frontier = [net]
        reached_end = False
        for depth in range(16):
            following = []
            for current in frontier:
                for instance, pin in layout.nets.get(current, []):
                    if instance == "PIN":
                        reached_end |= pin == end
                        continue
                    master = layout.components[instance][0]
                    if master.startswith("SDFH") and pin == "SI":
                        found.append(instance)
                    elif BUFFER_LIKE.match(master) and pin == "A":
                        out = layout.net_of.get((instance, "Y"))
                        if out is not None:
                            following.append(out)
            frontier = following
            if not frontier:
                break
        if len(found) > 1:
            return chain, False
        if not found:
            return chain, reached_end
        chain.append(found[0])
        net = layout.net_of.get((found[0], "QN"))
    return chain, False


chain_number = {}
broken_chains = []
for chain in core_chains:
    flops, complete = chain_of(f"scan_in[{chain}]")
    if not complete:
        broken_chains.append(chain)
    for flop in flops:
        chain_number[flop] = chain

connected = {}
for net, connections in layout.nets.items():
    for connection in connections:
        connected.setdefault(connection, 0)
        connected[connection] += len(connections) - 1

reference = None
flop_count = 0
gate_count = 0
for number in sorted(clusters):
    members = clusters[number]
    cluster_masters = [layout.components[members[index]][0] if index in members else None
                       for index in range(len(spare_masters))]
    if sorted(members) != list(range(len(spare_masters))):
        fail("clusters", f"cluster {number}: cells {sorted(members)}")
    if cluster_masters != spare_masters:
        fail("clusters", f"cluster {number}: masters differ from the settings' mix")
    for index, name in members.items():
        short = layout.components[name][0].replace("_ASAP7_75t_L", "").lower()
        if SPARE_NAME.match(name).group(3) != short:
            fail("clusters", f"{name}: name does not match its master")
    if number not in ties or layout.components[ties[number]][0] != spare_tie:
        fail("clusters", f"cluster {number}: no {spare_tie}")
        continue
    tie_net = layout.net_of.get((ties[number], "L"))
    if tie_net != f"spare_c{number}_tie_lo":
        fail("ties", f"cluster {number}: tie drives {tie_net}")
        continue
    expected = {(ties[number], "L")}
    for name in members.values():
        master = layout.components[name][0]
        if layout.components[name][1] != "FIXED":
            fail("clusters", f"{name}: {layout.components[name][1]}, not fixed")
        if master.startswith("SDFH"):
            flop_count += 1
            expected.add((name, "D"))
            if layout.net_of.get((name, "D")) != tie_net:
                fail("flops", f"{name}: D on {layout.net_of.get((name, 'D'))}")
            clock_net = layout.net_of.get((name, "CLK"))
            if gate_output(clock_net) != args.clock_gate:
                fail("flops", f"{name}: CLK net {clock_net} not behind {args.clock_gate} through buffers")
            enable_net = layout.net_of.get((name, "SE"))
            port, passed = source_port(enable_net, False) if enable_net else (None, [])
            if port != args.scan_enable:
                fail("flops", f"{name}: SE net {enable_net} not from {args.scan_enable}")
            if name not in chain_number:
                fail("flops", f"{name}: SI and QN in no complete chain of {core_chains[0]} to {core_chains[-1]}")
        else:
            gate_count += 1
            for pin in inputs_of(masters[master]):
                expected.add((name, pin))
                if layout.net_of.get((name, pin)) != tie_net:
                    fail("ties", f"{name} {pin}: on {layout.net_of.get((name, pin))}, not {tie_net}")
            for pin in outputs_of(masters[master]):
                if connected.get((name, pin), 0):
                    fail("ties", f"{name} {pin}: output drives {layout.net_of[(name, pin)]}")
    extra = set(layout.nets.get(tie_net, [])) - expected
    if extra:
        fail("ties", f"{tie_net}: also on {sorted(extra)[:3]}")
for chain in broken_chains:
    fail("flops", f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")

# THRESHOLD VOLTAGE
cells = [name for members in clusters.values() for name in members.values()] + list(ties.values())
other_vt = [name for name in cells if not layout.components[name][0].endswith("_ASAP7_75t_L")]
for name in other_vt:
    fail("vt", f"{name}: {layout.components[name][0]}")

# SUMMARY
chained = sum(1 for number in clusters for name in clusters[number].values() if name in chain_number)
lines = {
    "reach": reach_text,
    "count": count_text + f", at least {100 * share_min:g}% of the netlist asked",
    "clusters": f"{len(clusters)} clusters of {len(spare_masters)} cells and a tie, all as the settings' mix, fixed",
    "ties": f"{gate_count} gates with every input on their cluster's tie net and outputs open",
    "flops": (f"{flop_count} flops with D tied, CLK behind {args.clock_gate}, SE from {args.scan_enable}, "
              f"{chained} in core chains {core_chains[0]} to {core_chains[-1]}"),
    "vt": f"{len(cells)} cluster cells, all LVT",
}
for item, text in lines.items():
    if item in failures:
        if item in ("reach", "count"):
            print(f"spares: {item}: FAIL: {text}")
        else:
            print(f"spares: {item}: FAIL: {len(failures[item])} faults")
        for message in failures[item][:5]:
            print(f"    {message}")
    else:
        print(f"spares: {item}: {text}")
if failures:
    print(f"spares: FAIL on {args.def_path}")
    sys.exit(1)
print(f"spares: PASS on {args.def_path}")
