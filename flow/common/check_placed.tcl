# Placed-design checks

# Fail on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
# supply. The level's setup reads the placed database and the functional constraints.
set level $::env(LAYOUT_LEVEL)
set ::env(LAYOUT_DB) $::env(LAYOUT_RESULTS)/placed.odb
set failures 0

# read the design, keeping what the constraints say about themselves
with_output_to_variable sdc_messages {
  source [file join [file dirname [info script]] .. $level setup.tcl]
}
puts $sdc_messages
# The macro's one typical view is read at both corners, which STA-1140 notes; nothing else may warn.
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {warning|error} $line] && ![string match {*STA-1140*} $line]} {
    puts "check: constraint message: $line"
    incr failures
  }
}

# timing setup
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    puts "check: timing setup: $line"
    incr failures
  }
}

# macros placed, fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check: macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name lies outside the core"
    incr failures
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check: macro $name overlaps $other"
      incr failures
    }
  }
  lappend macro_boxes $name $box
}
puts "check: [expr {[llength $macro_boxes] / 2}] macros"

# every supply pin on its net, and each supply net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check: supply $net: $message"
    incr failures
  }
}

# placement legality
if {[catch {check_placement -verbose} message]} {
  puts "check: placement: $message"
  incr failures
}

if {$failures} {
  puts "check: $level placed design FAILED with $failures problems"
  exit 1
}
puts "check: $level placed design passed"
