import argparse
import collections
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--shift-corners", nargs="*", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--left-out", nargs="+", required=True)
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"handoff: FAIL {text}")


def path(name):
    return os.path.join(args.dir, name)


# VIEWS
views = [f"{args.top}.gds", f"{args.top}.lef", f"{args.top}.v", args.spef, "clock_insertion.txt"]
for corner in args.corners:
    views += [f"{args.top}_{corner}.lib"] + [f"{mode}_{corner}.sdc" for mode in args.modes]
views += [f"{args.top}_shift_{corner}.lib" for corner in args.shift_corners]
for name in views:
    if not os.path.isfile(path(name)):
        fail(f"{name} missing")
    elif os.path.getsize(path(name)) == 0:
        fail(f"{name} empty")
    else:
        print(f"handoff: {name} {os.path.getsize(path(name))} bytes")
others = sorted(name for name in os.listdir(args.dir) if name.endswith(".spef") and name != args.spef)
if others:
    fail(f"parasitics other than {args.spef}: {' '.join(others)}")


def read(name):
    try:
        with open(path(name)) as file:
            return file.read()
    except OSError:
        return ""


# PORTS OF THE NETLIST
ports = {}
netlist = read(f"{args.top}.v")
module = re.search(rf"^module\s+{re.escape(args.top)}\b.*?;(.*?)^endmodule", netlist, re.S | re.M)
if module:
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
if not ports:
    fail(f"no ports of {args.top} in {args.top}.v")

# PINS OF THE ABSTRACT
# Each pin's layers and the die edge that its first shape touches.
lef = read(f"{args.top}.lef")
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M)
width, height = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef, re.S | re.M):
    layers = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)", body, re.M)))
    use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
    rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
    edge = "inside"
    if rect:
        lx, ly, ux, uy = map(float, rect.groups())
        if lx <= 0.0:
            edge = "west"
        elif ux >= width:
            edge = "east"
        elif uy >= height:
            edge = "north"
        elif ly <= 0.0:
            edge = "south"
    pins[name] = (layers, use.group(1) if use else "SIGNAL", edge)

missing = sorted(set(ports) - set(pins))
if missing:
    fail(f"{len(missing)} ports without a pin in {args.top}.lef: {' '.join(missing[:10])}")
unlayered = sorted(name for name in set(ports) & set(pins) if not pins[name][0])
if unlayered:
    fail(f"{len(unlayered)} pins without a layer in {args.top}.lef: {' '.join(unlayered[:10])}")

# PIN LAYERS
by_edge = collections.defaultdict(collections.Counter)
for name, (layers, use, edge) in pins.items():
    group = edge if use in ("SIGNAL", "CLOCK") else f"{use.lower()} pins"
    for layer in layers:
        by_edge[group][layer] += 1
for group in sorted(by_edge):
    counts = ", ".join(f"{layer} {count}" for layer, count in sorted(by_edge[group].items()))
    print(f"pins: {group}: {counts}")
for name in ("clk", "hclk", "rst_n", "scan_en"):
    if name in pins:
        print(f"pins: {name} on {' '.join(pins[name][0])}, {pins[name][2]} edge, use {pins[name][1]}")

# TIMING MODELS
# The functional and shift models of a corner hold the same cell, so each library has a
# name of its own, which is also the file's.
models = [f"{args.top}_{corner}" for corner in args.corners]
models += [f"{args.top}_shift_{corner}" for corner in args.shift_corners]
for model in models:
    library = read(f"{model}.lib")
    if not re.search(rf"^library\s*\(\s*\"?{re.escape(model)}\"?\s*\)", library, re.M):
        fail(f"{model}.lib is not the library {model}")
    if not re.search(rf"\bcell\s*\(\s*\"?{re.escape(args.top)}\"?\s*\)", library):
        fail(f"no cell {args.top} in {model}.lib")
        continue
    modelled = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", library, re.M))
    modelled = {name.replace("\\", "") for name in modelled}
    absent = sorted(set(ports) - modelled)
    if absent:
        fail(f"{len(absent)} ports without a pin in {model}.lib: {' '.join(absent[:10])}")

# NETLIST AGAINST THE LAYOUT
# The delivered netlist holds every instance of the routed netlist except the fill, decap
# and tap cells, each of the same cell.
def instances(text):
    return {name: cell for cell, name in re.findall(r"^ (\w+) (\S+)\s+\(", text, re.M)}


try:
    with open(args.routed) as file:
        routed = instances(file.read())
except OSError:
    routed = {}
delivered = instances(netlist)
if not routed or not delivered:
    fail(f"no instances in {args.routed} or {args.top}.v")
else:
    changed = sorted(name for name in delivered if routed.get(name) != delivered[name])
    if changed:
        fail(f"{len(changed)} instances of {args.top}.v differ from {args.routed}: {' '.join(changed[:10])}")
    left = collections.Counter(routed[name] for name in set(routed) - set(delivered))
    kept = sorted(cell for cell in left if not any(fnmatch.fnmatch(cell, pattern) for pattern in args.left_out))
    if kept:
        fail(f"logic cells missing from {args.top}.v: {' '.join(kept[:10])}")
    print(f"handoff: {args.top}.v has {len(delivered)} of the {len(routed)} instances of the layout; "
          f"{sum(left.values())} fill, decap and tap cells are left out")

# PARASITICS
spef = ""
try:
    with open(path(args.spef)) as file:
        spef = "".join(file.readline() for _ in range(4))
except OSError:
    pass
if not all(corner in spef for corner in args.corners) or "*SPEF" not in spef:
    fail(f"{args.spef} does not open by naming the corners {' '.join(args.corners)} that it serves")

# CONSTRAINTS
# Plain SDC: generated, with every budget a number and nothing of the sign-off procedures left.
for corner in args.corners:
    for mode in args.modes:
        name = f"{mode}_{corner}.sdc"
        text = read(name)
        if not text.startswith("# Generated by "):
            fail(f"{name} does not say that it is generated")
        for word in ("source", "at_mean_arrival", "mean_clock_arrival", "-reference_pin", "$"):
            if word in re.sub(r"#.*", "", text):
                fail(f"{name} still holds '{word}'")

# READ CHECKS
# Each delivered constraint file with the netlist and SPEF, and each model with the
# constraints of its mode, in fresh sessions of the open timer. Whatever the session prints
# after the kit is read and before the check is done must hold no warning or error.
logs = [(f"work/read_{mode}_{corner}.log", mode) for corner in args.corners for mode in args.modes]
logs += [(f"work/model_read_func_{corner}.log", "func") for corner in args.corners]
logs += [(f"work/model_read_shift_{corner}.log", "shift") for corner in args.shift_corners]
for name, mode in logs:
    before = len(failures)
    lines = read(name).splitlines()
    if "handoff-read: kit read" not in lines or "handoff-read: done" not in lines:
        fail(f"{name} is missing or the session did not finish")
        continue
    checked = lines[lines.index("handoff-read: kit read") + 1:]
    if "handoff-read: read check done" not in checked:
        fail(f"{name} has no end of the read check")
        continue
    checked = checked[:checked.index("handoff-read: read check done")]
    findings = [line for line in checked if re.search(r"warning|error|FAIL", line, re.I)]
    for line in findings[:10]:
        fail(f"{name}: {line}")
    free = [line for line in lines if re.match(r"handoff-read: \d+ ports without a clock", line)]
    if len(free) != 1 or not free[0].startswith("handoff-read: 0 "):
        fail(f"{name}: {free[0] if free else 'no count of the ports without a clock'}")
    counts = re.findall(r"^handoff-read: paths from (\S+) (inputs|startpoints) to (\S+) (endpoints|outputs): (\d+)$",
                        "\n".join(lines), re.M)
    if not any(launch == capture and int(count) for launch, _, capture, _, count in counts):
        fail(f"{name} counts no path within a clock, so its path counts prove nothing")
    for launch, start, capture, end, count in counts:
        if launch != capture and (start, end) != ("startpoints", "endpoints") and int(count):
            fail(f"{name}: {count} paths from {launch} {start} to {capture} {end}")
    for line in lines[lines.index("handoff-read: read check done") + 1:]:
        if line.startswith("handoff-read: FAIL"):
            fail(f"{name}: {line}")

    # Scan enable between the clocks: in shift mode its launch against each clock reaches
    # exactly the scan enable pins of the other, and in functional mode, where it is held,
    # nothing of the other clock.
    crossings = re.findall(r"^handoff-read: scan_en paths from (\S+) to (\S+) endpoints: (\d+) pins, "
                           r"(\d+) not at a scan enable, (\d+) own pins, (\d+) unmatched$", "\n".join(lines), re.M)
    clocks = {launch for launch, _, _, _, _ in counts}
    pairs = {(launch, capture) for launch, capture, *_ in crossings}
    expected = {(launch, capture) for launch in clocks for capture in clocks if launch != capture}
    if len(crossings) != len(pairs) or pairs != expected:
        fail(f"{name}: scan_en crossings counted for {sorted(pairs)}, not once for each of {sorted(expected)}")
    for launch, capture, reached, stray, own, unmatched in crossings:
        reached, stray, own, unmatched = int(reached), int(stray), int(own), int(unmatched)
        if mode == "shift" and (not reached or stray or unmatched):
            fail(f"{name}: scan_en from {launch} reaches {reached} {capture} endpoints, {stray} of them not at a "
                 f"scan enable, against {own} that {capture} reaches, {unmatched} unmatched")
        if mode != "shift" and reached:
            fail(f"{name}: scan_en from {launch} reaches {reached} {capture} endpoints in {mode} mode")
    if len(failures) == before:
        print(f"handoff: {name} read without a warning")
        for launch, capture, reached, _, _, _ in crossings:
            if int(reached):
                print(f"handoff: {name}: scan_en from {launch} reaches {reached} {capture} endpoints, each a scan enable")

if failures:
    print(f"handoff: {len(failures)} failures")
    sys.exit(1)
print(f"handoff: PASS, {len(views)} views, {len(ports)} ports, every one a pin of the abstract, "
      f"{len(logs)} timer sessions read without a warning")
