source flow/settings.tcl
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$run/7_final.v"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : $slvt_share_max}]

# COUNT
# Fill, decap and tap cells carry no logic and are left out of both counts.
set file [open $netlist r]
set instances 0
set slvt 0
set physical 0
while {[gets $file line] >= 0} {
    if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\(} $line -> cell name]} continue
    if {$cell in {module input output inout wire assign}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        incr physical
        continue
    }
    incr instances
    if {[string match *_ASAP7_75t_SL $cell]} { incr slvt }
}
close $file

if {!$instances} {
    puts "slvt: no instances found in $netlist"
    exit 1
}
set share [expr {double($slvt) / $instances}]
puts [format "slvt: %d of %d instances are SLVT (%.1f%%, limit %.1f%%), %d fill, decap and tap cells left out" \
    $slvt $instances [expr {100 * $share}] [expr {100 * $limit}] $physical]
if {$share > $limit} {
    puts "slvt: FAIL"
    exit 1
}
