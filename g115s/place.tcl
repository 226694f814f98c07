source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_stage 3s_spares
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_sdc constraints/func.sdc
source $kit/flow/setRC.tcl
set_dont_use [concat $dont_use_cells $slvt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The flow leaves the scan enable free, so that shift paths are buffered and repaired
# as well; the reports below put functional mode back.
unset_case_analysis [get_ports scan_en]
aim_sample_port $sample_port_aim

# STITCHING
# The first placement and the spare clusters come from the stages before.
source flow/scan_stitch.tcl
buffer_ports

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# ELECTRICAL REPAIR
# res_ready and the issue unit's advance each reach several hundred enables. The fanout
# limit is set here, not in the constraints, so sign-off does not hold the buffer trees
# that it builds to it.
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# TIMING REPAIR
# Clocks are still ideal, so the repair aims at setup; hold is repaired behind the tree.
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose
write_stage 3_place
aim_sample_port 0

# REPORTS
source flow/reports.tcl
report_stage 3_place
report_worst_endpoints 3_place 20
