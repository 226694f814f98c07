import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--corners", nargs="+", required=True)
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"handoff: FAIL {text}")


def path(name):
    return os.path.join(args.dir, name)


# VIEWS
views = [f"{args.top}.gds", f"{args.top}.lef", f"{args.top}.v", "func.sdc", "shift.sdc"]
for corner in args.corners:
    views += [f"{args.top}_{corner}.lib", f"{args.top}_{corner}.spef"]
for name in views:
    if not os.path.isfile(path(name)):
        fail(f"{name} missing")
    elif os.path.getsize(path(name)) == 0:
        fail(f"{name} empty")
    else:
        print(f"handoff: {name} {os.path.getsize(path(name))} bytes")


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
for corner in args.corners:
    library = read(f"{args.top}_{corner}.lib")
    if not re.search(rf"\bcell\s*\(\s*\"?{re.escape(args.top)}\"?\s*\)", library):
        fail(f"no cell {args.top} in {args.top}_{corner}.lib")
        continue
    modelled = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", library, re.M))
    modelled = {name.replace("\\", "") for name in modelled}
    absent = sorted(set(ports) - modelled)
    if absent:
        fail(f"{len(absent)} ports without a pin in {args.top}_{corner}.lib: {' '.join(absent[:10])}")

if failures:
    print(f"handoff: {len(failures)} failures")
    sys.exit(1)
print(f"handoff: PASS, {len(views)} views, {len(ports)} ports, every one a pin of the abstract")
