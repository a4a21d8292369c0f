# Cluster partition machine-check ECO

set ::env(LAYOUT_DB) $::env(LAYOUT_BASE)/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common route.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
set_routing_layers -signal M2-M6 -clock M4-M6
file mkdir $results
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_limit 200

# Print setup at the slow corner and hold at both corners.
proc eco_report_timing {label} {
  foreach {side corner} {max ss min ss min ff} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
    puts [format "eco: %s, %s at %s: worst slack %.1f ps, total negative slack %.1f ps" $label \
      [expr {$side == "max" ? "setup" : "hold"}] $corner [sta::time_sta_ui $slack] [sta::time_sta_ui $total]]
  }
}

# Worst setup slack at the slow corner of the paths to a pin or through a net, in ps, or "-" without one
proc eco_path_slack {kind name} {
  if {$kind == "to"} {
    set objects [get_pins -quiet $name]
  } else {
    set objects [get_nets -quiet $name]
  }
  if {[llength $objects] == 0} {
    return "-"
  }
  set paths [find_timing_paths -$kind $objects -path_delay max -scenes ss]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Liberty function of a cell with one output, as its input pins and a Tcl expression over $pin(NAME)
proc eco_cell_function {master_name} {
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  if {$cell == ""} {
    return {}
  }
  set inputs {}
  set functions {}
  foreach lib_pin [get_lib_pins -of_objects $cell] {
    switch [get_property $lib_pin direction] {
      input {
        lappend inputs [get_property $lib_pin name]
      }
      output {
        lappend functions [get_property $lib_pin function]
      }
    }
  }
  if {[llength $functions] != 1 || [lindex $functions 0] == ""} {
    return {}
  }
  set function [string map {* " && " & " && " + " || " | " || "} [lindex $functions 0]]
  return [list $inputs [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$pin(\1)}]]
}

# expression over $NAME, rewritten over $pin(NAME)
proc eco_over_pins {expression} {
  return [regsub -all {\$([A-Za-z_][A-Za-z0-9_]*)} $expression {$pin(\1)}]
}

# Truth tables of independent variables: one bit for each of their joint values.
proc eco_input_tables {names} {
  set size [expr {1 << [llength $names]}]
  set tables [dict create]
  set index 0
  foreach name $names {
    set table 0
    for {set value 0} {$value < $size} {incr value} {
      if {($value >> $index) & 1} {
        set table [expr {$table | (1 << $value)}]
      }
    }
    dict set tables $name $table
    incr index
  }
  return $tables
}

# truth table of an expression over $pin(NAME), given each name's table
proc eco_table {expression tables size} {
  set table 0
  for {set value 0} {$value < $size} {incr value} {
    dict for {name input} $tables {
      set pin($name) [expr {($input >> $value) & 1}]
    }
    if {[expr $expression]} {
      set table [expr {$table | (1 << $value)}]
    }
  }
  return $table
}

# Compare the function of an instance with an expression over its input pins ($A1 and so on).
proc eco_function_is {inst expression} {
  set function [eco_cell_function [[$inst getMaster] getName]]
  if {$function == {}} {
    return 0
  }
  lassign $function inputs liberty
  set size [expr {1 << [llength $inputs]}]
  set tables [eco_input_tables $inputs]
  return [expr {[eco_table $liberty $tables $size] == [eco_table [eco_over_pins $expression] $tables $size]}]
}

# driver instance of a net
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Check that a net drives exactly the given register pins.
proc eco_drives_only {net pins} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set expected {}
  foreach pin $pins {
    lassign [split $pin /] register name
    lappend expected [[eco_find_inst $register] findITerm $name]
  }
  return [expr {[llength [$net getBTerms]] == 0 && [lsort $loads] == [lsort $expected]}]
}

proc eco_require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "eco: $message"
  }
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  eco_require {$inst != "NULL"} "no instance $name"
  return $inst
}

# net on a register's pin
proc eco_register_net {register pin} {
  set net [[[eco_find_inst $register] findITerm $pin] getNet]
  eco_require {$net != "NULL"} "$register/$pin is not connected"
  return $net
}

# Find the net that computes an expression of anchor nets, searching forward from the anchors through
# cells of one output. Repair moves inverters and rebuilds gates, so that a net of the synthesized netlist
# can carry another function in the routed one: the net of that name is taken only if it still computes
# the expression, and otherwise the net whose driver lies nearest the place given.
proc eco_find_tap {label net_name expression place {depth 4}} {
  set block [ord::get_db_block]
  set anchors [lsort -unique [regexp -all -inline {\$[A-Za-z_][A-Za-z0-9_]*} $expression]]
  set anchors [lmap anchor $anchors {string range $anchor 1 end}]
  set size [expr {1 << [llength $anchors]}]
  set anchor_tables [eco_input_tables $anchors]
  set expected [eco_table [eco_over_pins $expression] $anchor_tables $size]
  set tables [dict create]
  dict for {name table} $anchor_tables {
    set net [$block findNet $name]
    eco_require {$net != "NULL"} "$label: no net $name"
    dict set tables $net $table
  }

  # tables of every net that the anchors alone drive
  set frontier [dict keys $tables]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        set function [eco_cell_function [[$inst getMaster] getName]]
        if {$function == {}} {
          continue
        }
        set output NULL
        set pin_tables [dict create]
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            set output [$pin getNet]
          } elseif {[$pin isInputSignal] && [$pin getNet] != "NULL" && [dict exists $tables [$pin getNet]]} {
            dict set pin_tables [[$pin getMTerm] getName] [dict get $tables [$pin getNet]]
          }
        }
        if {$output == "NULL" || [dict exists $tables $output] || [dict size $pin_tables] != [llength [lindex $function 0]]} {
          continue
        }
        dict set tables $output [eco_table [lindex $function 1] $pin_tables $size]
        lappend next $output
      }
    }
    set frontier $next
  }

  # the net of that name, or the nearest that computes the expression
  set best NULL
  dict for {net table} $tables {
    if {$table != $expected || [eco_driver $net] == "NULL"} {
      continue
    }
    if {[$net getName] == $net_name} {
      set best $net
      break
    }
    lassign [[eco_driver $net] getOrigin] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best == "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  eco_require {$best != "NULL"} "$label: no net computes $expression"
  set driver [eco_driver $best]
  if {[$best getName] == $net_name} {
    puts "eco: $label is $net_name from [$driver getName] ([[$driver getMaster] getName])"
  } else {
    puts "eco: $label is [$best getName] from [$driver getName] ([[$driver getMaster] getName]), since no net $net_name computes it now"
  }
  return $best
}

# Recreate an instance on another master, with its pins connected as the map says (new pin to old pin, or to
# a net), at its old place.
proc eco_rebuild {inst master_name pin_map} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  lassign [$inst getOrigin] x y
  set orient [$inst getOrient]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set master [[ord::get_db] findMaster $master_name]
  set rebuilt [odb::dbInst_create $block $master $name]
  dict for {pin source} $pin_map {
    if {[dict exists $nets $source]} {
      [$rebuilt findITerm $pin] connect [dict get $nets $source]
    } else {
      [$rebuilt findITerm $pin] connect $source
    }
  }
  $rebuilt setOrient $orient
  $rebuilt setOrigin $x $y
  $rebuilt setPlacementStatus PLACED
  puts "eco: $name rebuilt from $old_master as $master_name"
  return $rebuilt
}

# new instance, listed in new_cells
proc eco_new {master_name name} {
  global new_cells
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  lappend new_cells $inst
  return $inst
}

proc eco_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Put a new instance at a point in dbu, for the legalizer to finish.
proc eco_put {inst x y} {
  $inst setOrigin $x $y
  $inst setPlacementStatus PLACED
}

# timing of the frozen layout
puts "eco: reading the parasitics of the frozen layout"
read_spef $::env(LAYOUT_BASE)/final.spef
eco_report_timing before

# registers of the change
set use_imm {u_operand.read_use_imm$_DFF_P_}
set exc_registers {{u_alu.result_exc[0]$_DFF_P_} {u_alu.result_exc[1]$_DFF_P_} {u_alu.result_exc[2]$_DFF_P_} {u_alu.result_exc[3]$_DFF_P_}}
set dst_register {u_operand.exec_dst_valid$_DFF_P_}
set taken_register {u_alu.result_taken$_DFF_P_}
set mispredict_register {u_alu.result_mispredict$_DFF_P_}
set flop_name {u_operand.exec_absent$_DFF_P_}
eco_require {[$block findInst $flop_name] == "NULL"} "$flop_name exists already: the database is not the frozen one"

# Find the table reads, each by its function over nets of the frozen netlist one gate up. A source is
# absent when its state bit 1 is set and the state is not LV_BUS1. The port B state reads the inverted
# tag bit as the inverse of _05949_, because repair has rebuilt that inverter.
set a_high [eco_find_tap "port A state bit 1" _10622_ \
  {($_03139_ && $_03138_ && $_10570_) || ($_03139_ && $_10459_ && $_10585_) || $_10621_} \
  [[eco_driver [$block findNet _10621_]] getOrigin]]
set a_not_bus1 [eco_find_tap "port A not LV_BUS1" _10625_ {!($_10622_ && $_10623_)} [[eco_driver $a_high] getOrigin]]

# Place the absent gate at the port A table reads, which are on the worst path of the partition.
lassign [[eco_driver $a_high] getOrigin] x1 y1
lassign [[eco_driver $a_not_bus1] getOrigin] x2 y2
set gate_place [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]

set b_high [eco_find_tap "port B state bit 1" _06044_ \
  {($_03146_ && $_05992_ && !$_05949_) || ($_03146_ && $_05949_ && $_06007_) || $_06043_} $gate_place]
set b_not_bus1 [eco_find_tap "port B not LV_BUS1" _06115_ {!$_06114_} $gate_place]
set use_imm_inverted [eco_register_net $use_imm QN]
eco_require {[llength [$use_imm_inverted getBTerms]] == 0} "the output of $use_imm leaves the partition"
puts "eco: inverted read_use_imm is [$use_imm_inverted getName]"

# Check the last gate of exception bits 0 and 2: an AO32 that drives those two registers alone.
set exc_low [eco_register_net [lindex $exc_registers 0] D]
eco_require {$exc_low == [eco_register_net [lindex $exc_registers 2] D]} "exception bits 0 and 2 have different inputs"
set exc_low_gate [eco_driver $exc_low]
eco_require {[eco_function_is $exc_low_gate {($A1 && $A2 && $A3) || ($B1 && $B2)}]} \
  "[$exc_low_gate getName] ([[$exc_low_gate getMaster] getName]) is not an AO32"
eco_require {[eco_drives_only $exc_low [list [lindex $exc_registers 0]/D [lindex $exc_registers 2]/D]]} \
  "[$exc_low getName] has loads beside exception bits 0 and 2"
puts "eco: exception bits 0 and 2 from [$exc_low_gate getName] ([[$exc_low_gate getMaster] getName])"

# Check the shared input of exception bits 1 and 3.
set exc_high [eco_register_net [lindex $exc_registers 1] D]
eco_require {$exc_high == [eco_register_net [lindex $exc_registers 3] D]} "exception bits 1 and 3 have different inputs"
set exc_high_gate [eco_driver $exc_high]
puts "eco: exception bits 1 and 3 from [$exc_high_gate getName] ([[$exc_high_gate getMaster] getName]) on [$exc_high getName]"

# Check the inverter into exec_dst_valid: it inverts the inverted output of read_dst_valid and drives
# exec_dst_valid alone.
set dst_next [eco_register_net $dst_register D]
set dst_gate [eco_driver $dst_next]
eco_require {[eco_function_is $dst_gate {!$A}]} "[$dst_gate getName] ([[$dst_gate getMaster] getName]) is not an inverter"
eco_require {[[$dst_gate findITerm A] getNet] == [eco_register_net {u_operand.read_dst_valid$_DFF_P_} QN]} \
  "[$dst_gate getName] does not take the output of read_dst_valid"
eco_require {[eco_drives_only $dst_next [list $dst_register/D]]} "[$dst_next getName] has loads beside $dst_register"
puts "eco: destination valid from [$dst_gate getName] ([[$dst_gate getMaster] getName])"

# branch outcome and prediction check, each gated ahead of its register
set taken_next [eco_register_net $taken_register D]
set mispredict_next [eco_register_net $mispredict_register D]
foreach net [list $taken_next $mispredict_next] {
  eco_require {[eco_driver $net] != "NULL"} "[$net getName] has no driver"
}
puts "eco: taken from [[eco_driver $taken_next] getName] on [$taken_next getName], mispredict from\
  [[eco_driver $mispredict_next] getName] on [$mispredict_next getName]"

# Time the paths through the logic that changes, on the frozen layout.
set path_checks [list \
  "port A state bit 1" through [$a_high getName] \
  "port A not LV_BUS1" through [$a_not_bus1 getName] \
  "port B state bit 1" through [$b_high getName] \
  "port B not LV_BUS1" through [$b_not_bus1 getName] \
  "exec_absent" to $flop_name/D \
  "exec_dst_valid" to $dst_register/D \
  "result_exc\[0\]" to [lindex $exc_registers 0]/D \
  "result_exc\[1\]" to [lindex $exc_registers 1]/D \
  "result_exc\[2\]" to [lindex $exc_registers 2]/D \
  "result_exc\[3\]" to [lindex $exc_registers 3]/D \
  "result_taken" to $taken_register/D \
  "result_mispredict" to $mispredict_register/D \
  "result_dst_valid" to {u_alu.result_dst_valid$_DFF_P_/D}]
set base_slacks {}
foreach {label kind name} $path_checks {
  lappend base_slacks [eco_path_slack $kind $name]
}

# Remember every placed cell, so that moves can be counted and the unchanged cells locked.
set start_places [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Place the flop halfway from the absent gate to the exception registers, and the OR beside its driver.
lassign [[eco_find_inst [lindex $exc_registers 0]] getOrigin] x3 y3
set flop_place [list [expr {([lindex $gate_place 0] + $x3) / 2}] [expr {([lindex $gate_place 1] + $y3) / 2}]]
set or_place [$exc_high_gate getOrigin]

# Take the clock leaf, the scan enable and the chain from the flop nearest that place, which must have a
# successor in its chain.
set flop_master [scan_twin [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]]
set neighbour ""
foreach inst [$block getInsts] {
  if {[$inst getMaster] != $flop_master} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  if {$output == "NULL" || [[$inst findITerm SI] getNet] == "NULL"} {
    continue
  }
  set successors {}
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] == "SI"} {
      lappend successors $iterm
    }
  }
  if {[llength $successors] != 1} {
    continue
  }
  lassign [$inst getOrigin] x y
  set distance [expr {abs($x - [lindex $flop_place 0]) + abs($y - [lindex $flop_place 1])}]
  if {$neighbour == "" || $distance < $best_distance} {
    set neighbour $inst
    set best_distance $distance
    set successor [lindex $successors 0]
  }
}
set clock_net [[$neighbour findITerm CLK] getNet]
set enable_net [[$neighbour findITerm SE] getNet]
set chain_net [[$neighbour findITerm QN] getNet]
puts [format "eco: flop joins %s, %.1f um away: clock %s, scan enable %s, chain before %s" [$neighbour getName] \
  [expr {double($best_distance) / $dbu}] [$clock_net getName] [$enable_net getName] [[$successor getInst] getName]]
eco_require {[$clock_net getSigType] == "CLOCK"} "[$clock_net getName] is not a clock net"

# Remove the fillers where the new and rebuilt cells go, so that the legalizer finds room there.
set window_x [expr {6 * $dbu}]
set window_y [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set fillers_removed 0
set taken_place [[eco_find_inst $taken_register] getOrigin]
set mispredict_place [[eco_find_inst $mispredict_register] getOrigin]
foreach place [list $gate_place $flop_place $or_place [$exc_low_gate getOrigin] [$dst_gate getOrigin] $taken_place \
                 $mispredict_place] {
  lassign $place x y
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x && [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
      odb::dbInst_destroy $inst
      incr fillers_removed
    }
  }
}
puts "eco: $fillers_removed fillers removed"

# Track the edits for the global router.
global_route -start_incremental

# absent flag, registered at the end of c1
set new_cells {}
set absent_next [eco_net u_operand.exec_absent_next]
set absent_inverted [eco_net u_operand.exec_absent_inverted]
set absent [eco_net u_operand.exec_absent]
set exc_high_next [eco_net u_alu.result_exc_high_next]
set taken_gated [eco_net u_alu.result_taken_next]
set mispredict_gated [eco_net u_alu.result_mispredict_next]

set gate [eco_new AO32x1_ASAP7_75t_L u_operand.exec_absent_gate]
foreach {pin net} [list A1 $b_high A2 $b_not_bus1 A3 $use_imm_inverted B1 $a_high B2 $a_not_bus1 Y $absent_next] {
  [$gate findITerm $pin] connect $net
}
eco_put $gate {*}$gate_place

set flop [eco_new [$flop_master getName] $flop_name]
foreach {pin net} [list CLK $clock_net D $absent_next SE $enable_net SI $chain_net QN $absent_inverted] {
  [$flop findITerm $pin] connect $net
}
$successor disconnect
$successor connect $absent_inverted
eco_put $flop {*}$flop_place

set inverter [eco_new INVx1_ASAP7_75t_L u_operand.exec_absent_inverter]
[$inverter findITerm A] connect $absent_inverted
[$inverter findITerm Y] connect $absent
eco_put $inverter [expr {[lindex $flop_place 0] + [$flop_master getWidth]}] [lindex $flop_place 1]

# machine-check code on exception bits 1 and 3
set or_gate [eco_new OR2x2_ASAP7_75t_L u_alu.result_exc_high_gate]
[$or_gate findITerm A] connect $exc_high
[$or_gate findITerm B] connect $absent
[$or_gate findITerm Y] connect $exc_high_next
foreach register [list [lindex $exc_registers 1] [lindex $exc_registers 3]] {
  set iterm [[eco_find_inst $register] findITerm D]
  $iterm disconnect
  $iterm connect $exc_high_next
}
eco_put $or_gate {*}$or_place

# taken and mispredict forced low with the flag, at the inputs of their registers
foreach {gate_name register input output place} [list u_alu.result_taken_gate $taken_register $taken_next $taken_gated \
                                                   $taken_place u_alu.result_mispredict_gate $mispredict_register \
                                                   $mispredict_next $mispredict_gated $mispredict_place] {
  set and_gate [eco_new AND2x2_ASAP7_75t_L $gate_name]
  [$and_gate findITerm A] connect $input
  [$and_gate findITerm B] connect $absent_inverted
  [$and_gate findITerm Y] connect $output
  set iterm [[eco_find_inst $register] findITerm D]
  $iterm disconnect
  $iterm connect $output
  eco_put $and_gate {*}$place
}

# Rebuild the last gate of bits 0 and 2 with the flag as a third term, at the threshold it had, and the
# destination-valid inverter as a NOR with the flag's next state, so that the destination is dropped
# ahead of the bypass compare.
set threshold [lindex [split [[$exc_low_gate getMaster] getName] _] end]
set exc_low_gate [eco_rebuild $exc_low_gate AO331x1_ASAP7_75t_$threshold \
  [list A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C $absent Y Y]]
eco_require {[eco_function_is $exc_low_gate {($A1 && $A2 && $A3) || ($B1 && $B2 && $B3) || $C}]} \
  "[$exc_low_gate getName] is not an AO331"
set threshold [lindex [split [[$dst_gate getMaster] getName] _] end]
set dst_gate [eco_rebuild $dst_gate NOR2x1_ASAP7_75t_$threshold [list A A B $absent_next Y Y]]
eco_require {[eco_function_is $dst_gate {!($A || $B)}]} "[$dst_gate getName] is not a NOR2"
set rebuilt_cells [list $exc_low_gate $dst_gate]
global_connect

# Legalize the new and rebuilt cells with every other cell locked, then give the others their status back.
set changed_names [lmap inst [concat $new_cells $rebuilt_cells] {$inst getName}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed_names [$inst getName]] < 0 && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [lsearch -exact $changed_names $name] < 0} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement
foreach inst [concat $new_cells $rebuilt_cells] {
  lassign [$inst getOrigin] x y
  puts [format "eco: %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Take the wires off every net whose pins changed or moved, and route those nets again.
set touched {}
foreach inst [concat $new_cells $rebuilt_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
if {[lsearch -exact $touched $exc_high] < 0} {
  lappend touched $exc_high
}
foreach net $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route: [lsort [lmap net $touched {$net getName}]]"
global_route -end_incremental -verbose

# Fill the rows again with the cells of the routing stage.
set fillers {}
foreach threshold {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$threshold
  }
}
filler_placement -prefix ECO_FILLER_ $fillers
global_connect
check_placement

# detailed route
detailed_route -output_drc $results/eco_drc.rpt
check_antennas -report_file $results/eco_antennas.rpt
set violations [route_report_violations $results/eco_drc.rpt]

# Count the change: new cells, rebuilt cells and start cells that moved or went, fillers aside.
set moved {}
set removed {}
foreach {name record} $start_places {
  lassign $record master x y
  if {[string match {*FILLER*} $master] || [string match {DECAP*} $master]} {
    continue
  }
  if {[lsearch -exact $changed_names $name] >= 0} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    lappend removed $name
  } elseif {[$inst getOrigin] != [list $x $y] || [[$inst getMaster] getName] != $master} {
    lappend moved $name
  }
}
set count [expr {[llength $new_cells] + [llength $rebuilt_cells] + [llength $moved] + [llength $removed]}]
puts "eco: cells added [llength $new_cells], rebuilt [llength $rebuilt_cells], moved [llength $moved], removed [llength $removed]: $count of at most $cell_limit"
if {[llength $moved] || [llength $removed]} {
  puts "eco: moved or removed: [lsort [concat $moved $removed]]"
}
eco_require {$count <= $cell_limit} "the change takes $count cells, over the limit of $cell_limit"

# Write the database before extraction, which drops the router's patches.
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/final.v
write_db $results/final.odb

# timing on extracted wires
route_extract $results/final.spef $::env(LAYOUT_RCX)
clock_report_insertion clk {ss ff}
report_checks -to [get_pins [list $flop_name/D $flop_name/SI]] -path_delay min -corner ff -format end

# Compare the paths through the changed logic with the frozen layout, and record them for the bounds.
set handle [open $results/eco_paths.rpt w]
puts $handle "# setup slack at ss in ps, frozen layout and ECO, of the paths through the changed logic"
foreach {label kind name} $path_checks base $base_slacks {
  set slack [eco_path_slack $kind $name]
  puts [format "eco: path %-20s %-7s %-40s setup at ss %7s ps, frozen %7s ps" $label $kind $name $slack $base]
  puts $handle [format "path %7s %7s %s" $base $slack $label]
}
close $handle
report_checks -path_delay max -corner ss -group_path_count 3 -format end
report_checks -path_delay min -corner ff -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
eco_report_timing after
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
eco_require {$violations == 0} "$violations routing violations left"
