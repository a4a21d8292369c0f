# Outline procedures

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Outline steps in um from a site and the pitches of M1 to M7, so that copies mirrored at the top
# keep every layer on its tracks
proc outline_steps {site} {
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set x_step [$site getWidth]
  set y_step [$site getHeight]
  for {set level 1} {$level <= 7} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {[$layer getDirection] == "VERTICAL"} {
      set x_step [lcm $x_step [$layer getPitchX]]
    } else {
      set y_step [lcm $y_step [$layer getPitchY]]
    }
  }
  return [list [expr {double($x_step) / $dbu}] [expr {double($y_step) / $dbu}]]
}

# cell and block area in um2, counting the scan flops that replace the plain ones
proc netlist_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set blocks 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list [expr {$cells + [scan_area_delta]}] $blocks]
}
