source flow/settings.tcl
source $kit/kit.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : $core_skew_limit}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$run/7_final.odb"}]
set_thread_count $threads

foreach lef $kit_lefs {
    read_lef $lef
}
foreach lib $kit_libs($corner) {
    read_liberty $lib
}
read_db $database
read_sdc constraints/$mode.sdc
source $kit/flow/setRC.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_extraction_rules_file $kit/flow/rcx_patterns.rules
extract_parasitics -for_timing

# SINKS
# Every register and SRAM clock pin of the core clock, in one mode at one corner.
set sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
set rows {}
set missing 0
foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e6 || abs($early) > 1e6} {
        incr missing
        puts "skew: no core_clk arrival at [get_full_name $pin]"
        continue
    }
    lappend rows [list [get_full_name $pin] $early $late]
}
if {![llength $rows]} {
    puts "skew: no core_clk sinks found in $database"
    exit 1
}

# SKEW
# Skew is the spread of the arrivals at one corner, taken on the late and on the early
# arrivals and judged on the larger. The latest late arrival less the earliest early one
# is printed too: it adds the 5% derates of the whole insertion delay, which the timing
# checks already carry, so it is not the skew that the limit bounds.
set by_late [lsort -real -index 2 $rows]
set by_early [lsort -real -index 1 $rows]
lassign [lindex $by_early 0] earliest_pin earliest
lassign [lindex $by_late end] latest_pin - latest
set derated_window [expr {$latest - $earliest}]
set late_spread [expr {$latest - [lindex $by_late 0 2]}]
set early_spread [expr {[lindex $by_early end 1] - $earliest}]
set skew [expr {max($late_spread, $early_spread)}]

file mkdir $run/skew
set report $run/skew/${mode}_$corner.rpt
set file [open $report w]
puts $file [format "%10s %10s  %s" early_ps late_ps sink]
foreach row $by_late {
    lassign $row name early late
    puts $file [format "%10.1f %10.1f  %s" $early $late $name]
}
close $file

puts [format "skew %s %s: %d sinks, spread of the late arrivals %.1f ps, of the early ones %.1f ps, skew %.1f ps (limit %.1f)" \
    $mode $corner [llength $rows] $late_spread $early_spread $skew $limit]
puts [format "skew %s %s: earliest early %.1f at %s, latest late %.1f at %s, derated window %.1f ps" \
    $mode $corner $earliest $earliest_pin $latest $latest_pin $derated_window]
if {$missing || $skew > $limit} {
    puts "skew: FAIL $mode $corner"
    exit 1
}
