# SAMPLE PORT
# The worst setup path from smp_valid at SS on the sign-off run's extracted parasitics, in
# functional mode, and every entry gate's enable.
source $::env(KIT)/kit.tcl
foreach lib $kit_libs(SS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design vdsp_tile
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
report_checks -from [get_ports smp_valid] -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -format end -digits 1
report_checks -from [get_ports smp_valid] -path_delay max -digits 1
