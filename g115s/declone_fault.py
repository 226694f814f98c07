#!/usr/bin/env python3
"""Write a copy of a netlist whose first sample entry clone takes another entry's enable."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
statements = text.split(";")
enables = {}
for statement in statements:
    match = re.match(r"\s*ICG\S+\s+\\u_sample_buffer\.g_entry\[(\d+)\]\.u_gate\.u_cell\s+\(", statement)
    if match:
        enables[match.group(1)] = re.search(r"\.ENA\(\s*(\S+?)\s*\)", statement).group(1)
for index, statement in enumerate(statements):
    match = re.match(r"\s*ICG\S+\s+\\u_sample_buffer\.g_entry\[0\]\.u_gate\.u_cell_clone1\s+\(", statement)
    if match and "1" in enables:
        statements[index] = re.sub(r"\.ENA\(\s*\S+?\s*\)", f".ENA({enables['1']})", statement)
        break
else:
    sys.exit("declone-fault: no clone of entry 0 or no gate of entry 1")
open(args.out, "w").write(";".join(statements))
print(f"declone-fault: the first clone of entry 0 now takes entry 1's enable {enables['1']}")
