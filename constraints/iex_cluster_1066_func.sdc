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

# Port budgets, as delays outside the partition from the mean clock arrival at the registers. At 1066 MHz each
# share follows what the top's side of the path took on the flat layouts (runs K3 and K4) with margin on both
# sides, so several differ from the base's. The dispatch register of the top stands at the west end of the
# band, and the dispatch and allocation inputs reached a cluster up to 65% of the period after its mean. The
# cluster registers them at once, so 70% lies outside.
set from_dispatch [get_ports {disp_valid disp_uop alloc_*}]
set_input_delay {*}$core -max [expr {0.7 * $core_period}] $from_dispatch
set_input_delay {*}$core -min 0 $from_dispatch

# The flush and the buses feed kill compares and the early wakeup before any register, so they get only what
# the top needs. The flush register drives all five partitions from the west end: its valid bit took up to 45%
# and its ROB index, which the cluster compares at once, up to 37% (runs K3 and K4).
set_input_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports flush_valid]
set_input_delay {*}$core -min 0 [get_ports flush_valid]
set_input_delay {*}$core -max [expr {0.38 * $core_period}] [get_ports flush_rob]
set_input_delay {*}$core -min 0 [get_ports flush_rob]

# The broadcast register stands in the middle of the band. Its valid, tag and home bits took up to 41%, and
# its data, which the cluster only writes into the register files, 55% (runs K3 and K4).
set from_bus_control [get_ports {bus_valid bus_tag bus_home}]
set_input_delay {*}$core -max [expr {0.44 * $core_period}] $from_bus_control
set_input_delay {*}$core -min 0 $from_bus_control
set_input_delay {*}$core -max [expr {0.65 * $core_period}] [get_ports bus_data]
set_input_delay {*}$core -min 0 [get_ports bus_data]

# Room and sweep-done leave registers for the dispatch-ready register at the west end, so the cluster keeps 40%
# for clock to output and its buffer, and the top has 60% for 300 um of wire and the ready logic.
set to_dispatch [get_ports {iq_room sweep_done}]
set_output_delay {*}$core -max [expr {0.6 * $core_period}] $to_dispatch
set_output_delay {*}$core -min 0 $to_dispatch

# Results leave the result register with little logic and end in the network's input register in the band
# next to the cluster, which drops killed items there. The cluster keeps half the period, and the network's
# 45% on its result inputs leaves 79 ps for the wire between them.
set_output_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# Completions feed the top's completion logic ahead of its register, which took up to 66% of the period, so
# the cluster keeps 30% from its result register.
set_output_delay {*}$core -max [expr {0.7 * $core_period}] [get_ports cmp_*]
set_output_delay {*}$core -min 0 [get_ports cmp_*]

# The reset register of the top stands beside the partition's pin, so 30% lies outside and the partition keeps
# 70% to spread rst to every register.
set_input_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports rst]
set_input_delay {*}$core -min 0 [get_ports rst]

# Holdback comes from a network register over one channel and enters select, the cluster's tightest path.
# The network keeps 20% for clock to output and its buffer, the wire takes at most 5%, and the cluster keeps 75%.
set_input_delay {*}$core -max [expr {0.25 * $core_period}] [get_ports hold]
set_input_delay {*}$core -min 0 [get_ports hold]

# cluster_id is tied at the top and meets the buses in one compare
set_input_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports cluster_id]
set_input_delay {*}$core -min 0 [get_ports cluster_id]

# Scan chains in functional mode. The top's scan ports take 30% of the period and the chains then cross the
# band in buffers, up to 67% in all, so 75% lies outside the scan input and 70% outside the scan output.
set_input_delay {*}$core -max [expr {0.75 * $core_period}] [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max [expr {0.7 * $core_period}] [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
