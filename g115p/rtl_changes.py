#!/usr/bin/env python3
"""Checks that the respin's RTL differs from ECO 2's only where the module proofs cover it."""
import argparse
import difflib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--golden", required=True, help="ECO 2's rtl folder")
parser.add_argument("--candidate", required=True, help="the respin's rtl folder")
parser.add_argument("--proved", nargs="+", required=True, help="files whose modules are proved")
parser.add_argument("--top", required=True, help="the top file, which may only add the scalar unit's scan enable")
args = parser.parse_args()


def files(root):
    found = set()
    for folder, _, names in os.walk(root):
        for name in names:
            found.add(os.path.relpath(os.path.join(folder, name), root))
    return found


golden = files(args.golden)
candidate = files(args.candidate)
faults = []
for path in sorted(golden ^ candidate):
    faults.append(f"{path}: only in {'ECO 2' if path in golden else 'the respin'}")
changed = []
for path in sorted(golden & candidate):
    with open(os.path.join(args.golden, path)) as handle:
        old = handle.read().splitlines()
    with open(os.path.join(args.candidate, path)) as handle:
        new = handle.read().splitlines()
    if old == new:
        continue
    changed.append(path)
    if path in args.proved:
        continue
    if path != args.top:
        faults.append(f"{path}: changed and not proved")
        continue
    diff = [line for line in difflib.unified_diff(old, new, lineterm="", n=0)
            if not line.startswith(("---", "+++", "@@"))]
    added = [line[1:].strip() for line in diff if line.startswith("+")]
    removed = [line for line in diff if line.startswith("-")]
    if removed or added != [".scan_en       (scan_en),"]:
        faults.append(f"{path}: changes other than the scalar unit's scan enable: {diff[:4]}")
    else:
        block = "\n".join(new)
        position = block.index(".scan_en       (scan_en),")
        if block.rfind("vdsp_scalar u_scalar (", 0, position) < block.rfind(");", 0, position):
            faults.append(f"{path}: the added scan enable is not on u_scalar")
for path in args.proved:
    if path not in changed:
        faults.append(f"{path}: listed as proved but unchanged")
if faults:
    for fault in faults:
        print(f"rtl changes: FAIL {fault}")
    sys.exit(1)
print(f"rtl changes: {len(changed)} files differ from ECO 2's: {', '.join(changed)}; "
      f"all but {args.top} are proved module by module, and {args.top} only adds the scalar unit's scan enable")
