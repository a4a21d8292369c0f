# M7 landings of the top's grid on a hardened partition's M6 supply pin shapes

# One macro grid for the cell, the same for every instance of it: the first set of straps (ground,
# then power) stands wholly on the pin shapes at their near ends, the last wholly on them at their far
# ends, and the sets between are spread evenly at the largest pitch of at most most_pitch. The grid
# is drawn from the cell's outline, so the rule asks the pin shapes to stand at equal distances from
# both edges, which makes mirrored instances get the same landings; it stops on a cell without M6
# supply pins or with pin shapes off centre.
proc pdn_partition_landings {cell most_pitch width spacing} {
  set master [[ord::get_db] findMaster $cell]
  if {$master == "NULL"} {
    error "pdn: no cell $cell"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set left {}
  set right {}
  foreach mterm [$master getMTerms] {
    if {[lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] == "M6"} {
          lappend left [$box xMin]
          lappend right [$box xMax]
        }
      }
    }
  }
  if {$left == {}} {
    error "pdn: $cell has no supply pin shape on M6"
  }
  set x0 [expr {double([tcl::mathfunc::max {*}$left]) / $dbu}]
  set x1 [expr {double([tcl::mathfunc::min {*}$right]) / $dbu}]
  set outline [expr {double([$master getWidth]) / $dbu}]
  if {abs($x0 - ($outline - $x1)) > 0.001} {
    error "pdn: the supply pin shapes of $cell stand [format %.3f $x0] and [format %.3f [expr {$outline - $x1}]] um from its edges, so mirrored instances would get other landings"
  }
  # first strap's centre, and the span of the sets' first straps from the near end to the far end
  set first [expr {$x0 + $width / 2.0}]
  set span [expr {$x1 - $x0 - 2 * $width - $spacing}]
  set sets [expr {int(ceil($span / $most_pitch - 1e-9))}]
  set pitch [expr {floor($span / $sets / 0.004) * 0.004}]
  puts [format "pdn: %s: M6 pin shapes from %.3f to %.3f um, %d sets of M7 landings at a pitch of %.3f um, the last ending %.3f um inside the far end" \
    $cell $x0 $x1 [expr {$sets + 1}] $pitch [expr {$span - $sets * $pitch}]]
  define_pdn_grid -name landings_$cell -macro -cells $cell -voltage_domains CORE -halo 0.54
  add_pdn_stripe -grid landings_$cell -layer M7 -width $width -spacing $spacing -pitch $pitch \
    -offset $first -number_of_straps [expr {2 * ($sets + 1)}]
  add_pdn_connect -grid landings_$cell -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid landings_$cell -layers {M7 M8}
}
