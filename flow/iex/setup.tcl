# Top setup

set results $::env(LAYOUT_RESULTS)

# corners
define_corners ss ff

# technology, cells and the placed partitions
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach partition $::env(LAYOUT_PARTITIONS) {
  read_lef $partition/[file tail $partition].lef
}

# timing libraries and partition views at both corners
foreach lib $::env(LAYOUT_LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LAYOUT_LIBS_FF) {
  read_liberty -corner ff $lib
}
# At SS the top's stages read each partition's view held to its port budgets, so that repair keeps the
# top's side of every budget inside it.
foreach partition $::env(LAYOUT_PARTITIONS) {
  set slow_view $partition/[file tail $partition]_slow.lib
  if {[info exists ::env(LAYOUT_BUDGET_VIEWS)]} {
    set slow_view $::env(LAYOUT_BUDGET_VIEWS)/[file tail $partition]_slow.lib
  }
  read_liberty -corner ss $slow_view
  read_liberty -corner ff $partition/[file tail $partition]_fast.lib
}

# design, fresh from synthesis or from an earlier stage
if {[info exists ::env(LAYOUT_DB)]} {
  read_db $::env(LAYOUT_DB)
} else {
  read_verilog $::env(LAYOUT_NETLIST)
  link_design iex
}
read_sdc $::env(LAYOUT_SDC)

# wire parasitics
source $::env(LAYOUT_RC)

# cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}
