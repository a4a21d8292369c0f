# Cluster partition setup

set results $::env(LAYOUT_RESULTS)

# corners
define_corners ss ff

# technology, cells and the register-file macro
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}

# timing libraries at both corners, the macro's typical view in each
foreach lib $::env(LAYOUT_LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LAYOUT_LIBS_FF) {
  read_liberty -corner ff $lib
}

# design, fresh from synthesis or from an earlier stage
if {[info exists ::env(LAYOUT_DB)]} {
  read_db $::env(LAYOUT_DB)
} else {
  read_verilog $::env(LAYOUT_NETLIST)
  link_design iex_cluster
}
read_sdc $::env(LAYOUT_SDC)

# A derivative closes to the sign-off budgets too, which follow the functional constraints.
if {[info exists ::env(LAYOUT_BUDGETS_SDC)]} {
  read_sdc $::env(LAYOUT_BUDGETS_SDC)
}

# wire parasitics
source $::env(LAYOUT_RC)

# cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}
