# PORT HOLD TRACE
# Clock arrival at every core-clock register of a signed-off layout, in one corner and mode,
# and the hold path through one input port, for comparing ECO 2 with its base. It reads the
# layout and the extracted parasitics that a whole sign-off run wrote (layout/final.def,
# parasitics/CORNER.spef), the Liberty files that the run's timing of that mode and corner
# read (the list in timing/MODE/CORNER/sta.tcl, since the register that an input budget
# counts from moves with the library) and the base's constraints of the mode.
# Inputs: RUN_DIR, MODE, CORNER, SDC, PORT, OUT (arrivals, tab-separated), PATHS (report).
source flow/settings.tcl
source $kit/kit.tcl
set_thread_count $threads
set run $::env(RUN_DIR)
set corner $::env(CORNER)
set session $run/timing/$::env(MODE)/$corner/sta.tcl
foreach file [list $session $run/layout/final.def $run/parasitics/$corner.spef $::env(SDC)] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "port-hold-trace: FAIL $file missing"
        exit 1
    }
}
foreach lef $kit_lefs {
    read_lef $lef
}
set libs {}
foreach line [split [read [open $session]] "\n"] {
    if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> found]} {
        set libs $found
    }
}
if {[llength $libs] == 0} {
    puts "port-hold-trace: FAIL no Liberty list in $session"
    exit 1
}
foreach lib $libs {
    if {![file exists $lib]} {
        puts "port-hold-trace: FAIL $lib missing"
        exit 1
    }
    read_liberty $lib
}
read_def $run/layout/final.def
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Arrival of the rising edge at each register's clock pin, early and late.
set pins [all_registers -clock core_clk -edge_triggered -clock_pins]
if {[llength $pins] == 0} {
    puts "port-hold-trace: FAIL no core_clk register"
    exit 1
}
set file [open $::env(OUT) w]
puts $file "pin\tearly_ps\tlate_ps"
foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        puts "port-hold-trace: FAIL no arrival at [get_full_name $pin]"
        exit 1
    }
    puts $file [format "%s\t%.4f\t%.4f" [get_full_name $pin] $early $late]
}
close $file
puts "port-hold-trace: [llength $pins] core_clk register clock pins, mean arrival [mean_clock_arrival core_clk] ps"

# The hold path through the port, with both clock paths expanded.
set port [get_ports $::env(PORT)]
if {[llength $port] != 1} {
    puts "port-hold-trace: FAIL port $::env(PORT) not found"
    exit 1
}
report_checks -path_delay min -through $port -format full_clock_expanded -digits 4 > $::env(PATHS)
puts "port-hold-trace: path written to $::env(PATHS)"
