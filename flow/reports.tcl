# The centre region of the floorplan, or else the gap between the bank groups.
proc centre_box {block} {
    set region [$block findRegion centre]
    if {$region ne "NULL"} {
        set box [lindex [$region getBoundaries] 0]
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set west [$core xMin]
    set east [$core xMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $middle} { set west [expr {max($west, [$box xMax])}] }
        if {[$box xMin] >= $middle} { set east [expr {min($east, [$box xMin])}] }
    }
    list $west [$core yMin] $east [$core yMax]
}

# Reports of a placed stage in functional mode, setup at the slow corner and hold at both.
proc report_stage {name {parasitics placement}} {
    global run
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set_case_analysis 0 [get_ports scan_en]
    if {$parasitics ne "extracted"} {
        estimate_parasitics -$parasitics
    }
    set report $run/$name.rpt
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $run/$name.max.rpt
    report_checks -path_delay min -group_path_count 3 -digits 1 > $run/$name.min.rpt
    set wns [worst_slack -max -corner SS]
    set tns [total_negative_slack -max -corner SS]
    set hold_slow [worst_slack -min -corner SS]
    set hold_fast [worst_slack -min -corner FF]

    # Utilization over the core, and density of the centre region.
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set cells 0.0
    set macros 0.0
    set centre_cells 0.0
    lassign [centre_box $block] cx0 cy0 cx1 cy1
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
            continue
        }
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set cells [expr {$cells + $area}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $cx0 && $x < $cx1 && $y >= $cy0 && $y < $cy1} {
            set centre_cells [expr {$centre_cells + $area}]
        }
    }
    set centre_area [expr {double($cx1 - $cx0) * ($cy1 - $cy0)}]
    set lines [list \
        [format "stage %s" $name] \
        [format "instances %d" [llength [$block getInsts]]] \
        [format "setup_wns_ps %.1f" $wns] \
        [format "setup_tns_ps %.1f" $tns] \
        [format "hold_wns_ps %.1f" [expr {min($hold_slow, $hold_fast)}]] \
        [format "hold_wns_SS_ps %.1f" $hold_slow] \
        [format "hold_wns_FF_ps %.1f" $hold_fast] \
        [format "cell_area_um2 %.0f" [expr {$cells / $dbu / $dbu}]] \
        [format "utilization_pct %.1f" [expr {100 * ($cells + $macros) / $core_area}]] \
        [format "centre_density_pct %.1f" [expr {100 * $centre_cells / $centre_area}]] \
        [format "centre_box_um %.2f %.2f %.2f %.2f" {*}[lmap value [list $cx0 $cy0 $cx1 $cy1] { expr {$value / double($dbu)} }]]]
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}

# The worst setup endpoints at the slow corner, one path each.
proc report_worst_endpoints {name count} {
    global run
    set ends [find_timing_paths -path_delay max -corner SS -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    foreach end $ends {
        lappend rows [list [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    set file [open $run/$name.paths.rpt w]
    puts $file [format "%9s  %-60s  %s" slack_ps startpoint endpoint]
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
        puts $file [format "%9.1f  %-60s  %s" {*}$row]
    }
    close $file
}
