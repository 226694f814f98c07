#!/bin/bash
# The whole sign-off run of release 1.0, of ECO 1, of the speed grade G115, of the spare-cell
# base and of ECO 2, then the project's own checks on the five layouts; fails if any of them
# fails. SIGNOFF_FLAGS adds options to the runs, such as --release.
set -u
cd "$(dirname "$0")/.."
status=0
for config in vdsp_tile vdsp_tile_eco1 vdsp_tile_g115 vdsp_tile_g115s vdsp_tile_eco2; do
    signoff run "signoff/$config.toml" -j "${THREADS:-8}" ${SIGNOFF_FLAGS:-} || status=1
    python3 flow/signoff_paths.py --run "build/signoff/$config" >"build/signoff/$config.paths.rst" || status=1
done
for target in check skew slvt scan-sim xcheck idle-power eco1-checks eco1-equiv \
    g115-checks g115-flow-check g115-equiv g115-buffer-proof \
    g115s-checks g115s-flow-check g115s-equiv g115s-declone-bad g115s-spare-check-bad \
    eco2-checks eco2-compare eco2-compare-bad eco2-equiv; do
    make "$target" || status=1
done
exit $status
