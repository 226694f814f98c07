#!/bin/bash
# The whole sign-off run, then the project's own checks; fails if any of them fails.
set -u
cd "$(dirname "$0")/.."
status=0
signoff run signoff/vdsp_tile.toml -j "${THREADS:-8}" || status=1
for target in skew slvt scan-sim xcheck idle-power; do
    make "$target" || status=1
done
exit $status
