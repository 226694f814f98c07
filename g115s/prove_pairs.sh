#!/bin/bash
# Usage: g115s/prove_pairs.sh NETLIST PAIRS WORK
# Proves each listed pair of nets equal in one step, with every register's state and every
# input free. Clock gates, macros, ties and physical cells are taken out first, so their
# outputs are free as well; a pair that holds then holds in the design.
set -u
netlist=$1
pairs=$2
work=$3
mkdir -p "$work"
[ -f "$netlist" ] || { echo "prove-pairs: FAIL no netlist $netlist"; exit 1; }
[ -f "$pairs" ] || { echo "prove-pairs: FAIL no list $pairs"; exit 1; }
count=$(grep -c . "$pairs")
if [ "$count" -eq 0 ]; then
    echo "prove-pairs: PASS nothing to prove"
    exit 0
fi
{
    for library in build/kit/lib/SS/*_L.lib build/kit/lib/SS/*_SL.lib; do
        echo "read_liberty -ignore_miss_func $library"
    done
    echo "read_liberty -lib build/kit/lib/fakeram_256x64.lib"
    echo "read_verilog $netlist"
    echo "hierarchy -top vdsp_tile"
    echo "flatten"
    echo "delete t:ICG* t:fakeram* t:TAPCELL* t:FILLER* t:DECAP* t:TIE*"
    printf "sat -seq 1 -verify"
    while read -r first second; do
        printf " -prove %s %s" "$first" "$second"
    done <"$pairs"
    echo
} >"$work/prove.ys"
if ! timeout 1800 yosys -q -l "$work/prove.log" "$work/prove.ys" >"$work/prove.out" 2>&1; then
    grep -E "ERROR|failed" "$work/prove.log" | head -5
    echo "prove-pairs: FAIL $count pairs not proved equal (log $work/prove.log)"
    exit 1
fi
grep -q "SAT proof finished - no model found: SUCCESS" "$work/prove.log" \
    || { echo "prove-pairs: FAIL the proof's success line is missing (log $work/prove.log)"; exit 1; }
echo "prove-pairs: PASS $count pairs of enable nets equal for every register state and input"
