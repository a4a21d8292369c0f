# Spare cells for changes in metal

# one group: two inverters, two NAND and two NOR gates, a multiplexer and a scan flop
set spare_kinds {
  inv   INVx2_ASAP7_75t_L   2
  nand  NAND2x1_ASAP7_75t_L 2
  nor   NOR2x1_ASAP7_75t_L  2
  mux   AO22x1_ASAP7_75t_L  1
  flop  SDFHx1_ASAP7_75t_L  1
}
set spare_tie TIELOx1_ASAP7_75t_L

# logic cells of the level: no macros, taps, fillers or partitions
proc spare_logic_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] == "CORE" && ![string match spare_* [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the points by recursive bisection into count parts of equal weight and return, for each part, the
# point nearest its mean. A real cell's place lies in a row, never in a macro or a channel.
proc spare_sites {points count} {
  if {$count <= 0} {
    return {}
  }
  set total [llength $points]
  if {$total < $count} {
    error "spare: $total places for $count groups"
  }
  if {$count == 1} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {double($sum_x) / $total}]
    set mean_y [expr {double($sum_y) / $total}]
    set best ""
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    return [list $best]
  }

  # cut across the longer side
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $points]]
  set low_count [expr {$count / 2}]
  set cut [expr {int(round(double($total) * $low_count / $count))}]
  set cut [expr {max($low_count, min($cut, $total - ($count - $low_count)))}]
  return [concat [spare_sites [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
            [spare_sites [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Places of the logic that late changes touch: instances whose names match a pattern, and the drivers of
# macro pins whose names match one.
proc spare_focus_points {inst_patterns macro_pin_patterns} {
  set points {}
  foreach inst [spare_logic_insts] {
    foreach pattern $inst_patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend points [spare_centre $inst]
        break
      }
    }
  }
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[lsearch -glob $macro_pin_patterns $pin] < 0 && [lsearch -glob $macro_pin_patterns [regsub {\[.*} $pin ""]] < 0} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getType] == "CORE"} {
          lappend points [spare_centre [$driver getInst]]
        }
      }
    }
  }
  return $points
}

# clock pins of the level's registers, as {x y net}
proc spare_register_clocks {} {
  set clocks {}
  foreach inst [spare_logic_insts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock == "NULL" || [$clock getNet] == "NULL"} {
      continue
    }
    lappend clocks [concat [spare_centre $inst] [list [$clock getNet]]]
  }
  if {[llength $clocks] == 0} {
    error "spare: no clocked register to take a clock from"
  }
  return $clocks
}

# clock net of the register nearest a place
proc spare_clock_net {clocks x y} {
  set best ""
  foreach clock $clocks {
    lassign $clock cx cy net
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Insert spare groups for about percent of the level's logic cells, half of them spread over the
# logic that late changes touch and the rest by cell density. Every input is tied low through the
# group's tie cell, and each flop hangs on the clock net of the register nearest it, so that the tree
# builder gives it a leaf. The cells stay where they are put until the legalizer moves them.
proc spare_insert {percent inst_patterns macro_pin_patterns} {
  global spare_kinds spare_tie
  set block [ord::get_db_block]
  set db [ord::get_db]
  set logic [spare_logic_insts]
  set per_group 0
  foreach {kind master count} $spare_kinds {
    incr per_group $count
  }
  set groups [expr {int(ceil([llength $logic] * $percent / 100.0 / $per_group))}]
  set focus [spare_focus_points $inst_patterns $macro_pin_patterns]
  if {[llength $focus] == 0} {
    error "spare: no cell matches the logic that late changes touch"
  }
  set focus_groups [expr {($groups + 1) / 2}]
  set sites [concat [spare_sites $focus $focus_groups] \
               [spare_sites [lmap inst $logic {spare_centre $inst}] [expr {$groups - $focus_groups}]]]
  puts "spare: $groups groups of $per_group cells for [llength $logic] logic cells,\
    $focus_groups over [llength $focus] cells that late changes touch"

  set clocks [spare_register_clocks]
  set tie_master [$db findMaster $spare_tie]
  set group 0
  foreach site $sites {
    lassign $site x y
    set prefix [format "spare_%03d" $group]
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
    set low [odb::dbNet_create $block "${prefix}_low"]
    $low setSigType SIGNAL
    foreach iterm [$tie getITerms] {
      if {[$iterm getIoType] == "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm connect $low
      }
    }
    set cells [list $tie]
    foreach {kind master_name count} $spare_kinds {
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$index"]
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] != "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[[$iterm getMTerm] getName] == "CLK"} {
            $iterm connect [spare_clock_net $clocks $x $y]
          } else {
            $iterm connect $low
          }
        }
        lappend cells $inst
      }
    }
    foreach inst $cells {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
    }
    incr group
  }

  # supply pins of the new cells onto the grid's nets
  global_connect
  spare_keep 1
  return $groups
}

# Keep the spares and their tie nets from repair, sweeping and resizing. The tree builder refuses a
# kept register on a clock net, so flops are released around it.
proc spare_keep {flops} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      if {[string match spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch $flops
      } else {
        $inst setDoNotTouch 1
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# Print the spares by kind, and for each flop the leaf that clocks it.
proc spare_report {} {
  global spare_kinds
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+?)(_\d+)?$} [$inst getName] -> group kind]} {
      dict incr counts $kind
      dict set groups $group 1
      if {$kind == "flop"} {
        set net [[$inst findITerm CLK] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver == ""} {
          puts "spare: [$inst getName] on [$net getName], driven from the port"
        } else {
          lassign [spare_centre $inst] x y
          lassign [spare_centre $driver] dx dy
          puts [format "spare: %s on %s, %.1f um from its driver %s" [$inst getName] [$net getName] \
            [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}] [$driver getName]]
        }
      }
    }
  }
  set line "spare: [dict size $groups] groups:"
  dict for {kind count} $counts {
    append line " $kind $count"
  }
  puts $line
}
