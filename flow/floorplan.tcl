source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

read_verilog $::env(NETLIST)
link_design $top
read_sdc constraints/func.sdc
source $kit/flow/setRC.tcl

# STARTING UTILIZATION
# Cells of this netlist with every flop taken as its scan twin, and the macros, in the
# core fixed at RTL freeze.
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
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $start_utilization}]]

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
