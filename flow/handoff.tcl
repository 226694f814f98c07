source flow/settings.tcl
source $kit/kit.tcl
set corner $::env(CORNER)
set out $::env(OUT)
set_thread_count $threads

# ONE CORNER
# Only this corner's Liberty is read, because with several corners loaded the timing
# model takes the slow clock-to-output for every corner.
foreach lef $kit_lefs {
    read_lef $lef
}
foreach lib $kit_libs($corner) {
    read_liberty $lib
}
read_db $::env(LAYOUT).odb
read_spef $::env(SPEF)

# CONSTRAINTS
# The hand-off constraints of this corner without set_driving_cell, since the model would
# count the driver of the clock port into every arc.
read_sdc $::env(SDC)
report_worst_slack -max
report_worst_slack -min

# CLOCK INSERTION DELAY
# Arrival of the rising edge at every register and memory clock pin, from an ideal edge
# at the clock port, as the timing model sees it.
set file [open $::env(INSERTION) w]
puts $file "clock\tport\tsink\tmacro\tearly_ps\tlate_ps"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]
            || abs($early) > 1e6 || abs($late) > 1e6} {
            puts "handoff: FAIL no $name arrival at [get_full_name $pin]"
            exit 1
        }
        set macro [expr {[get_property [$pin instance] ref_name] eq $macro_master}]
        puts $file [format "%s\t%s\t%s\t%d\t%.2f\t%.2f" $name $port [get_full_name $pin] $macro $early $late]
    }
}
close $file

# TIMING MODEL
set library $::env(LIBRARY)
write_timing_model -library_name $library -cell_name $top $out/$library.lib
