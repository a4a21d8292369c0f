# Cluster partition clock tree

set ::env(LAYOUT_DB) $::env(LAYOUT_RESULTS)/placed.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
source [file join [file dirname [info script]] .. common clock_gates.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
set_routing_layers -signal M2-M6 -clock M4-M6

# Price clock wires on M5, where the trunks run; the platform's figure is nearly three times its
# resistance and makes the tree deep.
set_wire_rc -clock -layer M5

# release the spare flops to the tree builder
spare_keep 0

# Build the register tree in LVT buffers, with the register files taken off until it stands. The
# bounds on skew and slew are options of the router's own tree builder, which would otherwise spend
# skew on timing; they come from the tool layer.
set detached [clock_detach_blocks clk]
set gates [clock_detach_gates clk]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$::env(LAYOUT_CTS_OPTIONS)
clock_attach_blocks clk $detached BUFx16f_ASAP7_75t_L
# Hang each register-file gate where a leaf buffer would hang. It takes about 45 ps longer than one at
# SS, which the macro's clock pays: its read data has over 500 ps to spare, and its address gains. A
# level higher, its wire loaded the trunk and moved every flop 20 ps later.
clock_attach_gates clk $gates 1
detailed_placement
report_cts
spare_keep 1
spare_report

# Read the constraints again, so that the port budgets count from the registers' mean arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
if {[info exists ::env(LAYOUT_BUDGETS_SDC)]} {
  read_sdc $::env(LAYOUT_BUDGETS_SDC)
}
estimate_parasitics -placement
clock_report_insertion clk {ss ff}

# Repair setup and hold at both corners. The register files ask 50 ps of hold at their inputs, so
# most hold buffers sit in front of them.
repair_timing -setup -hold -hold_margin 8
detailed_placement
check_placement

# reports
estimate_parasitics -placement
clock_report_insertion clk {ss ff}
report_checks -path_delay max -corner ss -group_path_count 3 -format end
report_checks -path_delay max -corner ss -fields {slew capacitance fanout}
report_checks -path_delay min -corner ff -group_path_count 3 -format end
report_checks -path_delay min -corner ff
puts "clock: setup at ss, hold at ff"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
write_def $results/clock.def
write_db $results/clock.odb
