#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHAINS = 16
PHYSICAL_ONLY = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s")


def fail(message):
    print(f"scan-sim: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/7_final.v")
    parser.add_argument("--record", default="build/flow/3_place.log",
                        help="placement log with the stitched chain lengths")
    parser.add_argument("--work", default="build/scan")
    args = parser.parse_args()
    os.chdir(ROOT)

    for path in (args.netlist, args.record, "build/kit/verilog/cells_L.v", "build/kit/verilog/cells_SL.v"):
        if not os.path.isfile(path):
            fail(f"{path} missing")

    # CHAIN LENGTHS FROM THE STITCHING
    lengths = {}
    with open(args.record) as record:
        for line in record:
            match = re.match(r"scan chain (\d+): (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{args.record} gives lengths for chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")

    # NETLIST COPY WITHOUT FILL, DECAP AND TAP CELLS
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.work, "netlist.v")
    scan_flops = 0
    with open(args.netlist) as source, open(netlist, "w") as copy:
        skipping = False
        for line in source:
            if skipping:
                skipping = not line.rstrip().endswith(");")
                continue
            if PHYSICAL_ONLY.match(line):
                skipping = not line.rstrip().endswith(");")
                continue
            if re.match(r"^\s*SDFH\w*\s", line):
                scan_flops += 1
            copy.write(line)
    if scan_flops != sum(lengths.values()):
        fail(f"netlist has {scan_flops} scan flops, the chains hold {sum(lengths.values())}")
    print(f"netlist: {scan_flops} scan flops in {CHAINS} chains")

    # SIMULATION
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        for path in ("build/kit/verilog/cells_L.v", "build/kit/verilog/cells_SL.v",
                     "tests/models/fakeram_256x64.sv", netlist, "tests/scan/scan_shift_tb.sv"):
            out.write(path + "\n")
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    log_path = os.path.join(args.work, "scan_shift.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["tools/sim_netlist.sh", file_list, "scan_shift_tb", os.path.join(args.work, "sim"),
                                 *plusargs], stdout=log, stderr=subprocess.STDOUT)
    lines = [line.rstrip() for line in open(log_path)]
    for line in lines:
        if line.startswith("chain ") or line.startswith("SCAN"):
            print(line)
    if result.returncode != 0 or "SCAN PASS" not in lines:
        fail(f"simulation did not pass (exit {result.returncode}), see {log_path}")
    print("scan-sim: PASS")


if __name__ == "__main__":
    main()
