source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RESULT PORT CONES
# Every register and gate in the fan-in of a res_data bit, up to the registers, goes to the
# east strip beside the bit's pin: the two word registers, the select copy and the select.
proc port_cone {net} {
    set cells {}
    set registers {}
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    error "result port: $name, a macro, drives the port's cone"
                }
                if {[$master isSequential]} {
                    lappend registers $inst
                    continue
                }
                lappend cells $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    list $cells $registers
}

set core [$block getCoreArea]
set strip_lx [expr {[$core xMax] - round($edge_strip * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set groups 16
set group_bits 16
set total_registers 0
set total_cells 0
set owner {}
for {set group 0} {$group < $groups} {incr group} {
    set y_lo {}
    set y_hi {}
    set members {}
    for {set bit [expr {$group * $group_bits}]} {$bit < ($group + 1) * $group_bits} {incr bit} {
        set bterm [$block findBTerm "res_data\[$bit\]"]
        if {$bterm eq "NULL"} { error "result port: no port res_data\[$bit\]" }
        set box [$bterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set y_lo [expr {$y_lo eq "" ? $y : min($y_lo, $y)}]
        set y_hi [expr {$y_hi eq "" ? $y : max($y_hi, $y)}]
        lassign [port_cone [$bterm getNet]] cells registers
        if {![llength $registers]} { error "result port: res_data\[$bit\] has no register in its fan-in" }
        foreach inst [concat $cells $registers] {
            set name [$inst getName]
            if {[dict exists $owner $name]} continue
            dict set owner $name $group
            lappend members $inst
            if {[[$inst getMaster] isSequential]} { incr total_registers } else { incr total_cells }
        }
    }

    # One region a group, the width of the strip and a row beyond the group's pins.
    set ly [expr {max([$core yMin], (($y_lo - [$core yMin]) / $row_height - 1) * $row_height + [$core yMin])}]
    set uy [expr {min([$core yMax], (($y_hi - [$core yMin]) / $row_height + 2) * $row_height + [$core yMin])}]
    set region [odb::dbRegion_create $block result_port_$group]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $strip_lx $ly [$core xMax] $uy
    set cluster [odb::dbGroup_create $region result_port_$group]
    foreach inst $members {
        $cluster addInst $inst
    }
    puts [format "result port: group %d, bits %d-%d, %d cells, rows %.2f-%.2f um" $group \
        [expr {$group * $group_bits}] [expr {($group + 1) * $group_bits - 1}] [llength $members] \
        [expr {double($ly) / $dbu}] [expr {double($uy) / $dbu}]]
}
puts "result port: $total_registers registers and $total_cells gates in $groups regions of the east strip"

write_stage 1_floorplan
