source flow/settings.tcl
source $kit/kit.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set source_sdc constraints/$mode.sdc
set target_sdc $::env(SDC)
set_thread_count $threads

foreach lef $kit_lefs {
    read_lef $lef
}
foreach lib $kit_libs($corner) {
    read_liberty $lib
}
read_db $::env(LAYOUT).odb
read_spef $::env(SPEF)

# MEAN CLOCK ARRIVAL
# The sign-off constraints are read as sign-off reads them on the routed tile, and the mean
# arrival of each clock is taken from the same procedure that places their port budgets.
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
set clock_names {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clock_names $name
    set mean($name) [mean_clock_arrival $name]
    puts [format "handoff-sdc: %s %s mean arrival of %s %.1f ps" $mode $corner $name $mean($name)]
    if {$mean($name) <= 0} {
        puts "handoff-sdc: FAIL no arrival measured for $name"
        exit 1
    }
}

# TRANSLATION
# The sign-off file is run command by command in an interpreter of its own, where the
# object queries return their own text and every constraint is written out. A command
# that the translation does not know stops the generator.
set translator [interp create -safe]
set objects {}
set lines {}
set pending {}
set dropped_derates 0
set propagated_written 0
set marker "\x01"

proc object_text {kind args} {
    global objects marker
    foreach word $args {
        if {[string match -* $word]} { error "$kind $word: options are not translated" }
    }
    set names [join [concat {*}$args]]
    if {$names eq ""} {
        set text "\[$kind\]"
    } elseif {[regexp {^[A-Za-z0-9_]+$} $names]} {
        set text "\[$kind $names\]"
    } else {
        set text "\[$kind {$names}\]"
    }
    lappend objects $text
    return "$marker[expr {[llength $objects] - 1}]$marker"
}

proc word_text {word} {
    global objects marker
    if {[regexp "^$marker\(\\d+\)$marker\$" $word -> index]} { return [lindex $objects $index] }
    if {[string first $marker $word] >= 0} { error "an object query inside the word '$word' is not translated" }
    if {[regexp {^[-A-Za-z0-9_.*]+$} $word]} { return $word }
    return "{$word}"
}

proc emit {text} {
    global lines pending
    while {[llength $pending] && [lindex $pending end] eq ""} {
        set pending [lrange $pending 0 end-1]
    }
    foreach line $pending {
        if {$line eq "" && ([llength $lines] == 0 || [lindex $lines end] eq "")} continue
        lappend lines $line
    }
    set pending {}
    lappend lines $text
}

proc emit_propagated {} {
    global propagated_written pending clock_names
    if {$propagated_written} return
    set propagated_written 1
    set held $pending
    set pending [list "" "# PROPAGATED CLOCKS" "# The clock tree is built, so every clock is timed through it from its port."]
    emit "set_propagated_clock \[get_clocks {$clock_names}\]"
    lappend pending {*}$held
}

# Port delays against the mean arrival: the budget plus the arrival on inputs, less it on outputs.
proc port_delay {command args} {
    global mean marker
    set words {}
    set value ""
    set clock ""
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -clock {
                incr i
                lappend words -clock [lindex $args $i]
            }
            -from_mean_arrival {
                incr i
                set clock [lindex $args $i]
            }
            -reference_pin {
                error "$command: a reference pin is left in the translated file"
            }
            default {
                if {[string is double -strict $word] && $value eq ""} {
                    set value $word
                    lappend words @value
                } elseif {[string match -* $word] || [string first $marker $word] >= 0} {
                    lappend words $word
                } else {
                    error "$command: cannot read '$word'"
                }
            }
        }
    }
    if {$value eq ""} { error "$command $args: no delay" }
    if {$clock ne ""} {
        set shift [expr {$command eq "set_input_delay" ? $mean($clock) : -$mean($clock)}]
        set value [format %.1f [expr {$value + $shift}]]
    }
    set words [lreplace $words [lsearch $words @value] [lsearch $words @value] $value]
    emit [join [concat $command [lmap word $words { word_text $word }]]]
}

proc constraint {command args} {
    global marker dropped_derates pending
    switch -- $command {
        create_clock - set_clock_uncertainty {}
        default { emit_propagated }
    }
    switch -- $command {
        set_input_delay - set_output_delay {
            port_delay $command {*}$args
            return
        }
        set_timing_derate {
            if {[string first $marker $args] < 0} {
                if {!$dropped_derates} {
                    lappend pending \
                        "# Sign-off's 5% early and late derates on every cell and net are left out: the" \
                        "# array applies its own on-chip variation to the whole chip, this tile included."
                }
                incr dropped_derates
                return
            }
        }
    }
    emit [join [concat $command [lmap word $args { word_text $word }]]]
}

proc signoff_procedures {child path} {
    if {$path ne "/opt/signoff/sdc.tcl"} { error "source $path is not translated" }
    $child eval { proc at_mean_arrival {clock} { list -clock $clock -from_mean_arrival $clock } }
}

foreach kind {get_ports get_clocks get_pins get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks} {
    interp alias $translator $kind {} object_text $kind
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_clock_groups set_case_analysis set_timing_derate set_driving_cell
        set_load set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay
        set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
        set_max_fanout} {
    interp alias $translator $command {} constraint $command
}
interp alias $translator source {} signoff_procedures $translator

# An unquoted bus subscript such as smp_data[*] runs as a command, which the timers answer
# with its own text. The translator does the same.
$translator eval {
    proc unknown {args} {
        if {[llength $args] == 1 && [regexp {^(\*|\d+(:\d+)?)$} [lindex $args 0]]} {
            return "\[[lindex $args 0]\]"
        }
        error "invalid command name \"[lindex $args 0]\""
    }
}

set file [open $source_sdc r]
set text [read $file]
close $file
set command ""
foreach line [split $text \n] {
    if {$command eq "" && ([string trim $line] eq "" || [regexp {^\s*#} $line])} {
        lappend pending [string trimright $line]
        continue
    }
    append command $line \n
    if {[info complete $command]} {
        $translator eval $command
        set command ""
    }
}
if {$command ne ""} { error "$source_sdc ends inside a command" }
interp delete $translator

# OUTPUT
set file [open $target_sdc w]
puts $file "# Generated by flow/handoff_sdc.tcl from $source_sdc for the routed $top at the $corner corner."
puts $file "# Times are in ps and capacitances in fF."
puts $file ""
puts $file "# PORT BUDGETS"
puts $file "# The port budgets count from the mean clock arrival at the tile's registers. This file"
puts $file "# gives them as plain delays against the clock ports: each input delay is its budget plus"
puts $file "# the mean arrival of its clock, and each output delay its budget less that arrival. The"
puts $file "# arrivals were measured on the routed tile at $corner, with the parasitics of the hand-off"
puts $file "# and the driving cell below on the clock ports:"
foreach name $clock_names {
    puts $file [format "#   %s %.1f ps" $name $mean($name)]
}
puts $file "# The arrival differs from corner to corner, so each corner has a file of its own, which"
puts $file "# goes with the timing model of that corner."
if {[lindex $lines 0] ne ""} {
    puts $file ""
}
foreach line $lines {
    puts $file $line
}
close $file
puts "handoff-sdc: wrote $target_sdc, $dropped_derates derates left out"
