# CHANNEL TAPS
# Row pieces in the pin channels are too short for the tap pattern, so each piece
# that still has no tap gets one in its middle.
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap} continue
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set has_tap 0
    if {[dict exists $taps_by_row $y]} {
        foreach x [dict get $taps_by_row $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set has_tap 1; break }
        }
    }
    if {$has_tap} continue
    set site_width [[$row getSite] getWidth]
    set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
    set x [expr {[$box xMin] + ($sites / 2) * $site_width}]
    if {$x + $tap_width > [$box xMax]} continue
    set inst [odb::dbInst_create $block $tap "CHANNEL_TAP_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr added
}
puts "channel taps: $added added"
