# Meionite-IEX network partition, port budgets

# The layout was closed against the port delays of the functional constraints, which are read first.
# These budgets take their place for sign-off and hand-off. Each follows the top's measured side with
# margin on both sides, and the routed network holds them (specification, section Partition budgets).
set core_period 1071.8
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# dispatch from the dispatch register, results from the clusters' result registers
set_input_delay {*}$core -max [expr {0.6 * $core_period}] [get_ports {disp_valid disp_uop}]
set_input_delay {*}$core -max [expr {0.6 * $core_period}] [get_ports res_*]

# flush and reset
set_input_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports flush_*]
set_input_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports rst]

# reports, buses to the broadcast register and holdback to the clusters
set_output_delay {*}$core -max [expr {0.6 * $core_period}] [get_ports {rpt_* steer_error*}]
set_output_delay {*}$core -max [expr {0.15 * $core_period}] [get_ports bus_*]
set_output_delay {*}$core -max [expr {0.8 * $core_period}] [get_ports hold]

# Scan ports are timed in functional mode too. The chain runs through the top's feed-throughs between
# the partitions, so the top takes most of the period there.
set_input_delay {*}$core -max [expr {0.47 * $core_period}] [get_ports scan_in]
set_output_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports scan_out]
