# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, a mesh on M5 and M6, straps on M7, M8 and M9. The tile's supply
# pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $strap_pitch_m7 -offset 2.16

# The bank columns draw 2.5 mW a macro, so M8 and M9 are widened over them: M9 over the
# two bank groups, M8 over the macro rows.
proc top_straps {layer from to width} {
    global strap_pitch_top core_lx core_ly
    set origin [expr {$layer eq "M9" ? $core_lx : $core_ly}]
    set count [expr {int(($to - $from) / $strap_pitch_top)}]
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $strap_pitch_top \
        -offset [expr {$from - $origin + $strap_pitch_top / 4}] -number_of_straps $count
}
top_straps M9 $core_lx $centre_lx $strap_width_banks
top_straps M9 $centre_lx $centre_ux $strap_width_top
top_straps M9 $centre_ux $core_ux $strap_width_banks
top_straps M8 $core_ly $macro_rows_uy $strap_width_banks
top_straps M8 $macro_rows_uy $core_uy $strap_width_top

# Via pitches that keep the V6 and V8 cuts at legal spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 bars, which the core's M5 mesh crosses. Over the macros
# M6 is the only horizontal layer left for signals, and every bank's buses cross the
# columns on it, so the mesh's M6 straps are thinned there to half.
define_pdn_grid -name banks -macro -cells $macro_master -voltage_domains CORE -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.08
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

pdngen
