# Netlist and estimated parasitics of a level's layout

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DB)
source $::env(FLAT_RC)

# wires as placed, since this layout has no extracted parasitics yet
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLAT_NETLIST)
puts "estimate: $::env(FLAT_DB) written as $::env(FLAT_NETLIST) and $::env(FLAT_SPEF)"
