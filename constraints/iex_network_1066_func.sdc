# Meionite-IEX network partition, functional mode, 1066 MHz speed grade

set core_period 938.1
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hold scan off in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] iex_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Port budgets, as delays outside the partition from the mean clock arrival at the registers. At 1066 MHz each
# share follows what the top's side of the path took on the flat layouts (runs K3 and K4) with margin on both
# sides. The dispatch register of the top took up to 41% of the period to reach the network, so 45% lies outside
# and the partition keeps the rest for the demand match behind the ports.
set from_dispatch [get_ports {disp_valid disp_uop}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $from_dispatch
set_input_delay {*}$core -min 0 $from_dispatch

# The clusters' results took up to 42% to arrive, and the clusters keep half the period behind their result
# registers, so 55% lies outside and 79 ps of it is wire.
set from_results [get_ports {res_*}]
set_input_delay {*}$core -max [expr {0.55 * $core_period}] $from_results
set_input_delay {*}$core -min 0 $from_results

# The flush comes from the top's first flush register, a cycle ahead of the clusters', and feeds the kill
# compare of the input register before any register. It arrived within 14% of the period, so 25% lies outside.
set_input_delay {*}$core -max [expr {0.25 * $core_period}] [get_ports flush_*]
set_input_delay {*}$core -min 0 [get_ports flush_*]

# Reports and steering errors leave network registers for the top's report and error registers, so the
# partition keeps 40% for clock to output and its output buffer.
set to_register [get_ports {rpt_* steer_error*}]
set_output_delay {*}$core -max [expr {0.6 * $core_period}] $to_register
set_output_delay {*}$core -min 0 $to_register

# The granted buses are combinational from the queue heads and end in the top's broadcast register beside the
# network. Outside lie one channel of wire (about 50 ps), the register's setup (about 40 ps) and 20 ps of skew
# between partitions, so 15% lies outside and the grant keeps 85%.
set_output_delay {*}$core -max [expr {0.15 * $core_period}] [get_ports bus_*]
set_output_delay {*}$core -min 0 [get_ports bus_*]

# Holdback leaves a network register and feeds select in the clusters, their tightest path. The network keeps
# 20% (clock to output, the same-polarity inverter and the port buffer take about 120 ps, and the uncertainty
# 32 ps), the wire over one channel takes at most 5%, and each cluster keeps 75%.
set_output_delay {*}$core -max [expr {0.8 * $core_period}] [get_ports hold]
set_output_delay {*}$core -min 0 [get_ports hold]

# The reset register of the top stands beside the partition's pin, so 30% lies outside and the partition keeps
# 70% to spread rst to every register.
set_input_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports rst]
set_input_delay {*}$core -min 0 [get_ports rst]

# Scan chains in functional mode. The top's scan ports take 30% of the period and the chains then cross the
# band in buffers, up to 51% in all, so 65% lies outside the scan input and 55% outside the scan output.
set_input_delay {*}$core -max [expr {0.65 * $core_period}] [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max [expr {0.55 * $core_period}] [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
