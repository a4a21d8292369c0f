# Clock balance across the partitions

# Read the clock tree path of a partition's clock pin from its timing view: the input slews and, for
# each, the mean of the early and late insertion to its flops.
proc clock_view_insertion {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set tables {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text $start]
    if {$start < 0 || $at < 0
        || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "$lib_file states no $type at its clk pin"
    }
    lappend tables [split $values ,]
  }
  set at [string first "lu_table_template($template)" $text]
  regexp -start $at {index_1\("([^"]+)"\)} $text -> index
  set means {}
  foreach early [lindex $tables 0] late [lindex $tables 1] {
    lappend means [expr {($early + $late) / 2.0}]
  }
  return [list [split $index ,] $means]
}

# linear lookup in a one-dimensional table, held at its ends
proc clock_lookup {table value} {
  lassign $table index values
  if {$value <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    if {$value <= $x1} {
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($value - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}

# rising clock arrival at a pin, midway between early and late, as the port budgets count it
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Timing views of the partitions, one table for each master and corner
set view_suffix {ss slow ff fast}
foreach partition $::env(LAYOUT_PARTITIONS) {
  set master [file tail $partition]
  foreach {corner suffix} $view_suffix {
    set view_insertion($master,$corner) [clock_view_insertion $partition/${master}_$suffix.lib]
  }
}

# Mean clk arrival at the flops of each partition (its pin plus its own tree at the pin's slew) and at the
# top's registers, by corner, as a dict {corner {group mean}}; the spread of the top's registers goes
# with them.
proc clock_flop_arrivals {corners} {
  global view_insertion
  set block [ord::get_db_block]
  set result {}
  foreach corner $corners {
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![[$inst getMaster] isBlock] || ![info exists view_insertion($master,$corner)]} {
        continue
      }
      set pin [get_pins [$inst getName]/clk]
      with_output_to_variable slews [list report_slews -scenes $corner $pin]
      regexp {\^ [-0-9.]+:([-0-9.]+)} $slews -> slew
      set arrival [clock_arrival $pin $corner]
      set inside [clock_lookup $view_insertion($master,$corner) $slew]
      dict set result $corner [$inst getName] [expr {$arrival + $inside}]
      dict set result $corner [$inst getName],pin $arrival
    }
    set times {}
    foreach pin [all_registers -clock [get_clocks clk] -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
      if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
        continue
      }
      lappend times [clock_arrival $pin $corner]
    }
    set times [lsort -real $times]
    dict set result $corner top [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set result $corner top,min [lindex $times 0]
    dict set result $corner top,max [lindex $times end]
  }
  return $result
}

# Print the arrivals and return the imbalance at each corner: the partitions' mean less the top's.
proc clock_report_balance {title corners {verbose 1}} {
  set arrivals [clock_flop_arrivals $corners]
  set imbalance {}
  foreach corner $corners {
    set flops {}
    dict for {name time} [dict get $arrivals $corner] {
      if {[string match u_* $name] && ![string match *,pin $name]} {
        lappend flops $time
        if {!$verbose} {
          continue
        }
        puts [format "clock: %s at %s, %s pin %.1f ps, flops %.1f ps" $title $corner $name \
          [dict get $arrivals $corner $name,pin] $time]
      }
    }
    set flops [lsort -real $flops]
    set partitions [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set top [dict get $arrivals $corner top]
    dict set imbalance $corner [expr {$partitions - $top}]
    if {!$verbose} {
      continue
    }
    puts [format "clock: %s at %s, top registers %.1f to %.1f ps, mean %.1f ps" $title $corner \
      [dict get $arrivals $corner top,min] [dict get $arrivals $corner top,max] $top]
    puts [format "clock: %s at %s, partition flops %.1f to %.1f ps (spread %.1f), mean %.1f ps, %+.1f ps from the top's" \
      $title $corner [lindex $flops 0] [lindex $flops end] [expr {[lindex $flops end] - [lindex $flops 0]}] \
      $partitions [expr {$partitions - $top}]]
  }
  return $imbalance
}
