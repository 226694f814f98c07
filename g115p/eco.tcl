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
unset_dont_use $hold_cells

# PARASITICS
# The router's own extraction, as the routed stage's report reads it.
set_extraction_rules_file $kit/flow/rcx_patterns.rules
extract_parasitics -for_timing

# PLACEMENT BEFORE THE EDITS
# Every cell is recorded, whatever its status, so that firm clock-tree cells and fixed ones
# count as kept and their nets keep their wires.
set before {}
set status {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    dict set status [$inst getName] [$inst getPlacementStatus]
}

# REPAIR
# Hold repair on the extracted wires, between the incremental route's start and end, so that
# only the nets it touches are routed again. It pads only the ends that miss the margin, and
# moves no other cell. The scan enable stays held low, so the repair takes the functional
# misses, which are also the shift mode's at sign-off.
remove_fillers
global_route -start_incremental

# EARLY LEAF GATES
# The tree can reach one of the respin's leaf gates well ahead of every other register, and
# its registers then widen the skew at the slow corner. Such a gate gets a clock buffer
# between it and its registers, from the arrivals on the extracted wires.
set early_gate_margin 4         ;# ps that a gate's registers may lead the first percentile
set early_gate_buffer BUFx4f_ASAP7_75t_SL
set arrivals {}
set gate_earliest {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    lappend arrivals $arrival
    # The gate above the register, through the buffers of its subtree.
    set name [string map {\\ {}} [get_full_name $pin]]
    set register [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$register eq "NULL"} continue
    set net [[$register findITerm [string range $name [expr {[string last / $name] + 1}] end]] getNet]
    set gate ""
    for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { set gate [$driver getName]; break }
        if {![regexp {^(BUF|INV|CKINV)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$gate ne "" && (![dict exists $gate_earliest $gate] || $arrival < [dict get $gate_earliest $gate])} {
        dict set gate_earliest $gate $arrival
    }
}
set arrivals [lsort -real $arrivals]
set reference [lindex $arrivals [expr {[llength $arrivals] / 100}]]
dict for {gate earliest} $gate_earliest {
    set leaf 0
    foreach pattern $leaf_gate_cells {
        if {[string match $pattern $gate]} { set leaf 1 }
    }
    if {!$leaf || $reference - $earliest <= $early_gate_margin} continue
    set gated [[[$block findInst $gate] findITerm GCLK] getNet]
    insert_buffer -net [$gated getName] -buffer_cell $early_gate_buffer -buffer_name ${gate}_delay \
        -net_name [$gated getName]_delay
    puts [format "eco: the registers of %s came at %.1f ps, %.1f ps before the first percentile; its clock is buffered" \
        $gate $earliest [expr {$reference - $earliest}]]
}

# SLEW AND SETUP
# Detours of the router leave a few pins past the slow corner's slew limit on the extracted
# wires, and a few sample port inputs whose hold padding at FF costs setup at SS. Both are
# repaired here first, with small margins, so that the hold padding sees the final loads.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# PORT BUFFERS
# Timing repair can fold an input's buffer into the logic behind it (smp_valid, whose budget
# the flow tightens). An input that reaches no buffer or inverter gets one of its own again,
# ahead of the setup repair.
set port_buffer_cell BUFx4_ASAP7_75t_L
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] in {clk hclk}} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set buffered 0
    foreach load $loads {
        if {[regexp {^(BUF|HB|INV)} [[[$load getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {$buffered} continue
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name [$net getName]_port \
        -net_name [$net getName]_port
    puts "eco: input [$net getName] buffered again"
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves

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
    $inst setPlacementStatus [dict get $status [$inst getName]]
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
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# PLACEMENT REGIONS
# The result port's regions guide placement only, and neighbouring regions share the row
# at their boundary, where a cell of one group also lies in the other's box. The routed
# layout no longer needs them, so they are removed with their groups.
foreach region [$block getRegions] {
    if {![string match result_port_* [$region getName]]} continue
    foreach cluster [$region getGroups] {
        odb::dbGroup_destroy $cluster
    }
    odb::dbRegion_destroy $region
}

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
