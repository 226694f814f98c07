source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_stage 7_final
set block [ord::get_db_block]

read_sdc constraints/func.sdc
source $kit/flow/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells

# PARASITICS
# Repairs see sign-off's extracted wires at the slow corner where a sign-off run left
# them, and the router's own extraction otherwise.
set spef build/signoff/vdsp_tile/parasitics/SS.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    set_extraction_rules_file $kit/flow/rcx_patterns.rules
    extract_parasitics -for_timing
}

# EDITS
# Each ECO step is a script in eco/, applied in name order between the incremental
# route's start and end, so that only the nets it touches are routed again.
remove_fillers
global_route -start_incremental
set touched {}
foreach script [lsort [glob -nocomplain eco/*.tcl]] {
    source $script
}
puts "eco: [llength [glob -nocomplain eco/*.tcl]] steps, [llength $touched] nets to route again"
detailed_placement

# Wires of nets whose pins moved or changed are removed before routing them again.
foreach net $touched {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $run/8_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement $fill_cells
global_connect
write_stage 8_eco
write_gds -tech $kit/flow/asap7.lyt -cells $kit_gds -allow_empty {fakeram.*} $run/8_eco.gds
