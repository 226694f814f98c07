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
puts [format "sample port: %d cells in the west strip, x %.2f to %.2f um, y %.2f to %.2f um" $members \
    [expr {[$core xMin] / double($dbu)}] [expr {$strip_ux / double($dbu)}] \
    [expr {[$core yMin] / double($dbu)}] [expr {$strip_uy / double($dbu)}]]

# FIRST PLACEMENT
# The spare stage takes its free sites from here, ahead of scan stitching.
global_placement -density $place_density
write_stage 3s_global
