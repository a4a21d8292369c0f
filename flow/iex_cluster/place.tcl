# Cluster partition placement

set ::env(LAYOUT_DB) $::env(LAYOUT_RESULTS)/floorplan.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
set_routing_layers -signal M2-M6 -clock M4-M6

# timing-driven global placement at both corners
global_placement -timing_driven -virtual_cts -density 0.62

# scan chains by location, then one tie cell for each tied pin
scan_stitch clk $scan_ports
repair_tie_fanout -separation 0.5

# spare groups over the issue select and the register files' write enables, about 1% of the cells
spare_insert 1.0 {*u_issue_queue.age* *u_issue_queue.entry_valid* *u_issue_queue.entry_ready*} {wen_in waddr_in}
write_db $results/global.odb
write_def $results/global.def

# Repair and legalize, with a buffer on every port so that no port meets logic directly.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
improve_placement
check_placement
spare_report

# reports
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 3 -format end
report_checks -path_delay max -corner ss -fields {slew capacitance fanout}
puts "placed: setup at ss"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
write_def $results/placed.def
write_verilog $results/placed.v
write_db $results/placed.odb
