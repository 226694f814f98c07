source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

read_verilog $::env(NETLIST)
link_design $top
read_sdc constraints/func.sdc
source $kit/flow/setRC.tcl

# CORE SIZE
# The outline follows the synthesized area with every flop taken as its scan twin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_twin_growth [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getArea] - [[[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] getArea]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQN* [$master getName]]} {
            set cell_area [expr {$cell_area + double($scan_twin_growth) / $dbu / $dbu}]
        }
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_area / $core_width}]

# The four macro rows and the north strip set the least height.
set macro_rows_height [expr {4 * $macro_pitch_y}]
if {$core_height < $macro_rows_height + $north_strip_min} {
    set core_height [expr {$macro_rows_height + $north_strip_min}]
    set core_width [expr {$core_area / $core_height}]
}
set site_width 0.054
set row_height 0.27
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / (8 * $row_height)) * 8 * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $kit/flow/make_tracks.tcl

# MACROS, PINS
source flow/macros.tcl
source flow/pins.tcl

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/channel_taps.tcl

# CHANNELS AND CENTRE
source flow/regions.tcl

# POWER GRID
source flow/pdn.tcl

write_stage 1_floorplan
