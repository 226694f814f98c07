source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_stage 3s_global
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# ROWS AND OBSTACLES
# Spares go on free row sites only: macros with their halo, taps and the root gates' block
# at the core centre are kept clear. Logic cells are still where global placement left them
# and give way in legalization.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows_at]]

set obstacles {}
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED}} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
lappend obstacles [list [expr {$centre_x - [dbu 16]}] [expr {$centre_y - [dbu 5]}] \
    [expr {$centre_x + [dbu 16]}] [expr {$centre_y + [dbu 5]}]]

proc overlaps {lx ly ux uy} {
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$lx < $bx1 && $ux > $bx0 && $ly < $by1 && $uy > $by0} { return 1 }
    }
    return 0
}

# The orientation of the row segment at y that holds lx to ux, or an empty string.
proc row_holds {y lx ux} {
    if {![dict exists $::rows_at $y]} { return "" }
    foreach segment [dict get $::rows_at $y] {
        lassign $segment sx0 sx1 orient
        if {$lx >= $sx0 && $ux <= $sx1} { return $orient }
    }
    return ""
}

# CLUSTER FOOTPRINT
# The masters fill two rows in turn, one site apart, so that every pin stays reachable for
# a later metal change.
set tie_master [$db findMaster $spare_tie]
set cluster_rows {{} {}}
set row_widths {0 0}
set index 0
foreach name [concat $spare_masters [list $spare_tie]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
    lset cluster_rows $row [concat [lindex $cluster_rows $row] [list [list $index $master]]]
    lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth] + $site_width}]
    incr index
}
set footprint_width [expr {max([lindex $row_widths 0], [lindex $row_widths 1])}]
if {$footprint_width > [dbu $spare_row_width]} {
    error "spares: a cluster row needs [expr {$footprint_width / double($dbu)}] um"
}

# The free footprint nearest to x, y (lower-left corner), searched outward by distance.
proc find_site {x y} {
    global row_ys site_width row_height footprint_width core
    set x [expr {$x - $footprint_width / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set best ""
    set best_distance 0
    foreach y0 $row_ys {
        set dy [expr {abs($y0 + $row_height - $y)}]
        if {$best ne "" && $dy >= $best_distance} continue
        set y1 [expr {$y0 + $row_height}]
        for {set step 0} {$step < 400} {incr step} {
            set dx [expr {$step * $site_width}]
            if {$best ne "" && $dx + $dy >= $best_distance} break
            foreach x0 [list [expr {$x + $dx}] [expr {$x - $dx}]] {
                set x1 [expr {$x0 + $footprint_width}]
                set orient0 [row_holds $y0 $x0 $x1]
                set orient1 [row_holds $y1 $x0 $x1]
                if {$orient0 eq "" || $orient1 eq ""} continue
                if {[overlaps $x0 $y0 $x1 [expr {$y1 + $row_height}]]} continue
                set best [list $x0 $y0 $orient0 $orient1]
                set best_distance [expr {$dx + $dy}]
                break
            }
        }
    }
    return $best
}

# CLUSTERS
# The spare flops take the control root gate's clock, which stops at idle and runs in shift
# and reset, so that they still shift and stay usable by a metal change without a tree of
# their own running at idle.
set control_gate [$block findInst u_clock_control.u_control_gate.u_cell]
if {$control_gate eq "NULL"} { error "spares: no control root gate" }
set clock_net [[$control_gate findITerm GCLK] getNet]
set scan_enable [$block findNet scan_en]
set clusters {}

proc add_cluster {x y} {
    global block db clusters cluster_rows site_width row_height clock_net scan_enable obstacles spare_masters
    set site [find_site $x $y]
    if {$site eq ""} { return 0 }
    lassign $site x0 y0 orient0 orient1
    set number [llength $clusters]
    set prefix [format "spare_c%03d" $number]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    $tie_net setSigType SIGNAL
    set members {}
    foreach row {0 1} orient [list $orient0 $orient1] {
        set cx $x0
        set cy [expr {$y0 + $row * $row_height}]
        foreach item [lindex $cluster_rows $row] {
            lassign $item index master
            set short [string tolower [regsub {_ASAP7_75t_L$} [$master getName] ""]]
            if {$index < [llength $spare_masters]} {
                set name [format "%s_%02d_%s" $prefix $index $short]
            } else {
                set name ${prefix}_tie
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $cx $cy
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    if {[string match TIE* [$master getName]]} { $iterm connect $tie_net }
                } elseif {[string match SDFH* [$master getName]]} {
                    switch $pin {
                        D   { $iterm connect $tie_net }
                        CLK { $iterm connect $clock_net }
                        SE  { $iterm connect $scan_enable }
                    }
                } else {
                    $iterm connect $tie_net
                }
            }
            # Flops stay free of dont_touch, so the tree builder takes their clock pins.
            if {![string match SDFH* [$master getName]]} { $inst setDoNotTouch 1 }
            lappend members $inst
            set cx [expr {$cx + [$master getWidth] + $site_width}]
        }
    }
    $tie_net setDoNotTouch 1
    set box [list $x0 $y0 [expr {$x0 + $::footprint_width}] [expr {$y0 + 2 * $row_height}]]
    lappend obstacles $box
    lappend clusters [list $prefix $box]
    return 1
}

# GRIDS
# Vertical strips between the macro columns and the core's west and east edges, one column
# of clusters each, from their row segments under the macro rows.
set macro_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}] }
}
set strips {}
foreach y0 $row_ys {
    if {$y0 > $macro_top} break
    foreach segment [dict get $rows_at $y0] {
        lassign $segment sx0 sx1
        if {$sx1 - $sx0 < [dbu 20]} { dict set strips $sx0 $sx1 }
    }
}
set placed 0
set missed {}
dict for {sx0 sx1} $strips {
    set x [expr {($sx0 + $sx1) / 2}]
    for {set y [expr {[$core yMin] + [dbu [expr {$spare_strip_pitch / 2}]]}]} {$y < $macro_top} \
        {set y [expr {$y + [dbu $spare_strip_pitch]}]} {
        if {[add_cluster $x $y]} { incr placed } else { lappend missed [list $x $y] }
    }
}
puts "spares: [dict size $strips] vertical strips, $placed clusters"

# The centre, between the inner bank columns, from the south edge to the macro rows' top.
set centre_lx 0
set centre_ux 0
dict for {y0 segments} $rows_at {
    foreach segment $segments {
        lassign $segment sx0 sx1
        if {$y0 < $macro_top && $sx1 - $sx0 >= [dbu 20]} { set centre_lx $sx0; set centre_ux $sx1 }
    }
}
lassign $spare_centre_pitch pitch_x pitch_y
set columns [expr {int(ceil(($centre_ux - $centre_lx) / double([dbu $pitch_x])))}]
set column_step [expr {($centre_ux - $centre_lx) / $columns}]
set count 0
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$centre_lx + $column_step / 2 + $column * $column_step}]
    for {set y [expr {[$core yMin] + [dbu [expr {$pitch_y / 2}]]}]} {$y < $macro_top} {set y [expr {$y + [dbu $pitch_y]}]} {
        if {[add_cluster $x $y]} { incr count } else { lappend missed [list $x $y] }
    }
}
puts "spares: centre [expr {$centre_lx / double($dbu)}] to [expr {$centre_ux / double($dbu)}] um, $count clusters"

# The north strip, two staggered rows across the core.
set north_height [expr {[$core yMax] - $macro_top}]
set count 0
foreach fraction {0.28 0.78} offset {0.0 0.5} {
    set y [expr {$macro_top + round($fraction * $north_height)}]
    for {set x [expr {[$core xMin] + round(($offset + 0.5) * [dbu $spare_north_pitch])}]} {$x < [$core xMax]} \
        {set x [expr {$x + [dbu $spare_north_pitch]}]} {
        if {[add_cluster $x $y]} { incr count } else { lappend missed [list $x $y] }
    }
}
puts "spares: north strip, $count clusters"
if {[llength $missed]} { puts "spares: [llength $missed] grid points found no free footprint" }

# REACH
# Every fourth row and every micron along it, the distance to the nearest cluster. A row
# point beyond the reach gets a cluster of its own, and the search runs again.
proc reach_of {x y} {
    set best ""
    foreach cluster $::clusters {
        lassign [lindex $cluster 1] lx ly ux uy
        set dx [expr {$x < $lx ? $lx - $x : ($x > $ux ? $x - $ux : 0)}]
        set dy [expr {$y < $ly ? $ly - $y : ($y > $uy ? $y - $uy : 0)}]
        set distance [expr {$dx + $dy}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}
set limit [dbu $spare_reach]
for {set round 0} {$round < 8} {incr round} {
    set worst 0
    set worst_point {}
    foreach y0 [lmap y $row_ys { expr {$y} }] {
        if {($y0 - [$core yMin]) % (4 * $row_height) != 0} continue
        foreach segment [dict get $rows_at $y0] {
            lassign $segment sx0 sx1
            for {set x $sx0} {$x <= $sx1} {incr x [dbu 1]} {
                set distance [reach_of $x [expr {$y0 + $row_height / 2}]]
                if {$distance > $worst} { set worst $distance; set worst_point [list $x $y0] }
            }
        }
    }
    puts [format "spares: worst reach %.2f um at %s" [expr {$worst / double($dbu)}] \
        [lmap value $worst_point { format %.2f [expr {$value / double($dbu)}] }]]
    if {$worst <= $limit} break
    if {![add_cluster {*}$worst_point]} { error "spares: no footprint near $worst_point" }
}
if {$worst > $limit} { error "spares: reach still beyond $spare_reach um" }

set spare_cells [expr {[llength $clusters] * [llength $spare_masters]}]
set instances [llength [$block getInsts]]
puts [format "spares: %d clusters, %d spare cells, %.2f%% of %d instances now" \
    [llength $clusters] $spare_cells [expr {100.0 * $spare_cells / $instances}] $instances]

# SAMPLE BUFFER ENTRY GATES
# One gate for each entry drove 256 registers across the west half of the core, so the tree
# clocked it near its root and its enable from smp_valid had 150 ps less than the port
# budget. Each gate is cloned for every group of registers, split by halves at the median of
# the longer side, and each clone goes to its group's centre.
proc split_groups {sinks size} {
    if {[llength $sinks] <= $size} { return [list $sinks] }
    set xs [lmap item $sinks { lindex $item 1 }]
    set ys [lmap item $sinks { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]
}

set clones 0
for {set entry 0} {$entry < 4} {incr entry} {
    set gate [$block findInst "u_sample_buffer.g_entry\[$entry\].u_gate.u_cell"]
    if {$gate eq "NULL"} { error "spares: no gate for sample entry $entry" }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {[$iterm getInst] eq $gate} continue
            lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    set groups [split_groups $sinks $entry_gate_group]
    set number 0
    foreach group $groups {
        set xs [lmap item $group { lindex $item 1 }]
        set ys [lmap item $group { lindex $item 2 }]
        set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
        set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        if {$number == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$number"]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            if {[$gate getGroup] ne "NULL"} { [$gate getGroup] addInst $clone }
            set net [odb::dbNet_create $block "[$gated getName]_clone$number"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr number
    }
    puts "entry gates: sample entry $entry, [llength $sinks] registers, [llength $groups] gates"
}
puts "entry gates: $clones clones"

write_stage 3s_spares
