source g115s/settings.tcl
source flow/load.tcl
set_thread_count $threads
set out $::env(ECO2_OUT)
set stage 8_eco2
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

# NEW PATHS
# The new flop and read data bit 8, setup at SS and hold at FF on extracted wires.
set file [open $out/spares.csv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line ,] cluster instance master role
    if {$role eq "again"} { set again $instance }
}
close $file
set read_flop {u_config.cfg_rdata\[8\]$_DFFE_PP_}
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
foreach {label from to} [list "to again D" "" [pin_of $again D] "to read data bit 8 D" "" [pin_of $read_flop D] \
    "again to read data bit 8" [pin_of $again CLK] [pin_of $read_flop D]] {
    set range [expr {$from eq "" ? [list -to $to] : [list -from $from -to $to]}]
    set setup [worst [find_timing_paths {*}$range -path_delay max -corner SS]]
    set hold [worst [find_timing_paths {*}$range -path_delay min -corner FF]]
    puts $report [format "%-28s setup_SS_ps %8.1f hold_FF_ps %8.1f" $label $setup $hold]
    puts [format "final: %-28s setup at SS %8.1f ps, hold at FF %8.1f ps" $label $setup $hold]
}
close $report
foreach {corner delay pin} [list SS max [pin_of $again D] FF min [pin_of $again D] \
    SS max [pin_of $read_flop D] FF min [pin_of $read_flop D]] {
    report_checks -path_delay $delay -corner $corner -to $pin -fields {slew cap} -digits 1 >> $out/$stage.paths.rpt
}
