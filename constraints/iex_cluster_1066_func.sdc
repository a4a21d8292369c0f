# Meionite-IEX cluster partition, functional mode, 1066 MHz speed grade

set core_period 938.1
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hold scan off in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] iex_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Port budgets, as delays outside the partition from the mean clock arrival at the registers. The dispatch
# register of the top stands at the west end of the band, and each cluster's pins sit at its end nearest the
# die's centre (mirrored copies then all face the middle), about 150 um away. Its clock to output (about 60 ps)
# and 150 ps of buffered wire at SS leave margin within 60% of the period. The cluster registers dispatch and
# allocation at once, so it keeps 40%.
set outside_register [expr {0.6 * $core_period}]
set from_dispatch [get_ports {disp_valid disp_uop alloc_*}]
set_input_delay {*}$core -max $outside_register $from_dispatch
set_input_delay {*}$core -min 0 $from_dispatch

# The flush and the buses feed kill compares and the early wakeup before any register, so they get only what
# the top needs. The flush register drives all five partitions from the west end (60 ps and up to 250 ps of
# wire), and the broadcast register stands in the middle of the band beside the clusters' pins, so 30% lies
# outside and the cluster keeps 70%.
set from_flush_and_buses [get_ports {flush_* bus_*}]
set_input_delay {*}$core -max [expr {0.3 * $core_period}] $from_flush_and_buses
set_input_delay {*}$core -min 0 $from_flush_and_buses

# Room and sweep-done leave registers for the dispatch-ready register at the west end, so the cluster keeps 40%
# for clock to output and its buffer, and the top has 60% for 300 um of wire and the ready logic.
set to_dispatch [get_ports {iq_room sweep_done}]
set_output_delay {*}$core -max $outside_register $to_dispatch
set_output_delay {*}$core -min 0 $to_dispatch

# Results and completions leave the result register with little logic and end in the network's input
# register or the top's completion register, both in the band next to the cluster, which drop killed items
# there. The cluster keeps half the period, and the network's 40% on its result inputs leaves 107 ps for the
# wire between them.
set to_band [get_ports {res_* cmp_*}]
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $to_band
set_output_delay {*}$core -min 0 $to_band

# The reset register of the top stands beside the partition's pin, so 30% lies outside and the partition keeps
# 70% to spread rst to every register.
set_input_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports rst]
set_input_delay {*}$core -min 0 [get_ports rst]

# Holdback comes from a network register over one channel and enters select, the cluster's tightest path.
# The network keeps 20% for clock to output and its buffer, the wire takes at most 5%, and the cluster keeps 75%.
set_input_delay {*}$core -max [expr {0.25 * $core_period}] [get_ports hold]
set_input_delay {*}$core -min 0 [get_ports hold]

# cluster_id is tied at the top and meets the buses in one compare, so it takes the buses' budget
set_input_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports cluster_id]
set_input_delay {*}$core -min 0 [get_ports cluster_id]

# scan chains, 30% of the period as at the top
set_input_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
