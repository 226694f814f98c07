# Writes the bump feed points of the IR check into the sign-off configuration.
# Each rail has a bump every 50 um in both directions (VSS offset by half a pitch
# diagonally), with a 16 um pad. A bump feeds the M9 straps of its net under its pad,
# at points 4 um apart along each strap.
set bump_pitch 50.0
set pad_size 16.0
set point_step 4.0
set config signoff/vdsp_tile.toml

source $::env(KIT)/kit.tcl
foreach lef $kit_lefs {
    read_lef $lef
}
read_def $::env(RUN)/1_floorplan.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

proc straps {block net_name} {
    set found {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

set sections {}
foreach {net offset} [list VDD [expr {$bump_pitch / 2}] VSS $bump_pitch] {
    set points {}
    set strap_boxes [straps $block $net]
    for {set bump_x $offset} {$bump_x < $die_ux} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        for {set bump_y $offset} {$bump_y < $die_uy} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            set pad_lx [expr {$bump_x - $pad_size / 2}]
            set pad_ux [expr {$bump_x + $pad_size / 2}]
            foreach box $strap_boxes {
                lassign [lmap value $box { expr {$value / double($dbu)} }] lx ly ux uy
                set strap_x [expr {($lx + $ux) / 2}]
                if {$strap_x < $pad_lx || $strap_x > $pad_ux} continue
                for {set y [expr {$bump_y - $pad_size / 2 + $point_step / 2}]} {$y < $bump_y + $pad_size / 2} {set y [expr {$y + $point_step}]} {
                    if {$y < $ly || $y > $uy} continue
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
                }
            }
        }
    }
    if {![llength $points]} {
        error "power_sources: no M9 strap of $net under any bump"
    }
    lappend sections "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    puts "power_sources: $net [llength $points] points"
}

# Replace the [power] table, up to the next table, in the configuration.
set file [open $config]
set text [read $file]
close $file
set table "\[power\]\n# Written by flow/power_sources.tcl from the floorplan; run make power_sources to renew.\n[join $sections \n]\n"
set start [string first "\n\[power\]\n" $text]
if {$start < 0} {
    set text "[string trimright $text]\n\n$table"
} else {
    set rest [string range $text [expr {$start + 1}] end]
    if {[regexp -indices {\n\[} $rest next]} {
        set text "[string range $text 0 $start]$table[string range $rest [lindex $next 0] end]"
    } else {
        set text "[string range $text 0 $start]$table"
    }
}
set file [open $config w]
puts -nonewline $file $text
close $file
