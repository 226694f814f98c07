source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_final"}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
set layout_checks [expr {$mode eq "func"}]
set failures 0

# PENDING ROWS
# An item fails the check unless signoff/pending lists it, under sign-off's key
# (vdsp_tile:CHECK:ITEM) or under the flow check's own (flow-check/CHECK/ITEM).
set pending {}
if {[file exists $pending_file]} {
    set file [open $pending_file r]
    while {[gets $file line] >= 0} {
        set key [lindex [split [string trim $line]] 0]
        if {$key ne "" && ![string match #* $key]} { lappend pending $key }
    }
    close $file
}

proc waived {item} {
    global pending top
    foreach key [list "$top:$item" "flow-check/[string map {: /} $item]"] {
        foreach row $pending {
            if {[string match $row $key] || [string match "$row:*" $key]} { return $row }
        }
    }
    return ""
}

proc item {name passed text} {
    global failures
    if {$passed} {
        puts "PASS  $name  $text"
        return
    }
    set row [waived $name]
    if {$row ne ""} {
        puts "OPEN  $name  $text (pending: $row)"
    } else {
        puts "FAIL  $name  $text"
        incr failures
    }
}

read_db $run/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Object queries are counted while the SDC is read, each name on its own, so that one
# that matches nothing is seen even in a list that matches something.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command flow_check_$command
    proc $command {args} [string map [list COMMAND $command] {
        global unmatched
        set flags {}
        set names {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set arg [lindex $args $index]
            if {$arg in {-of_objects -filter}} {
                lappend flags $arg [lindex $args [incr index]]
            } elseif {[string match -* $arg]} {
                lappend flags $arg
            } else {
                lappend names {*}$arg
            }
        }
        if {"-of_objects" ni $flags} {
            foreach name $names {
                if {![llength [flow_check_COMMAND -quiet {*}$flags $name]]} {
                    lappend unmatched "COMMAND $name"
                }
            }
        }
        flow_check_COMMAND {*}$args
    }]
}
read_sdc $sdc
source $kit/flow/setRC.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename flow_check_$command $command
}
set unmatched [lsort -unique $unmatched]
item sdc:read/$mode [expr {![llength $unmatched]}] \
    "[llength $unmatched] names in $sdc match nothing [lrange $unmatched 0 4]"

set_extraction_rules_file $kit/flow/rcx_patterns.rules
extract_parasitics -for_timing

check_setup -verbose -unconstrained_endpoints > $run/flow_check.$mode.unconstrained.rpt
set file [open $run/flow_check.$mode.unconstrained.rpt r]
set unconstrained [regexp -all -line {^\s+\S+} [read $file]]
close $file
item constrained:endpoints/$mode [expr {!$unconstrained}] "$unconstrained unconstrained endpoints"

# SLACK
# Setup is judged at both corners too, since the slow one is not always the worst for
# paths between clocks.
foreach corner {SS FF} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    item slack:setup/$mode/$corner [expr {$setup >= 0}] [format "worst setup slack %.1f ps" $setup]
    item slack:hold/$mode/$corner [expr {$hold >= 0}] [format "worst hold slack %.1f ps" $hold]
}

if {$layout_checks} {
    # MACROS
    set core [$block getCoreArea]
    set grid [[ord::get_db] getTech]
    set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set loose {}
    set outside {}
    set off_grid {}
    foreach inst $macros {
        set box [$inst getBBox]
        lassign [$inst getOrigin] x y
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend loose [$inst getName] }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
        if {$x % $grid || $y % $grid} { lappend off_grid [$inst getName] }
    }
    item macros:fixed [expr {[llength $macros] && ![llength $loose]}] \
        "[llength $loose] of [llength $macros] macros are not fixed [lrange $loose 0 2]"
    item macros:inside [expr {![llength $outside]}] "[llength $outside] macros reach outside the core [lrange $outside 0 2]"
    item macros:on_grid [expr {![llength $off_grid]}] "[llength $off_grid] macros lie off the manufacturing grid [lrange $off_grid 0 2]"
    set overlaps {}
    for {set first 0} {$first < [llength $macros]} {incr first} {
        set a [[lindex $macros $first] getBBox]
        for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
            set b [[lindex $macros $second] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend overlaps "[[lindex $macros $first] getName] [[lindex $macros $second] getName]"
            }
        }
    }
    item macros:overlap [expr {![llength $overlaps]}] "[llength $overlaps] overlapping macro pairs [lrange $overlaps 0 1]"

    # SUPPLY PINS
    set open_supplies {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    item grid:pins [expr {![llength $open_supplies]}] \
        "[llength $open_supplies] supply pins on no supply net of their kind [lrange $open_supplies 0 2]"

    # ROUTING
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    item routing:opens [expr {![llength $unrouted]}] "[llength $unrouted] signal nets have no wires [lrange $unrouted 0 2]"

    set drc_report [expr {$stage eq "8_eco" ? "$run/8_eco.drc.rpt" : "$run/6_route.drc.rpt"}]
    if {[file exists $drc_report]} {
        set file [open $drc_report r]
        set text [read $file]
        close $file
        set markers [regexp -all -line {^\s*violation type} $text]
        if {!$markers && [string trim $text] ne ""} {
            item routing:rules 0 "$drc_report is not empty, but holds no violation that this check can read"
        } else {
            item routing:rules [expr {!$markers}] "$markers router violations in $drc_report"
        }
    } else {
        item routing:rules 0 "no router report $drc_report"
    }
}

puts "flow check $mode on $stage: $failures failures"
if {$failures} { exit 1 }
