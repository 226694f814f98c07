source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_stage 5_global_route

# SAMPLE PORT AT GLOBAL ROUTE
# The worst setup paths from smp_valid at SS on the stage's own estimate, in functional mode,
# with the port's budget itself rather than the aim that placement and routing take.
read_sdc constraints/func.sdc
source $kit/flow/setRC.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_checks -from [get_ports smp_valid] -path_delay max -corner SS -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 1
