#!/bin/bash
# The whole sign-off run, then the project's own checks; fails if any of them fails.
# SIGNOFF_FLAGS adds options to the run, such as --release.
set -u
cd "$(dirname "$0")/.."
status=0
signoff run signoff/vdsp_tile.toml -j "${THREADS:-8}" ${SIGNOFF_FLAGS:-} || status=1
python3 flow/signoff_paths.py --run build/signoff/vdsp_tile >build/signoff/vdsp_tile.paths.rst || status=1
for target in check skew slvt scan-sim xcheck idle-power; do
    make "$target" || status=1
done
exit $status
