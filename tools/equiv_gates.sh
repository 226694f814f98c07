#!/bin/sh
# Usage: tools/equiv.sh NETLIST STAGES_DIR WORK_DIR
set -eu

netlist=$1
stages=$2
work=$3
hold=${HOLD:-}
remove_ports=${REMOVE_PORTS:-}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-1800}
memory=${EQUIV_MEMORY_GB:-8}
export TMPDIR=/tmp

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real folder and reads copies one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/ref.log"
mkdir -p "$work/in/lib"
for input in "$netlist" "$stages"; do
    [ -e "$input" ] || { echo "equiv: missing input $input"; exit 5; }
done

# LIBRARIES
# The macro's library comes last, since the first one sets the units.
libraries="$(ls "$KIT"/lib/SS/*_L.lib "$KIT"/lib/SS/*_SL.lib) $KIT/lib/fakeram_256x64.lib"
library_options=""
library_list=""
for library in $libraries; do
    cp "$library" "$work/in/lib/"
    library_options="$library_options --lib $work/in/lib/$(basename "$library")"
    library_list="$library_list${library_list:+, }'in/lib/$(basename "$library")'"
done

# REFERENCE
remove_options=""
for port in $remove_ports; do
    remove_options="$remove_options --remove-port $port"
done
gatesyn ref --top "$TOP" $library_options $remove_options --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES >"$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 4; }

# NETLIST COPY
# Fill, decap and tap cells have no Liberty view and no connections, so they are
# dropped. Removed ports become plain wires of the same width.
awk -v ports=" $remove_ports " '
    /^ *(DECAP|FILLER|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$/ { next }
    header && $1 ~ /,$/ && index(ports, " " substr($1, 1, length($1) - 1) " ") { next }
    /^ *output / {
        name = $NF
        sub(/;$/, "", name)
        if (index(ports, " " name " ")) { sub(/output/, "wire") }
    }
    { print }
    /^module / { header = 1 }
    /\);$/ { header = 0 }
' "$netlist" >"$work/in/net.v"
for port in $remove_ports; do
    if grep -q -E "^ *output .*[ ]$port;" "$work/in/net.v"; then
        echo "equiv: could not remove port $port from the netlist copy"
        exit 5
    fi
done
cp -r "$stages" "$work/in/stages"

# JOB
clock_list=""
for clock in $CLOCK_PORTS; do
    clock_list="$clock_list${clock_list:+, }'$clock'"
done
constant_list=""
for pair in $hold; do
    constant_list="$constant_list${constant_list:+, }${pair%%=*}: ${pair#*=}"
done
cat >"$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$library_list]
mode: replace
golden_x: free
coarse_cells: true
clock_gates: as_enables
clock: [$clock_list]
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: $wall
budget_rss_gb: $memory
EOF

# With more than one clock the pulse guard is turned off, so glitches and clock
# crossings are left to the sign-off check.
set -- $CLOCK_PORTS
if [ $# -gt 1 ]; then
    echo "control_rule: off" >>"$work/job.yaml"
fi
if [ -n "$constant_list" ]; then
    echo "constants: {$constant_list}" >>"$work/job.yaml"
fi

# RESETS
# Registers are matched by their behaviour after the named resets, which both designs run for
# the given number of cycles.
reset_list=""
for pair in ${RESETS:-}; do
    reset_list="$reset_list${reset_list:+, }${pair%%=*}: ${pair#*=}"
done
if [ -n "$reset_list" ]; then
    echo "reset: {$reset_list}" >>"$work/job.yaml"
    echo "reset_cycles: ${RESET_CYCLES:?RESET_CYCLES is required with RESETS}" >>"$work/job.yaml"
fi

# CHECK
# Only exit 0 is a pass; 2 (no answer) can hide a real difference.
cd "$work"
status=0
timeout $((wall + 300)) eqcheck --config job.yaml || status=$?
echo "equiv: $netlist exit $status"
exit $status
