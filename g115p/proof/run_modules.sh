#!/bin/sh
# Usage: g115p/proof/run_modules.sh ECO2_SOURCES RESPIN_SOURCES WORK_DIR
set -eu

golden=$(realpath "$1")
candidate=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
proof=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$proof/../.." && pwd)
banks="clk_bank[0] clk_bank[1] clk_bank[2] clk_bank[3] clk_bank[4] clk_bank[5] clk_bank[6] clk_bank[7]"
memory_files="vdsp_pkg.sv clock/vdsp_clock_gate.sv mem/vdsp_address_generator.sv mem/vdsp_load_slice.sv
    mem/vdsp_load_path.sv mem/vdsp_sram.sv mem/vdsp_memory.sv"

# FILE LISTS
# The respin's lists add the gated-register wrapper, which ECO 2's changed modules do not use.
list() {
    tree=$1
    shift
    for file in "$@"; do printf '%s/rtl/%s\n' "$tree" "$file"; done
}
mkdir -p "$work/lists"
list "$golden" vdsp_pkg.sv mem/vdsp_address_generator.sv >"$work/lists/generator_golden.f"
list "$candidate" vdsp_pkg.sv clock/vdsp_clock_gate.sv lane/vdsp_gated_register.sv mem/vdsp_address_generator.sv \
    >"$work/lists/generator_candidate.f"
list "$golden" $memory_files >"$work/lists/memory_golden.f"
list "$candidate" lane/vdsp_gated_register.sv $memory_files >"$work/lists/memory_candidate.f"
list "$golden" vdsp_pkg.sv ctrl/vdsp_scalar.sv >"$work/lists/scalar_golden.f"
echo "$proof/vdsp_scalar_shell.sv" >>"$work/lists/scalar_golden.f"
list "$candidate" vdsp_pkg.sv clock/vdsp_clock_gate.sv lane/vdsp_gated_register.sv ctrl/vdsp_scalar.sv \
    >"$work/lists/scalar_candidate.f"

# PROOFS
# The address generators' scan enable is an input of the memory unit in both, so the memory
# unit's proof covers the generators as they are connected in the tile; the generator alone
# is compared through the memory unit only.
status=0
cd "$root"
HOLD=scan_en=0 CLOCK_PORTS="clk $banks" tools/module_equiv.sh vdsp_memory \
    "$work/lists/memory_golden.f" "$work/lists/memory_candidate.f" "$work/memory" || status=1
GOLDEN_TOP=vdsp_scalar_shell HOLD=scan_en=0 CLOCK_PORTS=clk_control tools/module_equiv.sh vdsp_scalar \
    "$work/lists/scalar_golden.f" "$work/lists/scalar_candidate.f" "$work/scalar" || status=1

# MUTANT
# The position group's gate without the step of an issuing bundle must be told apart.
rm -rf "$work/mutant"
mkdir -p "$work/mutant/rtl/mem"
cp "$candidate/rtl/mem/vdsp_address_generator.sv" "$work/mutant/rtl/mem/"
sed -i 's/    .enable  (rst || writes_base || moves),/    .enable  (rst || writes_base),/' "$work/mutant/rtl/mem/vdsp_address_generator.sv"
if cmp -s "$candidate/rtl/mem/vdsp_address_generator.sv" "$work/mutant/rtl/mem/vdsp_address_generator.sv"; then
    echo "module proofs: FAIL the mutant did not apply"
    exit 1
fi
sed "s|$candidate/rtl/mem/vdsp_address_generator.sv|$work/mutant/rtl/mem/vdsp_address_generator.sv|" \
    "$work/lists/memory_candidate.f" >"$work/lists/memory_mutant.f"
mutant=0
HOLD=scan_en=0 CLOCK_PORTS="clk $banks" tools/module_equiv.sh vdsp_memory \
    "$work/lists/memory_golden.f" "$work/lists/memory_mutant.f" "$work/mutant/proof" || mutant=$?
if [ "$mutant" = 1 ]; then
    echo "module proofs: the mutant without the step enable is not equivalent, as it must be"
else
    echo "module proofs: FAIL the mutant without the step enable ended with exit $mutant, not 1"
    status=1
fi

if [ "$status" = 0 ]; then
    echo "module proofs: PASS the respin's memory and scalar units equal ECO 2's"
else
    echo "module proofs: FAIL"
fi
exit $status
