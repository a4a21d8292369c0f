# Partition port budgets, timed flat

# cells, macros and every level's netlist, linked from Liberty alone
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(BUDGET_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $::env(BUDGET_TOP)]} {
  puts "budgets: FAIL: $::env(BUDGET_TOP) does not link, a cell is in no Liberty file"
  exit 1
}
puts "budgets: linked $::env(BUDGET_TOP), [llength [get_cells -hierarchical *]] cells"

# parasitics of the top, then of each partition at its instance
foreach {path spef} $::env(BUDGET_SPEFS) {
  if {$path == "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  puts "budgets: parasitics of [expr {$path == "-" ? $::env(BUDGET_TOP) : $path}] from $spef"
}

# top constraints, read after the parasitics since they measure the clock tree
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
puts "budgets: constraints $::env(BUDGET_SDC), clocks propagated"
set clock_name $::env(BUDGET_CLOCK)
set clock [get_clocks $clock_name]
puts [format "budgets: setup WNS %.1f ps" [worst_slack -max]]

# Late time of a pin for the clock's launches from report_arrival or report_required, as a list of the
# rise and fall values, "" where the report has none. Clocks other than the budget's are returned apart.
proc late_times {command pin} {
  with_output_to_variable text [list $command -digits 3 $pin]
  set rise ""
  set fall ""
  set others {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\((\S+) [v^]\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name early_rise late_rise early_fall late_fall]} {
      puts "budgets: FAIL: unparsed line of $command [get_full_name $pin]: $line"
      exit 1
    }
    if {$name ne $::clock_name} {
      lappend others $name
      continue
    }
    foreach {value edge} [list $late_rise rise $late_fall fall] {
      if {[string is double -strict $value]} {
        set current [set $edge]
        set pick [expr {$command eq "report_arrival" ? "max" : "min"}]
        set $edge [expr {$current eq "" ? $value : [tcl::mathfunc::$pick $current $value]}]
      }
    }
  }
  return [list $rise $fall [lsort -unique $others]]
}

# mean clock arrival at each instance's flops, midway between early and late
set rise_edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early == "" || $late == ""} {
    continue
  }
  set instance [$pin instance]
  set cell [get_property $instance ref_name]
  if {![info exists flop_cell($cell)]} {
    set lib_cell [get_lib_cells -of_objects $instance]
    set flop_cell($cell) [expr {[get_property $lib_cell is_sequential] && ![get_property $lib_cell is_memory]
      && ![get_property $lib_cell is_macro] && ![get_property $lib_cell is_clock_gate]}]
  }
  if {!$flop_cell($cell)} {
    continue
  }
  set group [lindex [split [get_full_name $instance] /] 0]
  incr flops($group)
  set latency [expr {($early + $late) / 2.0 - $rise_edge}]
  set sum($group) [expr {[info exists sum($group)] ? $sum($group) + $latency : $latency}]
}
foreach instance $::env(BUDGET_INSTANCES) {
  if {![info exists flops($instance)]} {
    puts "budgets: FAIL: $clock_name reaches no flop in $instance"
    exit 1
  }
  puts [format "budgets: value mean %s %.3f %d" $instance [expr {$sum($instance) / $flops($instance)}] \
    $flops($instance)]
}

# Time each partition pin at the leaf pins behind it inside the instance: the loads of an input, the driver
# of an output. The hierarchical pin itself is not read, since the timer maps it to a leaf pin of its own
# choosing.
foreach instance $::env(BUDGET_INSTANCES) {
  set hierarchical_pins [get_pins $instance/*]
  puts "budgets: $instance: timing [llength $hierarchical_pins] pins"
  foreach hierarchical $hierarchical_pins {
    set name [get_full_name $hierarchical]
    set direction [get_property $hierarchical direction]
    set leaves {}
    set connected [$hierarchical connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {![get_property $pin is_hierarchical] && [string first "$instance/" [get_full_name $pin]] == 0
          && [get_property $pin direction] eq $direction} {
        lappend leaves $pin
      }
    }
    $connected finish
    if {![llength $leaves]} {
      puts "budgets: value pin $name $direction - - - - - -"
      continue
    }
    foreach leaf $leaves {
      lassign [late_times report_arrival $leaf] arrival_rise arrival_fall arrival_others
      lassign [late_times report_required $leaf] required_rise required_fall required_others
      set others [lsort -unique [concat $arrival_others $required_others]]
      set fields [lmap value [list $arrival_rise $arrival_fall $required_rise $required_fall] \
        { expr {$value eq "" ? "-" : $value} }]
      puts "budgets: value pin $name $direction [get_full_name $leaf] $fields [expr {[llength $others] ? [join $others ,] : "-"}]"
    }
  }
}
puts "budgets: done"
