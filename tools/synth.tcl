# Synthesis of the tile at the slow corner, LVT only.
# Run as: gatesyn tools/synth.tcl; inputs come from the environment set by make.
set kit $::env(KIT)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library gives the units (ps, fF), so the macro's view comes last.
foreach lib [glob $kit/lib/SS/*_L.lib] {
    read_liberty $lib
}
read_liberty $kit/lib/fakeram_256x64.lib
read_lef $kit/lef/tech.lef
read_lef $kit/lef/cells_L.lef
read_lef $kit/lef/fakeram_256x64.lef

# CELLS
# DFFHQx4 has no scan twin, scan flops come with scan insertion, and the
# smallest cells are left out to ease pin access.
set_dont_use {*DFFHQx4* *DFFASRHQN* *DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# SOURCES
# A trial build may set the lane count (LANES=4); the tile is built with the RTL's default.
set parameters {}
if {[info exists ::env(SYNTH_LANES)]} {
    lappend parameters -parameter LANES=$::env(SYNTH_LANES)
}
read_rtl -top $::env(TOP) -unit_per_file {*}$parameters {*}$::env(RTL_FILES)

# REGISTERS
# Registers keep their names and polarity, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out/stages
report_results
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/paths.rpt
write_netlist $out/vdsp_tile.v
