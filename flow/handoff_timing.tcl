source flow/settings.tcl
source $kit/kit.tcl
set corner $::env(CORNER)
set view $::env(VIEW)
set sdc $::env(SDC)
set mode $::env(MODE)

# KIT
# Warnings of the kit's own Liberty come before the mark and are not the hand-off's.
foreach lib $kit_libs($corner) {
    read_liberty $lib
}
puts "handoff-read: kit read"

# HAND-OFF VIEWS
# Either the netlist with its parasitics, or the timing model under a wrapper that has the
# tile's ports, so that the same constraints name the same ports.
if {$view eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $top
    read_spef $::env(SPEF)
} else {
    read_liberty $::env(MODEL)
    read_verilog $::env(NETLIST)
    link_design ${top}_model
}
read_sdc $sdc

# READ CHECK
# check_setup times the design, so a constraint that the timer only resolves then is read
# here too. Every line of its findings fails the check.
with_output_to_variable findings {
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
}
foreach line [split [string trim $findings] \n] {
    if {[string trim $line] ne ""} {
        puts "handoff-read: FAIL check_setup: $line"
    }
}

# Every endpoint must be timed in functional mode. In shift mode the held scan enable turns
# off the functional data checks, and this timer passes no rising clock edge through a
# clock gate whose test enable is held at 1, so registers behind the gates go untimed:
# there the check only asks that each untimed endpoint be a register's data or scan input
# or a scan output.
with_output_to_variable findings { check_setup -verbose -unconstrained_endpoints }
set untimed [lrange [lmap line [split [string trim $findings] \n] { string trim $line }] 1 end]
set unexpected {}
foreach name $untimed {
    if {$mode ne "shift" || ![regexp {/(D|SI)$|^scan_out\[\d+\]$} $name]} {
        lappend unexpected $name
    }
}
puts "handoff-read: [llength $untimed] untimed endpoints in $mode mode"
foreach name [lrange $unexpected 0 19] {
    puts "handoff-read: FAIL untimed endpoint $name"
}

if {$view eq "netlist"} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {![regexp {^\S+/\S+$} $name]} continue
        set pin [get_pins $name]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        incr unannotated
        if {[llength $loads] || [llength $ports]} {
            puts "handoff-read: FAIL loaded net without parasitics at $name"
        }
    }
    puts "handoff-read: $unannotated drivers without parasitics, each on a net without loads"
}
puts "handoff-read: read check done"

# PORTS AND THEIR CLOCKS
# From the constraints just read, each port's clock for its input or output delay.
set file [open $sdc r]
set text [read $file]
close $file
array set inputs {}
array set outputs {}
foreach {- command clock names} [regexp -all -inline -line \
        {^(set_input_delay|set_output_delay) -clock (\S+) -max \S+ \[get_ports (\{[^\}]*\}|\S+)\]$} $text] {
    set ports [lmap port [get_ports [string trim $names "{}"]] { get_full_name $port }]
    if {$command eq "set_input_delay"} {
        lappend inputs($clock) {*}$ports
    } else {
        lappend outputs($clock) {*}$ports
    }
}
set clocks [lmap clock [all_clocks] { get_name $clock }]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set constrained [concat {*}[array get inputs] {*}[array get outputs]]
set free {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $constrained && $name ni $clock_ports} {
        lappend free $name
    }
}
puts "handoff-read: [llength $free] ports without a clock: $free"

# PATHS BETWEEN THE CLOCKS AT THE PORTS
# Paths that start at a port of one clock and end at the other clock, or start at one
# clock and end at a port of the other, and paths from port to port. For the timing model
# to leave out the crossing's exceptions safely, only those within one clock may exist.
# The paths between the clocks' registers are counted too: they are the crossing itself.
proc count_paths {args} {
    llength [find_timing_paths {*}$args -path_delay min_max -unconstrained -group_path_count 1000 -endpoint_path_count 1]
}

foreach launch $clocks {
    foreach capture $clocks {
        set count 0
        if {[info exists inputs($launch)]} {
            set count [count_paths -from [get_ports $inputs($launch)] -to [get_clocks $capture]]
        }
        puts "handoff-read: paths from $launch inputs to $capture endpoints: $count"
        set count 0
        if {[info exists outputs($capture)]} {
            set count [count_paths -from [get_clocks $launch] -to [get_ports $outputs($capture)]]
        }
        puts "handoff-read: paths from $launch startpoints to $capture outputs: $count"
        set count [count_paths -from [get_clocks $launch] -to [get_clocks $capture]]
        puts "handoff-read: paths from $launch startpoints to $capture endpoints: $count"
    }
}
puts "handoff-read: paths from input ports to output ports: [count_paths -from [all_inputs] -to [all_outputs]]"

# SCAN ENABLE AT THE SCAN FLOPS
# A test enable held at 1 makes this timer drop the clock gate's unconditional clock arc for
# its conditional one, which has a falling edge only. For the port timing of the netlist in
# shift mode the scan enable is therefore held at the register pins that it sets, and left
# free at the clock gates, which then pass both edges as an open gate does.
if {$view eq "netlist" && $mode eq "shift"} {
    set held [lmap pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
        if {[sta::pin_sim_logic_value $pin] ne "1"} continue
        set pin
    }]
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $held
    with_output_to_variable findings { check_setup -verbose -unconstrained_endpoints }
    set untimed [llength [lrange [split [string trim $findings] \n] 1 end]]
    puts "handoff-read: scan enable held at [llength $held] register pins, $untimed untimed endpoints"
}

# PORT TIMING
# Worst setup and hold slack of the paths through each port, and the arrival at each output.
# An input that drives no pin starts no path, whatever slack the timer gives it.
set file [open $::env(REPORT) w]
puts $file "port\tdirection\tloads\tslack_max\tslack_min\tarrival_max\tarrival_min"
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} continue
    set pin [sta::find_pin $name]
    set arrival_max ""
    set arrival_min ""
    if {$direction eq "output"} {
        set arrival_max [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set arrival_min [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    }
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]]
    puts $file [join [list $name $direction $loads [get_property $pin slack_max] [get_property $pin slack_min] \
        $arrival_max $arrival_min] \t]
}
close $file
puts "handoff-read: done"
