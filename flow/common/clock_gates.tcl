# Clock gate leaves

# Take the clock gates in front of block clock pins off the clock net and return their names. Left on, the
# tree builder balances a gate's input with the registers, and the block behind it lands a gate delay
# late.
proc clock_detach_gates {clock_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock_port] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[llength [clock_gate_block_pins $inst]] == 0} {
      continue
    }
    lappend detached [$inst getName]
    $iterm disconnect
  }
  puts "clock: [llength $detached] clock gates in front of blocks taken off [$net getName]"
  return $detached
}

# block pins that the output of a gate drives
proc clock_gate_block_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend pins $load
      }
    }
  }
  return $pins
}

# net that drives the input of the driver of a clock net, or the net itself at the root
proc clock_parent_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $net
}

# Make each detached gate a leaf of the tree beside its block pins, in the place of the leaf buffer that a
# block would get. Its clock input joins the input net of the leaf buffer nearest the pins, or with
# levels above 1 the net that many buffer levels further up, since a gate takes longer than a leaf
# buffer.
proc clock_attach_gates {clock_port gates levels} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [clock_leaf_buffers $clock_port] {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend leaves [list [$iterm getNet] $x $y]
      }
    }
  }

  foreach name $gates {
    set gate [$block findInst $name]
    set pin_x 0
    set pin_y 0
    set pins [clock_gate_block_pins $gate]
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      incr pin_x $x
      incr pin_y $y
    }
    set pin_x [expr {$pin_x / [llength $pins]}]
    set pin_y [expr {$pin_y / [llength $pins]}]

    # nearest leaf buffer
    set best ""
    foreach leaf $leaves {
      lassign $leaf net x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }

    for {set level 1} {$level < $levels} {incr level} {
      set best [clock_parent_net $best]
    }

    # gate at the pins, legalized later
    [$gate findITerm CLK] connect $best
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    puts [format "clock: %s from %s, whose nearest leaf lies %.1f um away" $name [$best getName] \
      [expr {double($best_distance) / $dbu}]]
  }
}
