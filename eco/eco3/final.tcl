source g115s/settings.tcl
source flow/load.tcl
set_thread_count $threads
set out $::env(ECO2_OUT)
set stage 8_eco3
read_def $out/$stage.def
set block [ord::get_db_block]

# ROUTING CHECK
# Every net is in place with its own name again, so the router's check sees the layout
# as it is built.
detailed_route -check_only -output_drc $out/$stage.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set opens [check_wiring]
puts "final: check_wiring finds $opens faults"

# WRITE
# The GDS is written as the base's final stage writes it.
write_db $out/$stage.odb
write_gds -tech $kit/flow/asap7.lyt -cells $kit_gds -allow_empty {fakeram.*} $out/$stage.gds
write_verilog $out/$stage.v

# EXTRACTED TIMING
read_sdc g115s/constraints/func.sdc
source $kit/flow/setRC.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc g115s/constraints/func.sdc
set_extraction_rules_file $kit/flow/rcx_patterns.rules
extract_parasitics -for_timing
set run $out
source flow/reports.tcl
report_stage $stage extracted

# CHANGED PATHS
# Setup at SS and hold at FF at each row gate's enable, on extracted wires.
proc pin_of {name pin} {
    get_pins -of_objects [get_cells $name] -filter "name == $pin"
}
proc worst {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
set report [open $out/$stage.paths.rpt w]
for {set row 0} {$row < 8} {incr row} {
    set pin [pin_of "u_register_file.g_row\\\[$row\\\].u_gate.u_cell" ENA]
    set setup [worst [find_timing_paths -to $pin -path_delay max -corner SS]]
    set hold [worst [find_timing_paths -to $pin -path_delay min -corner FF]]
    if {$setup eq "" || $hold eq ""} { error "final: row $row enable has no timed path" }
    puts $report [format "row %d enable  setup_SS_ps %8.1f hold_FF_ps %8.1f" $row $setup $hold]
    puts [format "final: row %d enable  setup at SS %8.1f ps, hold at FF %8.1f ps" $row $setup $hold]
}
close $report
for {set row 0} {$row < 8} {incr row} {
    set pin [pin_of "u_register_file.g_row\\\[$row\\\].u_gate.u_cell" ENA]
    report_checks -path_delay max -corner SS -to $pin -fields {slew cap} -digits 1 >> $out/$stage.paths.rpt
    report_checks -path_delay min -corner FF -to $pin -fields {slew cap} -digits 1 >> $out/$stage.paths.rpt
}
