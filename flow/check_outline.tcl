# Holds the floorplan to the outline fixed at RTL freeze, and the netlist to the starting
# utilization that the outline was derived for.
source flow/settings.tcl
source $kit/kit.tcl
foreach lef $kit_lefs {
    read_lef $lef
}
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$run/1_floorplan.def"}]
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

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
set die_box [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set core_fixed [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set die_fixed [list 0 0 [expr {2 * $core_margin + $core_width}] [expr {2 * $core_margin + $core_height}]]
foreach name {core die} {
    foreach value [set ${name}_box] fixed [set ${name}_fixed] {
        check {abs($value - $fixed) < 0.5 / $dbu} "$name is {[set ${name}_box]} um, fixed at {[set ${name}_fixed]}"
    }
}
check {$core_height >= 4 * $macro_pitch_y + $north_strip_min} "core height $core_height um leaves no north strip"

# STARTING UTILIZATION
# Taps come from the floorplan, not the netlist. Flops are counted at their scan twins.
set scan_twin_growth [expr {([[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getArea] - [[[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] getArea]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_master} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQN* [$master getName]]} {
            set cell_area [expr {$cell_area + $scan_twin_growth}]
            incr flops
        }
    }
}
check {$flops > 0} "no flops to count at their scan twins; $def is not a floorplan of the synthesized netlist"
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set text [format "starting utilization %.1f%% (cells %.0f um2 with scan twins, macros %.0f um2, core %.1f um2)" \
    [expr {100 * $start_utilization}] $cell_area $macro_area [expr {$core_width * $core_height}]]
puts "outline check: $text"
check {abs($start_utilization - $utilization) <= $utilization_tolerance} \
    [format "%s, outside %.0f%% +/- %.0f points" $text [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]

if {[llength $failures]} {
    puts "outline check: [llength $failures] failures in $def"
    exit 1
}
puts "outline check: passed on $def"
