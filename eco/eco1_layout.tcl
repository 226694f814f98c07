source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_stage 7_final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The release 1.0 database is only read; every result of the ECO goes to its own folder.
set run $::env(ECO_RUN)
set stage $::env(ECO_STAGE)
set eco_prefix $::env(ECO_PREFIX)

read_sdc constraints/func.sdc
source $kit/flow/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# PLACEMENT BEFORE THE EDITS
set before {}
set status {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# EDITS
# The edit file names nets of the routed netlist and new nets of its own.
set added {}
set flops {}
set touched {}
set removed_count 0

proc eco_find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc eco_touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
}

proc eco_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists" }
    odb::dbNet_create $block $name
}

proc eco_remove {name} {
    global block removed_count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name to remove" }
    foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    incr removed_count
}

proc eco_cell {name master pins} {
    global block added
    set cell_master [[ord::get_db] findMaster $master]
    if {$cell_master eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $block $cell_master $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        $iterm connect [eco_find_net $net]
    }
    lappend added $inst
}

# Register names keep the database's escaped brackets, as the flow's own flops have them, so
# that the DEF and the extracted parasitics name them alike.
proc eco_flop {name master clock d_net q_net} {
    global block added flops
    set name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm D] connect [eco_find_net $d_net]
    if {$q_net ne ""} {
        [$inst findITerm QN] connect [eco_find_net $q_net]
    } else {
        [$inst findITerm QN] connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    lappend added $inst
    lappend flops [list $inst $clock]
}

proc eco_connect {name pin net} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    set iterm [$inst findITerm $pin]
    eco_touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_find_net $net]
}

proc eco_port {name net} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    eco_touch [$bterm getNet]
    $bterm disconnect
    $bterm connect [eco_find_net $net]
}

source $::env(ECO_EDITS)
puts "eco: [llength $added] cells added, $removed_count cells removed, [llength $flops] of them flops"

# Nets that lost every pin go.
set empty 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        incr empty
    }
}
puts "eco: $empty empty nets removed"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the centre of the placed cells that share its nets, in rounds so
# that a chain of new cells follows its placed ends, and is then legalized with every kept
# cell locked.
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_new {cells} {
    global before placed block
    for {set round 0} {$round < 20} {incr round} {
        set left 0
        foreach inst $cells {
            if {[dict exists $placed [$inst getName]]} continue
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    set name [$neighbour getName]
                    if {[dict exists $before $name] || [dict exists $placed $name]} {
                        lassign [centre_of $neighbour] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs] == 0 && $round < 19} {
                incr left
                continue
            }
            if {[llength $xs] == 0} {
                set core [$block getCoreArea]
                set xs [expr {([$core xMin] + [$core xMax]) / 2}]
                set ys [expr {([$core yMin] + [$core yMax]) / 2}]
            }
            set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
            set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] [list $x $y]
        }
        if {$left == 0} break
    }
}

set placed {}
place_new $added

# CLOCK
# A new flop joins the leaf net nearest to it below the clock gate that the new netlist
# gives it, so it shares that gate's enable and no other. It then moves to the centre of
# that leaf's flops, so its clock arrives as theirs does; its logic follows it.
proc leaf_nets {net} {
    set leaves {}
    set work [list $net]
    while {[llength $work]} {
        set work [lassign $work current]
        set has_sink 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} { lappend work [$out getNet] }
            } else {
                set has_sink 1
            }
        }
        if {$has_sink} { lappend leaves $current }
    }
    return $leaves
}

proc net_sink_centre {net inst} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} continue
        lassign [centre_of [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} { return "" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc nearest_net {nets inst} {
    lassign [centre_of $inst] x y
    set best NULL
    set best_distance 1e18
    foreach net $nets {
        set centre [net_sink_centre $net $inst]
        if {$centre eq ""} continue
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

foreach item $flops {
    lassign $item inst clock
    lassign $clock kind source
    if {$kind eq "gate"} {
        set gate [$block findInst $source]
        if {$gate eq "NULL"} { error "eco: no clock gate $source" }
        set root [[$gate findITerm GCLK] getNet]
    } else {
        set root [[$block findBTerm $source] getNet]
    }
    set leaf [nearest_net [leaf_nets $root] $inst]
    if {$leaf eq "NULL"} { error "eco: no clock leaf below $source" }
    lassign [net_sink_centre $leaf $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    dict set placed [$inst getName] [list [expr {int($x)}] [expr {int($y)}]]
    [$inst findITerm CLK] connect $leaf
    eco_touch $leaf
    puts "eco: [$inst getName] clocked by [$leaf getName] below $source"
}

# The new logic is placed again around the flops' final places.
set logic {}
foreach inst $added {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        dict unset placed [$inst getName]
        lappend logic $inst
    }
}
place_new $logic

set kept {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
set moved_far 0
set farthest 0.0
dict for {name start} $placed {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 10.0} { incr moved_far }
}
puts [format "eco: new cells legalized, %d moved over 10 um, farthest %.1f um" $moved_far $farthest]

# SCAN
# Each new flop takes the scan enable of its nearest scan flop and is inserted in a core
# chain right after the nearest core-clock flop of a chain. Chain 15 runs on hclk and is
# never used, since nothing times its hold into a core flop.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The scan input that a net reaches, directly or through buffers and inverters: a flop's SI,
# or the input of a scan-out buffer. Repair left inverter pairs and hold buffers on some
# links, and they are kept as they are.
proc scan_load {net} {
    set work [list $net]
    while {[llength $work]} {
        set work [lassign $work current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || [string match scan_out_buffer_* [$inst getName]]} { return $iterm }
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} { lappend work [$out getNet] }
            }
        }
    }
    return NULL
}

proc trace_chains {} {
    global block scan_chains
    set chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        while 1 {
            set load [scan_load $net]
            if {$load eq "NULL" || [[$load getMTerm] getName] ne "SI"} break
            set next [$load getInst]
            lappend flops $next
            set net [[$next findITerm QN] getNet]
        }
        lappend chains $flops
    }
    return $chains
}

set chains [trace_chains]
set chain_of {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach inst [lindex $chains $chain] {
        dict set chain_of [$inst getName] $chain
    }
}

foreach item $flops {
    set inst [lindex $item 0]
    lassign [centre_of $inst] x y
    set best NULL
    set best_distance 1e18
    dict for {name chain} $chain_of {
        if {$chain == $fabric_chain || ![dict exists $before $name]} continue
        set other [$block findInst $name]
        lassign [centre_of $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "eco: no core chain flop for [$inst getName]" }
    if {[clock_port [[$best findITerm CLK] getNet]] ne "clk"} { error "eco: [$best getName] is not on clk" }
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    eco_touch [[$best findITerm SE] getNet]

    # The new flop takes the successor's place at the end of the link, buffers and all, and
    # the successor's scan input moves to the new flop's output.
    set successor [scan_load [[$best findITerm QN] getNet]]
    if {$successor eq "NULL"} { error "eco: no scan successor after [$best getName]" }
    set link [$successor getNet]
    $successor disconnect
    $successor connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $link
    eco_touch $link
    eco_touch [[$inst findITerm QN] getNet]
    set chain [dict get $chain_of [$best getName]]
    dict set chain_of [$inst getName] $chain
    puts "eco: [$inst getName] in chain $chain after [$best getName]"
}

set chains [trace_chains]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops_in_chain [lindex $chains $chain]
    set kind [expr {$chain == $fabric_chain ? "fabric" : "core"}]
    puts "scan chain $chain: [llength $flops_in_chain] flops, $kind clock"
}

# Every pin of the new cells is on a net that is routed again.
foreach inst $added {
    foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
    }
}
global_connect

# REPAIR
# Timing is repaired with the frozen settings: on global-route parasitics with the margin of
# the main flow, and on extracted wires with the ECO margin. Kept cells stay locked until
# the wires are done, so that no legalization moves them.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Kept cells, and the nets that the edits left alone, are not touched. Repair can then size
# and buffer only the new logic and the nets that are routed again, which is also where it
# splits new loads off a critical net.
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    if {[string match $eco_prefix* [$net getName]] || [string match *_scan_q [$net getName]]} continue
    lappend kept_nets $net
}
foreach inst $kept {
    $inst setDoNotTouch 1
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}
global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            dict set touched [$net getName] $net
        }
    }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets to route"

# ROUTE
detailed_route -output_drc $run/$stage.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# REPAIR ON THE ROUTED WIRES
# The global-route estimate misses some hold of the scan links by up to 20 ps, so hold and
# setup are repaired once more on extracted wires, with the ECO margin meant for them, and
# only what this round changes is routed again.
set_extraction_rules_file $kit/flow/rcx_patterns.rules
extract_parasitics -for_timing
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -hold -hold_margin $eco_hold_margin
detailed_placement
set rerouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]
        && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            dict set rerouted [$net getName] $net
            dict set touched [$net getName] $net
        }
    }
}
global_route -end_incremental
puts "eco: [dict size $rerouted] nets routed again after the routed repair"
detailed_route -output_drc $run/$stage.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
puts "eco: [dict size $touched] nets routed again in all"

# Kept cells return to the status that they had, so the macros stay fixed.
foreach inst $kept {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [dict get $status [$inst getName]]
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}

# FILL AND WRITE
# The layout without fill is kept for the floorplan check, which reads placed cells only.
write_def $run/$stage.unfilled.def
filler_placement $fill_cells
global_connect
check_placement -verbose
write_stage $stage
write_gds -tech $kit/flow/asap7.lyt -cells $kit_gds -allow_empty {fakeram.*} $run/$stage.gds
write_verilog $run/$stage.v

# EXTRACTED TIMING
set_extraction_rules_file $kit/flow/rcx_patterns.rules
extract_parasitics -for_timing
source flow/reports.tcl
report_stage $stage extracted
