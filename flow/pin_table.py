#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

from check_pin_access import LefError, read_abstract, touched_edges

EDGE_ORDER = ["west", "north", "east", "south"]


def fail(message):
    print(f"pin-table: FAIL: {message}")
    sys.exit(1)


def netlist_ports(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.MULTILINE)
    if start is None:
        fail(f"{path} has no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.MULTILINE):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        fail(f"{path}: no port declarations in module {top}")
    return ports


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def layer_text(members):
    layers = sorted({member["layer"] for member in members})
    if len(layers) == 1:
        return layers[0]
    parities = {layer: {member["bit"] % 2 for member in members if member["layer"] == layer} for layer in layers}
    if len(layers) == 2 and all(len(parity) == 1 for parity in parities.values()) \
            and parities[layers[0]] != parities[layers[1]]:
        return ", ".join(f"{layer} ({'even' if parities[layer] == {0} else 'odd'} bits)"
                         for layer in sorted(layers, key=lambda layer: min(parities[layer])))
    return ", ".join(layers)


def runs_of(members):
    # A bus is cut into runs of consecutive bits on one edge. A run also ends where the
    # gap to the next bit is more than twice the usual pitch of the bus, which splits
    # the streams at the macro rows and the bundle port around the clock pins.
    members.sort(key=lambda member: member["bit"])
    steps = [abs(second["centre"] - first["centre"]) for first, second in zip(members, members[1:])
             if second["bit"] == first["bit"] + 1 and second["edge"] == first["edge"]]
    usual = statistics.median(steps) if steps else 0.0
    runs = [[members[0]]]
    for member in members[1:]:
        last = runs[-1][-1]
        if (member["bit"] == last["bit"] + 1 and member["edge"] == last["edge"]
                and abs(member["centre"] - last["centre"]) <= 2 * usual):
            runs[-1].append(member)
        else:
            runs.append([member])
    return runs


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the tile")
    parser.add_argument("--netlist", required=True, help="netlist that gives the port directions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        macro = read_abstract(args.lef)
    except (LefError, ValueError, IndexError) as error:
        fail(str(error))
    if macro["name"] != args.top:
        fail(f"{args.lef} holds {macro['name']}, not {args.top}")
    ports = netlist_ports(args.netlist, args.top)
    width, height = macro["size"]

    # PORTS AGAINST PINS
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unmatched = sorted(set(ports) ^ set(signals))
    if unmatched:
        fail(f"ports and pins differ: {' '.join(unmatched[:10])}")
    for name, pin in signals.items():
        if pin["direction"] != ports[name].upper():
            fail(f"{name} is {ports[name]} in the netlist and {pin['direction']} in the abstract")

    # PIN PLACES
    buses = {}
    for name, pin in signals.items():
        places = [(layer, box, touched_edges(box, width, height)) for layer, box in pin["shapes"]]
        on_edge = [place for place in places if place[2]]
        if not on_edge:
            fail(f"{name} touches no edge of the tile")
        layer, box, edges = on_edge[0]
        edge = edges[0]
        low, high = (box[1], box[3]) if edge in ("west", "east") else (box[0], box[2])
        base, bit = split_name(name)
        buses.setdefault(base, []).append({
            "bit": bit if bit is not None else 0, "edge": edge, "layer": layer,
            "low": low, "high": high, "centre": (low + high) / 2, "direction": ports[name],
            "bus": bit is not None})

    rows = []
    for base, members in buses.items():
        for run in runs_of(members):
            if run[0]["bus"]:
                label = f"``{base}[{run[-1]['bit']}:{run[0]['bit']}]``" if len(run) > 1 else f"``{base}[{run[0]['bit']}]``"
            else:
                label = f"``{base}``"
            direction = {"input": "in", "output": "out", "inout": "inout"}[run[0]["direction"]]
            low = min(member["low"] for member in run)
            high = max(member["high"] for member in run)
            rows.append((EDGE_ORDER.index(run[0]["edge"]), low,
                         [label, direction, run[0]["edge"], layer_text(run), f"{low:.3f} to {high:.3f}"]))
    rows.sort(key=lambda row: (row[0], row[1]))

    # SUPPLY STRAPS
    supply_rows = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        boxes = sorted((box for layer, box in pin["shapes"]), key=lambda box: box[0])
        layers = sorted({layer for layer, box in pin["shapes"]})
        widths = sorted({round(box[2] - box[0], 3) for box in boxes})
        centres = [(box[0] + box[2]) / 2 for box in boxes]
        pitches = sorted({round(second - first, 3) for first, second in zip(centres, centres[1:])})
        pitch_text = f"{pitches[0]:.3f}" if len(pitches) == 1 else f"{pitches[0]:.3f} to {pitches[-1]:.3f}" if pitches else "n/a"
        supply_rows.append([
            f"``{name}``", ", ".join(layers), str(len(boxes)), ", ".join(f"{value:.3f}" for value in widths), pitch_text,
            f"{centres[0]:.3f} to {centres[-1]:.3f}",
            f"{min(box[1] for box in boxes):.3f} to {max(box[3] for box in boxes):.3f}"])
    if not supply_rows:
        fail(f"{args.lef} has no supply pins")

    lines = [f".. Generated by flow/pin_table.py from {args.lef} and {args.netlist}; do not edit.", ""]
    lines += list_table("Signal pins", ["Pin", "Direction", "Edge", "Layer", "Position along the edge (um)"],
                        [row[2] for row in rows])
    lines.append("")
    lines += list_table("Supply straps", ["Net", "Layer", "Straps", "Width (um)", "Pitch (um)",
                                          "Strap centres, x (um)", "Extent, y (um)"], supply_rows)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin-table: {len(signals)} signal pins in {len(rows)} rows, {len(supply_rows)} supply nets, written to {args.out}")


if __name__ == "__main__":
    main()
