#!/bin/sh
# Usage: tools/sim.sh FILE_LIST TOP WORK_DIR [PLUSARG...]
set -eu

list=$1
top=$2
work=$3
shift 3

mkdir -p "$work"
export TMPDIR=/tmp
exec poppy sim -f "$list" --top "$top" --threads 2 --build-threads 2 --cache "$work" "$@"
