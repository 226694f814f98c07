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

# TIMING QUERIES
proc pin_slack {pin delay corner} {
    set worst ""
    foreach path [find_timing_paths -through $pin -path_delay $delay -corner $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc path_slack {from to delay corner} {
    set worst ""
    foreach path [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Database names keep the escaped brackets, which the timer's patterns take as literal.
proc pin_of {name pin} {
    get_pins -of_objects [get_cells $name] -filter "name == $pin"
}

# SETTINGS
# New nets longer than this on a driver of drive 1 get a spare buffer at the driver.
set buffer_length 60.0         ;# um
set path_weight 1.0            ;# cost of a micron on the longest path, against one of total wire
set slack_scale 300.0          ;# ps; a tapped signal with less setup slack weighs more

# ANCHORS
# Flops keep their RTL names in the base. Every other net is found from their pins.
proc flop {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "netlist change: no flop $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "netlist change: [$inst getName]/$pin is open" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# Nets in the fan-in of a net, up to a depth of gates, stopping at flops.
proc fan_in {net depth} {
    set seen [dict create [$net getName] $net]
    set front [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach current $front {
            set driver [driver_of $current]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} continue
            foreach input [input_nets [$driver getInst]] {
                if {![dict exists $seen [$input getName]]} {
                    dict set seen [$input getName] $input
                    lappend next $input
                }
            }
        }
        set front $next
    }
    return [dict values $seen]
}

proc common_nets {cones} {
    set common [lmap net [lindex $cones 0] { $net getName }]
    foreach cone [lrange $cones 1 end] {
        set names [lmap net $cone { $net getName }]
        set common [lmap name $common { expr {$name in $names ? $name : [continue]} }]
    }
    return $common
}

proc only {what items} {
    if {[llength $items] != 1} { error "netlist change: $what matches [llength $items] nets: $items" }
    return [lindex $items 0]
}

set saturation {}
set clip {}
set sat_cones {}
for {set element 0} {$element < 8} {incr element} {
    set sat_flop [flop "u_config.saturation\\\[$element\\\]\$_DFF_P_"]
    set clip_flop [flop "u_lanes.u_readout.u_word.q\\\[[expr {259 + $element}]\\\]\$_DFF_P_"]
    lappend saturation [pin_net $sat_flop QN]
    lappend clip [pin_net $clip_flop QN]
    lappend sat_cones [fan_in [pin_net $sat_flop D] 3]
}
set reset_n [pin_net [flop {reset_control$_DFF_P_}] QN]
set apply_n [pin_net [flop {u_config.apply$_SDFF_PP0_}] QN]
set wdata_n [pin_net [flop {u_ahb_slave.cfg_wdata\[8\]$_DFFE_PP_}] QN]
set read_flop [flop {u_config.cfg_rdata\[8\]$_DFFE_PP_}]
set read_data_n [pin_net $read_flop D]

# The readout term and the write-select term are shared by the set and clear logic of
# all eight SAT bits: the one common net driven by an AO21, and the one driven by an OR2.
set common [common_nets $sat_cones]
set readout_n [$block findNet [only "readout term" [lmap name $common {
    set driver [driver_of [$block findNet $name]]
    expr {$driver ne "NULL" && [string match AO21* [master_of $driver]] ? $name : [continue]}
}]]]
set write_select_n [$block findNet [only "write-select term" [lmap name $common {
    set driver [driver_of [$block findNet $name]]
    expr {$driver ne "NULL" && [string match OR2* [master_of $driver]] ? $name : [continue]}
}]]]

# The select term is the input of that OR2 which also steers the read mux of SAT's bits.
set read_cone [lmap net [fan_in [pin_net [flop {u_config.cfg_rdata\[0\]$_DFFE_PP_}] D] 6] { $net getName }]
set select_n [$block findNet [only "select term" [lmap net [input_nets [[driver_of $write_select_n] getInst]] {
    expr {[$net getName] in $read_cone ? [$net getName] : [continue]}
}]]]
if {[string match INV* [master_of [driver_of $read_data_n]]] == 0} {
    error "netlist change: read data bit 8 is not driven by an inverter"
}

# SPARES
# A spare is free while its output is open (a flop: its D on the tie net) and its inputs
# are on its cluster's tie net.
set free {}
set spare_place {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d+)_(\d\d)_(\w+)$} [$inst getName] -> cluster index short]} continue
    set tie [$block findNet ${cluster}_tie_lo]
    set is_free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [[$iterm getMTerm] getName]
        if {$short eq "sdfhx1"} {
            if {$pin eq "D" && [$iterm getNet] ne $tie} { set is_free 0 }
        } elseif {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} { set is_free 0 }
        } elseif {[$iterm getNet] ne $tie} {
            set is_free 0
        }
    }
    if {!$is_free} continue
    dict lappend free $short [$inst getName]
    set box [$inst getBBox]
    dict set spare_place [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {short names} $free {
    dict set free $short [lsort $names]
}
puts "netlist change: [dict size $spare_place] free spares"

# TAP POINTS
# A signal can be taken from its net or from any net behind buffers of it, and each new
# load is tapped at the nearest pin of those nets.
proc tap_nets {net} {
    set nets [list $net]
    set work [list $net]
    while {[llength $work]} {
        set work [lassign $work current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
                lappend work [$output getNet]
            }
        }
    }
    return $nets
}

proc pin_points {nets} {
    set points {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend points [list [$net getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

# CHANGE
# Each cell: role, spare master, input pins with signals, output signal. A signal is an
# existing net (its name) or a new net (eco2_ and its role). The elements are paired by
# their index, as in the mapping.
# A tapped load is priced by its branch length times the weight of its signal, which
# grows as the existing paths through the signal's driver have less setup slack at SS.
estimate_parasitics -placement
set signals {}
set weights {}
proc signal {key net} {
    global signals weights slack_scale
    dict set signals $key [pin_points [tap_nets $net]]
    set driver [driver_of $net]
    set slack [pin_slack [pin_of [[$driver getInst] getName] [[$driver getMTerm] getName]] max SS]
    if {$slack eq ""} { set slack $slack_scale }
    dict set weights $key [expr {min(10.0, max(1.0, $slack_scale / max($slack, 1.0)))}]
    return $key
}
for {set element 0} {$element < 8} {incr element} {
    signal clip_n$element [lindex $clip $element]
    signal saturation_n$element [lindex $saturation $element]
}
signal readout_n $readout_n
signal write_select_n $write_select_n
signal wdata_n $wdata_n
signal reset_n $reset_n
signal apply_n $apply_n
signal select_n $select_n
signal read_data_n $read_data_n

set cells {}
for {set pair 0} {$pair < 4} {incr pair} {
    set a [expr {2 * $pair}]
    set b [expr {2 * $pair + 1}]
    lappend cells [list pair_$pair oai22x1 [list A1 clip_n$a A2 saturation_n$a B1 clip_n$b B2 saturation_n$b] eco2_pair_$pair]
}
lappend cells {low or2x2 {A eco2_pair_0 B eco2_pair_1} eco2_low}
lappend cells {high or2x2 {A eco2_pair_2 B eco2_pair_3} eco2_high}
lappend cells {readout invx1 {A readout_n} eco2_readout}
lappend cells {set_n aoi22x1 {A1 eco2_readout A2 eco2_low B1 eco2_readout B2 eco2_high} eco2_set_n}
lappend cells {clear nor2x1 {A write_select_n B wdata_n} eco2_clear}
lappend cells {hold_n or2x2 {A again_n B eco2_clear} eco2_hold_n}
lappend cells {next nand2x1 {A eco2_hold_n B eco2_set_n} eco2_next}
lappend cells {again_d and2x2 {A reset_n B eco2_next} eco2_again_d}
lappend cells {read_n or2x2 {A apply_n B select_n} eco2_read_n}
lappend cells {read nor2x1 {A eco2_read_n B again_n} eco2_read}
lappend cells {read_data or2x2 {A read_data_n B eco2_read} eco2_read_data}
lappend cells {again sdfhx1 {D eco2_again_d} again_n}

# Fixed loads of new nets: the D pin of read data bit 8.
set read_d_box [[$read_flop findITerm D] getBBox]
set fixed_loads [dict create eco2_read_data [list [expr {([$read_d_box xMin] + [$read_d_box xMax]) / 2}] \
    [expr {([$read_d_box yMin] + [$read_d_box yMax]) / 2}]]]

# PLACE-AWARE CHOICE
# The cost is the total new wire plus the longest chain of wire from a tapped signal to
# either new D pin. A tapped load is priced by its distance to the nearest pin of the
# signal, and the new flop's output by its distance to the flop.
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_tap {key point} {
    global signals
    set best ""
    foreach item [dict get $signals $key] {
        lassign $item net x y
        set length [distance $point [list $x $y]]
        if {$best eq "" || $length < [lindex $best 1]} { set best [list $net $length] }
    }
    return $best
}

proc cost {choice} {
    global cells spare_place fixed_loads path_weight weights
    set place {}
    set driver_role {}
    foreach cell $cells {
        lassign $cell role short inputs output
        dict set place $role [dict get $spare_place [dict get $choice $role]]
        dict set driver_role $output $role
    }
    set total 0
    set arrival {}
    set pending $cells
    while {[llength $pending]} {
        set waiting {}
        foreach cell $pending {
            lassign $cell role short inputs output
            set here [dict get $place $role]
            set latest 0
            set ready 1
            foreach {pin key} $inputs {
                if {[dict exists $driver_role $key]} {
                    set from [dict get $driver_role $key]
                    set length [distance [dict get $place $from] $here]
                    if {$short eq "sdfhx1" || [lindex [lsearch -index 0 -inline $cells $from] 1] ne "sdfhx1"} {
                        if {![dict exists $arrival $from]} { set ready 0; break }
                        set latest [expr {max($latest, [dict get $arrival $from] + $length)}]
                    } else {
                        set latest [expr {max($latest, $length)}]
                    }
                } else {
                    set length [lindex [nearest_tap $key $here] 1]
                    set latest [expr {max($latest, $length)}]
                    set length [expr {$length * [dict get $weights $key]}]
                }
                set total [expr {$total + $length}]
            }
            if {!$ready} { lappend waiting $cell; continue }
            if {$short eq "sdfhx1"} { set latest 0 }
            dict set arrival $role $latest
        }
        if {[llength $waiting] == [llength $pending]} { error "netlist change: loop in the change" }
        set pending $waiting
    }
    set read_arrival [expr {[dict get $arrival read_data] + [distance [dict get $place read_data] [dict get $fixed_loads eco2_read_data]]}]
    set flop_arrival [expr {[dict get $arrival again_d] + [distance [dict get $place again_d] [dict get $place again]]}]
    set total [expr {$total + [distance [dict get $place read_data] [dict get $fixed_loads eco2_read_data]]}]
    return [expr {$total + $path_weight * max($read_arrival, $flop_arrival)}]
}

# The start puts every cell on the free spare of its master nearest to the centre of the
# tapped pins, then each cell in turn takes the spare of its master that lowers the cost
# most, swapping with another cell of the change where that spare is taken.
set xs {}
set ys {}
dict for {key points} $signals {
    foreach item $points {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
}
set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set choice {}
set taken {}
foreach cell $cells {
    lassign $cell role short
    set best ""
    foreach name [dict get $free $short] {
        if {[dict exists $taken $name]} continue
        set length [distance [dict get $spare_place $name] $centre]
        if {$best eq "" || $length < [lindex $best 1]} { set best [list $name $length] }
    }
    if {$best eq ""} { error "netlist change: no free $short spare" }
    dict set choice $role [lindex $best 0]
    dict set taken [lindex $best 0] $role
}

set current [cost $choice]
puts [format "netlist change: start cost %.1f um" [expr {$current / double($dbu)}]]
for {set round 0} {$round < 30} {incr round} {
    set improved 0
    foreach cell $cells {
        lassign $cell role short
        foreach name [dict get $free $short] {
            set mine [dict get $choice $role]
            if {$name eq $mine} continue
            set trial $choice
            dict set trial $role $name
            if {[dict exists $taken $name]} { dict set trial [dict get $taken $name] $mine }
            set trial_cost [cost $trial]
            if {$trial_cost < $current} {
                set current $trial_cost
                set choice $trial
                set taken {}
                dict for {r n} $choice { dict set taken $n $r }
                set improved 1
            }
        }
    }
    if {!$improved} break
}
puts [format "netlist change: cost %.1f um after %d rounds" [expr {$current / double($dbu)}] [expr {$round + 1}]]

# EDIT LIST
# New nets are named from their role, and each tapped load goes to the net of its signal
# whose pin is nearest. The change is applied in this session for the timing check.
set edits {}
set roles {}
set spare_of {}
foreach cell $cells {
    lassign $cell role short inputs output
    set name [dict get $choice $role]
    dict set spare_of $role $name
    if {$short eq "sdfhx1"} {
        set again_net [pin_net [$block findInst $name] QN]
        continue
    }
    lappend edits [list net $output]
}
set net_of [dict create again_n [$again_net getName]]
foreach cell $cells {
    lassign $cell role short inputs output
    set name [dict get $choice $role]
    set here [dict get $spare_place $name]
    foreach {pin key} $inputs {
        if {[string match eco2_* $key]} {
            set net $key
        } elseif {$key eq "again_n"} {
            set net [dict get $net_of again_n]
        } else {
            set net [lindex [nearest_tap $key $here] 0]
        }
        lappend edits [list connect $name $pin $net $key]
    }
    if {$short ne "sdfhx1"} { lappend edits [list connect $name Y $output $output] }
    dict set roles $name [list $role $short]
}
lappend edits [list connect [$read_flop getName] D eco2_read_data eco2_read_data]


# BUFFERS
# A long new wire on a driver of drive 1 gets the free spare buffer nearest its start.
# For a tapped signal the length limit is divided by its weight, and the buffer takes the tap, so that the existing net gains only the
# short branch to it, and the buffer drives the long wire to the new load. A new net keeps
# its driver, and the buffer drives its loads.
proc net_length {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

proc free_near {short point} {
    global free roles spare_place
    set best ""
    foreach name [dict get $free $short] {
        if {[dict exists $roles $name]} continue
        set length [distance [dict get $spare_place $name] $point]
        if {$best eq "" || $length < [lindex $best 1]} { set best [list $name $length] }
    }
    if {$best eq ""} { error "netlist change: no free $short spare" }
    return [lindex $best 0]
}

set buffered {}
set branch_edits {}
foreach edit $edits {
    lassign $edit kind inst_name pin net_name key
    if {$kind ne "connect" || [string match eco2_* $net_name] || $key eq "again_n"} {
        lappend branch_edits $edit
        continue
    }
    set net [$block findNet $net_name]
    set driver [driver_of $net]
    lassign [nearest_tap $key [dict get $spare_place $inst_name]] tap_net length
    set length [expr {$length / double($dbu)}]
    if {![regexp {x1_|xp|SDFH} [master_of $driver]] || $length <= $buffer_length / [dict get $weights $key]} {
        lappend branch_edits $edit
        continue
    }
    set tap ""
    foreach item [dict get $signals $key] {
        lassign $item name x y
        if {$name ne $net_name} continue
        set here [list $x $y]
        set distance [distance $here [dict get $spare_place $inst_name]]
        if {$tap eq "" || $distance < [lindex $tap 1]} { set tap [list $here $distance] }
    }
    set buffer [free_near bufx4 [lindex $tap 0]]
    dict set roles $buffer [list buffer_$key bufx4]
    lappend branch_edits [list net eco2_${key}_buffered] [list connect $buffer A $net_name $key] \
        [list connect $buffer Y eco2_${key}_buffered eco2_${key}_buffered] \
        [list connect $inst_name $pin eco2_${key}_buffered eco2_${key}_buffered]
    lappend buffered [format "%s at %s %.1f um" $key $net_name $length]
}
set edits $branch_edits

# TIMING
# Wires are estimated from placement for the whole design, the new nets included. Setup is
# read at SS and hold at FF, at both new D pins and on the existing paths through the
# driver of each tapped net, before and after the change.
proc tapped_slack {names} {
    set figures {}
    foreach name $names {
        set driver [driver_of [$::block findNet $name]]
        set pin [pin_of [[$driver getInst] getName] [[$driver getMTerm] getName]]
        dict set figures $name [list [pin_slack $pin max SS] [pin_slack $pin min FF]]
    }
    return $figures
}

set tapped {}
foreach edit $edits {
    if {[lindex $edit 0] eq "connect" && ![string match eco2_* [lindex $edit 3]]} { dict set tapped [lindex $edit 3] 1 }
}
set tapped [lsort [dict keys $tapped]]
estimate_parasitics -placement
set before [tapped_slack $tapped]

eco2_apply $edits

foreach edit $edits {
    if {[lindex $edit 0] ne "net"} continue
    set net [$block findNet [lindex $edit 1]]
    set driver [driver_of $net]
    if {![regexp {x1_|xp|SDFH} [master_of $driver]]} continue
    set length [net_length $net]
    if {$length <= $buffer_length} continue
    set name [$net getName]
    set buffer [free_near bufx4 [dict get $spare_place [[$driver getInst] getName]]]
    set extra [list [list net ${name}_buffered]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend extra [list connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] ${name}_buffered ${name}_buffered]
    }
    lappend extra [list connect $buffer A $name $name] [list connect $buffer Y ${name}_buffered ${name}_buffered]
    eco2_apply $extra
    lappend edits {*}$extra
    dict set roles $buffer [list buffer_$name bufx4]
    lappend buffered [format "%s %.1f um" $name $length]
}
puts "netlist change: buffered nets: [expr {[llength $buffered] ? [join $buffered {, }] : {none}}]"

# HOLD BUFFER
# The new flop reaches read data bit 8 through two gates. Where that path misses the ECO
# hold margin at FF, the free hold buffer nearest the read NOR2 goes on its output, so
# that only this path is delayed.
estimate_parasitics -placement
set again_name [dict get $spare_of again]
set read_name [$read_flop getName]
set read_hold [path_slack [pin_of $again_name CLK] [pin_of $read_name D] min FF]
puts "netlist change: hold from the new flop to read data bit 8 at FF: $read_hold ps"
set hold_buffer ""
if {$read_hold < $eco_hold_margin} {
    set hold_buffer [free_near hb1xp67 [dict get $spare_place [dict get $spare_of read]]]
    set extra [list [list net eco2_read_held] \
        [list connect [dict get $spare_of read_data] B eco2_read_held eco2_read_held] \
        [list connect $hold_buffer A eco2_read eco2_read] \
        [list connect $hold_buffer Y eco2_read_held eco2_read_held]]
    eco2_apply $extra
    lappend edits {*}$extra
    dict set roles $hold_buffer [list hold_read hb1xp67]
    estimate_parasitics -placement
    set read_hold [path_slack [pin_of $again_name CLK] [pin_of $read_name D] min FF]
    puts "netlist change: hold buffer $hold_buffer on eco2_read, hold now $read_hold ps"
}
set after [tapped_slack $tapped]

# REPORT
# A net without a timed path through its driver shows a dash.
proc figure {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

set report [open $out/netlist_change.rpt w]
puts $report "netlist change of ECO 2 on [file tail $::env(ECO2_BASE)], wires estimated from placement"
puts $report ""
puts $report [format "%-22s %-26s %-8s %10s %10s" spare role master x_um y_um]
dict for {name item} $roles {
    lassign [dict get $spare_place $name] x y
    puts $report [format "%-22s %-26s %-8s %10.2f %10.2f" $name [lindex $item 0] [lindex $item 1] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report ""
puts $report "new paths (ps): setup at SS, hold at FF"
set new_paths [list \
    "to again D" [pin_of $again_name D] "" \
    "to read data bit 8 D" [pin_of $read_name D] "" \
    "again to read data bit 8" [pin_of $read_name D] [pin_of $again_name CLK]]
set new_figures {}
foreach {label to from} $new_paths {
    if {$from eq ""} {
        set setup [pin_slack $to max SS]
        set hold [pin_slack $to min FF]
    } else {
        set setup [path_slack $from $to max SS]
        set hold [path_slack $from $to min FF]
    }
    lappend new_figures [list $label $setup $hold]
    puts $report [format "  %-28s setup %8s  hold %8s" $label [figure $setup] [figure $hold]]
}
puts $report ""
puts $report "all paths through each tapped net's driver, new ones included (ps)"
puts $report [format "  %-14s %12s %12s %12s %12s" net setup_before setup_after hold_before hold_after]
foreach name $tapped {
    lassign [dict get $before $name] setup_before hold_before
    lassign [dict get $after $name] setup_after hold_after
    puts $report [format "  %-14s %12s %12s %12s %12s" $name [figure $setup_before] [figure $setup_after] \
        [figure $hold_before] [figure $hold_after]]
}
close $report

foreach {corner delay pin} [list SS max [pin_of $again_name D] FF min [pin_of $again_name D] \
    SS max [pin_of $read_name D] FF min [pin_of $read_name D]] {
    report_checks -path_delay $delay -corner $corner -to $pin -fields {slew cap} -digits 1 >> $out/netlist_change.paths.rpt
}
report_checks -path_delay min -corner FF -from [pin_of $again_name CLK] -to [pin_of $read_name D] \
    -fields {slew cap} -digits 1 >> $out/netlist_change.paths.rpt

# EDIT LIST AND SUMMARY
set file [open $out/edits.tcl w]
foreach edit $edits {
    switch [lindex $edit 0] {
        net { puts $file "eco2_net [lindex $edit 1]" }
        connect { puts $file "eco2_connect [list [lindex $edit 1]] [lindex $edit 2] [list [lindex $edit 3]]" }
    }
}
close $file

set file [open $out/spares.csv w]
puts $file "cluster,instance,master,role,x_um,y_um"
dict for {name item} $roles {
    lassign [dict get $spare_place $name] x y
    regexp {^(spare_c\d+)_} $name -> cluster
    puts $file [format "%s,%s,%s,%s,%.3f,%.3f" $cluster $name [[[$block findInst $name] getMaster] getName] \
        [lindex $item 0] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $file

set file [open $out/edits.csv w]
puts $file "instance,pin,old_net,new_net,signal"
foreach item $::eco2_log {
    puts $file [join $item ,]
}
close $file

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set file [open $out/edits.json w]
puts $file "\{"
puts $file "  \"base\": [json_string $::env(ECO2_BASE)],"
puts $file "  \"spares\": \["
set items {}
dict for {name item} $roles {
    regexp {^(spare_c\d+)_} $name -> cluster
    lappend items "    {\"cluster\": [json_string $cluster], \"instance\": [json_string $name], \"master\": [json_string [[[$block findInst $name] getMaster] getName]], \"role\": [json_string [lindex $item 0]]}"
}
puts $file "[join $items ,\n]\n  \],"
puts $file "  \"new_nets\": \[[join [lmap edit $edits { expr {[lindex $edit 0] eq "net" ? [json_string [lindex $edit 1]] : [continue]} }] {, }]\],"
puts $file "  \"tapped_nets\": \[[join [lmap name [lsort -unique [concat $tapped [dict keys $::eco2_tapped]]] { json_string $name }] {, }]\],"
puts $file "  \"cut_nets\": \[[join [lmap name [lsort [dict keys $::eco2_cut]] { json_string $name }] {, }]\],"
puts $file "  \"released_tie_pins\": \[[join [lmap item $::eco2_released { json_string $item }] {, }]\],"
puts $file "  \"buffered_nets\": \[[join [lmap item $buffered { json_string $item }] {, }]\],"
puts $file "  \"hold_buffer\": [json_string $hold_buffer],"
set items {}
foreach item $new_figures {
    lassign $item label setup hold
    lappend items "    {\"path\": [json_string $label], \"setup_ss_ps\": [figure $setup], \"hold_ff_ps\": [figure $hold]}"
}
puts $file "  \"new_paths_placement\": \[\n[join $items ,\n]\n  \]"
puts $file "\}"
close $file
puts "netlist change: [llength $edits] edits, [dict size $roles] spares"
