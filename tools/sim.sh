#!/bin/sh
# Usage: tools/sim.sh FILE_LIST TOP[,TOP...] WORK_DIR [PLUSARG...]
set -eu

list=$1
tops=$2
work=$3
shift 3

top_options=""
for top in $(echo "$tops" | tr ',' ' '); do
    top_options="$top_options --top $top"
done

mkdir -p "$work"
export TMPDIR=/tmp
# shellcheck disable=SC2086
exec poppy sim -f "$list" $top_options --threads 2 --build-threads 2 --cache "$work" "$@"
