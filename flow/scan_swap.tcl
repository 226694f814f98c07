source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_stage 1_floorplan
set block [ord::get_db_block]

# FLOP SWAP
# Each DFFHQNx* becomes the SDFHx* of the same drive. The scan enable is joined now;
# scan inputs are stitched by location after the first placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [$master getName] -> drive flavour]} continue
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    if {$group ne "NULL"} { $group addInst $inst }
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"

write_stage 2_scan
