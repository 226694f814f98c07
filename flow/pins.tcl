# PORT PLACEMENT
# Stream bits sit on the side edges at the height of the row that holds their slice.
# Control, bundle, AHB-Lite, clocks, resets and scan come in from the north.

set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]

proc place_spread {names edge begin end layers} {
    global die_ux die_uy
    set count [llength $names]
    set step [expr {($end - $begin) / double($count)}]
    set index 0
    foreach name $names {
        set along [expr {$begin + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_ux $along] }
            north { set location [list $along $die_uy] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# SAMPLE AND RESULT STREAMS
for {set slice 0} {$slice < 4} {incr slice} {
    set row_ly [expr {$core_ly + $slice * $macro_pitch_y + 1.0}]
    set row_uy [expr {$row_ly + $macro_pitch_y - 2.0}]
    place_spread [bus smp_data [expr {64 * $slice}] [expr {64 * $slice + 63}]] west $row_ly $row_uy {M4 M6}
    place_spread [bus res_data [expr {64 * $slice}] [expr {64 * $slice + 63}]] east $row_ly $row_uy {M4 M6}
}
set middle_y [expr {$core_ly + 2 * $macro_pitch_y}]
place_spread {smp_valid smp_ready} west [expr {$middle_y - 1.0}] [expr {$middle_y + 1.0}] {M4}
place_spread {res_valid res_ready} east [expr {$middle_y - 1.0}] [expr {$middle_y + 1.0}] {M4}

# NORTH EDGE
# core_clk enters at the middle, beside the core reset, with the bundle port on both sides.
set middle_x [expr {($centre_lx + $centre_ux) / 2.0}]
set bundle [concat bnd_valid bnd_ready [bus bnd_data 0 127]]
set half [expr {[llength $bundle] / 2}]
place_spread [lrange $bundle 0 [expr {$half - 1}]] north [expr {$centre_lx + 2.0}] [expr {$middle_x - 2.0}] {M5 M7}
place_spread {rst_n clk} north [expr {$middle_x - 1.0}] [expr {$middle_x + 1.0}] {M5}
place_spread [lrange $bundle $half end] north [expr {$middle_x + 2.0}] [expr {$centre_ux - 2.0}] {M5 M7}

# The fabric block sits at the west end of the north strip, above the vector banks.
set ahb [concat hclk hresetn hsel hwrite hready hreadyout hresp \
    [bus htrans 0 1] [bus hsize 0 2] [bus hburst 0 2] [bus hprot 0 3] \
    [bus haddr 0 31] [bus hwdata 0 31] [bus hrdata 0 31]]
place_spread $ahb north [expr {$group_x(0) + 2.0}] [expr {$centre_lx - 2.0}] {M5 M7}

# Scan ports above the matrix banks.
set scan [concat scan_en [bus scan_in 0 15] [bus scan_out 0 15]]
place_spread $scan north [expr {$group_x(1) + 2.0}] [expr {$group_x(1) + $group_width - 2.0}] {M5 M7}

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "pins: no place for [join $unplaced { }]"
}
