# Clock tree procedures

# Take the clock pins of blocks off the clock net and return them as {instance pin} pairs. Left on, the
# tree builder gives blocks a tree of their own, which it balances far from the registers.
proc clock_detach_blocks {clock_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock_port] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend detached [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] block clock pins taken off [$net getName]"
  return $detached
}

# clock buffers below a clock port whose output nets reach register clock pins
proc clock_leaf_buffers {clock_port} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $clock_port] getNet]]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver "NULL"
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$master isSequential]} {
        set leaf 1
      } elseif {![$master isBlock]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$leaf && $driver != "NULL"} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# Give the detached clock pins of each block a buffer of its own beside them, as one more leaf of the
# tree: it takes the same master and input net as the leaf buffer nearest the pins, so the block is
# clocked at the registers' insertion delay. Block clock pins load far more than register pins, so
# a leaf of registers would slow down under them.
proc clock_attach_blocks {clock_port detached master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set leaves {}
  foreach inst [clock_leaf_buffers $clock_port] {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend leaves [list [$iterm getNet] $x $y]
      }
    }
  }

  # group the pins by block
  set pins [dict create]
  foreach pair $detached {
    lassign $pair inst_name pin_name
    dict lappend pins $inst_name [[$block findInst $inst_name] findITerm $pin_name]
  }

  dict for {inst_name iterms} $pins {
    set pin_x 0
    set pin_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      incr pin_x $x
      incr pin_y $y
    }
    set pin_x [expr {$pin_x / [llength $iterms]}]
    set pin_y [expr {$pin_y / [llength $iterms]}]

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

    # buffer at the pins, legalized later
    set name "clkbuf_block_[string map {. _ / _} $inst_name]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $best
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on %s from %s, whose nearest leaf lies %.1f um away" $name $inst_name \
      [$best getName] [expr {double($best_distance) / $dbu}]]
  }
}

# Print the insertion delay from the clock port to the register clock pins at each corner, with its
# spread.
proc clock_report_insertion {clock corners} {
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    report_clock_latency -clock $clock -scenes $corner -digits 1
    report_clock_skew -clock $clock -scenes $corner -digits 1
    puts [format "clock: %s insertion at %s, mean %.1f ps" $clock $corner $mean]
  }
}
