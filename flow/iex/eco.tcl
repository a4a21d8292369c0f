# Top timing with the ECO cluster

set ::env(LAYOUT_DB) $::env(LAYOUT_BASE)/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common route.tcl]
source [file join [file dirname [info script]] balance.tcl]
file mkdir $results

# The routed top stays as it is, and only the cluster's views are new.
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/final.v
write_db $results/final.odb

# timing on extracted wires
route_extract $results/final.spef $::env(LAYOUT_RCX)
clock_report_balance extracted {ss ff}
clock_report_insertion clk {ss ff}
clock_report_insertion ahb_hclk {ss ff}
report_checks -path_delay max -corner ss -group_path_count 3 -format end
report_checks -path_delay max -corner ss -fields {slew capacitance fanout}
report_checks -path_delay min -corner ff -group_path_count 3 -format end
report_checks -path_delay min -corner ff
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco: top with the ECO cluster, extracted, setup at ss, hold at ff"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
