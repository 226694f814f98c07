#!/bin/bash
# Runs every CI step, keeps going after a failure, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($((SECONDS - start)) s)"
        tail -25 "$log" | sed 's/^/      /'
    fi
}

signoff_step() {
    local config=$1
    local log=$2
    shift 2
    signoff run "signoff/$config.toml" "$@" | tee "$log.out"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$log.out"
}

# FREE SPACE
# A full disk stops a layout stage deep inside the flow; this names the cause first. The
# second step holds the check to failing on a bound that no disk meets.
step free_space bash .ci/free_space.sh
step free_space_bad_bound bash -c '! CI_MIN_FREE_GB=100000 bash .ci/free_space.sh'

# KIT
# Built once, ahead of the two makes that then run side by side.
step kit make kit

# SPEED GRADE G115 THROUGH DETAILED ROUTING
# The grade runs beside the other lanes and reports its steps when it is done. Each flow
# keeps the eight threads of the release runs, since a layout repeats exactly only at the
# same thread count. The spare-cell base and ECO 2's metal-only layout are routed by their
# own targets only: release 1.4's layout, below, takes their function from the RTL.
(
    passed=0
    failed=0
    failures=""
    step g115_scan make g115-scan THREADS=8
    step g115_layout make g115 THREADS=8
    step g115_flow_check make g115-flow-check THREADS=8
    step g115_flow_check_bad_log make g115-flow-check-bad-log
    step g115_function signoff_step vdsp_tile_g115 build/ci/g115_function --only lock,design,bench -j 4 --out build/signoff/ci_g115_function
    step g115_early signoff_step vdsp_tile_g115 build/ci/g115_early --early build/g115/flow/3_place.def -j 4 --out build/signoff/ci_g115_early
    step g115_equivalence make g115-equiv
    step g115_buffer_proof make g115-buffer-proof
    echo "$passed $failed$failures" >build/ci/g115.summary
) >build/ci/g115.out 2>&1 &
grade=$!

# RELEASE 1.4 FROM SYNTHESIS THROUGH DETAILED ROUTING
# The base's flow on ECO 2's and ECO 3's RTL, in the copy of the project that g115r/g115r.mk
# builds, with the base's checks and ECO 3's bench and its failing run on ECO 2's RTL.
(
    passed=0
    failed=0
    failures=""
    step eco2_model bash -c "make eco2-src && cd build/eco2/src && python3 -m unittest discover model && python3 model/make_cases.py --check"
    step eco2_assertion_mutant make eco2-assertion-mutant
    step eco3_bench make eco3-bench
    step eco3_bench_before make eco3-bench-before
    step g115r_function signoff_step vdsp_tile_g115r build/ci/g115r_function --only lock,design,bench -j 4 --out build/signoff/ci_g115r_function
    step g115r_layout make g115r THREADS=8
    step g115r_spare_check make g115r-spare-check
    step g115r_spare_check_bad make g115r-spare-check-bad
    step g115r_flow_check make g115r-flow-check THREADS=8
    step g115r_early signoff_step vdsp_tile_g115r build/ci/g115r_early --early build/g115r/tree/build/g115s/flow/3_place.def -j 4 --out build/signoff/ci_g115r_early
    step g115r_equivalence make g115r-equiv
    step g115r_declone_bad make g115r-declone-bad
    echo "$passed $failed$failures" >build/ci/g115r.summary
) >build/ci/g115r.out 2>&1 &
release=$!

# POWER-RECOVERED RESPIN FROM SYNTHESIS THROUGH DETAILED ROUTING
# The respin has RTL of its own, so it runs as a lane of its own from synthesis, beside the
# grade and the steps below, and reports its steps when it is done.
(
    passed=0
    failed=0
    failures=""
    step g115p_synthesis make g115p-synth THREADS=8
    step g115p_layout make g115p THREADS=8
    step g115p_equivalence_synthesis make g115p-equiv-synth
    step g115p_rtl_proofs make g115p-equiv-eco2
    step g115p_rtl_changes_bad make g115p-rtl-changes-bad
    step g115p_bench make g115p-bench
    step g115p_function signoff_step vdsp_tile_g115p build/ci/g115p_function --only lock,design,bench -j 4 --out build/signoff/ci_g115p_function
    step g115p_spare_check make g115p-spare-check
    step g115p_spare_check_bad make g115p-spare-check-bad
    step g115p_early signoff_step vdsp_tile_g115p build/ci/g115p_early --early build/g115p/flow/3_place.def -j 4 --out build/signoff/ci_g115p_early
    step g115p_equivalence make g115p-equiv
    echo "$passed $failed$failures" >build/ci/g115p.summary
) >build/ci/g115p.out 2>&1 &
respin=$!

# MODEL AND CASES
step model_tests python3 -m unittest discover model
step cases_current python3 model/make_cases.py --check

# FUNCTION
step signoff_function signoff_step vdsp_tile build/ci/function --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_function

# RELEASE 1.0 AND ECO 1 WITHOUT LAYOUT
# The two oldest layouts are routed by make signoff and make release only, so that the
# respin's lane from synthesis fits the landing's time; their synthesis, four-state check
# and patched benches still run here.
step synthesis make synth
step xcheck make xcheck
step eco1_model bash -c "make eco1-src && cd build/eco1/src && python3 -m unittest discover model && python3 model/make_cases.py --check"
step eco1_function signoff_step vdsp_tile_eco1 build/ci/eco1_function --only lock,design,bench -j 4 --out build/signoff/ci_eco1_function

# GRADE RESULTS
wait $grade
cat build/ci/g115.out
if read -r grade_passed grade_failed grade_failures <build/ci/g115.summary; then
    passed=$((passed + grade_passed))
    failed=$((failed + grade_failed))
    failures="$failures${grade_failures:+ $grade_failures}"
else
    failed=$((failed + 1))
    failures="$failures g115_summary"
    echo "FAIL  g115_summary (the grade's steps left no summary)"
fi

# RELEASE 1.4 RESULTS
wait $release
cat build/ci/g115r.out
if read -r release_passed release_failed release_failures <build/ci/g115r.summary; then
    passed=$((passed + release_passed))
    failed=$((failed + release_failed))
    failures="$failures${release_failures:+ $release_failures}"
else
    failed=$((failed + 1))
    failures="$failures g115r_summary"
    echo "FAIL  g115r_summary (release 1.4's steps left no summary)"
fi

# RESPIN RESULTS
wait $respin
cat build/ci/g115p.out
if read -r respin_passed respin_failed respin_failures <build/ci/g115p.summary; then
    passed=$((passed + respin_passed))
    failed=$((failed + respin_failed))
    failures="$failures${respin_failures:+ $respin_failures}"
else
    failed=$((failed + 1))
    failures="$failures g115p_summary"
    echo "FAIL  g115p_summary (the respin's steps left no summary)"
fi

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
