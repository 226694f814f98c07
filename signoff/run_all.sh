#!/bin/bash
# The whole sign-off run of release 1.0, of ECO 1, of the speed grade G115, of the spare-cell
# base, of ECO 2 and of the respin, one at a time, then the project's own checks on the six
# layouts; fails if any of them fails. SIGNOFF_FLAGS adds options to the runs, such as
# --release.
#
# The project checks run in three lanes side by side, each lane's targets one after the
# other: release 1.0 and ECO 1; G115 and the base; ECO 2 and the respin. Every target writes only in its
# layout's own folders and reads the built layouts, whose input hashes are written through
# a temporary file of the writing process, so the lanes share no output. A lane runs the
# power windows one after the other and the proofs at 4 threads each, so the three lanes'
# long runs take 12 threads; the layout tool's short skew and floorplan runs keep THREADS,
# so that every figure is made at the count it was recorded at. Each lane's output is kept
# in build/signoff/lane_N.log and printed in lane order when all three have ended; a failed
# target fails the run.
set -u
cd "$(dirname "$0")/.."
status=0
for config in vdsp_tile vdsp_tile_eco1 vdsp_tile_g115 vdsp_tile_g115s vdsp_tile_eco2 vdsp_tile_g115p; do
    flags=${SIGNOFF_FLAGS:-}
    # A configuration with a row in signoff/pending is signed off without the release bars:
    # it can end OPEN, not PASS, and the other configurations' runs and hand-offs go on.
    if [ -f signoff/pending ] && grep -q "^$config:" signoff/pending; then
        flags=$(echo " $flags " | sed 's/ --release / /')
        echo "run_all: $config has pending rows, so it runs without the release bars"
    fi
    # shellcheck disable=SC2086
    signoff run "signoff/$config.toml" -j "${THREADS:-8}" $flags || status=1
    python3 flow/signoff_paths.py --run "build/signoff/$config" >"build/signoff/$config.paths.rst" || status=1
done

lanes=(
    "check skew slvt scan-sim xcheck idle-power eco1-checks eco1-equiv"
    "g115-checks g115-flow-check g115-equiv g115-buffer-proof g115s-checks g115s-flow-check g115s-equiv g115s-declone-bad g115s-spare-check-bad"
    "eco2-checks eco2-compare eco2-compare-bad eco2-equiv g115p-checks g115p-flow-check g115p-equiv g115p-equiv-eco2 g115p-rtl-changes-bad g115p-spare-check-bad"
)
run_lane() {
    local lane_status=0 target
    for target in $1; do
        echo "== make $target"
        POWER_WINDOWS=serial make --no-print-directory "$target" || { lane_status=1; echo "== make $target: FAIL"; }
    done
    return $lane_status
}
mkdir -p build/signoff
pids=()
for index in "${!lanes[@]}"; do
    run_lane "${lanes[$index]}" >"build/signoff/lane_$index.log" 2>&1 &
    pids+=($!)
done
for index in "${!lanes[@]}"; do
    wait "${pids[$index]}" || status=1
done
for index in "${!lanes[@]}"; do
    echo "== lane $index: ${lanes[$index]}"
    cat "build/signoff/lane_$index.log" || status=1
done
exit $status
