#!/usr/bin/env python3
"""Clock arrivals and result port timing of the respin's hand-off against ECO 2's, each within a tolerance."""
import argparse
import csv
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="ECO 2's hand-off folder")
parser.add_argument("--respin", required=True, help="the respin's hand-off folder")
parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
args = parser.parse_args()

FIELDS = ("min", "mean", "max", "budget reference")


def insertion(folder):
    rows = {}
    with open(f"{folder}/clock_insertion.txt") as handle:
        lines = handle.read().splitlines()
    header = [index for index, line in enumerate(lines) if line.startswith("clock ")]
    if len(header) != 1:
        raise ValueError(f"{folder}/clock_insertion.txt: no table header")
    for line in lines[header[0] + 1:]:
        if not line.strip():
            continue
        parts = line.split()
        if len(parts) != 10:
            raise ValueError(f"{folder}/clock_insertion.txt: unparsed line {line!r}")
        clock, _, corner = parts[:3]
        values = [float(value) for value in parts[5:8]] + [float(parts[9])]
        rows[(clock, corner)] = dict(zip(FIELDS, values))
    if not rows:
        raise ValueError(f"{folder}/clock_insertion.txt: no rows")
    return rows


def result_port(folder, corner, column):
    values = []
    with open(f"{folder}/work/netlist_func_{corner}.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["port"].startswith("res_data["):
                values.append(float(row[column]))
    if len(values) != 256:
        raise ValueError(f"{folder}: {len(values)} res_data bits read at {corner}, not 256")
    return values


try:
    reference = insertion(args.reference)
    respin = insertion(args.respin)
    checks = []
    for key in sorted(reference):
        if key not in respin:
            raise ValueError(f"{args.respin}: no row for {key[0]} at {key[1]}")
        for field in FIELDS:
            checks.append((f"{key[0]} {key[1]} {field}", reference[key][field], respin[key][field]))
    late = (result_port(args.reference, "SS", "arrival_max"), result_port(args.respin, "SS", "arrival_max"))
    early = (result_port(args.reference, "FF", "arrival_min"), result_port(args.respin, "FF", "arrival_min"))
except (OSError, ValueError, KeyError) as error:
    print(f"compare-handoff: FAIL: {error}")
    sys.exit(1)
checks.append(("res_data SS latest clock to output", max(late[0]), max(late[1])))
checks.append(("res_data SS mean clock to output", statistics.mean(late[0]), statistics.mean(late[1])))
checks.append(("res_data FF earliest clock to output", min(early[0]), min(early[1])))
checks.append(("res_data FF mean clock to output", statistics.mean(early[0]), statistics.mean(early[1])))

failed = 0
for name, old, new in checks:
    difference = new - old
    verdict = "ok" if abs(difference) <= args.tolerance else "FAIL"
    failed += verdict == "FAIL"
    print(f"  {name:40s} ECO 2 {old:7.1f}  respin {new:7.1f}  {difference:+6.1f} ps  {verdict}")
if failed:
    print(f"compare-handoff: FAIL {failed} of {len(checks)} figures differ from ECO 2's by more than {args.tolerance:g} ps")
    sys.exit(1)
print(f"compare-handoff: PASS {len(checks)} figures within {args.tolerance:g} ps of ECO 2's")
