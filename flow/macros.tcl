# BANK COLUMNS
# Bank b is one column of four macros, slice 0 at the south. Vector banks 0 to 3 lie
# west of the centre and matrix banks 4 to 7 east of it. Columns pair up with their
# pin edges facing a shared channel, so the left column of a pair is mirrored.

proc macro_bank_slice {name} {
    # e.g. u_memory.g_bank[5].g_slice[2].u_sram.u_macro
    if {![regexp {bank[^0-9]*([0-9]+).*slice[^0-9]*([0-9]+)} $name -> bank slice]} {
        error "macros: no bank and slice index in $name"
    }
    return [list $bank $slice]
}

set macro_width [expr {[[[ord::get_db] findMaster $macro_master] getWidth] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $pin_channel}]
set group_width [expr {2 * $pair_width + $pair_gap}]
set group_x(0) [expr {$core_lx + $edge_strip}]
set group_x(1) [expr {$core_ux - $edge_strip - $group_width}]
set centre_lx [expr {$group_x(0) + $group_width}]
set centre_ux $group_x(1)

proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    lassign [macro_bank_slice [$inst getName]] bank slice
    if {[dict exists $placed $bank,$slice]} {
        error "macros: [$inst getName] and [dict get $placed $bank,$slice] both map to bank $bank slice $slice"
    }
    dict set placed $bank,$slice [$inst getName]
    set position [expr {$bank % 4}]
    set x [expr {$group_x([expr {$bank / 4}]) + ($position / 2) * ($pair_width + $pair_gap) + ($position % 2) * ($macro_width + $pin_channel)}]
    set y [expr {$core_ly + $slice * $macro_pitch_y}]
    set orient [expr {$position % 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact

    # Put the clock pin on an M5 track, so every pin on the west or east edge has a track.
    set box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set x [expr {$x + [on_track $pin_x 0.012 0.048] - $pin_x}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
if {[dict size $placed] != 32} {
    error "macros: found [dict size $placed] of 32 $macro_master instances"
}
