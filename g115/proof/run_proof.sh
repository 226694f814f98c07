#!/bin/sh
# Usage: g115/proof/run_proof.sh RELEASE_SOURCES GRADE_SOURCES WORK_DIR
set -eu

release=$1
grade=$2
work=$3
proof=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$proof/../.." && pwd)
buffer=rtl/ctrl/vdsp_result_buffer.sv
common="rtl/vdsp_pkg.sv rtl/clock/vdsp_clock_gate.sv"

for file in $common $buffer; do
    for tree in "$release" "$grade"; do
        [ -f "$tree/$file" ] || { echo "buffer proof: $tree/$file missing"; exit 1; }
    done
done
mkdir -p "$work"
work=$(realpath "$work")
release=$(realpath "$release")
grade=$(realpath "$grade")

# MUTANT
# The grade's buffer with the hold of word_stay taken from word_move, so the word can
# change while res_ready is low.
rm -rf "$work/mutant"
mkdir -p "$work/mutant/rtl/ctrl"
cp "$grade/$buffer" "$work/mutant/$buffer"
patch -p1 -s -d "$work/mutant" <"$proof/hold_mutant.patch" || { echo "buffer proof: mutant does not apply"; exit 1; }

# FILE LISTS
file_list() {
    for file in $common; do
        echo "$1/$file"
    done
    echo "$2"
    echo "$proof/result_buffer_check.sv"
}
file_list "$release" "$release/$buffer" >"$work/release.f"
file_list "$grade" "$grade/$buffer" >"$work/grade.f"
file_list "$grade" "$work/mutant/$buffer" >"$work/mutant.f"

# PROOFS
# Two edges of reset set every control register, since the buffer's reset is a registered
# copy of rst_n. rst_n stays free after them.
run() {
    start=$(date +%s)
    status=0
    (cd "$root" && RESET=rst_n=0 RESET_CYCLES=2 CLOCK_PORTS=clk EQUIV_THREADS=4 \
        tools/seq_equiv.sh "$work/release.f" "$work/$1.f" result_buffer_check "$work/$1") \
        >"$work/$1.log" 2>&1 || status=$?
    seconds=$(($(date +%s) - start))
    tail -3 "$work/$1.log"
    echo "buffer proof: $1 against release 1.1, exit $status, $seconds s"
}

run grade
grade_status=$status
run mutant
mutant_status=$status

if [ "$grade_status" = 0 ] && [ "$mutant_status" = 1 ]; then
    echo "buffer proof: PASS (grade equivalent, mutant rejected)"
    exit 0
fi
echo "buffer proof: FAIL (grade exit $grade_status, wants 0; mutant exit $mutant_status, wants 1)"
exit 1
