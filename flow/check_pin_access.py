#!/usr/bin/env python3
import argparse
import os
import re
import sys

# FLOORPLAN PIN RULES
EDGE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5", "M7")}
EDGE_OF_PORT = [(re.compile(r"smp_"), "west"), (re.compile(r"res_"), "east"), (re.compile(r""), "north")]
SUPPLY_LAYER = "M9"
ACROSS = {"west": "HORIZONTAL", "east": "HORIZONTAL", "north": "VERTICAL", "south": "VERTICAL"}
EPSILON = 0.0005


class LefError(Exception):
    pass


def tokens(path):
    if not os.path.isfile(path):
        raise LefError(f"{path} missing")
    text = open(path).read()
    for match in re.finditer(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text):
        word = match.group(0)
        if not word.startswith("#"):
            yield word


class Stream:
    def __init__(self, path):
        self.path = path
        self.words = list(tokens(path))
        self.position = 0

    def next(self):
        if self.position >= len(self.words):
            raise LefError(f"{self.path}: unexpected end of file")
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        if self.position >= len(self.words):
            raise LefError(f"{self.path}: unexpected end of file")
        return self.words[self.position]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name):
        while True:
            if self.next() == "END" and self.next() == name:
                return


# TECHNOLOGY LEF
def read_technology(path):
    stream = Stream(path)
    layers = {}
    order = []
    while stream.position < len(stream.words):
        word = stream.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
                    "USEMINSPACING", "NAMESCASESENSITIVE"):
            stream.statement()
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            stream.skip_to_end(word)
        elif word == "LAYER":
            name = stream.next()
            layer = {"type": None, "direction": None, "width": None, "pitch": None}
            while stream.peek() != "END":
                statement = stream.statement()
                key = statement[0]
                if key == "TYPE":
                    layer["type"] = statement[1]
                elif key == "DIRECTION":
                    layer["direction"] = statement[1]
                elif key == "WIDTH" and len(statement) == 2:
                    layer["width"] = float(statement[1])
                elif key == "PITCH":
                    values = [float(value) for value in statement[1:]]
                    layer["pitch"] = values
            stream.next()
            if stream.next() != name:
                raise LefError(f"{path}: layer {name} ends badly")
            layers[name] = layer
            order.append(name)
        elif word in ("VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            stream.skip_to_end(stream.next())
        elif word == "END":
            if stream.next() == "LIBRARY":
                break
            raise LefError(f"{path}: stray END")
        else:
            raise LefError(f"{path}: statement {word} not understood")
    for name, layer in layers.items():
        if layer["pitch"] and layer["direction"]:
            values = layer["pitch"]
            layer["pitch"] = values[0] if len(values) == 1 or layer["direction"] == "VERTICAL" else values[1]
    needed = {layer for edge_layers in EDGE_LAYERS.values() for layer in edge_layers} | {SUPPLY_LAYER}
    for name in sorted(needed):
        if any(layers.get(name, {}).get(key) is None for key in ("type", "direction", "width", "pitch")):
            raise LefError(f"{path}: no type, direction, width and pitch for {name}")
    return layers, order


# ABSTRACT LEF
def read_geometry(stream, shapes):
    layer = None
    while True:
        word = stream.next()
        if word == "END":
            return
        statement = [word] + stream.statement()
        if word == "LAYER":
            layer = statement[1]
        elif word == "RECT":
            values = statement[3:] if statement[1] == "MASK" else statement[1:]
            if len(values) != 4 or layer is None:
                raise LefError(f"{stream.path}: bad RECT {' '.join(statement)}")
            x1, y1, x2, y2 = (float(value) for value in values)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word in ("WIDTH", "CLASS"):
            continue
        else:
            raise LefError(f"{stream.path}: geometry statement {word} not handled")


def read_abstract(path):
    stream = Stream(path)
    macro = None
    while stream.position < len(stream.words):
        word = stream.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            stream.statement()
        elif word == "UNITS":
            stream.skip_to_end("UNITS")
        elif word == "MACRO":
            if macro is not None:
                raise LefError(f"{path}: more than one MACRO")
            macro = read_macro(stream, stream.next())
        elif word == "END":
            if stream.next() == "LIBRARY":
                break
            raise LefError(f"{path}: stray END")
        else:
            raise LefError(f"{path}: statement {word} not understood")
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    return macro


def read_macro(stream, name):
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    while True:
        word = stream.next()
        if word == "END":
            if stream.next() != name:
                raise LefError(f"{stream.path}: macro {name} ends badly")
            break
        if word == "PIN":
            pin_name = stream.next()
            macro["pins"][pin_name] = read_pin(stream, pin_name)
        elif word == "OBS":
            read_geometry(stream, macro["obstructions"])
        else:
            statement = stream.statement()
            if word == "SIZE":
                macro["size"] = (float(statement[0]), float(statement[2]))
            elif word == "ORIGIN":
                macro["origin"] = (float(statement[0]), float(statement[1]))
            elif word not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"):
                raise LefError(f"{stream.path}: macro statement {word} not understood")
    if macro["size"] is None:
        raise LefError(f"{stream.path}: macro {name} has no SIZE")
    return macro


def read_pin(stream, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = stream.next()
        if word == "END":
            if stream.next() != name:
                raise LefError(f"{stream.path}: pin {name} ends badly")
            return pin
        if word == "PORT":
            read_geometry(stream, pin["shapes"])
            continue
        statement = stream.statement()
        if word == "DIRECTION":
            pin["direction"] = statement[0]
        elif word == "USE":
            pin["use"] = statement[0]
        elif not (word.startswith("ANTENNA") or word in ("SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN")):
            raise LefError(f"{stream.path}: pin statement {word} not understood")


# EDGE GEOMETRY
def touched_edges(box, width, height):
    x1, y1, x2, y2 = box
    edges = []
    if abs(x1) < EPSILON:
        edges.append("west")
    if abs(x2 - width) < EPSILON:
        edges.append("east")
    if abs(y1) < EPSILON:
        edges.append("south")
    if abs(y2 - height) < EPSILON:
        edges.append("north")
    return edges


def along_and_depth(box, edge):
    x1, y1, x2, y2 = box
    if edge in ("west", "east"):
        return (y1, y2), x2 - x1
    return (x1, x2), y2 - y1


def approach(box, edge, width, height, reach):
    x1, y1, x2, y2 = box
    return {
        "west": (-reach, y1, 0.0, y2),
        "east": (width, y1, width + reach, y2),
        "south": (x1, -reach, x2, 0.0),
        "north": (x1, height, x2, height + reach),
    }[edge]


def overlaps(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > EPSILON
            and min(first[3], second[3]) - max(first[1], second[1]) > EPSILON)


def expected_edge(name):
    for pattern, edge in EDGE_OF_PORT:
        if pattern.match(name):
            return edge
    return None


def landing(name, shapes, macro, layers):
    # The abstract blocks M1 to M9 over the whole tile, pin shapes included. A router
    # still lands on a pin from outside, where the pin shape meets the boundary, so a pin
    # is reachable when it touches its edge with a minimum-width square and no
    # obstruction of its layer lies outside the boundary in front of it. A pin that stops
    # short of the boundary is buried.
    width, height = macro["size"]
    edge = expected_edge(name)
    reasons = []
    for layer, box in shapes:
        rule = layers.get(layer)
        if rule is None or rule["type"] != "ROUTING":
            reasons.append(f"{layer} is not a routing layer")
            continue
        edges = touched_edges(box, width, height)
        if edge not in edges:
            reasons.append(f"{layer} shape {format_box(box)} does not touch the {edge} edge")
            continue
        if layer not in EDGE_LAYERS[edge]:
            reasons.append(f"{layer} is not a {edge} edge layer ({'/'.join(EDGE_LAYERS[edge])})")
            continue
        if rule["direction"] != ACROSS[edge]:
            reasons.append(f"{layer} runs {rule['direction'].lower()}, along the {edge} edge")
            continue
        (low, high), depth = along_and_depth(box, edge)
        if high - low < rule["width"] - EPSILON or depth < rule["width"] - EPSILON:
            reasons.append(f"{layer} shape {high - low:.3f} x {depth:.3f} um is below the minimum width {rule['width']}")
            continue
        front = approach(box, edge, width, height, rule["pitch"])
        blocking = [obs for obs_layer, obs in macro["obstructions"] if obs_layer == layer and overlaps(obs, front)]
        if blocking:
            reasons.append(f"{layer} obstruction {format_box(blocking[0])} lies outside the boundary in front of the pin")
            continue
        return {"edge": edge, "layer": layer, "low": low, "high": high}, []
    return None, reasons or ["no shape"]


def format_box(box):
    return "(" + " ".join(f"{value:.3f}" for value in box) + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the tile")
    parser.add_argument("--tech", required=True, help="technology LEF of the kit")
    args = parser.parse_args()

    try:
        layers, order = read_technology(args.tech)
        macro = read_abstract(args.lef)
    except (LefError, ValueError, IndexError) as error:
        print(f"pin-access: FAIL: {error}")
        sys.exit(1)
    if macro["origin"] != (0.0, 0.0):
        print(f"pin-access: FAIL: origin {macro['origin']} is not 0 0")
        sys.exit(1)
    width, height = macro["size"]
    failures = []

    # SIGNAL PINS
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    landed = {}
    for name, pin in sorted(signals.items()):
        place, reasons = landing(name, pin["shapes"], macro, layers)
        if place is None:
            failures.append(f"{name}: {'; '.join(reasons)}")
        else:
            landed[name] = place

    # NEIGHBOURS ON ONE EDGE AND LAYER
    # Two pins closer than the layer's pitch cannot both be reached on their own tracks.
    groups = {}
    for name, place in landed.items():
        groups.setdefault((place["edge"], place["layer"]), []).append(((place["low"] + place["high"]) / 2, name))
    for (edge, layer), members in sorted(groups.items()):
        members.sort()
        pitch = layers[layer]["pitch"]
        for (first_at, first), (second_at, second) in zip(members, members[1:]):
            if second_at - first_at < pitch - EPSILON:
                failures.append(f"{first} and {second}: {second_at - first_at:.3f} um apart on {edge} {layer}, pitch {pitch}")
        print(f"{edge:5} {layer}: {len(members):3} pins from {members[0][0]:8.3f} to {members[-1][0]:8.3f} um")

    # SUPPLY PINS
    # The straps lie under the M9 obstruction too. They are reached from above through V9,
    # so nothing above M9 may be obstructed.
    above = order[order.index(SUPPLY_LAYER) + 1:] if SUPPLY_LAYER in order else []
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            failures.append(f"no {use.lower()} pin")
    for name, pin in sorted(supplies.items()):
        wrong = sorted({layer for layer, box in pin["shapes"] if layer != SUPPLY_LAYER})
        narrow = [box for layer, box in pin["shapes"]
                  if min(box[2] - box[0], box[3] - box[1]) < layers[SUPPLY_LAYER]["width"] - EPSILON]
        if not pin["shapes"] or wrong or narrow:
            failures.append(f"{name}: supply shapes must be on {SUPPLY_LAYER} and at least {layers[SUPPLY_LAYER]['width']} um wide")
        print(f"{name}: {len(pin['shapes'])} {SUPPLY_LAYER} straps")
    covered_above = sorted({layer for layer, box in macro["obstructions"] if layer in above})
    if covered_above:
        failures.append(f"obstruction above {SUPPLY_LAYER} on {' '.join(covered_above)} hides the supply straps")

    blocked = sorted({layer for layer, box in macro["obstructions"]
                      if layers.get(layer, {}).get("type") == "ROUTING"
                      and box[0] <= EPSILON and box[1] <= EPSILON
                      and box[2] >= width - EPSILON and box[3] >= height - EPSILON}, key=order.index)
    print(f"{args.lef}: {width} x {height} um, {len(signals)} signal pins, {len(landed)} reachable, "
          f"whole tile obstructed on {' '.join(blocked) if blocked else 'no layer'}")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print("pin-access: FAIL")
        sys.exit(1)
    print("pin-access: PASS")


if __name__ == "__main__":
    main()
