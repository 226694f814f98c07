#!/bin/bash
# The sign-off command's power check of one configuration in the full-load and in the idle
# window, each in a folder of its own and at 4 threads (the count at which the recorded idle
# ratios were made), then the idle ratio of the two. The two windows run side by side (8
# threads), or one after the other with POWER_WINDOWS=serial (4 threads), as signoff/run_all.sh
# asks when it runs several layouts' checks at once. Fails when either run, either log or the
# ratio fails, so a run that could not finish is never a pass.
#   signoff/power_windows.sh CONFIG PREFIX   e.g. vdsp_tile_g115s g115s_
set -u
if [ $# -ne 2 ]; then
    echo "usage: signoff/power_windows.sh CONFIG PREFIX" >&2
    exit 2
fi
config=$1
prefix=$2
if [ ! -f "signoff/$config.toml" ]; then
    echo "power windows: FAIL there is no signoff/$config.toml" >&2
    exit 1
fi
mkdir -p build/signoff
status=0
pids=()
for window in load idle; do
    out="build/signoff/${prefix}power_$window"
    echo "${SIGNOFF:-signoff} run signoff/$config.toml --only power -D window=$window -j 4 --out $out"
    if [ "${POWER_WINDOWS:-}" = serial ]; then
        ${SIGNOFF:-signoff} run "signoff/$config.toml" --only power -D window=$window -j 4 --out "$out" \
            >"$out.log" 2>&1 || status=1
    else
        ${SIGNOFF:-signoff} run "signoff/$config.toml" --only power -D window=$window -j 4 --out "$out" \
            >"$out.log" 2>&1 &
        pids+=($!)
    fi
done
for pid in ${pids[@]+"${pids[@]}"}; do
    wait "$pid" || status=1
done
for window in load idle; do
    cat "build/signoff/${prefix}power_$window.log" || status=1
done
python3 tests/power/idle_ratio.py --load "build/signoff/${prefix}power_load/report.json" \
    --idle "build/signoff/${prefix}power_idle/report.json" || status=1
exit $status
