# Meionite-IEX top, scan shift mode

# both clocks shift at 100 MHz and stay asynchronous to each other
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ahb_hclk -period $shift_period [get_ports ahb_hclk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan enable on, so that every chain shifts.
set_case_analysis 1 [get_ports scan_en]
# Hold scan mode on, so that the tester drives the resets past their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] iex_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ahb [at_mean_arrival ahb_hclk]

# tester budget of 30% of the shift period at every port
set port_budget [expr {0.3 * $shift_period}]

# AHB-Lite ports and the AHB chain
set ahb_in [delete_from_list [get_ports ahb_* -filter "direction == input"] [get_ports {ahb_hclk ahb_hresetn}]]
lappend ahb_in {*}[get_ports {scan_in[27]}]
set ahb_out [get_ports ahb_* -filter "direction == output"]
lappend ahb_out {*}[get_ports {scan_out[27]}]
set_input_delay {*}$ahb -max $port_budget $ahb_in
set_input_delay {*}$ahb -min 0 $ahb_in
set_output_delay {*}$ahb -max $port_budget $ahb_out
set_output_delay {*}$ahb -min 0 $ahb_out

# every other port on clk, but for clocks, asynchronous resets and held test controls
set untimed [get_ports {clk rst_n ahb_hclk ahb_hresetn scan_en scan_mode}]
set core_in [delete_from_list [all_inputs] [concat $untimed $ahb_in]]
set core_out [delete_from_list [all_outputs] $ahb_out]
set_input_delay {*}$core -max $port_budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $port_budget $core_out
set_output_delay {*}$core -min 0 $core_out

# Bound rst_n to one shift period. It is asynchronous, and in scan mode it bypasses its synchronizer so that
# the tester controls the reset.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_n]
# Drop the hold check of rst_n, since the tester holds it still while the clocks shift.
set_false_path -hold -from [get_ports rst_n]

# Bound ahb_hresetn to one shift period. It is asynchronous, and in scan mode it bypasses its synchronizer.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports ahb_hresetn]
# Drop the hold check of ahb_hresetn, since the tester holds it still while the clocks shift.
set_false_path -hold -from [get_ports ahb_hresetn]

# Bound AHB-to-core paths to one shift period. No chain crosses between the clocks, and the functional
# crossings go through two-flop synchronizers with held data.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks ahb_hclk] -to [get_clocks clk]
# Drop the hold checks of AHB-to-core paths, since the clocks stay asynchronous in shift.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]

# Bound core-to-AHB paths to one shift period, for the same reason.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks ahb_hclk]
# Drop the hold checks of core-to-AHB paths, since the clocks stay asynchronous in shift.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ahb_hclk]
