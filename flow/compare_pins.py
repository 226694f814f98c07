"""Compares the pins of two abstracts: names, direction, use, layers and shapes."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs=2, required=True, metavar=("REFERENCE", "CANDIDATE"))
args = parser.parse_args()


def pins(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        lines = [" ".join(line.split()) for line in match.group(2).splitlines() if line.strip()]
        found[match.group(1)] = lines
    if not found:
        print(f"compare-pins: FAIL no pins read from {path}")
        sys.exit(1)
    return found


reference = pins(args.lef[0])
candidate = pins(args.lef[1])
failures = 0
for name in sorted(set(reference) | set(candidate)):
    if name not in candidate:
        print(f"compare-pins: FAIL {name} missing from {args.lef[1]}")
        failures += 1
    elif name not in reference:
        print(f"compare-pins: FAIL {name} is not a pin of {args.lef[0]}")
        failures += 1
    elif reference[name] != candidate[name]:
        print(f"compare-pins: FAIL {name} differs")
        failures += 1
shapes = sum(sum(1 for line in lines if line.startswith("RECT")) for lines in reference.values())
if failures:
    print(f"compare-pins: {failures} of {len(reference)} pins differ")
    sys.exit(1)
print(f"compare-pins: PASS {len(reference)} pins with {shapes} shapes equal in {args.lef[0]} and {args.lef[1]}")
