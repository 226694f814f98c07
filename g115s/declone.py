#!/usr/bin/env python3
"""Merge the base's cloned sample entry gates back into their originals.

The equivalence checker finds no relation between registers whose clock gate is cloned, so
the proof takes the final netlist with every clone folded into its original. A clone may be
folded only if it is the original's master, its clock and test enable come from the
original's nets through buffers and inverters of the same parity, and its enable does too or
is listed for the combinational proof of g115s/prove_pairs.sh. The script fails otherwise,
and on anything it can't read.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)")
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?")
CLONE = re.compile(r"^(.*)_clone(\d+)$")


def fail(message):
    print(f"declone: FAIL {message}")
    sys.exit(1)


def name_key(name):
    return name.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pairs", required=True, help="enable nets left to prove equal, one pair a line")
    parser.add_argument("--rename", nargs="*", default=[],
                        help="OLD=NEW instance names of the proof copy, for a register that an ECO built from a spare")
    parser.add_argument("--gates", default=r"^\\u_sample_buffer\.g_entry\[\d+\]\.u_gate\.u_cell$")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(f"{args.netlist} can't be read: {error}")
    statements = text.split(";")
    gate_pattern = re.compile(args.gates)

    # INSTANCES
    # Buffers and inverters are followed back to their first driver, with the inversions
    # counted, so that nets which the tree builder or the repair split count as one signal.
    gates = {}
    clones = {}
    buffered = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {pin: name_key(net) for pin, net in PIN.findall(body)}
        if re.match(r"(BUF|HB|INV)", master) and set(pins) >= {"A", "Y"}:
            buffered[pins["Y"]] = (pins["A"], master.startswith("INV"))
            continue
        if not master.startswith("ICG"):
            continue
        clone = CLONE.match(name_key(name))
        if clone and gate_pattern.match(clone.group(1)):
            clones[name_key(name)] = (index, master, pins, clone.group(1))
        elif gate_pattern.match(name_key(name)):
            gates[name_key(name)] = (index, master, pins)
    if not gates:
        fail("no gate matches the pattern")
    if not clones:
        fail("no clone found")

    # SOUNDNESS
    # A clock gate's output is a function of its clock, enable and test enable alone, so a
    # clone with the same master and the same three nets drives the same clock as its original.
    def source(net):
        seen = set()
        inverted = False
        while net in buffered and net not in seen:
            seen.add(net)
            net, inverts = buffered[net]
            inverted ^= inverts
        return net + (" inverted" if inverted else "")

    renames = {}
    drop = set()
    pairs = set()
    for name, (index, master, pins, original) in sorted(clones.items()):
        if original not in gates:
            fail(f"{name} has no original {original}")
        _, original_master, original_pins = gates[original]
        if master != original_master:
            fail(f"{name} is {master}, its original {original_master}")
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            if pin not in pins or pin not in original_pins:
                fail(f"{name} or its original has no {pin} connection")
        for pin in ("CLK", "SE"):
            if source(pins[pin]) != source(original_pins[pin]):
                fail(f"{name}/{pin} comes from {source(pins[pin])}, its original's from "
                     f"{source(original_pins[pin])}")
        if source(pins["ENA"]) != source(original_pins["ENA"]):
            pairs.add((pins["ENA"], original_pins["ENA"]))
        renames[pins["GCLK"]] = original_pins["GCLK"]
        drop.add(index)

    # REGISTER NAMES
    # An instance name carries no function, so a spare flop that an ECO made into a register
    # may take that register's name in the proof copy, where the checker pairs it by name.
    for item in args.rename:
        old, _, new = item.partition("=")
        hits = [index for index, statement in enumerate(statements)
                if (match := INSTANCE.match(statement)) and name_key(match.group(2)) == old]
        if len(hits) != 1 or not new:
            fail(f"--rename {item}: {len(hits)} instances named {old}")
        match = INSTANCE.match(statements[hits[0]])
        start = statements[hits[0]].index(match.group(2))
        statements[hits[0]] = (statements[hits[0]][:start] + new + " "
                               + statements[hits[0]][start + len(match.group(2)):])
        print(f"declone: {old} named {new} in the proof copy")

    # MERGE
    kept = []
    for index, statement in enumerate(statements):
        if index in drop:
            continue
        declaration = re.match(r"\s*wire\s+(\\\S+\s|\S+)\s*$", statement)
        if declaration and name_key(declaration.group(1)) in renames:
            continue
        kept.append(statement)
    merged = ";".join(kept)

    def rename(match):
        token = match.group(0)
        key = name_key(token)
        if key in renames:
            target = renames[key]
            return target + " " if target.startswith("\\") else target
        return token

    merged = TOKEN.sub(rename, merged)
    with open(args.out, "w") as out:
        out.write(merged)
    with open(args.pairs, "w") as out:
        for pair in sorted(pairs):
            out.write(" ".join(pair) + "\n")
    print(f"declone: {len(clones)} clones of {len(gates)} gates folded, each with its original's master, clock "
          f"and test enable; {len(pairs)} enables differ in structure and are left to the proof")


if __name__ == "__main__":
    main()
