#!/bin/sh
# Usage: tools/module_equiv.sh TOP GOLDEN_LIST CANDIDATE_LIST WORK_DIR
# One module of two RTL versions; GOLDEN_TOP names the golden's top where it differs, such as
# a shell that adds an input the candidate has. The candidate is synthesized with its registers kept by name
# and proved against its own RTL, then against the golden RTL with each library clock gate
# read as the enable of the registers behind it. Exit 0 equivalent, 1 not equivalent, 2 no
# answer, 6 the netlist differs from its own RTL, other codes as the checker's.
set -eu

top=$1
golden_top=${GOLDEN_TOP:-$1}
golden_list=$2
candidate_list=$3
work=$4
hold=${HOLD:-}
clocks=${CLOCK_PORTS:-clk}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-900}
memory=${EQUIV_MEMORY_GB:-8}
export TMPDIR=/tmp

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real folder and reads copies one level below.
for input in "$golden_list" "$candidate_list"; do
    [ -s "$input" ] || { echo "module_equiv: missing file list $input"; exit 5; }
done
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.json "$work"/*.log "$work"/*.out "$work"/*.vcd
mkdir -p "$work/in/lib"

# LIBRARIES
# The macro's library comes last, since the first one sets the units.
library_options=""
library_list=""
for library in $(ls "$KIT"/lib/SS/*_L.lib) "$KIT/lib/fakeram_256x64.lib"; do
    cp "$library" "$work/in/lib/"
    library_options="$library_options --lib $work/in/lib/$(basename "$library")"
    library_list="$library_list${library_list:+, }'in/lib/$(basename "$library")'"
done

# REFERENCES
for side in golden candidate; do
    if [ "$side" = golden ]; then list=$golden_list; side_top=$golden_top; else list=$candidate_list; side_top=$top; fi
    # shellcheck disable=SC2086
    gatesyn ref --top "$side_top" $library_options --findings "$work/in/$side.findings" -o "$work/in/$side.v" \
        -f "$list" >"$work/${side}_ref.log" 2>&1 || { tail -20 "$work/${side}_ref.log"; exit 4; }
done

# CANDIDATE NETLIST
MODULE_EQUIV_TOP=$top MODULE_EQUIV_LIST=$(realpath "$candidate_list") MODULE_EQUIV_WORK=$work \
    MODULE_EQUIV_THREADS=$threads gatesyn "$(dirname "$0")/module_equiv.tcl" >"$work/candidate_synth.log" 2>&1 \
    || { tail -20 "$work/candidate_synth.log"; exit 4; }

# JOBS
clock_list=""
for clock in $clocks; do
    clock_list="$clock_list${clock_list:+, }'$clock'"
done
constant_list=""
for pair in $hold; do
    constant_list="$constant_list${constant_list:+, }${pair%%=*}: ${pair#*=}"
done
write_job() {
    cat >"$work/$1.yaml" <<JOB
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/net.v', 'in/$2.v.boxes']
verilog_design1_top: '$4'
verilog_design2_top: '$top'
liberty_files: [$library_list]
mode: replace
coarse_cells: true
golden_x: free
clock: [$clock_list]
$3
report_json: $1.json
log_file: $1.log
threads: $threads
budget_wall_s: $wall
budget_rss_gb: $memory
JOB
    if [ -n "$constant_list" ]; then
        echo "constants: {$constant_list}" >>"$work/$1.yaml"
    fi
    # With more than one clock the pulse guard is turned off, so glitches and clock
    # crossings are left to the sign-off check.
    if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
        echo "control_rule: off" >>"$work/$1.yaml"
    fi
}
write_job netlist candidate "hints: ['in/stages']" "$top"
write_job golden golden "clock_gates: as_enables" "$golden_top"

# CHECKS
# Only exit 0 is a pass; 2 (no answer) can hide a real difference.
cd "$work"
status=0
timeout $((wall + 300)) eqcheck --config netlist.yaml >netlist.out 2>&1 || status=$?
grep 'Verdict' netlist.out || tail -5 netlist.out
if [ "$status" != 0 ]; then
    echo "module_equiv: $top, the candidate's netlist against its own RTL: exit $status"
    exit 6
fi
status=0
timeout $((wall + 300)) eqcheck --config golden.yaml >golden.out 2>&1 || status=$?
grep 'Verdict' golden.out || tail -5 golden.out
echo "module_equiv: $top, candidate against golden: exit $status"
exit $status
