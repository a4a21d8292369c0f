# Meionite-IEX cluster partition, port budgets at the 1066 MHz grade

# The layout was closed against the port delays of the functional constraints, which are read first.
# These budgets take their place for sign-off and hand-off. Each follows the top's measured side with
# margin on both sides, and the routed cluster holds them (specification, section Partition budgets).
set core_period 938.1
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# dispatch and allocation from the dispatch register
set_input_delay {*}$core -max [expr {0.7 * $core_period}] [get_ports {disp_valid disp_uop alloc_*}]

# flush from the flush register, which also feeds the other clusters and the network
set_input_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports flush_valid]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports flush_rob]

# buses from the broadcast register above the network, around it to the southern clusters
set_input_delay {*}$core -max [expr {0.47 * $core_period}] [get_ports {bus_valid bus_tag bus_home}]
set_input_delay {*}$core -max [expr {0.65 * $core_period}] [get_ports bus_data]

# reset, identity and holdback
set_input_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports {rst cluster_id}]
set_input_delay {*}$core -max [expr {0.25 * $core_period}] [get_ports hold]

# flow control to the dispatch-ready register, results and completions
set_output_delay {*}$core -max [expr {0.6 * $core_period}] [get_ports {iq_room sweep_done}]
set_output_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports res_*]
set_output_delay {*}$core -max [expr {0.76 * $core_period}] [get_ports cmp_*]

# Scan ports are timed in functional mode too. The chain runs through the top's feed-throughs between
# the partitions, so the top takes most of the period there.
set_input_delay {*}$core -max [expr {0.75 * $core_period}] [get_ports scan_in]
set_output_delay {*}$core -max [expr {0.72 * $core_period}] [get_ports scan_out]
