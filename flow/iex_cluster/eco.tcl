# Cluster partition machine-check ECO, in metal from the spare cells

set ::env(LAYOUT_DB) $::env(LAYOUT_BASE)/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common route.tcl]
set_routing_layers -signal M2-M6 -clock M4-M6
file mkdir $results
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Print setup at the slow corner and hold at both corners.
proc eco_report_timing {label} {
  foreach {side corner} {max ss min ss min ff} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
    puts [format "eco: %s, %s at %s: worst slack %.1f ps, total negative slack %.1f ps" $label \
      [expr {$side == "max" ? "setup" : "hold"}] $corner [sta::time_sta_ui $slack] [sta::time_sta_ui $total]]
  }
}

# Worst slack of the paths to a pin or through a net, in ps, or "-" without one
proc eco_path_slack {kind name side corner} {
  if {$kind == "to"} {
    set objects [get_pins -quiet $name]
  } else {
    set objects [get_nets -quiet $name]
  }
  if {[llength $objects] == 0} {
    return "-"
  }
  set paths [find_timing_paths -$kind $objects -path_delay $side -scenes $corner]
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

# Find the table reads, each by its function over nets of the frozen netlist a few gates up. A source is
# absent when its state bit 1 is set and the state is not LV_BUS1. The base netlist computes port B's state
# bit 1 only inverted, and LV_BUS1 itself. The anchors are the synthesized netlist's; scripts/eco_net_map.py
# finds them again, by simulation, when the base is synthesized anew.
set a_high [eco_find_tap "port A state bit 1" _06093_ \
  {($_03139_ && $_03138_ && $_06041_) || ($_03139_ && $_06042_ && $_06057_) || $_06092_} \
  [[eco_driver [$block findNet _06092_]] getOrigin]]
set a_not_bus1 [eco_find_tap "port A not LV_BUS1" _06163_ {!($_06093_ && $_06161_)} [[eco_driver $a_high] getOrigin]]

# Place the absent gate at the port A table reads, which are on the worst path of the partition.
lassign [[eco_driver $a_high] getOrigin] x1 y1
lassign [[eco_driver $a_not_bus1] getOrigin] x2 y2
set gate_place [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]

set b_high_inverted [eco_find_tap "port B state bit 1, inverted" _10253_ \
  {($_10218_ || $_03146_) && !(($_03146_ && !$_10066_ && $_10250_) || ($_03146_ && $_10249_ && $_10066_))} $gate_place]
set b_bus1 [eco_find_tap "port B LV_BUS1" _10256_ {!$_10184_ && !$_10253_} $gate_place]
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

proc eco_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# centre of an instance, in dbu
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_um {value} {
  return [format "%.2f" [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Free spares by kind: every input on the group's tie net, the flop's clock aside, and no output net.
set free_spares [dict create]
set spare_groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_(inv|nand|nor|mux|flop)_[0-9]+$} [$inst getName] -> group kind]} {
    continue
  }
  set tie [$block findNet ${group}_low]
  eco_require {$tie != "NULL"} "spare group $group has no tie net"
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      set free 0
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] != "CLK" && [$iterm getNet] != $tie} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares $kind $inst
  }
  if {[lsearch -exact $spare_groups $group] < 0} {
    lappend spare_groups $group
  }
}
puts "eco: [llength $spare_groups] spare groups, free spares [join [lmap kind [dict keys $free_spares] {
  format "%s %d" $kind [llength [dict get $free_spares $kind]]}] {, }]"
eco_require {[llength $spare_groups] > 0} "the database holds no spare cells"

# Take the free spare of a kind whose centre lies nearest its anchors in sum, and record its distances.
set spare_record {}
proc eco_take {kind label anchors} {
  global free_spares spare_record
  eco_require {[dict exists $free_spares $kind] && [llength [dict get $free_spares $kind]]} "no free spare $kind for $label"
  set best NULL
  foreach inst [dict get $free_spares $kind] {
    set centre [eco_centre $inst]
    set total 0
    foreach {name place} $anchors {
      incr total [eco_distance $centre $place]
    }
    if {$best == "NULL" || $total < $best_total} {
      set best $inst
      set best_total $total
    }
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  set distances {}
  foreach {name place} $anchors {
    lappend distances "$name [eco_um [eco_distance [eco_centre $best] $place]]"
  }
  lassign [eco_centre $best] x y
  puts "eco: $label on [$best getName] ([[$best getMaster] getName]) at [eco_um $x] [eco_um $y], distances in um: [join $distances {, }]"
  lappend spare_record [list $label [$best getName] [[$best getMaster] getName] [eco_um $x] [eco_um $y] $distances]
  $best setDoNotTouch 0
  return $best
}

# anchor of a net: the centre of its driver
proc eco_source {net} {
  return [list [$net getName] [eco_centre [eco_driver $net]]]
}

proc eco_at {inst} {
  return [list [$inst getName] [eco_centre $inst]]
}

# Move a pin to another net, and note both nets for routing.
set touched {}
proc eco_connect {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old != "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
    }
    $iterm disconnect
    lappend touched [$old getName]
  }
  $iterm connect $net
  lappend touched [$net getName]
}

proc eco_wire {inst pin_map} {
  foreach {pin net} $pin_map {
    set iterm [$inst findITerm $pin]
    eco_require {$iterm != "NULL"} "[$inst getName] has no pin $pin"
    eco_connect $iterm $net
  }
}

# Remember every instance with its master and place, fill included, for the check at the end.
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}
set tie_nets [lmap group $spare_groups {$block findNet ${group}_low}]

# Choose the spares: the c1 flag at the table reads, the gate on the destination valid beside its
# register, the flop and the c2 gates beside the result register.
set use_imm_inst [eco_find_inst $use_imm]
set absent_gate [eco_take mux "read_absent (AO22)" [concat [eco_source $a_high] [eco_source $a_not_bus1] \
  [eco_source $b_high_inverted] [eco_source $b_bus1] [eco_at $use_imm_inst]]]
set b_nor [eco_take nor "port B absent (NOR2)" [concat [eco_source $b_high_inverted] [eco_source $b_bus1] \
  [eco_at $absent_gate]]]
set dst_nor [eco_take nor "exec_dst_valid next state (NOR2)" [concat [eco_at [eco_driver [[$dst_gate findITerm A] getNet]]] \
  [eco_at [eco_find_inst $dst_register]] [eco_at $absent_gate]]]
set flop [eco_take flop "exec_absent flop (SDFH)" [concat [eco_at $absent_gate] [eco_source $exc_low] \
  [eco_source $exc_high] [eco_source $taken_next] [eco_source $mispredict_next]]]
set flag_inverter [eco_take inv "exec_absent true polarity (INV)" [concat [eco_at $flop] [eco_source $exc_low] \
  [eco_source $exc_high]]]
set exc_low_gate_new [eco_take mux "result_exc\[0\] and \[2\] with the flag (AO22 as OR)" [concat [eco_source $exc_low] \
  [eco_at [eco_find_inst [lindex $exc_registers 0]]] [eco_at [eco_find_inst [lindex $exc_registers 2]]] \
  [eco_at $flag_inverter]]]
set exc_high_gate_new [eco_take mux "result_exc\[1\] and \[3\] with the flag (AO22 as OR)" [concat [eco_source $exc_high] \
  [eco_at [eco_find_inst [lindex $exc_registers 1]]] [eco_at [eco_find_inst [lindex $exc_registers 3]]] \
  [eco_at $flag_inverter]]]
set mispredict_nand [eco_take nand "result_mispredict gated, inverted (NAND2)" [concat [eco_source $mispredict_next] \
  [eco_at $flop]]]
set mispredict_inverter [eco_take inv "result_mispredict gated (INV)" [concat [eco_at $mispredict_nand] \
  [eco_at [eco_find_inst $mispredict_register]]]]
set taken_nand [eco_take nand "result_taken gated, inverted (NAND2)" [concat [eco_source $taken_next] [eco_at $flop]]]
set taken_inverter [eco_take inv "result_taken gated (INV)" [concat [eco_at $taken_nand] \
  [eco_at [eco_find_inst $taken_register]]]]

# Find the chain position for the flop: before the scan flop whose chain input, taken over by the flop,
# adds the least wire. Spare flops are on no chain.
set flop_place [eco_centre $flop]
set successor NULL
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst findITerm SI] == "NULL" || [$inst findITerm CLK] == "NULL"} {
    continue
  }
  set chain_net [[$inst findITerm SI] getNet]
  if {$chain_net == "NULL"} {
    continue
  }
  set driver [eco_driver $chain_net]
  if {$driver != "NULL"} {
    set from [eco_centre $driver]
  } else {
    set bterm [lindex [$chain_net getBTerms] 0]
    if {$bterm == ""} {
      continue
    }
    set box [$bterm getBBox]
    set from [list [$box xMin] [$box yMin]]
  }
  set added [expr {[eco_distance $from $flop_place] + [eco_distance $flop_place [eco_centre $inst]] - \
                   [eco_distance $from [eco_centre $inst]]}]
  if {$successor == "NULL" || $added < $best_added} {
    set successor $inst
    set best_added $added
  }
}
eco_require {$successor != "NULL"} "no scan chain found"
set chain_net [[$successor findITerm SI] getNet]
set enable_net [[$successor findITerm SE] getNet]

# Walk a chain back from a net to its scan input port, listing its flops from the end.
proc eco_chain_back {net} {
  set flops {}
  while {1} {
    set driver [eco_driver $net]
    if {$driver == "NULL"} {
      set bterm [lindex [$net getBTerms] 0]
      eco_require {$bterm != ""} "chain net [$net getName] has neither driver nor port"
      return [list [$bterm getName] $flops]
    }
    if {[$driver findITerm SI] != "NULL"} {
      lappend flops [$driver getName]
      set net [[$driver findITerm SI] getNet]
    } else {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [$iterm getNet]
        }
      }
      eco_require {[llength $inputs] == 1} "chain passes [$driver getName], which has [llength $inputs] inputs"
      set net [lindex $inputs 0]
    }
  }
}

# chains by their scan output ports, each with its flops from the end
proc eco_chains {} {
  set chains [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      dict set chains [$bterm getName] [eco_chain_back [$bterm getNet]]
    }
  }
  return $chains
}

proc eco_chain_of {chains name} {
  dict for {port chain} $chains {
    lassign $chain start flops
    if {[lsearch -exact $flops $name] >= 0} {
      return [list $start $port $flops]
    }
  }
  return {}
}

set chains_before [eco_chains]
lassign [eco_chain_of $chains_before [$successor getName]] chain_start chain_end chain_flops
eco_require {$chain_start != ""} "[$successor getName] is on no chain that ends at a scan output"
set predecessor [eco_driver $chain_net]
puts [format "eco: flop joins chain %s to %s (%d flops) before %s, after %s, adding %s um of chain: clock %s, scan enable %s" \
  $chain_start $chain_end [llength $chain_flops] [$successor getName] \
  [expr {$predecessor == "NULL" ? "the port" : [$predecessor getName]}] [eco_um $best_added] \
  [[[$flop findITerm CLK] getNet] getName] [$enable_net getName]]
eco_require {[[[$flop findITerm CLK] getNet] getSigType] == "CLOCK"} "the spare flop is on no clock net"

# Time the paths through the logic that changes, on the frozen layout.
set path_checks [list \
  "port A state bit 1" through [$a_high getName] \
  "port A not LV_BUS1" through [$a_not_bus1 getName] \
  "port B state bit 1, inverted" through [$b_high_inverted getName] \
  "port B LV_BUS1" through [$b_bus1 getName] \
  "inverted read_use_imm" through [$use_imm_inverted getName] \
  "exec_absent" to [$flop getName]/D \
  "exec_absent scan input" to [$flop getName]/SI \
  "chain successor scan input" to [$successor getName]/SI \
  "exec_dst_valid" to $dst_register/D \
  "result_exc\[0\]" to [lindex $exc_registers 0]/D \
  "result_exc\[1\]" to [lindex $exc_registers 1]/D \
  "result_exc\[2\]" to [lindex $exc_registers 2]/D \
  "result_exc\[3\]" to [lindex $exc_registers 3]/D \
  "result_taken" to $taken_register/D \
  "result_mispredict" to $mispredict_register/D \
  "result_dst_valid" to {u_alu.result_dst_valid$_DFF_P_/D}]
set path_corners {max ss min ss min ff}
set base_slacks {}
foreach {label kind name} $path_checks {
  set slacks {}
  foreach {side corner} $path_corners {
    lappend slacks [eco_path_slack $kind $name $side $corner]
  }
  lappend base_slacks $slacks
}

# Track the edits for the global router.
global_route -start_incremental

# absent flag in c1: A absent, or B absent without an immediate
set absent_next [eco_net u_operand.exec_absent_next]
set b_absent [eco_net u_operand.read_absent_b]
eco_wire $b_nor [list A $b_high_inverted B $b_bus1 Y $b_absent]
eco_wire $absent_gate [list A1 $a_high A2 $a_not_bus1 B1 $b_absent B2 $use_imm_inverted Y $absent_next]

# Drop the destination with the flag: the old inverter stays in place with its output open.
set dst_valid_next [eco_net u_operand.exec_dst_valid_next]
eco_wire $dst_nor [list A [[$dst_gate findITerm A] getNet] B $absent_next Y $dst_valid_next]
eco_connect [[eco_find_inst $dst_register] findITerm D] $dst_valid_next
eco_require {[llength [$dst_next getITerms]] == 1} "[$dst_next getName] still has loads"
[$dst_gate findITerm Y] disconnect
odb::dbNet_destroy $dst_next
puts "eco: [$dst_gate getName] stays in place with its output open"

# flag register in the chain, on the clock leaf it has
set absent_inverted [eco_net u_operand.exec_absent_inverted]
set absent [eco_net u_operand.exec_absent]
eco_wire $flop [list D $absent_next SE $enable_net SI $chain_net QN $absent_inverted]
eco_connect [$successor findITerm SI] $absent_inverted
eco_wire $flag_inverter [list A $absent_inverted Y $absent]

# machine-check code: every exception bit ORed with the flag
set exc_low_next [eco_net u_alu.result_exc_low_next]
set exc_high_next [eco_net u_alu.result_exc_high_next]
eco_wire $exc_low_gate_new [list A1 $exc_low A2 $exc_low B1 $absent B2 $absent Y $exc_low_next]
eco_wire $exc_high_gate_new [list A1 $exc_high A2 $exc_high B1 $absent B2 $absent Y $exc_high_next]
foreach register $exc_registers net [list $exc_low_next $exc_high_next $exc_low_next $exc_high_next] {
  eco_connect [[eco_find_inst $register] findITerm D] $net
}

# taken and mispredict forced low with the flag
foreach {register input nand inverter name} [list $taken_register $taken_next $taken_nand $taken_inverter u_alu.result_taken \
                                              $mispredict_register $mispredict_next $mispredict_nand $mispredict_inverter \
                                              u_alu.result_mispredict] {
  set inverted [eco_net ${name}_gated_inverted]
  set gated [eco_net ${name}_next]
  eco_wire $nand [list A $input B $absent_inverted Y $inverted]
  eco_wire $inverter [list A $inverted Y $gated]
  eco_connect [[eco_find_inst $register] findITerm D] $gated
}
global_connect

# Keep the unused spares' tie nets out of repair again.
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Take the wires off every net that gained or lost a pin, and route those nets again.
set touched_nets {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net == "NULL" || [$net isSpecial]} {
    continue
  }
  lappend touched_nets $net
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched_nets] nets to route: [lsort [lmap net $touched_nets {$net getName}]]"
global_route -end_incremental -verbose
detailed_route -output_drc $results/eco_drc.rpt
check_antennas -report_file $results/eco_antennas.rpt
set violations [route_report_violations $results/eco_drc.rpt]

# Check that no instance, fill included, was added, removed, moved, flipped or swapped.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    lappend changed "$name added"
  } elseif {[dict get $start_places $name] != [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]} {
    lappend changed "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $start_places]} {
  lappend changed "[expr {[dict size $start_places] - [llength [$block getInsts]]}] instances fewer"
}
puts "eco: instances [llength [$block getInsts]], of which changed: [llength $changed]"
eco_require {[llength $changed] == 0} "cells changed: [lrange $changed 0 9]"

# chain after the change
set chains_after [eco_chains]
lassign [eco_chain_of $chains_after [$flop getName]] start end flops
eco_require {$start == $chain_start && $end == $chain_end && [llength $flops] == [llength $chain_flops] + 1} \
  "the flop is not inside chain $chain_start to $chain_end"
puts "eco: chain $start to $end now holds [llength $flops] flops, [llength $chain_flops] before"

# Write the database before extraction, which drops the router's patches.
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/final.v
write_db $results/final.odb

# timing on extracted wires
route_extract $results/final.spef $::env(LAYOUT_RCX)
report_checks -to [get_pins [list [$flop getName]/D [$flop getName]/SI [$successor getName]/SI]] -path_delay min -corner ff -format end

# Compare the paths through the changed logic with the frozen layout, and record them for the bounds.
set handle [open $results/eco_paths.rpt w]
puts $handle "# slack in ps of the paths through the changed logic, frozen layout and ECO: check corner frozen eco label"
foreach {label kind name} $path_checks base $base_slacks {
  foreach {side corner} $path_corners frozen $base {
    set slack [eco_path_slack $kind $name $side $corner]
    set check [expr {$side == "max" ? "setup" : "hold"}]
    puts [format "eco: path %-28s %-7s %-5s at %s %7s ps, frozen %7s ps" $label $kind $check $corner $slack $frozen]
    puts $handle [format "path %s %s %7s %7s %s" $check $corner $frozen $slack $label]
  }
}
close $handle

# Record the spares taken, with their distances, and the length of each rerouted net.
set handle [open $results/eco_spares.rpt w]
puts $handle "# spares taken by the change: function, instance, cell, x and y in um, distances in um"
foreach row $spare_record {
  puts $handle [join $row "\t"]
}
close $handle
report_checks -path_delay max -corner ss -group_path_count 3 -format end
report_checks -path_delay min -corner ff -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
eco_report_timing after
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
eco_require {$violations == 0} "$violations routing violations left"
