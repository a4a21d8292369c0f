# Scan insertion procedures

# Each plain flop has a scan twin of the same drive with the same inverted output (QN), so the
# chains invert at every stage. Flops with an asynchronous set or clear have no twin.
proc scan_twin {master} {
  set name [$master getName]
  if {[regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    return [[ord::get_db] findMaster SDF${edge}${drive}_$suffix]
  }
  if {[regexp {^(DFF|ASYNC|DFFASR)} $name]} {
    error "no scan twin for $name: flops must be plain, with synchronous reset"
  }
  return NULL
}

# area that the swap will add, in um2
proc scan_area_delta {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delta 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin != "NULL"} {
      incr delta [expr {[$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {double($delta) / $dbu / $dbu}]
}

# swap every flop for its twin, with the scan enable on SE
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin == "NULL"} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped for scan flops, enable on $enable_port"
  return $count
}

# instance centre in um
proc scan_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# net on an instance pin, made if the pin has none
proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# order flops up one half of a strip and down the other, in bands of rows
proc scan_order {flops band} {
  set points {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -real -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {up down} {
    set bands [dict create]
    foreach point $part {
      dict lappend bands [expr {int([lindex $point 2] / $band)}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction == "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      foreach point $row {
        lappend order [lindex $point 0]
      }
    }
  }
  return $order
}

# Stitch the chains of one clock domain by location. Each chain takes one strip of the flops, and
# strips go to chains in the order of their scan_in pins. A chain never ends on a flop of the
# last_banned list (first stages of synchronizers), because the next level would then sample it.
proc scan_stitch {clock ports {last_banned {}} {band 1.35}} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    set master [[$inst getMaster] getName]
    if {[string match SDFL* $master]} {
      error "scan: [$inst getName] takes the falling edge, which a chain of rising-edge flops cannot hold"
    }
    if {[string match SDF* $master]} {
      lappend flops $inst
    }
  }
  set chains [llength $ports]
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total flops on $clock for $chains chains"
  }

  # strips by x, chains by the place of their input pin
  set points {}
  foreach inst $flops {
    lappend points [list $inst [lindex [scan_centre $inst] 0]]
  }
  set points [lsort -real -index 1 $points]
  set by_pin {}
  foreach pair $ports {
    set bterm [$block findBTerm [lindex $pair 0]]
    set box [$bterm getBBox]
    lappend by_pin [list $pair [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set by_pin [lsort -integer -index 1 $by_pin]

  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip {}
    foreach point [lrange $points $first $last] {
      lappend strip [lindex $point 0]
    }
    set first [expr {$last + 1}]
    set order [scan_order $strip $band]

    # move a banned flop off the end of the chain
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [lsearch -exact $last_banned [[lindex $order end] getName]] >= 0} {
      set order [linsert [lrange $order 0 end-1] [expr {$end - 1}] [lindex $order end]]
      incr end -1
    }

    lassign [lindex $by_pin $chain 0] in_port out_port
    set in_bterm [$block findBTerm $in_port]
    set net [$in_bterm getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_${in_port}"]
      $in_bterm connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [scan_pin_net $inst QN]
    }

    # take the output off its tie cell
    set out_bterm [$block findBTerm $out_port]
    set old [$out_bterm getNet]
    if {$old != "NULL"} {
      $out_bterm disconnect
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    $out_bterm connect $net
    puts "scan: chain $in_port -> $out_port on $clock, [llength $order] flops"
  }
}
