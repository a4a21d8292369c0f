# Network partition floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] .. common outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set site [$tap_master getSite]
lassign [outline_steps $site] x_step y_step
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign [netlist_area] cell_area block_area

# The network fills the middle of the band, and the ends of the band keep room for the top's
# dispatch, report and scan logic. Its height is the least outline step at which it is at most
# 248 um wide. Timing-driven placement and repair add buffers and tie cells, about 4% of the cell
# area, and taps come two to a row and one for every four tap distances of row.
set growth 1.04
set utilization 0.50
set margin 1.08
set tap_distance 25.0
set max_width 248.0
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set die_height $y_step
while {1} {
  set rows [expr {int(($die_height - 2 * $margin) / $row_height + 1e-9)}]
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$growth * $cell_area / $utilization / $core_height}]
  set tap_count [expr {$rows * (2 + $core_width / (4 * $tap_distance))}]
  set core_width [expr {($growth * $cell_area + $tap_count * $tap_area) / $utilization / $core_height}]
  if {$core_width + 2 * $margin <= $max_width} {
    break
  }
  set die_height [expr {$die_height + $y_step}]
}
set die_width [snap [expr {$core_width + 2 * $margin}] $x_step]
set core_width [expr {$die_width - 2 * $margin}]

# The build may fix the outline (the one the top was drawn around), whatever the area of its own netlist.
if {[info exists ::env(LAYOUT_OUTLINE)] && $::env(LAYOUT_OUTLINE) ne ""} {
  lassign $::env(LAYOUT_OUTLINE) die_width die_height
  set rows [expr {int(($die_height - 2 * $margin) / $row_height + 1e-9)}]
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$die_width - 2 * $margin}]
}
puts [format "floorplan: cells %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
  $cell_area $die_width $die_height $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site [$site getName]
source $::env(LAYOUT_TRACKS)
set_routing_layers -signal M2-M6 -clock M4-M6

# taps
tapcell -distance $tap_distance -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName]

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# scan flops
scan_swap scan_en

# Split each per-cluster port into its four slices. Clusters 0 and 1 face the north edge, 2 and 3
# the south edge, each in the part of the edge that lies under its own pins at the top.
set slices {{} {} {} {}}
foreach port [get_ports {res_* hold}] {
  set name [get_name $port]
  set width [llength [get_ports "[regsub {\[\d+\]$} $name {}]\[*\]"]]
  regexp {\[(\d+)\]$} $name -> bit
  set cluster [expr {$bit * 4 / $width}]
  lset slices $cluster [concat [lindex $slices $cluster] [list $port]]
}

# dispatch and flush pins at the west end of the north edge, reports at the west end of the south edge
set groups [list \
  top [get_ports {disp_* flush_* rst}] 0.02 0.27 \
  top [lindex $slices 0] 0.29 0.43 \
  top [get_ports {bus_* clk}] 0.44 0.56 \
  top [lindex $slices 1] 0.57 0.71 \
  bottom [get_ports rpt_*] 0.02 0.27 \
  bottom [lindex $slices 2] 0.29 0.43 \
  bottom [get_ports steer_error*] 0.44 0.56 \
  bottom [lindex $slices 3] 0.57 0.71 \
  bottom [get_ports scan_*] 0.75 0.98]
foreach {side pins from to} $groups {
  set_io_pin_constraint -pin_names $pins -region $side:[expr {$from * $die_width}]-[expr {$to * $die_width}]
}
place_pins -hor_layers M4 -ver_layers M5

# reports
report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
