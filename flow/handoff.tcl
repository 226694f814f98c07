source flow/settings.tcl
source $kit/kit.tcl
set corner $::env(CORNER)
set sdc $::env(SDC)
set out $::env(OUT)
set_thread_count $threads

# ONE CORNER
# Only this corner's Liberty is read, because with several corners loaded the timing
# model takes the slow clock-to-output for every corner.
foreach lef $kit_lefs {
    read_lef $lef
}
foreach lib $kit_libs($corner) {
    read_liberty $lib
}
read_db $run/7_final.odb

# ABSTRACT
if {$::env(ABSTRACT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}

# PARASITICS
read_sdc $sdc
source $kit/flow/setRC.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $kit/flow/rcx_patterns.rules
extract_parasitics
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

# TIMING MODEL
# The port budgets are read again once the tree and the wires are known, so that they
# count from the mean clock arrival as in sign-off.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
