"""Design description of the speed grade, from the patched copy's design.json.

It differs from the copy's only in the core clock's period and target, the files that the
grade's patch adds, and, with --prefix, the paths taken from the project's root.
"""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="design.json of the patched copy")
parser.add_argument("--period", required=True, type=float, help="core clock period in ns")
parser.add_argument("--add", nargs="*", default=[], help="RTL files that the grade's patch adds")
parser.add_argument("--prefix", default="", help="the copy's folder, from the project's root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.source))

# CORE CLOCK
core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(core) != 1:
    raise SystemExit("design_json: no single clock on port clk")
core[0]["period_ns"] = args.period
core[0]["target_ns"] = args.period

# ADDED FILES
# They go ahead of the top, which is the last file and instantiates them.
for path in args.add:
    if path not in design["files"]:
        design["files"].insert(len(design["files"]) - 1, path)


def moved(path):
    copied = os.path.join(args.prefix, path)
    if not os.path.exists(copied):
        raise SystemExit(f"design_json: {copied} missing")
    return copied


# PATHS
if args.prefix:
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    design["model"] = moved(design["model"])

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
