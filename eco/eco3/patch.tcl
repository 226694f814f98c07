source g115s/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_db $::env(ECO2_BASE)
set block [ord::get_db_block]
set out $::env(ECO2_OUT)
source eco/eco2/edit_procs.tcl

# EDITS
source $out/edits.tcl
puts "patch: [dict size $eco2_new] new nets, [dict size $eco2_tapped] nets gain pins, [dict size $eco2_cut] nets lose pins,\
    [llength $eco2_released] tie pins released"

# NETS TO ROUTE
# A net that lost a pin keeps its wiring, from which the pruning step takes the vias on
# that pin, so that no wire above M1 moves. Only the tapped nets are routed, each through
# a branch.
set cut [lsort [dict keys $eco2_cut]]
set tapped {}
foreach name [lsort [dict keys $eco2_tapped]] {
    if {$name ni $cut} { lappend tapped $name }
}
if {[llength $tapped] != [dict size $eco2_tapped]} { error "patch: a net both gains and loses pins" }
set file [open $out/nets.tcl w]
puts $file "set eco2_new_nets {[lsort [dict keys $eco2_new]]}"
puts $file "set eco2_cut_nets {}"
puts $file "set eco2_tapped_nets {$tapped}"
set loads {}
foreach item $eco2_log {
    lassign $item inst pin old net
    if {$net in $tapped} { lappend loads [list $net $inst $pin] }
}
puts $file "set eco2_tapped_loads [list $loads]"
puts $file "set eco2_released [list $eco2_released]"
puts $file "set eco3_pruned_nets {$cut}"
close $file

# PIN SHAPES
# M1 shapes of every pin of the tapped nets, for the routing step's branches, and of every
# pin of the nets that lost one, the lost pins marked, for the pruning step.
proc m1_shapes {iterm} {
    set shapes {}
    foreach item [$iterm getGeometries] {
        lassign $item layer rect
        if {[$layer getName] ne "M1"} continue
        lappend shapes [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
    return $shapes
}

set file [open $out/tapped_pins.txt w]
foreach name $tapped {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [[$iterm getInst] getName]
        set pin [[$iterm getMTerm] getName]
        set kind [expr {[list $name $inst $pin] in $loads ? "new" : "old"}]
        puts $file "$name $inst $pin $kind [m1_shapes $iterm]"
    }
}
close $file

set file [open $out/cut_pins.txt w]
foreach item $eco2_log {
    lassign $item inst pin old net
    if {$old in $cut} {
        puts $file "$old $inst $pin lost [m1_shapes [[$block findInst $inst] findITerm $pin]]"
    }
}
foreach name $cut {
    foreach iterm [[$block findNet $name] getITerms] {
        puts $file "$name [[$iterm getInst] getName] [[$iterm getMTerm] getName] kept [m1_shapes $iterm]"
    }
}
close $file

write_def $out/patched.def
write_verilog $out/patched.v
