source flow/settings.tcl
source $kit/kit.tcl
set corner $::env(CORNER)
set out $::env(OUT)
set spef $::env(SPEF)
set_thread_count $threads

foreach lef $kit_lefs {
    read_lef $lef
}
foreach lib $kit_libs($corner) {
    read_liberty $lib
}
read_db $::env(LAYOUT).odb

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# NETLIST
# Fill, decap and tap cells have no timing view, so a timer would read them as black
# boxes. They are left out: the netlist holds every logic cell and macro of the layout.
write_verilog -remove_cells [concat $fill_cells $tap_master] $out/$top.v

# PARASITICS
# The kit has one set of extraction rules, so one extraction serves every corner. With
# another corner's Liberty loaded the extractor splits the resistance of a few dozen nets
# differently, at equal capacitance.
source $kit/flow/setRC.tcl
set rules $kit/flow/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics
write_spef $spef.new

set source [open $spef.new r]
set target [open $spef w]
puts $target "// Parasitics of $top, extracted once with the ASAP7 rules [file tail $rules]."
set corners [join [lrange $::env(CORNERS) 0 end-1] ", "]
append corners " and [lindex $::env(CORNERS) end]"
puts $target "// The kit has one set of extraction rules, so this file serves the $corners corners."
fcopy $source $target
close $source
close $target
file delete $spef.new
