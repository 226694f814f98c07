"""Functional ECO patch: the cells that turn a routed netlist into a resynthesized one.

Both netlists are simulated on the same random values of every register, macro output
and input port, matched by name. Each register, clock-gate enable, macro input and output
port whose input function differs is an endpoint to mend. Its fan-in cone is copied from
the new netlist, gate by gate, until a net is reached that the routed netlist already
computes, a register or a port. Gates of the routed netlist that then drive nothing are
removed. The result is a Tcl file of edits for the layout script, and a summary.

Signatures only propose: a solver proves each net that the copy stops at, and each
endpoint of the registers named with --force, because a difference behind a rare decode
can escape the random values. A match that is not proved is copied instead.
"""

import argparse
import fnmatch
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

# LIBERTY


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                next_open = text.find("{", index)
                next_close = text.find("}", index)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    index = next_open + 1
                else:
                    depth -= 1
                    index = next_close + 1
            body = text[start:index]
            cells[name] = parse_cell(body)
    return cells


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "kind": "comb", "buses": {}}
    if re.search(r"\bff\s*\(|\blatch\s*\(", body):
        cell["kind"] = "seq"
    if "clock_gating_integrated_cell" in body:
        cell["kind"] = "gate"
    if re.search(r"\bmemory\s*\(|is_macro_cell\s*:\s*true", body) or re.search(r"\bbus\s*\(", body):
        cell["kind"] = "macro"
    for match in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{(.*?)direction\s*:\s*(\w+)", body, re.S):
        cell["buses"][match.group(1)] = match.group(3)
    for match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        segment = body[match.end():match.end() + 4000]
        nested = segment.find("pin (")
        if nested > 0:
            segment = segment[:nested]
        direction = re.search(r"direction\s*:\s*(\w+)", segment)
        if not direction:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(pin)
        elif direction.group(1) == "output":
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", segment)
            cell["outputs"][pin] = function.group(1) if function else None
    return cell


def compile_function(text, inputs):
    """A Liberty function as a Python expression over integers used as bit vectors."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']|\S", text)
    output = []
    previous = None
    for token in tokens:
        if re.match(r"[A-Za-z_]", token) or token in ("(", "!"):
            if previous is not None and (re.match(r"[A-Za-z_0-9)]", previous) or previous == "'"):
                output.append("&")
        if token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token in ("(", ")"):
            output.append(token)
        elif token == "0":
            output.append("0")
        elif token == "1":
            output.append("ALL")
        elif token in inputs:
            output.append(f"v[{inputs.index(token)}]")
        else:
            raise ValueError(f"function {text!r}: unknown token {token!r}")
        previous = token
    return "(" + " ".join(output) + ") & ALL"


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|[(){},.;:]|\S")


def read_netlist(path, cells):
    """Flat structural Verilog: ports, and each instance's pin to net map (bus pins by bit)."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0
    ports = {}
    instances = {}
    widths = {}

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def read_net():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            nets = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                nets.extend(read_net())
            position += 1
            return nets
        if re.match(r"\d+'", token):
            value = token.split("'")[1][1:]
            return [f"const_{bit}" for bit in value]
        net = name(token)
        if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
            index = tokens[position + 1]
            position += 3
            net = f"{net}[{index}]"
        return [net]

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            kind = token
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                msb = int(tokens[position + 1])
                lsb = int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    port = name(tokens[position])
                    if kind != "wire":
                        if msb is None:
                            ports[port] = kind
                        else:
                            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                                ports[f"{port}[{bit}]"] = kind
                position += 1
            position += 1
            continue
        if token in ("module", "endmodule", "assign"):
            if token == "assign":
                raise ValueError(f"{path}: assign statements are not handled")
            while position < len(tokens) and tokens[position] != ";" and token != "endmodule":
                position += 1
            position += 1
            continue
        master = token
        instance = name(tokens[position + 1])
        position += 2
        if tokens[position] != "(":
            raise ValueError(f"{path}: cannot parse instance {instance} of {master}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ValueError(f"{path}: {instance}: expected a named pin")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                position += 1
                continue
            nets = read_net()
            position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        position += 2
        instances[instance] = (master, pins)
    return ports, instances


class Design:
    def __init__(self, path, cells, skip):
        self.ports, instances = read_netlist(path, cells)
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (master, pins) in instances.items():
            if any(re.match(pattern, master) for pattern in skip):
                continue
            if master not in cells:
                raise ValueError(f"{path}: no Liberty view of {master} ({instance})")
            self.instances[instance] = (master, pins)
            cell = cells[master]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in cell["outputs"] or cell["buses"].get(base) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))


# SIMULATION


class Simulator:
    def __init__(self, design, cells, values, width):
        self.design = design
        self.cells = cells
        self.values = values
        self.all = (1 << width) - 1
        self.cache = {}
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.cells[master]
            self.compiled[key] = (cell["inputs"], eval("lambda v, ALL: " + compile_function(cell["outputs"][pin], cell["inputs"])))
        return self.compiled[key]

    def source_value(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(self.all.bit_length())
        return self.values[key]

    def net(self, net):
        if net in self.cache:
            return self.cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            if current.startswith("const_"):
                self.cache[current] = self.all if current == "const_1" else 0
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.cache[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                self.cache[current] = self.source_value(("port", pin))
                stack.pop()
                continue
            master, pins = self.design.instances[instance]
            kind = self.cells[master]["kind"]
            if kind == "seq":
                state = self.source_value(("reg", instance))
                self.cache[current] = (~state & self.all) if pin.startswith("QN") else state
                stack.pop()
                continue
            if kind in ("macro", "gate"):
                self.cache[current] = self.source_value(("out", instance, pin))
                stack.pop()
                continue
            inputs, function = self.function(master, pin)
            missing = [pins[name] for name in inputs if name in pins and pins[name] not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            vector = [self.cache.get(pins.get(name), 0) for name in inputs]
            self.cache[current] = function(vector, self.all)
            stack.pop()
        return self.cache[net]


def endpoints(design, cells, left_out_ports):
    """Every data input that a register, clock gate or macro takes, and every output port."""
    points = {}
    for instance, (master, pins) in design.instances.items():
        kind = cells[master]["kind"]
        for pin, net in pins.items():
            if kind == "seq" and pin == "D":
                points[(instance, pin)] = net
            elif kind == "gate" and pin == "ENA":
                points[(instance, pin)] = net
            elif kind == "macro" and pin != "clk" and pin not in cells[master]["outputs"] \
                    and cells[master]["buses"].get(pin.split("[")[0]) != "output":
                points[(instance, pin)] = net
    for port, kind in design.ports.items():
        if kind == "output" and not any(re.match(pattern, port) for pattern in left_out_ports):
            points[("port", port)] = port
    return points


# PROOF
# A signature match or a forced endpoint is settled by a solver on the miter of the two
# cones, with registers, macro outputs and ports as shared free inputs.


class Prover:
    def __init__(self, old, new, cells, solver, timeout, work):
        self.designs = {"old": old, "new": new}
        self.cells = cells
        self.solver = solver
        self.timeout = timeout
        self.work = work
        self.tables = {}
        self.calls = 0
        self.undecided = 0

    def table(self, master, pin):
        key = (master, pin)
        if key not in self.tables:
            cell = self.cells[master]
            inputs = cell["inputs"]
            function = eval("lambda v, ALL: " + compile_function(cell["outputs"][pin], inputs))
            rows = []
            for row in range(1 << len(inputs)):
                vector = [(row >> index) & 1 for index in range(len(inputs))]
                rows.append((vector, function(vector, 1)))
            self.tables[key] = (inputs, rows)
        return self.tables[key]

    def encode(self, side, net, variables, clauses):
        """The literal of a net, with the clauses of its cone."""
        design = self.designs[side]
        stack = [net]
        while stack:
            current = stack[-1]
            key = (side, current)
            if key in variables:
                stack.pop()
                continue
            if current.startswith("const_"):
                variable = len(variables["#"]) + 1
                variables["#"].append(key)
                variables[key] = variable
                clauses.append([variable] if current == "const_1" else [-variable])
                stack.pop()
                continue
            driver = design.driver.get(current)
            shared = None
            if driver is None:
                shared = ("undriven", side, current)
            elif driver[0] == "port":
                shared = ("port", driver[1])
            else:
                instance, pin = driver
                master, pins = design.instances[instance]
                kind = self.cells[master]["kind"]
                if kind == "seq":
                    shared = ("reg", instance)
                elif kind in ("macro", "gate"):
                    shared = ("out", instance, pin)
            if shared is not None:
                if shared not in variables:
                    variables["#"].append(shared)
                    variables[shared] = len(variables["#"])
                literal = variables[shared]
                if driver is not None and driver[0] != "port" and shared[0] == "reg" and driver[1].startswith("QN"):
                    literal = -literal
                if shared[0] == "undriven":
                    clauses.append([-variables[shared]])
                variables[key] = literal
                stack.pop()
                continue
            inputs, rows = self.table(master, pin)
            missing = [pins[name] for name in inputs if name in pins and (side, pins[name]) not in variables]
            if missing:
                stack.extend(missing)
                continue
            variables["#"].append(key)
            output = len(variables["#"])
            variables[key] = output
            literals = [variables[(side, pins[name])] if name in pins else None for name in inputs]
            for vector, value in rows:
                clause = []
                skip = False
                for literal, bit in zip(literals, vector):
                    if literal is None:
                        if bit:
                            skip = True
                        continue
                    clause.append(-literal if bit else literal)
                if skip:
                    continue
                clause.append(output if value else -output)
                clauses.append(clause)
            stack.pop()
        return variables[(side, net)]

    def equal(self, old_net, new_net):
        """True when proved equal, False when a difference is found or nothing is decided."""
        variables = {"#": []}
        clauses = []
        a = self.encode("old", old_net, variables, clauses)
        b = self.encode("new", new_net, variables, clauses)
        difference = len(variables["#"]) + 1
        variables["#"].append("difference")
        clauses += [[-difference, a, b], [-difference, -a, -b], [difference, -a, b], [difference, a, -b], [difference]]
        path = os.path.join(self.work, "miter.cnf")
        with open(path, "w") as out:
            out.write(f"p cnf {difference} {len(clauses)}\n")
            for clause in clauses:
                out.write(" ".join(map(str, clause)) + " 0\n")
        self.calls += 1
        try:
            result = subprocess.run([self.solver, "-dimacs", f"-T:{self.timeout}", path],
                                    capture_output=True, text=True, timeout=self.timeout + 30)
            answer = result.stdout.split("\n")[0].strip()
        except subprocess.TimeoutExpired:
            answer = "timeout"
        if answer == "s UNSATISFIABLE":
            return True
        if answer != "s SATISFIABLE":
            self.undecided += 1
        return False


# PATCH


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", nargs="+", default=["^FILLER", "^DECAP", "^TAPCELL"])
    parser.add_argument("--left-out-ports", nargs="+", default=[r"^scan_out\["])
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--scan-flop", default="SDFHx{drive}_ASAP7_75t_L")
    parser.add_argument("--force", help="file of register names, * as wildcard, whose endpoints are proved")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--solver-timeout", type=int, default=20)
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    random.seed(args.seed)

    cells = read_liberty(args.liberty)
    old = Design(args.routed, cells, args.skip)
    new = Design(args.new, cells, args.skip)

    values = {}
    old_sim = Simulator(old, cells, values, args.patterns)
    new_sim = Simulator(new, cells, values, args.patterns)

    # ENDPOINTS
    old_points = endpoints(old, cells, args.left_out_ports)
    new_points = endpoints(new, cells, args.left_out_ports)
    added_registers = sorted(i for i, (m, _) in new.instances.items()
                             if cells[m]["kind"] in ("seq", "gate", "macro") and i not in old.instances)
    removed_registers = sorted(i for i, (m, _) in old.instances.items()
                               if cells[m]["kind"] in ("seq", "gate", "macro") and i not in new.instances)
    os.makedirs(args.work, exist_ok=True)
    prover = Prover(old, new, cells, args.solver, args.solver_timeout, args.work)
    forced = []
    if args.force:
        for line in open(args.force):
            line = line.split("#")[0].strip()
            if line:
                forced.append(re.compile(re.escape(line).replace(r"\*", ".*") + "$"))
    changed = []
    proved_endpoints = 0
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            changed.append(point)
        elif new_sim.net(net) != old_sim.net(old_points[point]):
            changed.append(point)
        elif any(pattern.match(point[0]) for pattern in forced):
            if prover.equal(old_points[point], net):
                proved_endpoints += 1
            else:
                changed.append(point)
    if removed_registers:
        print(f"eco: registers in the routed netlist only: {' '.join(removed_registers)}")
    if [name for name in added_registers if cells[new.instances[name][0]]["kind"] != "seq"]:
        print("eco: FAIL the new netlist adds a clock gate or a macro")
        sys.exit(1)

    # SIGNATURES OF THE ROUTED NETLIST
    # Nearly constant nets are never matched, since a rare term can hide in them. Among
    # equal nets the one that a logic gate drives is taken before a buffered copy.
    signatures = {}
    rare = args.patterns // 4096
    ranked = []
    for net, (instance, pin) in old.driver.items():
        rank = 0
        if instance != "port":
            master = old.instances[instance][0]
            if cells[master]["kind"] == "gate" or master.startswith("CKINV"):
                continue
            if re.match(r"^(BUF|HB)", master):
                rank = 1
        ranked.append((rank, net))
    for rank, net in sorted(ranked, key=lambda item: item[0]):
        value = old_sim.net(net)
        ones = bin(value).count("1")
        if ones < rare or ones > args.patterns - rare:
            continue
        signatures.setdefault(value, net)

    # CONE COPY
    edits = []
    mapped = {}
    new_nets = set()
    added_cells = []
    copied = {}
    matched = set()

    def new_net_name(net):
        return args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")

    def map_net(net):
        if net in mapped:
            return mapped[net]
        if net.startswith("const_"):
            raise ValueError("constant pin in the new netlist")
        driver = new.driver.get(net)
        if driver is None:
            raise ValueError(f"undriven net {net} in the new netlist")
        instance, pin = driver
        if instance == "port":
            # A port feeds logic only through its input buffer, as the layout has it.
            target = net
            for load, load_pin in old.loads.get(net, []):
                if load != "port" and old.instances[load][0].startswith(("BUF", "HB")):
                    target = old.instances[load][1]["Y"]
                    break
            mapped[net] = target
            return target
        master, pins = new.instances[instance]
        kind = cells[master]["kind"]
        if kind in ("seq", "gate", "macro"):
            if instance in old.instances:
                target = old.instances[instance][1].get(pin)
                if target is None:
                    raise ValueError(f"{instance}/{pin} has no net in the routed netlist")
                old_master = old.instances[instance][0]
                if kind == "seq" and not pin.startswith("QN"):
                    raise ValueError(f"{instance}: Q output in the new netlist")
                mapped[net] = target
                return target
            name = new_net_name(net)
            new_nets.add(name)
            mapped[net] = name
            return name
        value = new_sim.net(net)
        if value in signatures and prover.equal(signatures[value], net):
            mapped[net] = signatures[value]
            matched.add(net)
            return mapped[net]
        name = new_net_name(net)
        mapped[net] = name
        new_nets.add(name)
        if instance in copied:
            copied[instance].append((pin, name))
            return name
        connections = [(pin, name)]
        copied[instance] = connections
        cell_name = args.prefix + instance.strip("_").replace(".", "_")
        added_cells.append((cell_name, master, connections))
        for input_pin in cells[master]["inputs"]:
            if input_pin in pins:
                connections.append((input_pin, map_net(pins[input_pin])))
        return name

    sys.setrecursionlimit(100000)
    reconnect = []
    for point in changed:
        instance, pin = point
        if instance in added_registers:
            continue
        net = new_points[point]
        target = map_net(net)
        reconnect.append((instance, pin, target))

    d_nets = {instance: map_net(new.instances[instance][1]["D"]) for instance in added_registers}
    new_flops = []
    for instance in added_registers:
        master, pins = new.instances[instance]
        drive = re.search(r"x(\d)", master).group(1)
        clock_driver = new.driver.get(pins["CLK"])
        clock_source = "port clk" if clock_driver is None else (
            f"port {clock_driver[1]}" if clock_driver[0] == "port" else f"gate {clock_driver[0]}")
        new_flops.append((instance, args.scan_flop.format(drive=drive), clock_source, d_nets[instance],
                          mapped.get(pins.get("QN"))))

    # SWEEP
    # Pins that move to new nets leave the old cone; gates that then drive nothing go.
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for name, master, connections in added_cells:
        for pin, net in connections:
            if net is not None and pin in cells[master]["inputs"] and net in load_count:
                load_count[net] += 1
    for instance, master, clock, d_net, q_net in new_flops:
        if d_net in load_count:
            load_count[d_net] += 1
    for instance, pin, target in reconnect:
        if target in load_count:
            load_count[target] += 1
    work = []
    for instance, pin, target in reconnect:
        net = pin if instance == "port" else old.instances[instance][1][pin]
        load_count[net] -= 1
        if load_count[net] == 0:
            work.append(net)
    removed = set()
    while work:
        net = work.pop()
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance, pin = driver
        if instance in removed:
            continue
        master, pins = old.instances[instance]
        if cells[master]["kind"] != "comb":
            continue
        outputs = [pins[p] for p in cells[master]["outputs"] if p in pins]
        if any(load_count.get(out, 0) > 0 for out in outputs):
            continue
        removed.add(instance)
        for input_pin in cells[master]["inputs"]:
            if input_pin in pins:
                load_count[pins[input_pin]] -= 1
                if load_count[pins[input_pin]] == 0:
                    work.append(pins[input_pin])

    # OUTPUT
    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by eco/eco_diff.py from the routed and the resynthesized netlist.\n")
        for net in sorted(new_nets):
            tcl.write(f"eco_net {net}\n")
        for instance in sorted(removed):
            tcl.write(f"eco_remove {{{instance}}}\n")
        for name, master, connections in added_cells:
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in connections if net is not None)
            tcl.write(f"eco_cell {{{name}}} {master} {{{pairs}}}\n")
        for instance, master, clock, d_net, q_net in new_flops:
            tcl.write(f"eco_flop {{{instance}}} {master} {{{clock}}} {{{d_net}}} {{{q_net or ''}}}\n")
        for instance, pin, target in reconnect:
            if instance == "port":
                tcl.write(f"eco_port {{{pin}}} {{{target}}}\n")
            else:
                tcl.write(f"eco_connect {{{instance}}} {pin} {{{target}}}\n")

    # SIZE BOUND
    # The whole fan-in cones of the changed endpoints in the new netlist, as if nothing were
    # matched: the most cells that the copy can add, and the nets that they touch.
    cone_cells = set()
    cone_nets = set()
    work = [new_points[point] for point in changed]
    while work:
        net = work.pop()
        if net in cone_nets:
            continue
        cone_nets.add(net)
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        master, pins = new.instances[driver[0]]
        if cells[master]["kind"] != "comb":
            continue
        cone_cells.add(driver[0])
        work.extend(pins[pin] for pin in cells[master]["inputs"] if pin in pins)

    summary = {
        "bound_cells": len(cone_cells) + len(added_registers),
        "bound_nets": len(cone_nets),
        "changed_endpoints": [f"{i}/{p}" for i, p in changed],
        "added_registers": added_registers,
        "removed_registers": removed_registers,
        "cells_added": len(added_cells),
        "flops_added": len(new_flops),
        "cells_removed": len(removed),
        "removed": sorted(removed),
        "new_nets": len(new_nets),
        "cut_at_proved_nets": len(matched),
        "forced_endpoints_proved_equal": proved_endpoints,
        "solver_calls": prover.calls,
        "solver_undecided": prover.undecided,
        "patterns": args.patterns,
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"eco: {len(changed)} endpoints differ, {len(added_registers)} new registers, "
          f"{len(added_cells)} cells to add, {len(removed)} cells to remove, {len(new_nets)} new nets")
    print(f"eco: {prover.calls} solver calls, {len(matched)} cuts and {proved_endpoints} endpoints proved equal, "
          f"{prover.undecided} undecided")


if __name__ == "__main__":
    main()
