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
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# PARASITICS
# Repairs see sign-off's extracted wires where a sign-off run left them after this
# layout was written, and the router's own extraction otherwise.
set spef_dir build/signoff/$top/parasitics
if {[file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]
    && [file mtime $spef_dir/SS.spef] > [file mtime $run/7_final.odb]} {
    read_spef -corner SS $spef_dir/SS.spef
    read_spef -corner FF $spef_dir/FF.spef
} else {
    set_extraction_rules_file $kit/flow/rcx_patterns.rules
    extract_parasitics -for_timing
}

# PLACEMENT BEFORE THE EDITS
set before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# EDITS
# Timing repair, then each script in eco/ in name order, between the incremental
# route's start and end, so that only the nets they touch are routed again.
remove_fillers
global_route -start_incremental
repair_timing -setup -hold -hold_margin $eco_hold_margin
foreach script [lsort [glob -nocomplain eco/*.tcl]] {
    source $script
}

# Cells that kept their master are locked while the new and resized ones are legalized,
# so that nothing else moves.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# Wires of nets whose pins changed or moved are removed before they are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    if {[[$inst getMaster] isFiller]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength [glob -nocomplain eco/*.tcl]] edit scripts, [dict size $touched] nets to route again"
global_route -end_incremental

# ROUTE, FILL AND WRITE
detailed_route -output_drc $run/8_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement $fill_cells
global_connect
check_placement -verbose
write_stage 8_eco
write_gds -tech $kit/flow/asap7.lyt -cells $kit_gds -allow_empty {fakeram.*} $run/8_eco.gds
write_verilog $run/8_eco.v

# EXTRACTED TIMING
set_extraction_rules_file $kit/flow/rcx_patterns.rules
extract_parasitics -for_timing
source flow/reports.tcl
report_stage 8_eco extracted
