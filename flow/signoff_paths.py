"""Prints the worst setup and hold endpoints of a sign-off run as reStructuredText tables."""
import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="the sign-off run's output folder")
parser.add_argument("--setup", default="func/SS", help="mode/corner of the setup table")
parser.add_argument("--hold", default="func/FF", help="mode/corner of the hold table")
parser.add_argument("--setup-count", type=int, default=10)
parser.add_argument("--hold-count", type=int, default=5)
args = parser.parse_args()


# CLASSES
# The endpoint decides, except where a port or a macro pin starts or ends the path.
def path_class(kind, endpoint, startpoint):
    if kind == "output" or "/" not in startpoint:
        return "port path"
    if "u_macro/" in endpoint:
        return "macro input"
    if "u_macro/" in startpoint:
        return "macro output"
    if endpoint.endswith("/SI"):
        return "scan chain"
    if endpoint.startswith("u_lanes.u_readout."):
        return "reduction"
    if endpoint.startswith("u_lanes.g_lane["):
        return "lane arithmetic"
    if endpoint.startswith(("u_memory.g_load[", "u_memory.store")):
        return "crossbar"
    return "control and buffers"


def read_slacks(mode_corner, analysis):
    table = os.path.join(args.run, "timing", mode_corner, "sta.tsv")
    if not os.path.isfile(table):
        sys.exit(f"signoff paths: {table} missing")
    rows = []
    with open(table) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != analysis:
                continue
            # slack, min or max, check, flag, slack in ns, endpoint, startpoint
            if len(fields) != 7:
                sys.exit(f"signoff paths: {table}:{number}: unexpected slack row: {line.strip()}")
            try:
                slack = float(fields[4])
            except ValueError:
                sys.exit(f"signoff paths: {table}:{number}: no slack in: {line.strip()}")
            kind = "output" if fields[2].startswith("output") else "register"
            rows.append((slack, fields[5], fields[6], kind))
    if not rows:
        sys.exit(f"signoff paths: no {analysis} slack rows in {table}")
    rows.sort()
    return rows


def table(title, rows, count):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for heading in ("Slack (ps)", "Start", "End", "Class"):
        print(f"   {'*' if heading.startswith('Slack') else ' '} - {heading}")
    for slack, endpoint, startpoint, kind in rows[:count]:
        print(f"   * - {1000 * slack:.1f}")
        print(f"     - ``{startpoint}``")
        print(f"     - ``{endpoint}``")
        print(f"     - {path_class(kind, endpoint, startpoint)}")
    print()


def worst_by_class(title, rows):
    worst = {}
    for slack, endpoint, startpoint, kind in rows:
        name = path_class(kind, endpoint, startpoint)
        worst.setdefault(name, (slack, endpoint, startpoint, kind))
    ordered = sorted(worst.values())
    table(title, ordered, len(ordered))


setup = read_slacks(args.setup, "max")
hold = read_slacks(args.hold, "min")
table(f"Worst setup endpoints, {args.setup}", setup, args.setup_count)
worst_by_class(f"Worst setup endpoint of each class, {args.setup}", setup)
table(f"Worst hold endpoints, {args.hold}", hold, args.hold_count)
worst_by_class(f"Worst hold endpoint of each class, {args.hold}", hold)
