# Top clock tree

set ::env(LAYOUT_DB) $::env(LAYOUT_RESULTS)/placed.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] balance.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place a new clock buffer at x y (um) on input_net and return its output net.
proc clock_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# larger imbalance of the two corners
proc clock_worst {imbalance} {
  return [expr {max(abs([dict get $imbalance ss]), abs([dict get $imbalance ff]))}]
}

# Put one delay buffer ahead of a branch buffer and return it.
proc clock_add_delay {branch} {
  global middle_x trunk_y
  set block [ord::get_db_block]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $branch/A] \
    -location [list $middle_x $trunk_y] -buffer_name ${branch}_delay -net_name ${branch}_delay_net
  foreach iterm [[[[$block findInst $branch] findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# imbalance of the tree as it stands, on one line
proc clock_measure {title} {
  estimate_parasitics -placement
  set imbalance [clock_report_balance $title {ss ff} 0]
  puts [format "clock: %s, imbalance %+.1f ps at ss, %+.1f ps at ff" $title [dict get $imbalance ss] \
    [dict get $imbalance ff]]
  return $imbalance
}

# Take every clk sink off the port. The clock enters at the north-west corner and runs in a trunk down
# the west end to the band's north channel and along it to the middle of the die, where it splits into a
# branch for the five partition clock pins and one for the top's registers.
spare_keep 0
set port_net [[$block findBTerm clk] getNet]
set partition_pins [dict create]
set register_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set partition_pins [$inst getName] $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}
puts "clock: [dict size $partition_pins] partition clock pins and [llength $register_pins] register clock pins on clk"

# trunk along the middle of the band's north channel
set network_box [[$block findInst u_network] getBBox]
set north_box [[$block findInst u_cluster0] getBBox]
set trunk_y [expr {([$network_box yMax] + [$north_box yMin]) / 2.0 / $dbu}]
set port_box [[$block findBTerm clk] getBBox]
set trunk_x [expr {[$port_box xMax] / double($dbu) + 1.0}]
set middle_x [expr {[[$block getDieArea] dx] / 2.0 / $dbu}]
set segments [expr {int(ceil(($middle_x - $trunk_x) / 90.0))}]
set net $port_net
set hand_built {}
for {set segment 0} {$segment <= $segments} {incr segment} {
  set x [expr {$trunk_x + ($middle_x - $trunk_x) * $segment / $segments}]
  set net [clock_buffer clk_trunk_$segment BUFx16f_ASAP7_75t_L $net $x $trunk_y]
  lappend hand_built clk_trunk_$segment
}
set tap $net
puts [format "clock: trunk of %d buffers from the port to %.1f %.1f um" [expr {$segments + 1}] $middle_x $trunk_y]

# branches at the tap
set partition_net [clock_buffer clk_partitions BUFx16f_ASAP7_75t_L $tap $middle_x $trunk_y]
dict for {name iterm} $partition_pins {
  $iterm connect $partition_net
}
set register_net [clock_buffer clk_registers BUFx16f_ASAP7_75t_L $tap $middle_x $trunk_y]
foreach iterm $register_pins {
  $iterm connect $register_net
}
lappend hand_built clk_partitions clk_registers
detailed_placement

# Build a tree below each branch, and the AHB-Lite clock's own tree from its port. The partition branch
# balances the flops inside the partitions by the insertion that their timing views state, so the
# network, whose flops lie deepest, gets its pin first.
set ahb_net [[$block findBTerm ahb_hclk] getNet]
clock_tree_synthesis -clk_nets [list [$partition_net getName] [$register_net getName] [$ahb_net getName]] \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$::env(LAYOUT_CTS_OPTIONS)
detailed_placement
report_cts
spare_keep 1
spare_report

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
set imbalance [clock_report_balance tree {ss ff}]

# Delay the earlier branch, one buffer at a time, until the top's registers meet the partitions' flops on
# average, and keep the last buffer only if it leaves less imbalance than it found. The steps are measured,
# because each buffer loads the one before it.
set later [expr {[dict get $imbalance ss] > 0 ? "clk_registers" : "clk_partitions"}]
set delays {}
while {[clock_worst $imbalance] > 4.0 && [llength $delays] < 12} {
  set buffer [clock_add_delay $later]
  set trial [clock_measure "[expr {[llength $delays] + 1}] delay buffers ahead of $later"]
  if {[clock_worst $trial] >= [clock_worst $imbalance]} {
    # With no instance given, remove_buffers strips every buffer of the design.
    set cells [get_cells [$buffer getName]]
    if {[llength $cells] == 1} {
      remove_buffers $cells
    }
    break
  }
  lappend delays $buffer
  set imbalance $trial
}

# Trim what is left by the size of the two branch buffers, one at a time.
foreach branch {clk_registers clk_partitions} {
  set inst [$block findInst $branch]
  set best [[$inst getMaster] getName]
  foreach master {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
    if {$master == $best} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    set trial [clock_measure "$branch as $master"]
    if {[clock_worst $trial] < [clock_worst $imbalance]} {
      set best $master
      set imbalance $trial
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
}
puts "clock: [llength $delays] delay buffers ahead of $later, branches [[[$block findInst clk_registers] getMaster] getName] and [[[$block findInst clk_partitions] getMaster] getName]"
foreach inst [$block getInsts] {
  if {[string match clk_*_delay* [$inst getName]]} {
    lappend hand_built [$inst getName]
  }
}
detailed_placement
estimate_parasitics -placement
clock_report_balance balanced {ss ff}

# Keep the trunk, the branches and their delays out of repair.
foreach name $hand_built {
  set_dont_touch [get_cells $name]
}

# Read the constraints again, so that the port budgets count from the registers' mean arrival behind the
# delays.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
clock_report_insertion clk {ss ff}

# repair setup and hold at both corners
repair_timing -setup -hold -hold_margin 8
detailed_placement
check_placement

# reports
estimate_parasitics -placement
clock_report_balance repaired {ss ff}
clock_report_insertion clk {ss ff}
clock_report_insertion ahb_hclk {ss ff}
report_checks -path_delay max -corner ss -group_path_count 3 -format end
report_checks -path_delay max -corner ss -fields {slew capacitance fanout}
report_checks -path_delay min -corner ff -group_path_count 3 -format end
report_checks -path_delay min -corner ff
puts "clock: setup at ss, hold at ff"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
write_def $results/clock.def
write_db $results/clock.odb
