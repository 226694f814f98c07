# CORE CLOCK
create_clock -name core_clk -period 869 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fab_clk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# TEST CONTROL
# Scan shift is off in functional mode, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memory macro has a typical view only, so it carries 10%: 218 ps of access becomes
# 240 ps, and both its setup and its hold of 50 ps become 55 ps.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# SAMPLE STREAM
set_input_delay {*}$core -max 430 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$core -max 430 [get_ports smp_ready]
set_output_delay {*}$core -min 0 [get_ports smp_ready]

# RESULT STREAM
set_input_delay {*}$core -max 430 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 430 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# BUNDLE PORT
set_input_delay {*}$core -max 380 [get_ports {bnd_valid bnd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {bnd_valid bnd_data[*]}]
set_output_delay {*}$core -max 380 [get_ports bnd_ready]
set_output_delay {*}$core -min 0 [get_ports bnd_ready]

# CORE RESET AND SCAN
# Chains 0 to 14 shift on the core clock and chain 15 on the fabric clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay {*}$core -max 430 [get_ports [list rst_n scan_en {*}$core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [list rst_n scan_en {*}$core_scan_in]]
set_output_delay {*}$core -max 430 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# AHB-LITE
set_input_delay {*}$fabric -max 1250 [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$fabric -min 0 [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_output_delay {*}$fabric -max 1250 [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hrdata[*] hresp}]

# FABRIC SCAN CHAIN
set_input_delay {*}$fabric -max 430 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 430 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# CLOCK CROSSINGS
# Requests and acknowledges pass two-flop synchronizers, and the held data is read only
# after the request is seen, so the crossing is bounded instead of timed.
# fabric to core, bounded at one core period
set_max_delay 869 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# core to fabric, bounded at one core period
set_max_delay 869 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# no hold between asynchronous clocks, since the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# no hold between asynchronous clocks, either way
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
