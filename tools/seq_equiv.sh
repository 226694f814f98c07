#!/bin/sh
# Usage: tools/seq_equiv.sh GOLDEN_LIST CANDIDATE_LIST TOP WORK_DIR
# Sequential equivalence of two RTL designs from a reset. eqcheck takes RTL only as the
# golden, so the candidate is synthesized with gatesyn and its netlist is proved twice:
# against the candidate's own RTL, then against the golden. Exit 0 equivalent, 1 not
# equivalent, 2 no answer, 6 the netlist differs from its own RTL, other codes as eqcheck's.
set -eu

golden_list=$1
candidate_list=$2
top=$3
work=$4
reset=${RESET:?RESET=PORT=LEVEL is required}
reset_cycles=${RESET_CYCLES:?RESET_CYCLES is required}
clocks=${CLOCK_PORTS:-clk}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-1200}
memory=${EQUIV_MEMORY_GB:-8}
export TMPDIR=/tmp

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real folder and reads copies one level below.
for input in "$golden_list" "$candidate_list"; do
    [ -s "$input" ] || { echo "seq_equiv: missing file list $input"; exit 5; }
done
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.json "$work"/*.log "$work"/*.vcd
mkdir -p "$work/in/lib"

# LIBRARIES
library_options=""
library_list=""
for library in "$KIT"/lib/SS/*_L.lib; do
    cp "$library" "$work/in/lib/"
    library_options="$library_options --lib $work/in/lib/$(basename "$library")"
    library_list="$library_list${library_list:+, }'in/lib/$(basename "$library")'"
done

# REFERENCES
for side in golden candidate; do
    if [ "$side" = golden ]; then list=$golden_list; else list=$candidate_list; fi
    # shellcheck disable=SC2086
    gatesyn ref --top "$top" $library_options --findings "$work/in/$side.findings" -o "$work/in/$side.v" \
        -f "$list" >"$work/${side}_ref.log" 2>&1 || { tail -20 "$work/${side}_ref.log"; exit 4; }
done

# CANDIDATE NETLIST
# Registers keep their names as in the tile's synthesis, and the inner stages guide the
# first proof.
SEQ_EQUIV_TOP=$top SEQ_EQUIV_LIST=$(realpath "$candidate_list") SEQ_EQUIV_WORK=$work SEQ_EQUIV_THREADS=$threads \
    gatesyn "$(dirname "$0")/seq_equiv.tcl" >"$work/candidate_synth.log" 2>&1 \
    || { tail -20 "$work/candidate_synth.log"; exit 4; }

# JOBS
clock_list=""
for clock in $clocks; do
    clock_list="$clock_list${clock_list:+, }'$clock'"
done
write_job() {
    cat >"$work/$1.yaml" <<EOF
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/net.v', 'in/$2.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$library_list]
mode: reset
registers: free
reset: {${reset%%=*}: ${reset#*=}}
reset_cycles: $reset_cycles
clock: [$clock_list]
coarse_cells: true
golden_x: free
$3
report_json: $1.json
log_file: $1.log
trace_vcd: $1.vcd
threads: $threads
budget_wall_s: $wall
budget_rss_gb: $memory
EOF
}
write_job netlist candidate "hints: ['in/stages']"
write_job golden golden ""

# CHECKS
# Only exit 0 is a pass; 2 (no answer) can hide a real difference.
cd "$work"
status=0
timeout $((wall + 300)) eqcheck --config netlist.yaml >netlist.out 2>&1 || status=$?
grep 'Verdict' netlist.out || tail -5 netlist.out
if [ "$status" != 0 ]; then
    echo "seq_equiv: the candidate's netlist against its own RTL: exit $status"
    exit 6
fi
status=0
timeout $((wall + 300)) eqcheck --config golden.yaml >golden.out 2>&1 || status=$?
grep 'Verdict' golden.out || tail -5 golden.out
echo "seq_equiv: $top, candidate against golden: exit $status"
exit $status
