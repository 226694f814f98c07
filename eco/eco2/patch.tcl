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
# A net that lost a pin loses its wire, which is routed again whole within M1 to M4. A net
# that only gained pins keeps every wire and gets a branch in the routing step.
set cut [lsort [dict keys $eco2_cut]]
set tapped {}
foreach name [lsort [dict keys $eco2_tapped]] {
    if {$name ni $cut} { lappend tapped $name }
}
foreach name $cut {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set file [open $out/nets.tcl w]
puts $file "set eco2_new_nets [list [lsort [dict keys $eco2_new]]]"
puts $file "set eco2_cut_nets [list $cut]"
puts $file "set eco2_tapped_nets [list $tapped]"
set loads {}
foreach item $eco2_log {
    lassign $item inst pin old net
    if {$net in $tapped} { lappend loads [list $net $inst $pin] }
}
puts $file "set eco2_tapped_loads [list $loads]"
puts $file "set eco2_released [list $eco2_released]"
close $file

# Pin shapes on M1 of every tapped net, for the routing step's branches.
set file [open $out/tapped_pins.txt w]
foreach name $tapped {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [[$iterm getInst] getName]
        set pin [[$iterm getMTerm] getName]
        set kind [expr {[list $name $inst $pin] in $loads ? "new" : "old"}]
        set shapes {}
        foreach item [$iterm getGeometries] {
            lassign $item layer rect
            if {[$layer getName] ne "M1"} continue
            lappend shapes [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
        puts $file "$name $inst $pin $kind $shapes"
    }
}
close $file

write_def $out/patched.def
write_verilog $out/patched.v
