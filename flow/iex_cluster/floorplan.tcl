# Cluster partition floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] .. common outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set site [$tap_master getSite]
lassign [outline_steps $site] x_step y_step
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
lassign [netlist_area] cell_area macro_area
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Outline height for a 3:2 die of two clusters side by side over two more, with the band of the
# network's outline height and 4 um channels between them: with width = area / height,
# 2 width + 4 = 1.5 (2 height + band + 8). Timing-driven placement and repair add buffers and tie
# cells, about 4% of the cell area, and taps come two to a row and one for every four tap
# distances of row.
set growth 1.04
set utilization 0.52
set margin 1.08
set tap_distance 25.0
set channel 8.64
set band 77.76
set gap 4.0
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set core_area [expr {($growth * $cell_area + $macro_area) / $utilization}]
set die_area [expr {$core_area + 2 * $margin * 2 * sqrt($core_area)}]
set b [expr {1.5 * ($band + 2 * $gap) - $gap}]
set die_height [expr {round((sqrt($b * $b + 24 * $die_area) - $b) / 6 / $y_step) * $y_step}]

# core rows with half the margin above the last, width from the utilization
set rows [expr {int(($die_height - 1.5 * $margin) / $row_height + 1e-9)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$core_area / $core_height}]
set tap_count [expr {$rows * (2 + $core_width / (4 * $tap_distance))}]
set core_width [expr {($growth * $cell_area + $macro_area + $tap_count * $tap_area) / $utilization / $core_height}]
set die_width [snap [expr {$core_width + 2 * $margin}] $x_step]
set core_width [expr {$die_width - 2 * $margin}]

# A derivative keeps the base's outline, whatever the area of its own netlist.
if {[info exists ::env(LAYOUT_OUTLINE)] && $::env(LAYOUT_OUTLINE) ne ""} {
  lassign $::env(LAYOUT_OUTLINE) die_width die_height
  set rows [expr {int(($die_height - 1.5 * $margin) / $row_height + 1e-9)}]
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$die_width - 2 * $margin}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site [$site getName]
source $::env(LAYOUT_TRACKS)
set_routing_layers -signal M2-M6 -clock M4-M6

# Split the six macros into the two read ports by the read-address nets they have in common. Port A stands
# in the west, port B in the east, each from the end towards the middle.
proc address_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match raddr_in* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 6} {
  error "floorplan: [llength $macros] macros, six expected"
}
set best_score -1
for {set i 1} {$i < 6} {incr i} {
  for {set j [expr {$i + 1}]} {$j < 6} {incr j} {
    set group [list 0 $i $j]
    set other {}
    foreach index {1 2 3 4 5} {
      if {$index ni $group} {
        lappend other $index
      }
    }

    # count the address nets that each pair within a side shares
    set score 0
    foreach side [list $group $other] {
      foreach a $side {
        foreach b $side {
          if {$a < $b} {
            foreach net [address_nets [lindex $macros $a]] {
              if {$net in [address_nets [lindex $macros $b]]} {
                incr score
              }
            }
          }
        }
      }
    }
    if {$score > $best_score} {
      set best_score $score
      set west_group $group
      set east_group $other
    }
  }
}

# Place the macros against the north edge of the core, with their pin edges facing the middle
# and a channel in front of each. They stand upside down (S and FS), so that the clock, enable
# and address pins at the top of the pin edge come next to the rows below, where the clock buffer
# of each macro stands. The clock pins load 25 fF each, and upright they would hang on 32 um of
# wire up the channel, with about 130 ps of slew.
set tech [[ord::get_db] getTech]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set y_grid [expr {double([lcm [$site getHeight] [[$tech findLayer M4] getPitchY]]) / $dbu}]

# Shift the macros off the row grid by what puts every pin on an M4 track once they are flipped.
set track_ys [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
set pin_y [[[$macro_master findMTerm rclk] getBBox] yCenter]
set flipped_pin_y [expr {[$macro_master getHeight] - $pin_y}]
set shift [expr {double((([lindex $track_ys 0] - $flipped_pin_y) % $track_pitch + $track_pitch) % $track_pitch) / $dbu}]
set macro_y [expr {floor(($margin + $core_height - $macro_height - $shift) / $y_grid + 1e-9) * $y_grid + $shift}]
set column [expr {$macro_width + $channel}]
set channels {}
foreach index $west_group slot {0 1 2} {
  set x [expr {$margin + $slot * $column}]
  place_macro -macro_name [[lindex $macros $index] getName] -location [list $x $macro_y] -orientation R180 -exact
  lappend channels [list [expr {$x + $macro_width}] $macro_y [expr {$x + $column}] [expr {$macro_y + $macro_height}]]
}
foreach index $east_group slot {0 1 2} {
  set x [expr {floor(($margin + $core_width - $macro_width - $slot * $column) / $site_width + 1e-9) * $site_width}]
  place_macro -macro_name [[lindex $macros $index] getName] -location [list $x $macro_y] -orientation MX -exact
  lappend channels [list [expr {$x - $channel}] $macro_y $x [expr {$macro_y + $macro_height}]]
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Cut the rows a full channel wide beside each macro, so that no row piece is left between two
# macros, and keep the channels clear of cells. Row pieces under 14 um would get no tap, so none
# may be left.
set middle [expr {[lindex $channels end 0] - [lindex $channels 2 2]}]
if {$middle < 14.0} {
  error "floorplan: $middle um between the macro columns, under the 14 um that a tapped row needs"
}
tapcell -distance $tap_distance -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -halo_width_x $channel -halo_width_y $margin -row_min_width 14.0
foreach box $channels {
  create_blockage -region $box
}

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# Keep signal wires off M5 over the macros once the grid stands, so that every pin is entered on M4
# from its channel. A via dropped onto a pin from above puts M4 within the spacing of the macro's
# own supply stripes, which start 48 nm behind the pin edge.
set m5 [$tech findLayer M5]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# scan flops
scan_swap scan_en

# Put every pin on the south edge, which faces the band at the top, in the half nearest the die's
# centre (east here, and for the mirrored copies too). The network's buses take the inner end, the
# dispatch, completion and control pins the middle, and the clock the centre of the edge.
set network_pins [get_ports {bus_* res_* hold}]
set clock_pins [get_ports clk]
set other_pins {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[lsearch $network_pins $port] < 0 && [lsearch $clock_pins $port] < 0} {
    lappend other_pins $port
  }
}
if {[info exists ::env(LAYOUT_PINS_FROM)] && $::env(LAYOUT_PINS_FROM) ne ""} {
  # A derivative takes the base's pins as they stand.
  source [file join [file dirname [info script]] .. iex pins_from_def.tcl]
  place_pins_from_def $::env(LAYOUT_PINS_FROM)
} else {
  foreach {pins from to} [list $clock_pins 0.49 0.51 $other_pins 0.53 0.72 $network_pins 0.74 0.99] {
    set_io_pin_constraint -pin_names $pins -region bottom:[expr {$from * $die_width}]-[expr {$to * $die_width}]
  }
  place_pins -hor_layers M4 -ver_layers M5
}

# reports
report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
