#!/bin/sh
# Usage: tools/sim_netlist.sh FILE_LIST TOP WORK_DIR [PLUSARG...]
# Four-state simulation of a gate netlist: the cells' specify blocks are left out, so
# every cell is zero-delay and every register starts unknown.
set -eu

list=$1
top=$2
work=$3
shift 3

mkdir -p "$work"
export TMPDIR=/tmp
exec poppy sim -f "$list" --top "$top" -nospecify --threads 2 --build-threads 2 --cache "$work" "$@"
