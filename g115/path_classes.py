"""Worst setup slack and failing endpoints by path class, from an endpoint report."""

import argparse
import re

CLASSES = [
    ("result stream port", r"^u_result_buffer\."),
    ("result stream out", r"^res_data\["),
    ("lane arithmetic", r"^u_lanes\.g_lane\["),
    ("reduction", r"^u_lanes\.u_readout\."),
    ("macro input", r"\.u_macro/"),
    ("SRAM read", r"^u_memory\..*load"),
    ("control and buffers", r"^u_(memory|issue|bundle_buffer|sample_buffer|scalar|config|clock)"),
    ("crossbar", r"^u_register_file\."),
    ("other ports", r"^[a-z_]+(\[\d+\])?$"),
]

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--rows", type=int, default=0, help="also list the worst endpoints")
args = parser.parse_args()

rows = []
endpoint_line = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")
for line in open(args.report):
    match = endpoint_line.match(line)
    if match:
        rows.append((float(match.group(4)), match.group(1)))
if not rows:
    raise SystemExit("path_classes: no endpoint read from " + args.report)

worst = {}
for slack, endpoint in rows:
    name = next((label for label, pattern in CLASSES if re.search(pattern, endpoint)), "other")
    entry = worst.setdefault(name, [slack, endpoint, 0, 0])
    if slack < entry[0]:
        entry[0], entry[1] = slack, endpoint
    entry[2] += slack < 0
    entry[3] += 1
print(f"{'class':22} {'worst ps':>9} {'failing':>8} {'endpoints':>9}  worst endpoint")
for name, (slack, endpoint, failing, total) in sorted(worst.items(), key=lambda item: item[1][0]):
    print(f"{name:22} {slack:9.1f} {failing:8d} {total:9d}  {endpoint}")
for slack, endpoint in sorted(rows)[: args.rows]:
    print(f"{slack:9.1f}  {endpoint}")
