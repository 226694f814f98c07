#!/bin/bash
# The whole sign-off run of release 1.0, of ECO 1 and of the speed grade G115, then the
# project's own checks on the three layouts; fails if any of them fails. SIGNOFF_FLAGS adds
# options to the runs, such as --release.
set -u
cd "$(dirname "$0")/.."
status=0
for config in vdsp_tile vdsp_tile_eco1 vdsp_tile_g115; do
    signoff run "signoff/$config.toml" -j "${THREADS:-8}" ${SIGNOFF_FLAGS:-} || status=1
    python3 flow/signoff_paths.py --run "build/signoff/$config" >"build/signoff/$config.paths.rst" || status=1
done
for target in check skew slvt scan-sim xcheck idle-power eco1-checks eco1-equiv \
    g115-checks g115-flow-check g115-equiv g115-buffer-proof; do
    make "$target" || status=1
done
exit $status
