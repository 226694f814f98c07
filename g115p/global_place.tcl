source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_stage 2_scan

read_sdc constraints/func.sdc
source $kit/flow/setRC.tcl
set_dont_use [concat $dont_use_cells $slvt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]

# SAMPLE PORT REGION
# The sample buffer's entries, their gates and the registers that smp_valid reaches stay in
# the west strip beside the stream's pins, so that the entry gates' enable is short and each
# clone of a gate clocks a compact group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_ux [$core xMax]
set strip_uy 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set strip_ux [expr {min($strip_ux, [$box xMin] - round($macro_halo * $dbu))}]
        set strip_uy [expr {max($strip_uy, [$box yMax])}]
    }
}
set region [odb::dbRegion_create $block sample_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $strip_ux $strip_uy
set group [odb::dbGroup_create $region sample_port]
set members 0
foreach inst [$block getInsts] {
    foreach pattern $sample_region_cells {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
            break
        }
    }
}
# The entries' read multiplexer joins them: every gate between an entry register and the pop
# register's data pin. Placed freely, it went to the centre on most placements, so that the
# 1,024 entry bits crossed the west bank columns on M6 in place of the 256 selected ones,
# and the detailed router could not clear the inner bank column.
set read_cells {}
foreach inst [$block getInsts] {
    if {![string match u_sample_buffer.pop_word* [$inst getName]]} continue
    set frontier [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < $sample_read_levels && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                set master [$driver getMaster]
                if {[$master isSequential] || [$driver getGroup] ne "NULL" || [$master isBlock]} continue
                dict set read_cells [$driver getName] $driver
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set frontier $next
    }
}
foreach driver [dict values $read_cells] {
    $group addInst $driver
    incr members
}
puts "sample port: [dict size $read_cells] cells of the entries' read multiplexer in the region"
puts [format "sample port: %d cells in the west strip, x %.2f to %.2f um, y %.2f to %.2f um" $members \
    [expr {[$core xMin] / double($dbu)}] [expr {$strip_ux / double($dbu)}] \
    [expr {[$core yMin] / double($dbu)}] [expr {$strip_uy / double($dbu)}]]

# FIRST PLACEMENT
# The spare stage takes its free sites from here, ahead of scan stitching.
global_placement -density $place_density
write_stage 3s_global
