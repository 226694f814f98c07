source g115s/settings.tcl
source flow/load.tcl
set_thread_count $threads
set out $::env(ECO2_OUT)
read_def [file rootname $::env(ECO2_BASE)].def

# The same router and wiring checks as on the ECO layout, so that the ECO is judged by
# what it adds to the base.
detailed_route -check_only -output_drc $out/base_check.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set faults [check_wiring]
puts "base check: check_wiring finds $faults faults"
