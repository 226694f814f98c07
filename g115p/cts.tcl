source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_stage 3_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_sdc constraints/func.sdc
source $kit/flow/setRC.tcl
set_dont_use [concat $dont_use_cells $slvt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]

# Clock wires are priced as the M5 trunks they will be routed on, not the platform's
# mean, which overstates their resistance more than twofold.
set_wire_rc -clock -layer $clock_wire_layer

# ROOT GATES
# The gates that the core clock's port drives directly sit at the core centre, so their
# subtrees start at equal depth. Each enable flop goes beside its gate. The sample entries'
# gates are the exception, since their enables come from smp_valid with the port budget, and
# so are the leaf gates of the register groups that the respin moved behind a gate, whose
# enables are decoded in the cycle of the write and come from the unit's own logic.
set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set root_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        # The sample entries' gates and the respin's leaf gates stay among their registers.
        if {[string match u_sample_buffer.g_entry*.u_gate.u_cell* [$inst getName]]} continue
        set leaf 0
        foreach pattern $leaf_gate_cells {
            if {[string match $pattern [$inst getName]]} { set leaf 1 }
        }
        if {$leaf} continue
        lappend root_gates $inst
    }
}
set count [llength $root_gates]
set columns [expr {int(ceil(sqrt($count)))}]
set step_x [expr {round(2.0 * $dbu)}]
set step_y [expr {round(0.54 * $dbu)}]
set index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
    set x [expr {$centre_x + ($index % $columns - $columns / 2) * $step_x}]
    set y [expr {$centre_y + ($index / $columns - $columns / 2) * $step_y}]
    $gate setLocation $x $y
    set enable [[$gate findITerm ENA] getNet]
    foreach load [$enable getITerms] {
        if {[$load isOutputSignal]} {
            [$load getInst] setLocation [expr {$x - round(1.0 * $dbu)}] $y
        }
    }
    incr index
}
detailed_placement
foreach gate $root_gates {
    $gate setPlacementStatus FIRM
}
puts "clock tree: $count root gates at the core centre"

# CLOCK CELLS
# The derates add a tenth of the insertion delay to the skew that the specification
# limits, so the clock gates and the tree's buffers are taken in SLVT, which cuts the
# insertion delay by about 50 ps at the slow corner.
foreach inst [$block getInsts] {
    if {[regexp {^(ICGx[0-9A-Za-z]+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> gate]} {
        $inst swapMaster [[ord::get_db] findMaster ${gate}_ASAP7_75t_SL]
    }
}
unset_dont_use $clock_buffers

# TREE
# The macros stay on the tree: each bank's gate drives only its four macros, and the
# tree builder balances them with the registers. The large buffers and a tight skew
# bound, which gated and free branches share, keep the tree short and even. The tree is
# built for the clock alone and to a slower edge at the registers: timed against the data
# paths, it gave branches buffers of their own for skew on purpose (2,031 buffers on the
# respin's placement against 1,081), which the repair after the tree does not need.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -no_gate_clones -no_timing -max_slew $clock_max_slew

# ROOT BUFFER
# The tree builder put its root buffer 26 um from the clock port, and the port's driver then
# saw that wire: the port budgets' reference arrival was 9 ps later against the registers'
# than on ECO 2. The root buffer goes beside the port, as on ECO 2, where legalization puts
# it on the nearest free sites.
set clock_port [$block findBTerm clk]
set root_loads [lmap iterm [[$clock_port getNet] getITerms] { $iterm getInst }]
if {[llength $root_loads] != 1} { error "clock tree: the clock port drives [llength $root_loads] cells, not one" }
set root [lindex $root_loads 0]
set port_box [$clock_port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 - [[$root getMaster] getWidth] / 2}]
set root_y [expr {[$core yMax] - [[$root getMaster] getHeight]}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
puts [format "clock tree: root buffer %s beside the clock port at %.2f %.2f um" [$root getName] \
    [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# TIMING REPAIR
# The port budgets follow the tree, so the constraints are read again once it is built.
# SLVT is free from here on, for timing repair only.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
aim_sample_port $sample_port_aim
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells

# Hold is repaired at both corners; the fast one binds. The delay cells are freed for
# it, since one of them replaces two or three buffers on the macro inputs and scan paths.
unset_dont_use $hold_cells
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
write_stage 4_cts
aim_sample_port 0

source flow/reports.tcl
report_stage 4_cts
report_clock_skew > $run/4_cts.skew.rpt
