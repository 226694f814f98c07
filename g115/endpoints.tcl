source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_stage $::env(STAGE)

# ENDPOINT SLACKS
# Functional mode at the slow corner, every endpoint with its worst path, for the path
# classes of the grade's run record.
read_sdc constraints/func.sdc
source $kit/flow/setRC.tcl
if {$::env(STAGE) ni {1_floorplan 2_scan 3_place}} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
}
set_case_analysis 0 [get_ports scan_en]
if {$::env(STAGE) in {6_route 7_final 8_eco}} {
    set_extraction_rules_file $kit/flow/rcx_patterns.rules
    extract_parasitics -for_timing
} elseif {$::env(STAGE) in {5_global_route}} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_checks -path_delay max -corner SS -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 1 > $::env(OUT)
