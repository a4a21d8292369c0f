# Pins placed as in another layout's DEF

# Place every signal pin of the design on the layer and at the rectangle that the DEF gives it. Each pin
# of the DEF must exist here and every signal pin here must be in the DEF, so that the outline keeps its
# pins, their places and their order exactly.
proc place_pins_from_def {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pins_from_def: $path has no PINS section"
  }

  # read each signal pin's first shape and its place
  set placed 0
  set seen [dict create]
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
    if {[string match "*+ SPECIAL*" $entry]} {
      continue
    }
    if {![regexp {^\s*- (\S+)} $entry -> name]
        || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
        || ![regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orientation]} {
      error "pins_from_def: unread pin in $path: [string range [string trim $entry] 0 80]"
    }
    if {$orientation ne "N"} {
      error "pins_from_def: pin $name of $path has orientation $orientation, only N is read"
    }
    if {[llength [get_ports -quiet $name]] != 1} {
      error "pins_from_def: pin $name of $path is no port of this design"
    }
    # Draw the shape in database units as it stands in the DEF; the pin placer would round it.
    set term [[ord::get_db_block] findBTerm $name]
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
      [expr {$x + $x2}] [expr {$y + $y2}]
    $pin setPlacementStatus PLACED
    dict set seen $name 1
    incr placed
  }

  # every signal port must have been placed
  foreach term [[ord::get_db_block] getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $seen [$term getName]]} {
      error "pins_from_def: port [$term getName] has no pin in $path"
    }
  }
  puts "pins_from_def: $placed pins placed as in $path"
}
