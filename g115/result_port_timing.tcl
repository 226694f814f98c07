# CLOCK TO OUTPUT OF THE RESULT PORT
# Every res_data bit at SS on the sign-off run's extracted parasitics, in functional mode.
source $::env(KIT)/kit.tcl
foreach lib $kit_libs(SS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design vdsp_tile
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc g115/constraints/func.sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
report_checks -to [get_ports {res_data[*]}] -path_delay max -group_path_count 300 -endpoint_path_count 1 \
    -format end -digits 1
report_checks -to [get_ports {res_data[*]}] -path_delay max -digits 1
