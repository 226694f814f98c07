"""Design description of a patched copy, with its paths taken from the project's root.

The bench reads its case data from tests/cases under the folder that it runs in, so the
data folder keeps its path; the ECO leaves the cases unchanged.
"""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="design.json of the patched copy")
parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.source))


def moved(path):
    copied = os.path.join(args.prefix, path)
    if not os.path.exists(copied):
        raise SystemExit(f"design_json: {copied} missing")
    return copied


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench.get("inc", [])]
design["model"] = moved(design["model"])
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
