source g115s/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_db $::env(ECO2_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO2_OUT)
source eco/eco2/edit_procs.tcl

read_sdc g115s/constraints/func.sdc
source $kit/flow/setRC.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc g115s/constraints/func.sdc

# NETLIST QUERIES
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "netlist change: [$inst getName]/$pin is open" }
    return [$iterm getNet]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# RESET LEVELS
# The registered reset leaves reset_control on QN, so its net carries !reset. Buffers keep
# the level along the distribution and inverters flip it. Each net of the tree maps to 1
# where it carries reset and to 0 where it carries !reset.
set reset_flop [$block findInst {reset_control$_DFF_P_}]
if {$reset_flop eq "NULL"} { error "netlist change: no flop reset_control" }
set level [dict create [[pin_net $reset_flop QN] getName] 0]
set queue [list [pin_net $reset_flop QN]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set here [dict get $level [$net getName]]
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [master_of $inst]
        if {[regexp {^(BUF|HB)} $master]} {
            set next [pin_net $inst Y]
            set value $here
        } elseif {[regexp {^INV} $master]} {
            set next [pin_net $inst Y]
            set value [expr {1 - $here}]
        } else {
            continue
        }
        if {[dict exists $level [$next getName]]} continue
        dict set level [$next getName] $value
        lappend queue $next
    }
}
puts "netlist change: [dict size $level] nets carry reset or !reset"

proc carries {net value} {
    expr {[dict exists $::level [$net getName]] && [dict get $::level [$net getName]] == $value}
}

# TIE NETS
# Each spare cluster's tie cell holds a net at 0.
set ties {}
foreach inst [$block getInsts] {
    if {[string match spare_c*_tie [$inst getName]]} {
        lappend ties [list [pin_net $inst L] [centre_of $inst]]
    }
}
if {![llength $ties]} { error "netlist change: no spare tie cells" }

proc nearest_tie {inst} {
    set best ""
    foreach item $::ties {
        lassign $item net place
        set length [distance $place [centre_of $inst]]
        if {$best eq "" || $length < [lindex $best 1]} { set best [list $net $length] }
    }
    return [lindex $best 0]
}

# ROW GATE ENABLES
# Each row's enable is the OR of its write hits and reset. Where reset enters the gate
# that drives the enable (through buffers), one input pin of that gate moves to a net that
# removes the reset term and leaves the hits as they are:
#   AO331, reset on A1 to A3: one of them takes C, so the first term is C & reset and C
#   covers it. A1 is tried first, then A3 and A2, where the router found no way into a pin
#   of an earlier pass.
#   AO331, reset on C: C takes the nearest spare tie net
#   OR3, reset on one input: that input takes another input's net
#   AO32 whose B1 and B2 are one NAND2 of !reset and x, serving this gate alone: the
#   NAND2's !reset input takes x, so B1 & B2 = !x
# Any other shape stops the change, since it needs a rule of its own.
set avoid {}
if {[file exists $out/avoid_pins.txt]} {
    set file [open $out/avoid_pins.txt]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 2} { dict set avoid [join $line] 1 }
    }
    close $file
}
set edits {}
set report_rows {}
for {set row 0} {$row < 8} {incr row} {
    set gate [$block findInst "u_register_file.g_row\\\[$row\\\].u_gate.u_cell"]
    if {$gate eq "NULL"} { error "netlist change: no clock gate of row $row" }
    set enable [pin_net $gate ENA]
    set driver [driver_of $enable]
    while {$driver ne "NULL" && [regexp {^BUF} [master_of [$driver getInst]]]} {
        set driver [driver_of [pin_net [$driver getInst] A]]
    }
    if {$driver eq "NULL"} { error "netlist change: row $row enable has no driver" }
    set cell [$driver getInst]
    set master [master_of $cell]
    set name [$cell getName]
    set reset_pins {}
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [carries [$iterm getNet] 1]} {
            lappend reset_pins [[$iterm getMTerm] getName]
        }
    }
    set rule ""
    if {[string match AO331* $master] && [lsort $reset_pins] eq {A1 A2 A3}} {
        set pin ""
        foreach candidate {A1 A3 A2} {
            if {![dict exists $avoid "$name $candidate"]} {
                set pin $candidate
                break
            }
        }
        if {$pin eq ""} { error "netlist change: row $row: the router reaches none of A1 to A3 of $name" }
        set rule "$pin takes C"
        lappend edits [list $name $pin [[pin_net $cell C] getName] "row $row"]
    } elseif {[string match AO331* $master] && $reset_pins eq {C}} {
        set rule "C takes a tie net"
        lappend edits [list $name C [[nearest_tie $cell] getName] "row $row"]
    } elseif {[string match OR3* $master] && [llength $reset_pins] == 1} {
        set pin [lindex $reset_pins 0]
        set other [lindex [lsearch -all -inline -not {A B C} $pin] 0]
        set rule "$pin takes $other"
        lappend edits [list $name $pin [[pin_net $cell $other] getName] "row $row"]
    } elseif {[string match AO32* $master] && ![llength $reset_pins]
              && [pin_net $cell B1] eq [pin_net $cell B2]} {
        set term [pin_net $cell B1]
        set nand [[driver_of $term] getInst]
        if {![string match NAND2* [master_of $nand]] || [llength [loads_of $term]] != 2} {
            error "netlist change: row $row: B1 and B2 of $name are not a NAND2 of its own"
        }
        if {[carries [pin_net $nand A] 0]} {
            set pin A
            set other B
        } elseif {[carries [pin_net $nand B] 0]} {
            set pin B
            set other A
        } else {
            error "netlist change: row $row: [$nand getName] has no !reset input"
        }
        set rule "[$nand getName] $pin takes $other"
        lappend edits [list [$nand getName] $pin [[pin_net $nand $other] getName] "row $row"]
    } else {
        error "netlist change: row $row: enable driver $name ($master, reset on {$reset_pins}) has no rule"
    }
    lappend report_rows [list $row [$gate getName] $name $master $rule]
    puts "netlist change: row $row: $name $master, $rule"
}

# TIMING
# Wires are estimated from placement. Setup at SS and hold at FF at each row gate's
# enable, before and after the change.
proc pin_of {name pin} {
    get_pins -of_objects [get_cells $name] -filter "name == $pin"
}

proc pin_slack {pin delay corner} {
    set worst ""
    foreach path [find_timing_paths -to $pin -path_delay $delay -corner $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc enable_slack {} {
    set figures {}
    for {set row 0} {$row < 8} {incr row} {
        set pin [pin_of "u_register_file.g_row\\\[$row\\\].u_gate.u_cell" ENA]
        lappend figures [list [pin_slack $pin max SS] [pin_slack $pin min FF]]
    }
    return $figures
}

estimate_parasitics -placement
set before [enable_slack]
foreach edit $edits {
    eco2_connect {*}$edit
}
estimate_parasitics -placement
set after [enable_slack]

# REPORT
proc figure {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

set report [open $out/netlist_change.rpt w]
puts $report "netlist change of ECO 3 on [file tail $::env(ECO2_BASE)], wires estimated from placement"
puts $report ""
puts $report [format "%-4s %-12s %-10s %-26s %9s %9s %9s %9s" row gate master rule setup_was setup hold_was hold]
foreach item $report_rows old $before new $after {
    lassign $item row gate_name name master rule
    puts $report [format "%-4s %-12s %-10s %-26s %9s %9s %9s %9s" $row $name [regsub {_ASAP7_75t_\w+$} $master ""] \
        $rule [figure [lindex $old 0]] [figure [lindex $new 0]] [figure [lindex $old 1]] [figure [lindex $new 1]]]
}
puts $report ""
puts $report "setup at SS and hold at FF at each row gate's ENA (ps)"
close $report

# EDIT LIST
set file [open $out/edits.tcl w]
foreach edit $edits {
    lassign $edit inst pin net
    puts $file "eco2_connect [list $inst] $pin [list $net]"
}
close $file

set file [open $out/edits.csv w]
puts $file "instance,pin,old_net,new_net,signal"
foreach item $::eco2_log {
    puts $file [join $item ,]
}
close $file
puts "netlist change: [llength $edits] edits, no spare cell"
