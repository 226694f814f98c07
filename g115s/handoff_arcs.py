import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# SCAN ENABLE ARCS
# The shift mode times scan_en against both shift clocks, so each shift model has exactly a
# setup and a hold arc of scan_en against each clock port. The functional mode holds scan_en
# at 0, so the functional models have none.
SCAN_ENABLE = "scan_en"
SCAN_ENABLE_CLOCKS = {"func": set(), "shift": {"core_clk", "fab_clk"}}
SCAN_ENABLE_ARCS = {
    "func": set(),
    "shift": {("clk", "setup_rising"), ("clk", "hold_rising"), ("hclk", "setup_rising"), ("hclk", "hold_rising")},
}

failures = []


def fail(text):
    failures.append(text)
    print(f"handoff-arcs: FAIL {text}")


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        print(f"handoff-arcs: FAIL cannot read {path}: {error.strerror}")
        sys.exit(1)


# MODE OF THE MODEL
library_text = read(args.lib)
library = re.search(r"^library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", library_text, re.M)
library = library.group(1) if library else ""
if re.fullmatch(rf"{re.escape(args.top)}_shift_[A-Z]+", library):
    mode = "shift"
elif re.fullmatch(rf"{re.escape(args.top)}_[A-Z]+", library):
    mode = "func"
else:
    print(f"handoff-arcs: FAIL {args.lib} holds the library '{library}', of neither mode of {args.top}")
    sys.exit(1)

# CLOCK OF EACH PORT
# From the hand-off constraints: the clock of each clock port, and the clocks against which
# each other port has its input or output delay.
sdc = read(args.sdc)


def names(text):
    return text.strip("{}").split()


clock_port = {}
for clock, port in re.findall(r"^create_clock -name (\S+) .*\[get_ports (\S+)\]$", sdc, re.M):
    clock_port[names(port)[0]] = clock
patterns = collections.defaultdict(set)
for command, clock, ports in re.findall(
        r"^(set_input_delay|set_output_delay) -clock (\S+) .*\[get_ports (\{[^}]*\}|\S+)\]$", sdc, re.M):
    for pattern in names(ports):
        patterns[pattern].add(clock)
if not clock_port or not patterns:
    fail(f"no clocks or port delays in {args.sdc}")


def clocks_of(port):
    if port in clock_port:
        return {clock_port[port]}
    found = set()
    for pattern, clocks in patterns.items():
        if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port):
            found |= clocks
    return found


def domain(port):
    return "/".join(sorted(clocks_of(port))) or "none"


# The constraints must be those of the model's mode.
held = re.search(rf"^set_case_analysis 0 \[get_ports \{{?{SCAN_ENABLE}\}}?\]$", sdc, re.M)
if mode == "func" and not held:
    fail(f"{args.sdc} does not hold {SCAN_ENABLE} at 0 for a functional model")
if mode == "shift" and re.search(rf"^set_case_analysis \S+ \[get_ports \{{?{SCAN_ENABLE}\}}?\]$", sdc, re.M):
    fail(f"{args.sdc} holds {SCAN_ENABLE} for a shift model")
if mode == "shift" and clocks_of(SCAN_ENABLE) != SCAN_ENABLE_CLOCKS[mode]:
    fail(f"{args.sdc} times {SCAN_ENABLE} against {domain(SCAN_ENABLE)}, not against "
         f"{'/'.join(sorted(SCAN_ENABLE_CLOCKS[mode]))}")

# ARCS OF THE MODEL
# Groups are read line by line: a group opens with 'name (...) {' and closes with '}'.
pins = {}
stack = []
for number, line in enumerate(library_text.splitlines(), 1):
    header = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$", line)
    if header:
        kind, name = header.groups()
        stack.append({"kind": kind, "name": name, "attributes": {}})
        if kind == "pin" and [group["kind"] for group in stack[:-1]][-1:] in (["cell"], ["bus"]):
            pins[name] = {"direction": None, "arcs": []}
        continue
    if re.match(r"\s*\}\s*$", line):
        if not stack:
            fail(f"{args.lib} line {number}: closes a group that was not opened")
            break
        group = stack.pop()
        if group["kind"] == "timing" and stack and stack[-1]["kind"] == "pin":
            attributes = group["attributes"]
            pins[stack[-1]["name"]]["arcs"].append(
                (attributes.get("related_pin", "-"), attributes.get("timing_type", "combinational")))
        continue
    attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
    if attribute and stack:
        stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
        if attribute.group(1) == "direction" and stack[-1]["kind"] == "pin" and stack[-1]["name"] in pins:
            pins[stack[-1]["name"]]["direction"] = attribute.group(2).strip()
if stack:
    fail(f"{args.lib}: {len(stack)} groups left open")
if not pins:
    fail(f"no pins of {args.top} in {args.lib}")
if SCAN_ENABLE not in pins:
    fail(f"no pin {SCAN_ENABLE} in {args.lib}")

# EVERY ARC AND THE CLOCKS AT BOTH ENDS
# An arc whose related pin is a clock belongs to that clock, and one whose related pin is a
# data port is an arc from port to port. Each arc may only join pins of one clock. The scan
# enable's arcs are held to the list above instead, since its port has both clocks in shift.
rows = []
totals = collections.Counter()
for name in sorted(pins, key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]):
    pin = pins[name]
    own = domain(name)
    counts = collections.Counter(pin["arcs"])
    for (related, kind), count in sorted(counts.items()):
        other = domain(related) if related != "-" else own
        if name == SCAN_ENABLE:
            verdict = "listed" if (related, kind) in SCAN_ENABLE_ARCS[mode] else "unlisted"
            if verdict == "unlisted":
                fail(f"{name} has a {kind} arc from {related} ({other}), which the {mode} models may not have")
            elif other not in clocks_of(name):
                verdict = "crossing"
                fail(f"{name} has a {kind} arc from {related} ({other}), a clock it is not timed against")
        elif related != "-" and related not in clock_port:
            verdict = "port_to_port"
            fail(f"{name} has a {kind} arc from the data port {related}")
        elif other != own or own == "none":
            verdict = "crossing"
            fail(f"{name} ({own}) has a {kind} arc from {related} ({other})")
        else:
            verdict = "one_clock"
        rows.append((name, pin["direction"], own, related, other, kind, count, verdict))
        totals[(own, related, other, kind)] += count
found = set(pins.get(SCAN_ENABLE, {"arcs": []})["arcs"])
for related, kind in sorted(SCAN_ENABLE_ARCS[mode] - found):
    fail(f"{SCAN_ENABLE} has no {kind} arc from {related}, which the {mode} models must have")

with open(args.out, "w") as file:
    file.write(f"# Generated by g115s/handoff_arcs.py from {args.lib} and {args.sdc}.\n")
    file.write("pin\tdirection\tpin_clock\trelated_pin\trelated_clock\ttiming_type\tgroups\tverdict\n")
    for row in rows:
        file.write("\t".join(str(value) for value in row) + "\n")

print(f"handoff-arcs: {args.lib}: {mode} model, {len(pins)} pins, {sum(totals.values())} timing groups")
for (own, related, other, kind), count in sorted(totals.items()):
    print(f"handoff-arcs:   pins of {own}, related pin {related} ({other}), {kind}: {count}")
if failures:
    print(f"handoff-arcs: {len(failures)} failures")
    sys.exit(1)
listed = ", ".join(f"{kind} from {related}" for related, kind in sorted(SCAN_ENABLE_ARCS[mode])) or "none"
print(f"handoff-arcs: PASS, {SCAN_ENABLE} arcs exactly as listed ({listed}), every other arc within one clock "
      "and none from port to port")
