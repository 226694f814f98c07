"""The grade's flow check: every stage and every hand-off constraint file at the grade's period."""

import argparse
import glob
import os
import re
import sys

# Stages that read the functional constraints, and those that time nothing.
TIMED_STAGES = ["1_floorplan", "3_place", "4_cts", "5_global_route", "6_route", "8_eco"]
UNTIMED_STAGES = ["2_scan", "7_final"]

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="the grade's stage folder")
parser.add_argument("--period", required=True, type=float, help="core clock period in ns")
parser.add_argument("--synthesis", default="", help="the period, in ns, that synthesis reports it aimed at")
parser.add_argument("--handoff", help="a hand-off folder, whose functional constraints are checked too")
args = parser.parse_args()

failures = []


def close(value):
    return abs(value - args.period) < 0.0005


# SYNTHESIS
try:
    synthesis = float(args.synthesis)
except ValueError:
    synthesis = None
if synthesis is None:
    failures.append(f"synthesis: no period read ({args.synthesis!r})")
elif not close(synthesis):
    failures.append(f"synthesis: aimed at {synthesis:.3f} ns")
else:
    print(f"period: synthesis {synthesis:.3f} ns")

# STAGE LOGS
for stage in TIMED_STAGES:
    log = os.path.join(args.run, stage + ".log")
    if not os.path.exists(log):
        failures.append(f"{stage}: no log")
        continue
    periods = [float(value) for value in re.findall(r"^constraints: core_clk period ([0-9.]+) ns$", open(log).read(), re.M)]
    if not periods:
        failures.append(f"{stage}: the log gives no core_clk period")
    elif not all(close(period) for period in periods):
        failures.append(f"{stage}: core_clk at {sorted(set(periods))} ns")
    else:
        print(f"period: {stage} {periods[0]:.3f} ns ({len(periods)} reads of the constraints)")
for stage in UNTIMED_STAGES:
    log = os.path.join(args.run, stage + ".log")
    if not os.path.exists(log):
        failures.append(f"{stage}: no log")
    elif "constraints: core_clk period" in open(log).read():
        failures.append(f"{stage}: reads constraints, but is not checked as a timed stage")
    else:
        print(f"period: {stage} reads no constraints")

# HAND-OFF CONSTRAINTS
# The core clock and both bounds on the crossings are at the grade's period, in ps.
if args.handoff:
    files = sorted(glob.glob(os.path.join(args.handoff, "func_*.sdc")))
    if not files:
        failures.append(f"hand-off: no functional constraints in {args.handoff}")
    for path in files:
        text = open(path).read()
        clock = re.findall(r"^create_clock -name core_clk -period ([0-9.]+) ", text, re.M)
        bounds = re.findall(r"^set_max_delay ([0-9.]+) -ignore_clock_latency", text, re.M)
        name = os.path.basename(path)
        if len(clock) != 1 or not close(float(clock[0]) / 1000):
            failures.append(f"hand-off {name}: core_clk {clock}")
        elif len(bounds) != 2 or not all(close(float(bound) / 1000) for bound in bounds):
            failures.append(f"hand-off {name}: crossing bounds {bounds}")
        else:
            print(f"period: hand-off {name} core_clk and crossing bounds {float(clock[0]) / 1000:.3f} ns")

for failure in failures:
    print("period: FAIL " + failure)
if failures:
    sys.exit(1)
print(f"period: PASS, every stage at {args.period:.3f} ns")
