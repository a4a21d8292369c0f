# Interface registers of the top

# The dispatch, broadcast and completion registers are placed here from the partitions' pins, so that the
# top's side of every partition budget follows the floorplan and not the placer's run. Each register goes
# to the mean position of the partition pins that reach its data input or its output through at most
# interface_depth gates, on the nearest free site of a row outside the partitions, and is fixed there.
# A register that reaches no partition pin is left to the placer.
set interface_depth 3
set interface_units {u_dispatch u_broadcast u_completion}

# partition pins behind a net, towards its driver or its loads
proc interface_pins {net depth towards} {
  set points {}
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return $points
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$towards eq "driver" && ![$iterm isOutputSignal]} {
      continue
    }
    if {$towards eq "loads" && ![$iterm isInputSignal]} {
      continue
    }
    if {[$master isBlock]} {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      continue
    }
    if {$depth == 0 || [$master isSequential]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {$towards eq "driver" && [$other isInputSignal]} {
        lappend points {*}[interface_pins [$other getNet] [expr {$depth - 1}] driver]
      }
      if {$towards eq "loads" && [$other isOutputSignal]} {
        lappend points {*}[interface_pins [$other getNet] [expr {$depth - 1}] loads]
      }
    }
  }
  return $points
}

# Take the free site nearest to x y in the rows, mark it used and return {x y orient}.
proc interface_site {x y width} {
  global interface_rows interface_used
  set best {}
  set best_cost {}
  foreach row $interface_rows {
    lassign $row key row_x0 row_x1 row_y orient site_width
    set cost_y [expr {abs($row_y - $y)}]
    if {$best_cost ne "" && $cost_y >= $best_cost} {
      continue
    }
    set start [expr {$row_x0 + round(double($x - $row_x0) / $site_width) * $site_width}]
    set start [expr {max($row_x0, min($row_x1 - $width, $start))}]
    # walk out from the nearest site in both directions
    for {set step 0} {$step * $site_width <= $row_x1 - $row_x0} {incr step} {
      set found 0
      foreach candidate [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
          continue
        }
        set cost [expr {$cost_y + abs($candidate - $x)}]
        if {$best_cost ne "" && $cost >= $best_cost} {
          continue
        }
        set clear 1
        foreach span [dict get $interface_used $key] {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $key $candidate $row_y $orient]
          set best_cost $cost
          set found 1
          break
        }
      }
      if {$found || ($best_cost ne "" && $cost_y + $step * $site_width >= $best_cost)} {
        break
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best key bx by orient
  dict lappend interface_used $key [list $bx [expr {$bx + $width}]]
  return [list $bx $by $orient]
}

# rows outside the partitions, with the cells already on them
set interface_rows {}
set interface_used [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [$row getName]_[$box yMin]_[$box xMin]
  lappend interface_rows [list $key [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
  dict set interface_used $key {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $interface_rows {
    if {[lindex $row 3] >= [$box yMin] && [lindex $row 3] < [$box yMax]} {
      dict lappend interface_used [lindex $row 0] [list [$box xMin] [$box xMax]]
    }
  }
}

# registers of the interface units, by name
set interface_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isSequential] && [lsearch -exact $interface_units [lindex [split $name .] 0]] >= 0} {
    lappend interface_registers [list $name $inst]
  }
}
set placed 0
set skipped 0
set distance 0.0
foreach entry [lsort -index 0 $interface_registers] {
  set inst [lindex $entry 1]
  set points {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D"} {
      lappend points {*}[interface_pins [$iterm getNet] $interface_depth driver]
    } elseif {$pin in {Q QN}} {
      lappend points {*}[interface_pins [$iterm getNet] $interface_depth loads]
    }
  }
  if {[llength $points] == 0} {
    incr skipped
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  set site [interface_site $x $y [[$inst getMaster] getWidth]]
  if {$site eq ""} {
    puts "interface: no free site for [$inst getName]"
    incr skipped
    continue
  }
  lassign $site site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  set distance [expr {$distance + (abs($site_x - $x) + abs($site_y - $y)) / double($dbu)}]
  incr placed
}
puts [format "interface: %d registers fixed at their partition pins (mean move to a free site %.2f um), %d left to the placer" \
  $placed [expr {$placed ? $distance / $placed : 0}] $skipped]
