# Network partition routing

set ::env(LAYOUT_DB) $::env(LAYOUT_RESULTS)/clock.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common route.tcl]
set_routing_layers -signal M2-M6 -clock M4-M6

# global route
global_route -verbose -congestion_report_file $results/route_congestion.rpt
estimate_parasitics -global_routing
puts "route: global route, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes at both corners. Extraction takes about 6 ps of hold from the input paths
# against what global routes foretell, so hold repair aims at 14 ps.
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 14
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $results/route_congestion.rpt
check_placement
estimate_parasitics -global_routing
puts "route: global route, after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
write_db $results/groute.odb
write_def $results/groute.def

# Fill the rows before detailed routing, so that the router sees the decaps' M1. A gap takes the
# threshold of its neighbours, so both kinds are offered.
set fillers {}
foreach threshold {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$threshold
  }
}
filler_placement $fillers
global_connect

# detailed route
detailed_route -output_drc $results/route_drc.rpt
check_antennas -report_file $results/route_antennas.rpt
route_report_violations $results/route_drc.rpt

# Write the database before extraction, which drops the router's patches.
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/final.v
write_db $results/final.odb

# timing on extracted wires
route_extract $results/final.spef $::env(LAYOUT_RCX)

# mend the hold misses that only extraction shows
route_fix_hold $results $::env(LAYOUT_RCX) $fillers ff 3.0 ss 40.0 2
clock_report_insertion clk {ss ff}
report_checks -path_delay max -corner ss -group_path_count 3 -format end
report_checks -path_delay max -corner ss -fields {slew capacitance fanout}
report_checks -path_delay min -corner ff -group_path_count 3 -format end
report_checks -path_delay min -corner ff
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "route: extracted, setup at ss, hold at ff"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
