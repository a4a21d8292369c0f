# Flat timing of one mode at one corner

# cells, macros and every level's netlist, linked from Liberty alone
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $::env(FLAT_TOP)]} {
  puts "flat: FAIL: $::env(FLAT_TOP) does not link, a cell is in no Liberty file"
  exit 1
}
set instances [get_cells -hierarchical *]
puts "flat: linked $::env(FLAT_TOP), [llength $instances] cells"

# Read the parasitics before the constraints, since the port budgets count from the registers' mean clock
# arrival, which the constraints measure as they are read.
foreach {path spef} $::env(FLAT_SPEFS) {
  if {$path == "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  puts "flat: parasitics of [expr {$path == "-" ? $::env(FLAT_TOP) : $path}] from $spef"
}
set ::clock_tree_built $::env(FLAT_TREES)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "flat: constraints $::env(FLAT_SDC), clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

# setup and hold
puts [format "flat: value setup_wns %.1f" [worst_slack -max]]
puts [format "flat: value hold_wns %.1f" [worst_slack -min]]
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min

# With FLAT_PATHS set, the worst path to each of up to that many endpoints goes to FLAT_PATHS_FILE, for the
# classes of a timing gap, with the count of setup misses.
if {[info exists ::env(FLAT_PATHS)]} {
  puts [format "flat: value setup_tns %.1f" [total_negative_slack -max]]
  puts "flat: value setup_misses [sta::endpoint_violation_count max]"
  report_checks -path_delay max -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 \
    -fields {fanout} -digits 1 > $::env(FLAT_PATHS_FILE)
}

# Measure each clock at every flop clock pin, midway between early and late arrival as the port budgets do,
# and group the pins by the partition instance that holds them. Clock pins of macros and other sequential
# cells that are no flops are reported apart.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {!$::clock_tree_built} {
    puts "flat: value clock $name ideal 1"
    continue
  }
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set times {}
  set macro_times {}
  set groups [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early == "" || $late == ""} {
      continue
    }
    set arrival [expr {($early + $late) / 2.0 - $rise}]
    set instance [$pin instance]
    set cell [get_property $instance ref_name]
    if {![info exists flop_cell($cell)]} {
      set lib_cell [get_lib_cells -of_objects $instance]
      set flop_cell($cell) [expr {[get_property $lib_cell is_sequential] && ![get_property $lib_cell is_memory]
        && ![get_property $lib_cell is_macro] && ![get_property $lib_cell is_clock_gate]}]
    }
    if {!$flop_cell($cell)} {
      lappend macro_times $arrival
      continue
    }
    set full [get_full_name $pin]
    set path [split [get_full_name $instance] /]
    set group [expr {[llength $path] > 1 ? [lindex $path 0] : $::env(FLAT_TOP)}]
    dict lappend groups $group $arrival
    lappend times [list $arrival $full]
  }
  if {![llength $times]} {
    puts "flat: value clock $name flops 0"
    continue
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] first first_pin
  lassign [lindex $times end] last last_pin
  dict for {group values} $groups {
    set values [lsort -real $values]
    puts [format "flat: clock %s in %s: %d flops, %.1f to %.1f ps" $name $group [llength $values] \
      [lindex $values 0] [lindex $values end]]
  }
  if {[llength $macro_times]} {
    set macro_times [lsort -real $macro_times]
    puts [format "flat: clock %s at %d clock pins of macros: %.1f to %.1f ps" $name [llength $macro_times] \
      [lindex $macro_times 0] [lindex $macro_times end]]
  }
  puts "flat: clock $name earliest at $first_pin, latest at $last_pin"
  puts [format "flat: value clock %s flops %d insertion_min %.1f insertion_max %.1f skew %.1f" $name \
    [llength $times] $first $last [expr {$last - $first}]]
}
puts "flat: done"
