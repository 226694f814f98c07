source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_stage 4_cts

read_sdc constraints/func.sdc
source $kit/flow/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
aim_sample_port $sample_port_aim

# GLOBAL ROUTE AND REPAIR
global_route -congestion_report_file $run/5_global_route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
check_placement -verbose
write_stage 5_global_route
write_guides $run/5_global_route.guide
aim_sample_port 0

source flow/reports.tcl
report_stage 5_global_route global_routing

# ROUTABILITY
# The router's own forecast of the first detailed routing pass, on a copy of the routes.
set routable [check_routability -report_file $run/5_global_route.routability.rpt]
puts "routability: $routable"
