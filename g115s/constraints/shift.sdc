# SHIFT CLOCKS
# Both clocks shift at 10 ns and keep the core clock's uncertainties.
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name fab_clk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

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

# CORE PORTS
# Every port of the core clock gets the tester's 4 ns budget, chains 0 to 14 included.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [list rst_n scan_en smp_valid smp_data[*] res_ready bnd_valid bnd_data[*] {*}$core_scan_in]]
set core_outputs [get_ports [list smp_ready res_valid res_data[*] bnd_ready {*}$core_scan_out]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# FABRIC PORTS
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[15]}]
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp scan_out[15]}]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# SCAN ENABLE
# scan_en is not held in this mode, so shift (high), capture (low) and its own switching are
# timed at the shift period. Beside the core flops and the core clock gates it drives the SE
# pins of chain 15 on hclk, so it has the same budget against fab_clk as well.
set_input_delay {*}$fabric -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# CLOCK CROSSINGS
# No chain changes clock. With scan_en free the functional handshake crosses here as in func:
# requests and acknowledges pass two-flop synchronizers, and the held data is read only after
# the request is seen, so the crossing is bounded at one period of the shift clocks.
# The bounds also take the launch of scan_en against the other clock at each SE pin and test
# enable (fab_clk into the core flops and gates, core_clk into chain 15). That is right, since
# the launch against the pin's own clock still times its setup and hold. A bound of one core
# period as in func would fail on these launches, which carry the 4 ns budget.
# fabric to core, bounded at one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# core to fabric, bounded at one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# no hold between asynchronous clocks, since the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# no hold between asynchronous clocks, either way
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
