source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_stage 2_scan

read_sdc constraints/func.sdc
source $kit/flow/setRC.tcl
set_dont_use [concat $dont_use_cells $slvt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]

# FIRST PLACEMENT
# The spare stage takes its free sites from here, ahead of scan stitching.
global_placement -density $place_density
write_stage 3s_global
