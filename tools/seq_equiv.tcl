# Candidate netlist of a sequential equivalence proof, run by tools/seq_equiv.sh.
set work $::env(SEQ_EQUIV_WORK)
set_thread_count $::env(SEQ_EQUIV_THREADS)

foreach lib [glob $work/in/lib/*_L.lib] {
    read_liberty $lib
}
set list [open $::env(SEQ_EQUIV_LIST)]
set files [string trim [read $list]]
close $list
read_rtl -top $::env(SEQ_EQUIV_TOP) -unit_per_file {*}$files

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -provable -stages $work/in/stages
report_results
write_netlist $work/in/net.v
