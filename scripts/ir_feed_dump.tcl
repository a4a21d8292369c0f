# Supply shapes of the top for the IR check

read_db $::env(IR_FEED_ODB)
set block [ord::get_db_block]
set out [open $::env(IR_FEED_DUMP) w]
puts $out "units [$block getDefUnits]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# count the cuts of a via from its own boxes
proc via_line {via} {
  set cuts 0
  set cut_layer ""
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] == "CUT"} {
      incr cuts
      set cut_layer [$layer getName]
    }
  }
  return "viadef [$via getName] [[$via getBottomLayer] getName] $cut_layer [[$via getTopLayer] getName] $cuts"
}

# wires and vias of each supply net
set defined {}
set wires 0
set vias 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    puts "ir_feed_dump: no net $name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr wires
        continue
      }
      set via [$box getBlockVia]
      if {$via == "NULL"} {
        set via [$box getTechVia]
      }
      set via_name [$via getName]
      if {![dict exists $defined $via_name]} {
        puts $out [via_line $via]
        dict set defined $via_name 1
      }
      puts $out "via $name $via_name [$box getViaXY]"
      incr vias
    }
  }
}

# placement of the partitions
set partitions 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set bbox [$inst getBBox]
    puts $out "inst [$inst getName] $master [$inst getOrient] [$inst getLocation]\
      [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]"
    incr partitions
  }
}
close $out
puts "ir_feed_dump: $wires wires, $vias vias, [dict size $defined] via definitions, $partitions block instances"
