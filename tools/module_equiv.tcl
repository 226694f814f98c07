# Candidate netlist of one module for tools/module_equiv.sh.
set work $::env(MODULE_EQUIV_WORK)
set_thread_count $::env(MODULE_EQUIV_THREADS)

foreach lib [lsort [glob $work/in/lib/*.lib]] {
    read_liberty $lib
}
set list [open $::env(MODULE_EQUIV_LIST)]
set files [string trim [read $list]]
close $list
read_rtl -top $::env(MODULE_EQUIV_TOP) -unit_per_file {*}$files

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -provable -stages $work/in/stages
report_results
write_netlist $work/in/net.v
