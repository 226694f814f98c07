source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_stage 5_global_route

read_sdc constraints/func.sdc
source $kit/flow/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# DETAILED ROUTE
# The spare clusters in the pin channels slow the route's last passes over the inner bank
# columns, so the router gets time for new starts there instead of stopping.
set route_time_limit 1500       ;# seconds
read_guides $run/5_global_route.guide
detailed_route -output_drc $run/6_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit $route_time_limit
filler_placement $fill_cells
global_connect
check_placement -verbose
write_stage 6_route

# EXTRACTED TIMING
set_extraction_rules_file $kit/flow/rcx_patterns.rules
extract_parasitics -for_timing
source flow/reports.tcl
report_stage 6_route extracted
