import glob
import os
import re


class ParseError(Exception):
    pass


# LEF
def read_lef(paths):
    sites = {}
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ParseError(f"{path} missing")
        master = None
        pin = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "SITE" and master is None:
                site = words[1]
            elif key == "MACRO":
                master = {"size": None, "class": "", "pins": {}}
                masters[words[1]] = master
            elif master is not None and key == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE" and (master is not None or site is not None):
                size = (float(words[1]), float(words[3]))
                if master is not None:
                    master["size"] = size
                else:
                    sites[site] = size
            elif key == "PIN" and master is not None:
                pin = {"direction": "", "use": "SIGNAL"}
                master["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] in master["pins"]:
                    pin = None
                elif master is not None and words[1] in masters:
                    master = None
                elif site is not None and words[1] == site:
                    site = None
    return sites, masters


def kit_lefs(kit):
    paths = sorted(glob.glob(os.path.join(kit, "lef", "*.lef")))
    if not paths:
        raise ParseError(f"no LEF files in {kit}/lef")
    return paths


def inputs_of(master):
    return [name for name, pin in master["pins"].items()
            if pin["direction"] == "INPUT" and pin["use"] in ("SIGNAL", "CLOCK")]


def outputs_of(master):
    return [name for name, pin in master["pins"].items()
            if pin["direction"] == "OUTPUT" and pin["use"] in ("SIGNAL", "CLOCK")]


# DEF
class Layout:
    def __init__(self):
        self.design = ""
        self.units = None
        self.die = None
        self.rows = []            # x0, y0, x1, site, orient, name
        self.components = {}      # name: master, status, x, y, orient
        self.pins = {}            # port name: net
        self.nets = {}            # net name: [(instance or "PIN", pin)]
        self.net_of = {}          # (instance or "PIN", pin): net

    def um(self, value):
        return value / self.units


SKIPPED = {"VIAS", "REGIONS", "GROUPS", "BLOCKAGES", "SPECIALNETS", "PROPERTYDEFINITIONS",
           "NONDEFAULTRULES", "FILLS", "SLOTS", "STYLES", "SCANCHAINS"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}
PLACEMENT = {"PLACED", "FIXED", "COVER", "UNPLACED"}


def statements(lines, end):
    # One statement of a section, as its tokens, up to its closing semicolon.
    tokens = []
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words[1:2] != [end]:
                raise ParseError(f"line {number}: {line.strip()!r} inside {end}")
            return
        tokens.extend(words)
        if tokens[-1] == ";":
            yield number, tokens
            tokens = []
    raise ParseError(f"no END {end}")


def parse_component(layout, number, tokens):
    if tokens[0] != "-" or len(tokens) < 4:
        raise ParseError(f"line {number}: component {' '.join(tokens[:4])!r}")
    name, master = tokens[1], tokens[2]
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise ParseError(f"line {number}: component {name}: {tokens[index]!r}")
        keyword = tokens[index + 1]
        if keyword in PLACEMENT:
            status = keyword
            if keyword != "UNPLACED":
                if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                    raise ParseError(f"line {number}: component {name}: location")
                x, y, orient = int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
                index += 7
                continue
            index += 2
            continue
        index += 2
        while index < len(tokens) - 1 and tokens[index] != "+":
            index += 1
    layout.components[name] = (master, status, x, y, orient)


def parse_net(layout, number, tokens):
    if tokens[0] != "-" or len(tokens) < 3:
        raise ParseError(f"line {number}: net {' '.join(tokens[:3])!r}")
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise ParseError(f"line {number}: net {name}: connection")
        connection = (tokens[index + 1], tokens[index + 2])
        connections.append(connection)
        layout.net_of[connection] = name
        index += 4
    if tokens[index] not in ("+", ";"):
        raise ParseError(f"line {number}: net {name}: {tokens[index]!r}")
    layout.nets[name] = connections


def read_def(path):
    if not os.path.isfile(path):
        raise ParseError(f"{path} missing")
    layout = Layout()
    handle = open(path)
    lines = enumerate(handle, 1)
    ended = False
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key in HEADER:
            continue
        if key == "DESIGN":
            layout.design = words[1]
        elif key == "UNITS":
            layout.units = int(words[3])
        elif key == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            layout.die = tuple(numbers[:4])
        elif key == "ROW":
            # ROW name site x y orient DO nx BY ny STEP sx sy ;
            if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                raise ParseError(f"line {number}: row {line.strip()!r}")
            x, y, count_x, count_y, step_x = int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])
            if count_y != 1:
                raise ParseError(f"line {number}: vertical row {words[1]}")
            layout.rows.append((x, y, x + count_x * step_x, words[2], words[5], words[1]))
        elif key in SKIPPED:
            for inner_number, inner in lines:
                if inner.split()[:2] == ["END", key]:
                    break
            else:
                raise ParseError(f"no END {key}")
        elif key == "COMPONENTS":
            declared = int(words[1])
            for inner_number, tokens in statements(lines, "COMPONENTS"):
                parse_component(layout, inner_number, tokens)
            if len(layout.components) != declared:
                raise ParseError(f"{len(layout.components)} components read, {declared} declared")
        elif key == "PINS":
            declared = int(words[1])
            for inner_number, tokens in statements(lines, "PINS"):
                if tokens[0] != "-" or tokens[2:4] != ["+", "NET"]:
                    raise ParseError(f"line {inner_number}: pin {' '.join(tokens[:4])!r}")
                layout.pins[tokens[1]] = tokens[4]
            if len(layout.pins) != declared:
                raise ParseError(f"{len(layout.pins)} pins read, {declared} declared")
        elif key == "NETS":
            declared = int(words[1])
            net_lines = nets_only(lines)
            for inner_number, tokens in statements(net_lines, "NETS"):
                parse_net(layout, inner_number, tokens)
            if len(layout.nets) != declared:
                raise ParseError(f"{len(layout.nets)} nets read, {declared} declared")
        elif key == "END" and words[1:2] == ["DESIGN"]:
            ended = True
            break
        else:
            raise ParseError(f"line {number}: {line.strip()[:60]!r}")
    if not ended:
        raise ParseError("no END DESIGN")
    if layout.units is None or layout.die is None:
        raise ParseError("no UNITS or DIEAREA")
    return layout


def nets_only(lines):
    # Wiring lines carry no connections, so only the closing semicolon is kept of them.
    wiring = False
    for number, line in lines:
        stripped = line.lstrip()
        if stripped.startswith("- ") or stripped.startswith("END"):
            wiring = False
        elif stripped.startswith("+") or stripped.startswith("NEW"):
            wiring = True
        if wiring:
            yield number, "+ ;" if line.rstrip().endswith(";") else "+"
        else:
            yield number, line
