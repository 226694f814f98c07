#!/bin/sh
# Usage: [LANES=4] tests/run_bench.sh [sim|verilator|both] [RUN_PATTERN]
set -eu

cd "$(dirname "$0")/.."
mode=${1:-both}
pattern=${2:-.}
lanes=${LANES:-8}
build=build/tb
top=vdsp_tile_tb
export TMPDIR=/tmp

# CORE CLOCK
# The period is the first clock's in the design file, as the sign-off bench takes it, so a
# grade with its own design file runs at its own period.
period=$(python3 - <<'PYTHON'
import json
import sys

try:
    design = json.load(open("design.json"))
except (OSError, ValueError) as error:
    sys.exit(f"run_bench: design.json can't be read: {error}")
clocks = design.get("clocks") if isinstance(design, dict) else None
clock = clocks[0] if isinstance(clocks, list) and clocks and isinstance(clocks[0], dict) else {}
period = clock.get("period_ns")
if clock.get("port") != "clk":
    sys.exit("run_bench: the first clock of design.json is not clk")
if isinstance(period, bool) or not isinstance(period, (int, float)) or period <= 0:
    sys.exit("run_bench: design.json gives clk no period_ns")
print(period)
PYTHON
) || exit 1
echo "run_bench: core clock $period ns (design.json)"

# The tile's parameter is set for a build of the simulator alone, by a defparam in a second
# top under build/, so the sources and design.json keep the built size.
if [ "$lanes" != 8 ]; then
    if [ "$mode" != sim ]; then
        echo "run_bench: LANES=$lanes runs in the simulator only"
        exit 1
    fi
    build=build/tb_lanes$lanes
    top=vdsp_tile_tb,bench_lanes
fi
mkdir -p "$build/logs"

# FILE LIST
for file in rtl/files.f tests/tb/vdsp_tb_pkg.sv tests/tb/vdsp_tile_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "run_bench: $file missing"
        exit 1
    fi
done
{
    grep -v '^[[:space:]]*$' rtl/files.f | grep -v '^#'
    ls tests/models/*.sv
    echo tests/tb/vdsp_tb_pkg.sv
    echo tests/tb/vdsp_tile_tb.sv
} >"$build/bench.f"
if [ "$lanes" != 8 ]; then
    printf 'module bench_lanes;\n  defparam vdsp_tile_tb.dut.LANES = %s;\nendmodule\n' "$lanes" >"$build/lanes.sv"
    echo "$build/lanes.sv" >>"$build/bench.f"
fi

# RUNS
# The runs are those of design.json, with the list below until that file names them.
python3 - "$build/runs.txt" <<'PYTHON'
import json
import os
import sys

runs = [
    "+test=workload",
    "+test=latency",
    "+test=kernels",
    "+test=perturbed +seed=7",
    "+test=stalls +seed=3",
    "+test=conflicts",
    "+test=registers +seed=5",
    "+test=resets +seed=1",
    "+test=resets +seed=2",
    "+test=crossing +seed=4",
    "+test=crossing +seed=9 +fab_phase_ns=1.913",
]
if os.path.exists("design.json"):
    bench = json.load(open("design.json")).get("bench") or {}
    runs = bench.get("plusargs") or runs
with open(sys.argv[1], "w") as out:
    for run in runs:
        out.write(run + "\n")
PYTHON
grep -e "$pattern" "$build/runs.txt" >"$build/selected.txt" || true
if [ ! -s "$build/selected.txt" ]; then
    echo "run_bench: no run matches $pattern"
    exit 1
fi

# BUILD
if [ "$mode" != sim ]; then
    echo "building the bench in Verilator"
    if ! verilator --binary --timing -Wno-fatal -j 2 --top-module vdsp_tile_tb -Mdir "$build/verilator" \
            -o bench -f "$build/bench.f" >"$build/logs/verilator_build.log" 2>&1; then
        grep -E '%Error' "$build/logs/verilator_build.log" | head -20
        echo "run_bench: Verilator build failed"
        exit 1
    fi
fi

# RUN
failed=0
verilator_seconds=0
while read -r run; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    if [ "$mode" != verilator ]; then
        log="$build/logs/$name.sim.log"
        # shellcheck disable=SC2086
        status=0
        tools/sim.sh "$build/bench.f" "$top" "$build/sim" $run +period_ns=$period >"$log" 2>&1 || status=$?
        last=$(grep -v '^- ' "$log" | tail -1)
        # A failed assertion or $error ends the simulator with a non-zero status, even where
        # the bench goes on to print its verdict.
        if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
            echo "pass  simulator  $name"
            if [ "$mode" = sim ]; then grep "^FIGURE" "$log" || true; fi
        else
            echo "FAIL  simulator  $name (exit $status): $last"
            failed=1
        fi
    fi
    if [ "$mode" != sim ]; then
        log="$build/logs/$name.verilator.log"
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        "$build/verilator/bench" $run +period_ns=$period >"$log" 2>&1 || true
        seconds=$(echo "$(date +%s.%N) - $start" | bc)
        verilator_seconds=$(echo "$verilator_seconds + $seconds" | bc)
        last=$(grep -v '^- ' "$log" | tail -1)
        if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
            echo "pass  verilator  $name ($seconds s)"
        else
            echo "FAIL  verilator  $name ($seconds s): $last"
            failed=1
        fi
        grep '^FIGURE' "$log" || true
    fi
done <"$build/selected.txt"

if [ "$mode" != sim ]; then
    echo "Verilator runs took $verilator_seconds s together (limit 40 s)"
    if [ "$(echo "$verilator_seconds > 40" | bc)" = 1 ]; then
        failed=1
    fi
fi
if [ "$failed" != 0 ]; then
    echo "run_bench: FAIL"
    exit 1
fi
echo "run_bench: PASS"
