#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--out", required=True)
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--drop-cluster", help="cluster number whose cells are deleted, such as 001")
fault.add_argument("--move-input", help="INSTANCE/PIN taken off its net")
parser.add_argument("--to", help="net that the moved input joins")
args = parser.parse_args()
if args.move_input and not args.to:
    parser.error("--move-input needs --to")

# DROPPED CLUSTER
# The cells and their connections go, and the component count follows. Their nets stay, empty.
if args.drop_cluster:
    prefix = f"spare_c{args.drop_cluster}_"
    component = re.compile(r"^\s+- " + re.escape(prefix) + r"\S+ \S+ .*;\s*$")
    connection = re.compile(r" \( " + re.escape(prefix) + r"\S+ \S+ \)")
    lines = []
    dropped = 0
    section = ""
    for line in open(args.def_path):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]) or words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
            section = words[0] if words[0] != "END" else ""
        if section == "COMPONENTS" and component.match(line):
            dropped += 1
            continue
        if section == "NETS":
            line = connection.sub("", line)
            if not line.strip():
                continue
        lines.append(line)
    if dropped == 0:
        sys.exit(f"spare faults: no cells of cluster {args.drop_cluster}")
    for index, line in enumerate(lines):
        match = re.match(r"^COMPONENTS (\d+) ;", line)
        if match:
            lines[index] = f"COMPONENTS {int(match.group(1)) - dropped} ;\n"
    print(f"spare faults: {dropped} cells of cluster {args.drop_cluster} deleted")

# MOVED INPUT
if args.move_input:
    instance, pin = args.move_input.split("/")
    connection = f" ( {instance} {pin} )"
    lines = open(args.def_path).readlines()
    removed = 0
    added = 0
    for index, line in enumerate(lines):
        if connection in line:
            lines[index] = line.replace(connection, "", 1)
            removed += 1
        if line.startswith(f"    - {args.to} "):
            name_end = len(f"    - {args.to}")
            lines[index] = lines[index][:name_end] + connection + lines[index][name_end:]
            added += 1
    if removed != 1 or added != 1:
        sys.exit(f"spare faults: {args.move_input} found {removed} times, net {args.to} {added} times")
    print(f"spare faults: {args.move_input} moved to {args.to}")

with open(args.out, "w") as handle:
    handle.writelines(lines)
