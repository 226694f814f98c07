#!/bin/bash
# The whole sign-off run of release 1.4's layout, then the project's own checks on it; fails
# if any of them fails. SIGNOFF_FLAGS adds options to the run, such as --release. Releases 1.0
# to 1.3 keep their configurations, and make builds their layouts with their own targets.
#
# The project checks run in two lanes side by side, each lane's targets one after the other.
# Every target writes only in its own folders and reads the built layout, so the lanes share
# no output. The power windows run one after the other and the proofs at 4 threads each; the
# layout tool's short skew and floorplan runs keep THREADS, so that every figure is made at
# the count it was recorded at. Each lane's output is kept in build/signoff/lane_N.log and
# printed in lane order when both have ended; a failed target fails the run.
set -u
cd "$(dirname "$0")/.."
status=0
for config in vdsp_tile_g115r; do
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
    "g115r-checks eco3-bench-before"
    "g115r-flow-check g115r-equiv g115r-declone-bad g115r-spare-check-bad eco3-bench"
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
