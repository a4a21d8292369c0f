# Thin the top's M7-M8 supply vias

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set keep $::env(FAULT_KEEP)

# cut layer of a via, from its own boxes
proc cut_layer {via} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] == "CUT"} {
      return [$layer getName]
    }
  }
  return ""
}

# remove all but one in every $keep V7 vias of each supply net
set removed 0
set kept 0
foreach name {VDD VSS} {
  set count 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via == "NULL"} {
        set via [$box getTechVia]
      }
      if {[cut_layer $via] != "V7"} {
        continue
      }
      if {[incr count] % $keep == 0} {
        incr kept
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "thin_top_grid: $removed M7-M8 supply vias removed, $kept kept"
if {$removed == 0} {
  exit 1
}
write_db $::env(FAULT_OUT)
