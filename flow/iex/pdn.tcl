# Top power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps: M7 is 0.544 um wide at most (the kit's width table), M8 2.0 um. Each set is ground then
# power, 0.192 um apart on M7 and 1.0 um apart on M8 and M9, which the router's rules ask of wires
# as long as the die. The via cut pitches keep V6 and V8 to the kit's spacing rules.
set pdn_m7_width 0.544
set pdn_m7_spacing 0.192
set pdn_m8_width 1.6
set pdn_m8_spacing 1.0

# Rails and M5, M6 straps for the top's own cells, M7 landings, and M8 and M9 straps over the whole
# die with pins on M9. M8 runs at a quarter of the M9 pitch: the partitions' current rises from the
# M7 landings to the nearest M8 strap of its net and runs along it to an M9 strap, and both runs
# were a fifth of the worst drop with M8 at half the M9 pitch (runs I2 and G1).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M7 landings on the partitions' M6 supply pins, one grid for each partition, the same for every
# instance of it. The register files at the ends of a cluster draw about 1.7 mA a pin shape some
# 6 um beyond the outermost landing of a fixed 10.8 um pitch, which put half of the top's worst drop
# along the partition's pin shapes (run I2). So the first set of straps stands on the pin shapes'
# near ends and the last on their far ends, each strap wholly on the shapes, and the sets between
# are spread evenly at the largest pitch of at most 5.4 um: the M7 run from a landing to the nearest
# M8 strap was the next largest part of the drop (run G1). The pin shapes of every partition stand
# at equal distances from both edges, so the rule gives the same landings in every orientation.
set pdn_landing_pitch 5.4
source [file join [file dirname [info script]] pdn_landings.tcl]
foreach cell {iex_cluster iex_network} {
  pdn_partition_landings $cell $pdn_landing_pitch $pdn_m7_width $pdn_m7_spacing
}

pdngen
