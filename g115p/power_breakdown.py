#!/usr/bin/env python3
"""Standard-cell power of a layout by sign-off group, cell class and unit, from its power runs."""
import argparse
import json
import re
import sys
from collections import defaultdict, deque

CELL_LINE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*)$")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
REPAIR = re.compile(r"^(rebuffer|fanout|split|load_slew|input|output|wire|max_cap|max_length|remap)")
CLASSES = [
    "clock buffers and inverters", "clock gates", "flops", "spare flops", "spare gates and ties",
    "hold buffers", "repair and port buffers", "arithmetic", "other logic", "fill, taps and decaps",
]


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (master, {pin: net})."""
    instances = {}
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("input", "output", "wire", "assign", "endmodule", "inout")):
            continue
        match = CELL_LINE.match(statement)
        if not match:
            continue
        master, name, rest = match.groups()
        pins = {pin: bare(net) for pin, net in PIN.findall(rest)}
        instances[bare(name)] = (master, pins)
    if not instances:
        raise ValueError(f"{path}: no cell instances read")
    return instances


def read_power(run):
    """Per-instance power (W) and the run's figures."""
    table = {}
    with open(f"{run}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{run}: unexpected instances.tsv header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{run}: unparsed line {line!r}")
            table[fields[0]] = (fields[1], *map(float, fields[2:]))
    with open(f"{run}/report.json") as handle:
        report = json.load(handle)
    return table, report.get("figures", {})


def read_activity(run):
    """Pin toggles per second, keyed by instance.PIN."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(f"{run}/activity/activity.tcl") as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
                activity[name] = float(match.group(2))
    if not activity:
        raise ValueError(f"{run}: no activity read")
    return activity


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_lanes" and len(parts) > 1:
        return "lanes (readout)" if parts[1].startswith("u_readout") else "lanes (lane datapath)"
    if parts[0].startswith("u_") and len(parts) > 1:
        return parts[0][2:]
    return "top level"


def is_flop(master):
    return master.startswith(("SDF", "DFF", "ASYNC_DFF", "DLL", "DHL"))


def clock_network(instances, ports):
    """Clock buffers and inverters, gates, and each one's sinks, traced from the clock ports."""
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    tree = {}
    sinks_below = {}
    queue = deque((port, None) for port in ports)
    seen = set()
    while queue:
        net, parent = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master = instances[name][0]
            if master.startswith("ICG") and pin == "CLK":
                tree[name] = (parent, "gate")
                queue.append((instances[name][1].get("GCLK"), name))
            elif master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                tree[name] = (parent, "buffer")
                output = instances[name][1].get("Y")
                queue.append((output, name))
            elif pin in ("CLK", "clk"):
                sinks_below.setdefault(parent, []).append(name)
    return tree, sinks_below


def classify(name, master, tree, arithmetic):
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill, taps and decaps"
    if name.startswith("spare_c"):
        return "spare flops" if is_flop(master) else "spare gates and ties"
    if master.startswith("ICG"):
        return "clock gates"
    if name in tree:
        return "clock buffers and inverters"
    if is_flop(master):
        return "flops"
    if name.startswith("hold"):
        return "hold buffers"
    if REPAIR.match(name):
        return "repair and port buffers"
    if name in arithmetic:
        return "arithmetic"
    return "other logic"


def nearest_endpoint(instances):
    """Each combinational cell's unit, from the nearest register or macro that it feeds."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "YN", "CON", "SN", "QN", "Q", "H", "L") and net:
                drivers[net] = name
    owner = {}
    queue = deque()
    for name, (master, pins) in instances.items():
        if is_flop(master) or master.startswith("fakeram"):
            for pin, net in pins.items():
                if pin not in ("CLK", "clk", "QN", "Q") and net in drivers:
                    queue.append((drivers[net], name))
    while queue:
        cell, endpoint = queue.popleft()
        if cell in owner:
            continue
        master, pins = instances[cell]
        if is_flop(master) or master.startswith(("fakeram", "ICG")):
            continue
        owner[cell] = endpoint
        for pin, net in pins.items():
            if pin not in ("Y", "YN", "CON", "SN") and net in drivers:
                queue.append((drivers[net], endpoint))
    return owner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--load", required=True, help="power run folder of the full-load window")
    parser.add_argument("--idle", required=True, help="power run folder of the idle window")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    args = parser.parse_args()

    try:
        instances = read_netlist(args.netlist)
        windows = {"load": read_power(args.load), "idle": read_power(args.idle)}
        activity = {"load": read_activity(args.load), "idle": read_activity(args.idle)}
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"power-breakdown: FAIL: {error}")
        return 1
    frequency = 1e9 / args.period

    for window, (table, _) in windows.items():
        missing = [name for name in instances if name not in table]
        if missing:
            print(f"power-breakdown: FAIL: {len(missing)} netlist instances without power in {window}, "
                  f"such as {missing[0]}")
            return 1

    tree, sinks_below = clock_network(instances, ["clk", "hclk"])
    owner = nearest_endpoint(instances)
    lanes = ("u_lanes.",)
    arithmetic = {cell for cell, endpoint in owner.items() if endpoint.startswith(lanes)}
    category = {name: classify(name, master, tree, arithmetic) for name, (master, _) in instances.items()}

    def unit(name):
        if category[name] in ("clock buffers and inverters",):
            return "clock tree"
        if category[name] in ("fill, taps and decaps",):
            return "fill, taps and decaps"
        if category[name].startswith("spare"):
            return "spare clusters"
        if "." in name:
            return unit_of(name)
        if name in owner:
            return unit_of(owner[name])
        return "no register load"

    print("Sign-off groups (mW)")
    print(f"  {'group':34s} {'full load':>10s} {'idle':>10s}")
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        values = [windows[window][1].get(key) for window in ("load", "idle")]
        if None in values:
            print(f"power-breakdown: FAIL: figure {key} missing")
            return 1
        print(f"  {key:34s} {values[0]:10.3f} {values[1]:10.3f}")
    for window in ("load", "idle"):
        table, figures = windows[window]
        macro_leak = sum(row[3] for name, row in table.items() if row[0].startswith("fakeram")) * 1e3
        cell_leak = sum(row[3] for name, row in table.items() if not row[0].startswith("fakeram")) * 1e3
        cell = figures["power_mw"] - figures["macro_power_mw"]
        print(f"  {window}: cell power {cell:.3f} mW, of it cell leakage {cell_leak:.3f} mW; "
              f"macro leakage {macro_leak:.3f} mW (in macro_power_mw)")

    def table_by(key_of, title, keys=None):
        sums = {window: defaultdict(lambda: [0.0, 0.0, 0.0, 0]) for window in windows}
        for window, (table, _) in windows.items():
            for name in instances:
                row = table[name]
                if row[0].startswith("fakeram"):
                    continue
                entry = sums[window][key_of(name)]
                entry[0] += row[1] * 1e3
                entry[1] += row[2] * 1e3
                entry[2] += row[3] * 1e3
                entry[3] += 1
        order = keys or sorted(sums["load"], key=lambda key: -sum(sums["load"][key][:3]))
        print(f"\n{title} (mW: internal, switching, leakage, total)")
        print(f"  {'':30s} {'cells':>7s} {'load int':>9s} {'sw':>7s} {'leak':>6s} {'total':>7s}"
              f" {'idle int':>9s} {'sw':>7s} {'leak':>6s} {'total':>7s}")
        totals = {"load": 0.0, "idle": 0.0}
        for key in order:
            load = sums["load"][key]
            idle = sums["idle"][key]
            totals["load"] += sum(load[:3])
            totals["idle"] += sum(idle[:3])
            print(f"  {key:30s} {load[3]:7d} {load[0]:9.3f} {load[1]:7.3f} {load[2]:6.3f} {sum(load[:3]):7.3f}"
                  f" {idle[0]:9.3f} {idle[1]:7.3f} {idle[2]:6.3f} {sum(idle[:3]):7.3f}")
        print(f"  {'total':30s} {'':7s} {'':9s} {'':7s} {'':6s} {totals['load']:7.3f}"
              f" {'':9s} {'':7s} {'':6s} {totals['idle']:7.3f}")

    table_by(lambda name: category[name], "By cell class", CLASSES)
    table_by(unit, "By unit")

    print("\nFlops by unit: flops, clocked per cycle and changing per cycle (mean), per window")
    flop_units = defaultdict(lambda: {"load": [0, 0.0, 0.0], "idle": [0, 0.0, 0.0]})
    for name, (master, pins) in instances.items():
        if category[name] not in ("flops", "spare flops"):
            continue
        key = "spare clusters" if category[name] == "spare flops" else unit_of(name)
        for window in ("load", "idle"):
            pin_activity = activity[window]
            clock = pin_activity.get(f"{name}.CLK")
            output = pin_activity.get(f"{name}.QN", pin_activity.get(f"{name}.Q"))
            if clock is None or output is None:
                print(f"power-breakdown: FAIL: no activity for {name} in {window}")
                return 1
            entry = flop_units[key][window]
            entry[0] += 1
            entry[1] += clock / (2 * frequency)
            entry[2] += output / frequency
    print(f"  {'':24s} {'flops':>7s} {'load clocked':>13s} {'changing':>9s} {'idle clocked':>13s} {'changing':>9s}")
    for key in sorted(flop_units, key=lambda key: -flop_units[key]["load"][1]):
        load = flop_units[key]["load"]
        idle = flop_units[key]["idle"]
        print(f"  {key:24s} {load[0]:7d} {load[1]:13.1f} {load[2]:9.1f} {idle[1]:13.1f} {idle[2]:9.1f}")

    print("\nClock network at idle: gates and buffers, with what each feeds")
    below = defaultdict(set)
    for name, (parent, kind) in tree.items():
        node = parent
        while node is not None:
            below[node].add(name)
            node = tree[node][0]

    def sink_kind(sink):
        if sink.startswith("spare_c"):
            return "spare flops"
        if instances[sink][0].startswith("fakeram"):
            return "macros"
        return "registers"

    def served(node):
        kinds = defaultdict(int)
        for sink in sinks_below.get(node, []):
            kinds[sink_kind(sink)] += 1
        for child in below[node]:
            if tree[child][1] == "gate" and tree[child][0] is not None:
                kinds["entry gate clones" if re.match(r"u_sample_buffer\.g_entry.*u_gate", child) else "gates"] += 1
            for sink in sinks_below.get(child, []):
                if tree[child][1] == "buffer" and not any(tree[g][1] == "gate" for g in path_gates(child)):
                    kinds[sink_kind(sink)] += 1
        return kinds

    def path_gates(node):
        gates = []
        node = tree[node][0]
        while node is not None:
            if tree[node][1] == "gate":
                gates.append(node)
            node = tree[node][0]
        return gates

    trunk = [name for name, (parent, kind) in tree.items() if kind == "buffer" and not path_gates(name)]
    idle_table = windows["idle"][0]
    load_table = windows["load"][0]
    shares = defaultdict(lambda: [0.0, 0.0])
    for buffer in trunk:
        kinds = defaultdict(int)
        for sink in sinks_below.get(buffer, []):
            kinds[sink_kind(sink)] += 1
        for child in below[buffer]:
            if tree[child][1] == "gate":
                if tree[tree[child][0]][1] == "buffer" and not path_gates(child):
                    kinds["entry gate clones" if re.match(r"u_sample_buffer\.g_entry.*u_gate", child) else
                          "gates"] += 1
            elif not path_gates(child):
                for sink in sinks_below.get(child, []):
                    kinds[sink_kind(sink)] += 1
        total = sum(kinds.values())
        if not total:
            continue
        for kind, count in kinds.items():
            shares[kind][0] += sum(load_table[buffer][1:4]) * 1e3 * count / total
            shares[kind][1] += sum(idle_table[buffer][1:4]) * 1e3 * count / total
    print(f"  ungated trunk: {len(trunk)} buffers and inverters, shared by what they feed, by count:")
    for kind, (load, idle) in sorted(shares.items(), key=lambda item: -item[1][1]):
        print(f"    {kind:24s} load {load:7.3f} mW, idle {idle:7.3f} mW")
    clones = [name for name in instances if re.match(r"u_sample_buffer\.g_entry.*u_gate", name)]
    clone_power = [sum(sum(windows[w][0][name][1:4]) for name in clones) * 1e3 for w in ("load", "idle")]
    print(f"  entry gates and clones: {len(clones)} cells, load {clone_power[0]:.3f} mW, idle {clone_power[1]:.3f} mW")
    spares = [name for name in instances if category[name] == "spare flops"]
    spare_power = [sum(sum(windows[w][0][name][1:4]) for name in spares) * 1e3 for w in ("load", "idle")]
    print(f"  spare flops: {len(spares)} cells, load {spare_power[0]:.3f} mW, idle {spare_power[1]:.3f} mW")
    gates_idle = []
    for name, (parent, kind) in tree.items():
        if kind != "gate":
            continue
        rate = activity["idle"].get(f"{name}.GCLK", 0.0) / (2 * frequency)
        gates_idle.append((rate, name))
    open_gates = [name for rate, name in gates_idle if rate > 0.5]
    print(f"  clock gates: {len(gates_idle)}, open in more than half the idle cycles: {len(open_gates)}")
    for name in sorted(open_gates)[:40]:
        print(f"    open at idle: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
