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

# Every endpoint must be timed in both modes. The shift mode leaves scan_en free, so the
# scan flops' data pins and the clock gates are timed there as in functional mode.
with_output_to_variable findings { check_setup -verbose -unconstrained_endpoints }
set untimed [lrange [lmap line [split [string trim $findings] \n] { string trim $line }] 1 end]
puts "handoff-read: [llength $untimed] untimed endpoints in $mode mode"
foreach name [lrange $untimed 0 19] {
    puts "handoff-read: FAIL untimed endpoint $name"
}

# The outputs of the spare cells are left open, so they have no net to annotate. The timer
# gives such a pin's net as NULL.
if {$view eq "netlist"} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    set open 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {![regexp {^\S+/\S+$} $name]} continue
        set pin [get_pins $name]
        incr unannotated
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            incr open
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] || [llength $ports]} {
            puts "handoff-read: FAIL loaded net without parasitics at $name"
        }
    }
    puts "handoff-read: $unannotated drivers without parasitics, each on a net without loads or open ($open)"
}
puts "handoff-read: read check done"

# PORTS AND THEIR CLOCKS
# From the constraints just read, each port's clocks for its input or output delays. A
# second delay against another clock carries -add_delay. A port delay line that is not
# read here would leave its port out of the counts below, so it fails the check.
set file [open $sdc r]
set text [read $file]
close $file
array set inputs {}
array set outputs {}
set delay_lines [regexp -all -line {^set_(input|output)_delay .*-max } $text]
set read_lines 0
foreach {- command clock - names} [regexp -all -inline -line \
        {^(set_input_delay|set_output_delay) -clock (\S+) -max \S+( -add_delay)? \[get_ports (\{[^\}]*\}|\S+)\]$} $text] {
    incr read_lines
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
if {$read_lines != $delay_lines} {
    puts "handoff-read: FAIL [expr {$delay_lines - $read_lines}] of the $delay_lines port delay lines of $sdc not read"
}

# PATHS BETWEEN THE CLOCKS AT THE PORTS
# Paths that start at a port of one clock and end at the other clock, or start at one
# clock and end at a port of the other, and paths from port to port. For the timing model
# to leave out the crossing's exceptions safely, only those within one clock may exist.
# The paths between the clocks' registers are counted too: they are the crossing itself.
# scan_en is counted on its own below, since in shift mode it has a delay against each clock.
set scan_enable scan_en

proc count_paths {args} {
    llength [find_timing_paths {*}$args -path_delay min_max -unconstrained -group_path_count 1000 -endpoint_path_count 1]
}

foreach launch $clocks {
    foreach capture $clocks {
        set count 0
        set starts {}
        if {[info exists inputs($launch)]} {
            set starts [lsearch -all -inline -not -exact $inputs($launch) $scan_enable]
        }
        if {[llength $starts]} {
            set count [count_paths -from [get_ports $starts] -to [get_clocks $capture]]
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

# SCAN ENABLE BETWEEN THE CLOCKS
# The launch of scan_en against one clock also reaches the scan enable pins of the other.
# Those are the only port paths allowed between the clocks. Each must end at a scan enable
# pin (SE of a scan flop or clock gate, or the model's own scan_en), and the pins reached
# from the other clock must be exactly those that the capture clock's own launch reaches.
# The endpoints are sorted by launch clock, so every path to an endpoint is listed: two
# launches with a rising and a falling edge each.
proc scan_enable_endpoints {launch capture} {
    global inputs scan_enable
    set found [dict create]
    if {![info exists inputs($launch)] || $scan_enable ni $inputs($launch)} {
        return $found
    }
    foreach path [find_timing_paths -from [get_ports $scan_enable] -to [get_clocks $capture] -path_delay max \
            -unconstrained -group_path_count 1000000 -endpoint_path_count 8] {
        set clock [get_property $path startpoint_clock]
        if {$clock ne "" && [get_name $clock] eq $launch} {
            dict set found [get_full_name [get_property $path endpoint]] 1
        }
    }
    return $found
}

foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} continue
        set crossing [scan_enable_endpoints $launch $capture]
        set own [scan_enable_endpoints $capture $capture]
        set stray {}
        set unmatched {}
        foreach name [dict keys $crossing] {
            if {[catch { get_property [get_pins $name] lib_pin_name } pin]} {
                set pin ""
            }
            if {$pin ne "SE" && !($view eq "model" && $pin eq $scan_enable)} {
                lappend stray $name
            }
            if {![dict exists $own $name]} {
                lappend unmatched $name
            }
        }
        foreach name [dict keys $own] {
            if {![dict exists $crossing $name]} {
                lappend unmatched $name
            }
        }
        puts "handoff-read: $scan_enable paths from $launch to $capture endpoints: [dict size $crossing] pins,\
            [llength $stray] not at a scan enable, [dict size $own] own pins, [llength $unmatched] unmatched"
        foreach name [lrange $stray 0 9] {
            puts "handoff-read: FAIL $scan_enable from $launch reaches $name, not a scan enable pin"
        }
        foreach name [lrange $unmatched 0 9] {
            puts "handoff-read: FAIL $scan_enable reaches $name from only one of $launch and $capture"
        }
    }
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
