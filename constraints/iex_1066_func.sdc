# Meionite-IEX top, functional mode, 1066 MHz speed grade

# core clock, 1066 MHz (speed grade)
set core_period 938.1
create_clock -name clk -period $core_period [get_ports clk]

# AHB-Lite clock, 400 MHz, asynchronous to clk
set ahb_period 2500
create_clock -name ahb_hclk -period $ahb_period [get_ports ahb_hclk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan enable off in functional mode. Shift mode holds it at 1.
set_case_analysis 0 [get_ports scan_en]
# Hold scan mode off, so that the synchronized resets reach the registers. Shift mode holds it at 1.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] iex_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ahb [at_mean_arrival ahb_hclk]

# rename dispatch
set dispatch_in [get_ports disp_* -filter "direction == input"]
set_input_delay {*}$core -max 376 $dispatch_in
set_input_delay {*}$core -min 0 $dispatch_in
set_output_delay {*}$core -max 420 [get_ports disp_ready]
set_output_delay {*}$core -min 0 [get_ports disp_ready]

# report to rename
set_output_delay {*}$core -max 420 [get_ports rpt_*]
set_output_delay {*}$core -min 0 [get_ports rpt_*]

# completion to the reorder buffer
set_output_delay {*}$core -max 473 [get_ports cmp_*]
set_output_delay {*}$core -min 0 [get_ports cmp_*]

# AHB-Lite slave
set ahb_in [delete_from_list [get_ports ahb_* -filter "direction == input"] [get_ports {ahb_hclk ahb_hresetn}]]
set_input_delay {*}$ahb -max 1100 $ahb_in
set_input_delay {*}$ahb -min 0 $ahb_in
set_output_delay {*}$ahb -max 1100 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$ahb -min 0 [get_ports ahb_* -filter "direction == output"]

# scan chains 0 to 26 on clk and 27 on ahb_hclk, with 30% of their clock
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 27} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ahb -max [expr {0.3 * $ahb_period}] [get_ports {scan_in[27]}]
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$ahb -max [expr {0.3 * $ahb_period}] [get_ports {scan_out[27]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[27]}]

# Bound rst_n to one core period. It is asynchronous and enters only the first stage of its synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# Drop the hold check of rst_n, since the synchronizer's second stage absorbs an edge at any time.
set_false_path -hold -from [get_ports rst_n]

# Bound ahb_hresetn to one AHB period. It is asynchronous and enters only the first stage of its synchronizer.
set_max_delay -ignore_clock_latency $ahb_period -from [get_ports ahb_hresetn]
# Drop the hold check of ahb_hresetn, since the synchronizer's second stage absorbs an edge at any time.
set_false_path -hold -from [get_ports ahb_hresetn]

# Bound AHB-to-core paths to one core period. The request enters a two-flop synchronizer, and the address and
# data that it reads are held from before it toggles, so they settle a core cycle before it selects them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ahb_hclk] -to [get_clocks clk]
# Drop the hold checks of AHB-to-core paths, since the clocks are asynchronous and the held data are read only
# after the synchronized request.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]

# Bound core-to-AHB paths to one core period. The acknowledge and the core-in-reset flag enter two-flop
# synchronizers, and the read data is held from before the acknowledge toggles.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ahb_hclk]
# Drop the hold checks of core-to-AHB paths, since the clocks are asynchronous and the read data is taken only
# after the synchronized acknowledge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ahb_hclk]
