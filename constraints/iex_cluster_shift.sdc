# Meionite-IEX cluster partition, scan shift mode

set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hold the chains in shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] iex_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# 30% of the shift period at every port, as the top's tester budget
set port_budget [expr {0.3 * $shift_period}]
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay {*}$core -max $port_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $port_budget [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
