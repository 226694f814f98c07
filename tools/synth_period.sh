#!/bin/sh
# Usage: tools/synth_period.sh SYNTH_LOG
# Prints the clock period in ns that synthesis aimed at, from its summary note (FLOW-040).
set -eu
period=$(sed -n 's/^Note: \[FLOW-040\] .*the clock of \([0-9.]*\) ps .*/\1/p' "$1" | head -1)
[ -n "$period" ] || { echo "synth_period: no FLOW-040 note in $1" >&2; exit 1; }
awk -v ps="$period" 'BEGIN { printf "%.3f\n", ps / 1000 }'
