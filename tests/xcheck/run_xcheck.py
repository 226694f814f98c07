#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT_CELLS = ["build/kit/verilog/cells_L.v", "build/kit/verilog/cells_SL.v"]


def run(name, files, script, work):
    for path in files:
        if not os.path.isfile(path):
            print(f"xcheck {name}: FAIL: {path} missing")
            return False
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, f"{name}.f")
    with open(file_list, "w") as out:
        out.write("\n".join(files) + "\n")
    log_path = os.path.join(work, f"{name}.log")
    with open(log_path, "w") as log:
        result = subprocess.run([script, file_list, "xcheck_tb", os.path.join(work, name)],
                                stdout=log, stderr=subprocess.STDOUT)
    lines = [line.rstrip() for line in open(log_path)]
    for line in lines:
        if line.startswith(("start", "ERROR", "ID ", "S0 ", "CTRL ", "result", "errors", "XCHECK")):
            print(f"  {line}")
    passed = result.returncode == 0 and "XCHECK PASS" in lines
    print(f"xcheck {name}: {'PASS' if passed else 'FAIL'} (log {log_path})")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/0_synth.v")
    parser.add_argument("--work", default="build/xcheck")
    parser.add_argument("--only", choices=["rtl", "netlist"])
    args = parser.parse_args()
    os.chdir(ROOT)

    bench = "tests/xcheck/xcheck_tb.sv"
    rtl = json.load(open("design.json"))["files"]
    models = sorted(os.path.join("tests/models", name) for name in os.listdir("tests/models"))
    passed = True
    if args.only in (None, "rtl"):
        passed &= run("rtl", models + rtl + [bench], "tools/sim.sh", args.work)
    if args.only in (None, "netlist"):
        passed &= run("netlist", KIT_CELLS + ["tests/models/fakeram_256x64.sv", args.netlist, bench],
                      "tools/sim_netlist.sh", args.work)
    print(f"xcheck: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
