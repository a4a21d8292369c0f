# Top floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] .. common outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set site [$tap_master getSite]
# The top is never mirrored, so its height only needs whole rows.
lassign [outline_steps $site] x_step
set y_step [expr {double([$site getHeight]) / $dbu}]

# partition sizes
proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [size_of iex_cluster] cluster_width cluster_height
lassign [size_of iex_network] network_width network_height

# The clusters take the corners with an 8.64 um channel between the columns. A 4.32 um margin runs
# down the west and east edges for the clock trunk and the turn of the rename pins, and margins of
# at least 2.16 um along the north and south edges hold the completion and AHB-Lite pins, which the
# pin placer keeps off the partitions. The band between the cluster rows holds the network and
# the top's logic in channels of at most 11.34 um above and below it. A die wider than 3:2 puts the
# rest of its height into the north and south margins; a narrower one widens the west and east
# margins.
set column_gap 8.64
set edge 4.32
set edge_y 2.16
set least_channel 4.32
set most_channel 11.34
set die_width [expr {2 * $cluster_width + $column_gap + 2 * $edge}]
set least_height [expr {2 * ($cluster_height + $edge_y + $least_channel) + $network_height}]
if {$die_width < 1.5 * $least_height} {
  set die_width [expr {ceil(1.5 * $least_height / $x_step) * $x_step}]
  set edge [expr {($die_width - 2 * $cluster_width - $column_gap) / 2}]
}
set die_height [snap [expr {$die_width / 1.5}] $y_step]
set spare [expr {$die_height - 2 * ($cluster_height + $edge_y) - $network_height}]
set channel [expr {min($most_channel, $spare / 2)}]
set channel [expr {floor($channel / $y_step) * $y_step}]
set edge_y [expr {($die_height - 2 * ($cluster_height + $channel) - $network_height) / 2}]
set band_bottom [expr {$edge_y + $cluster_height}]
set band_top [expr {$die_height - $edge_y - $cluster_height}]
puts [format "floorplan: die %.3f x %.3f um (aspect %.3f), band %.2f um tall, channels %.2f um, margins %.2f and %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$band_top - $band_bottom}] $channel $edge $edge_y]

# Rows cover the die, and the partitions cut them.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site [$site getName]
source $::env(LAYOUT_TRACKS)
set_routing_layers -signal M2-M7 -clock M4-M7

# clusters in the corners, pins facing the band
set east_x [expr {$die_width - $edge - $cluster_width}]
set north_y [expr {$die_height - $edge_y - $cluster_height}]
foreach {name x y orientation} [list \
    u_cluster0 $edge $north_y R0 \
    u_cluster1 $east_x $north_y MY \
    u_cluster2 $edge $edge_y MX \
    u_cluster3 $east_x $edge_y R180] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# network in the middle of the band
set network_x [expr {floor(($die_width - $network_width) / 2 / $x_step) * $x_step}]
set network_y [expr {$band_bottom + $channel}]
place_macro -macro_name u_network -location [list $network_x $network_y] -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep rows 1.08 um off the partitions and drop the row pieces under 14 um in the margins and
# between the cluster columns, which would get no tap.
tapcell -distance 25.0 -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 14.0

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# scan flops
scan_swap scan_en

# Rename ports enter the band's west edge, completion leaves north and AHB-Lite south over the
# clusters on M7, scan takes the band's east edge, and clk and rst_n the west edge at the north
# corner.
set band [list $band_bottom $band_top]
set north_corner [list [expr {$die_height - 8.0}] [expr {$die_height - 1.0}]]
set groups [list \
  left [get_ports {clk rst_n}] $north_corner \
  left [get_ports {disp_* rpt_*}] $band \
  top [get_ports cmp_*] [list [expr {0.2 * $die_width}] [expr {0.8 * $die_width}]] \
  bottom [get_ports ahb_*] [list [expr {0.2 * $die_width}] [expr {0.8 * $die_width}]] \
  right [get_ports scan_*] $band]
foreach {side pins span} $groups {
  set_io_pin_constraint -pin_names $pins -region $side:[join $span -]
}

# A speed grade takes the base's pins as they are, to drop into the same slot.
if {[info exists ::env(LAYOUT_PINS_FROM)] && $::env(LAYOUT_PINS_FROM) ne ""} {
  source [file join [file dirname [info script]] pins_from_def.tcl]
  place_pins_from_def $::env(LAYOUT_PINS_FROM)
} else {
  place_pins -hor_layers {M4 M6} -ver_layers M7
}

# dispatch, broadcast and completion registers at the partitions' pins
source [file join [file dirname [info script]] interface.tcl]

# reports
report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
