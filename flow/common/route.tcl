# Routing procedures

source [file join [file dirname [info script]] clock.tcl]

# Print the count of the router's violations from its report.
proc route_report_violations {report} {
  set count 0
  if {[file exists $report]} {
    set handle [open $report]
    while {[gets $handle line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $handle
  }
  puts "route: $count violations left by the router"
  return $count
}

# Extract the routed wires, write them as SPEF and time with them.
proc route_extract {spef rules} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# Mend the hold misses that extraction leaves at a corner: put a buffer before each failing pin whose
# setup slack can pay for it, legalize the new buffers with every other cell held, and route the touched
# nets again. Global routes foretell some short paths a few ps too kindly, so a miss of that size
# stays after repair.
proc route_fix_hold {results rules fillers corner margin_ps setup_corner setup_room_ps rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -scenes $corner -slack_max $margin_ps \
      -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts "route: hold at $corner above $margin_ps ps after extraction, round $round"
      return
    }

    # buffers before the failing pins
    remove_fillers
    global_route -start_incremental
    set new_cells {}
    set touched {}
    set index 0
    foreach end $ends {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      set hold [sta::time_sta_ui [$end slack]]
      set setup_ends [find_timing_paths -to $pin -path_delay max -scenes $setup_corner]
      set setup [expr {[llength $setup_ends] ? [sta::time_sta_ui [[lindex $setup_ends 0] slack]] : 1e9}]
      if {$setup < $setup_room_ps} {
        puts [format "route: hold %.1f ps at %s left, setup slack %.1f ps is too small for a buffer" $hold $name $setup]
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set old_net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_fix_${round}_$index -net_name hold_fix_${round}_${index}_net]
      set inst [$block findInst [get_full_name $buffer]]
      lappend new_cells $inst
      foreach net [list $old_net [$iterm getNet]] {
        if {[lsearch -exact $touched $net] < 0} {
          lappend touched $net
        }
      }
      puts [format "route: hold %.1f ps at %s, setup slack %.1f ps: %s before it" $hold $name $setup [$inst getName]]
      incr index
    }
    if {[llength $new_cells] == 0} {
      global_route -end_incremental
      filler_placement $fillers
      global_connect
      return
    }

    # legalize the buffers alone
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement

    # route the touched nets again
    foreach net $touched {
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $results/route_drc.rpt
    route_report_violations $results/route_drc.rpt

    # Write the database before extraction, which drops the router's patches.
    write_def $results/final.def
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/final.v
    write_db $results/final.odb
    route_extract $results/final.spef $rules
    puts "route: hold fix round $round, [llength $new_cells] buffers"
    report_worst_slack -min -digits 1
  }
}
