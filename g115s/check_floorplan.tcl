# Holds a placed layout and the flow settings to the floorplan and scan targets.
source flow/settings.tcl
source $kit/kit.tcl
foreach lef $kit_lefs {
    read_lef $lef
}
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$run/3_place.def"}]
read_def $def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc check {condition message} {
    global failures
    if {![uplevel 1 [list expr $condition]]} {
        lappend failures $message
        puts "FAIL $message"
    }
}

proc um {value} {
    global dbu
    expr {$value / $dbu}
}

# SETTINGS
check {$utilization == 0.63} "starting utilization is $utilization, not 0.63"
check {$aspect == 1.3} "aspect ratio is $aspect, not 1.3"
check {[lindex [split $signal_layers -] end] eq "M7"} "signals reach [lindex [split $signal_layers -] end], not M7"
check {$scan_chains == 16 && $fabric_chain == 15} "scan settings give $scan_chains chains, fabric chain $fabric_chain"

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
check {abs([um [$core dx]] - $core_width) < 0.001 && abs([um [$core dy]] - $core_height) < 0.001} \
    [format "core is %.3f x %.3f um, fixed at %.3f x %.3f" [um [$core dx]] [um [$core dy]] $core_width $core_height]
set ratio [expr {$core_width / $core_height}]
check {abs($ratio - $aspect) < 0.05} [format "core is %.1f x %.1f um, ratio %.3f" $core_width $core_height $ratio]
set cell_area 0.0
set macro_area 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} { incr unplaced }
}
check {$unplaced == 0} "$unplaced instances are not placed"
set placed_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
check {$placed_utilization <= $placed_utilization_max} [format "placed utilization %.1f%%" [expr {100 * $placed_utilization}]]

# MACROS
# Bank columns in eight columns, vector banks west of the centre, slice s in row s,
# left column of each pair mirrored so that its pins face the channel.
check {[llength $macros] == 32} "[llength $macros] macros, not 32"
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set columns {}
foreach inst $macros {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] $inst
}
set column_x [lsort -integer [dict keys $columns]]
check {[llength $column_x] == 8} "macros stand in [llength $column_x] columns, not 8"
set index 0
foreach x $column_x {
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    set rows {}
    foreach inst [dict get $columns $x] {
        set orient [$inst getOrient]
        check {$orient eq $expected} "[$inst getName] is $orient in column $index, not $expected"
        check {[$inst getPlacementStatus] in {FIRM LOCKED}} "[$inst getName] is not fixed"
        set row [expr {round([um [expr {[[$inst getBBox] yMin] - [$core yMin]}]] / $macro_pitch_y)}]
        lappend rows $row
        if {[regexp {slice[^0-9]*([0-9]+)} [string tolower [$inst getName]] -> slice]} {
            check {$slice == $row} "[$inst getName] is in row $row"
        }
        set west [expr {$x < $middle}]
        if {[regexp {bank[^0-9]*([0-9]+)} [string tolower [$inst getName]] -> bank]} {
            check {($bank < 4) == $west} "[$inst getName] is on the wrong side of the centre"
        }
    }
    check {[lsort -integer $rows] eq {0 1 2 3}} "column $index holds rows [lsort -integer $rows]"
    incr index
}

# KEEP-OUTS
# A soft blockage over every pin channel, and the channels only lightly filled.
set channels {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend channels [$blockage getBBox] }
}
check {[llength $channels] == 4} "[llength $channels] soft blockages over the pin channels, not 4"
foreach channel $channels {
    set width [um [$channel getDX]]
    check {$width >= $pin_channel - 0.5 && $width <= $pin_channel + 0.5} [format "pin channel %.2f um wide" $width]
    set filled 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] || [$box xMin] < [$channel xMin] || [$box xMax] > [$channel xMax]
            || [$box yMin] < [$channel yMin] || [$box yMax] > [$channel yMax]} continue
        set filled [expr {$filled + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set density [expr {$filled / ([um [$channel getDX]] * [um [$channel getDY]])}]
    check {$density <= $channel_density_max} [format "pin channel at %.1f um is %.0f%% full" [um [$channel xMin]] [expr {100 * $density}]]
}

# CENTRE DENSITY
set region [$block findRegion centre]
check {$region ne "NULL"} "no centre region"
if {$region ne "NULL"} {
    set centre [lindex [$region getBoundaries] 0]
    set filled 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= [$centre xMin] && $x < [$centre xMax] && $y >= [$centre yMin] && $y < [$centre yMax]} {
            set filled [expr {$filled + [um [$box getDX]] * [um [$box getDY]]}]
        }
    }
    set centre_density [expr {$filled / ([um [$centre getDX]] * [um [$centre getDY]])}]
    check {$centre_density <= $centre_density_max} [format "centre density %.1f%%" [expr {100 * $centre_density}]]
    check {[$centre yMax] == [$core yMax]} "centre region stops short of the north edge"
}

# PIN SIDES AND LAYERS
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$type in {POWER GROUND}} {
                check {$layer eq "M9"} "supply pin $name on $layer"
                continue
            }
            check {$layer in {M1 M2 M3 M4 M5 M6 M7}} "pin $name on $layer"
            if {[string match smp_* $name]} {
                set side west
            } elseif {[string match res_* $name]} {
                set side east
            } else {
                set side north
            }
            set on(west) [expr {$x <= [$die xMin] + 100}]
            set on(east) [expr {$x >= [$die xMax] - 100}]
            set on(north) [expr {$y >= [$die yMax] - 100}]
            check {$on($side)} "pin $name is not on the $side edge"
            if {[regexp {^(smp|res)_data\[([0-9]+)\]$} $name -> stream bit]} {
                set row [expr {int(([um $y] - [um [$core yMin]]) / $macro_pitch_y)}]
                check {$row == $bit / 64} "pin $name is beside row $row"
            }
        }
    }
}

# SCAN CHAINS
# Follow each chain from scan_in through buffers, SI and QN to scan_out. Repair in the base
# also drives a chain through clock inverters (CKINVDC), which count as inverters here.
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                }
            }
        }
        set nets [lsearch -all -inline -not $next NULL]
    }
    return $found
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} { return "" }
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[regexp {^DFF} $master]} { incr plain_flops }
}
check {$plain_flops == 0} "$plain_flops flops without scan"
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set expected_clock [expr {$chain == $fabric_chain ? "hclk" : "clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set ended 0
    set last ""

    while {$length <= $scan_flops} {
        set loads [loads_through_buffers $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] == 1} {
            set inst [lindex $flops 0 1]
            set clock [clock_port [[$inst findITerm CLK] getNet]]
            check {$clock eq $expected_clock} "chain $chain: [$inst getName] is clocked from $clock"
            set net [[$inst findITerm QN] getNet]
            set last [$inst getName]
            incr length
        } elseif {![llength $flops] && [lsearch -exact $ports [list port "scan_out\[$chain\]"]] >= 0} {
            set ended 1
            break
        } else {
            check 0 "chain $chain breaks after $length flops"
            break
        }
    }
    check {$ended} "chain $chain does not reach scan_out\[$chain\]"
    check {![string match $sync_first_stages $last]} "chain $chain ends on the synchronizer stage $last"
    incr chained $length
    puts "chain $chain: $length flops, $expected_clock"
}
check {$chained == $scan_flops} "$chained of $scan_flops scan flops are in chains"

# The scan enable reaches the flops through a buffer tree.
set enable_net [[$block findBTerm scan_en] getNet]
set direct 0
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} { incr direct }
}
check {$direct <= 64} "scan_en drives $direct pins without a buffer"

if {[llength $failures]} {
    puts "floorplan check: [llength $failures] failures in $def"
    exit 1
}
puts [format "floorplan check: passed on %s (utilization %.1f%%, centre %.1f%%, %d flops in %d chains)" \
    $def [expr {100 * $placed_utilization}] [expr {100 * $centre_density}] $chained $scan_chains]
