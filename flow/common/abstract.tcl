# Partition views for the top

# One corner per session, because with both corners loaded the fast view takes the slow clock to
# output and hides hold misses at the top.
set results $::env(LAYOUT_RESULTS)
set corner $::env(LAYOUT_CORNER)
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(LAYOUT_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $results/placed.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_RC)
estimate_parasitics -placement

# timing view of this corner
set level [[ord::get_db_block] getName]
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib

# Block every used layer over the partition in its LEF, so that the top routes across it on M7
# only.
if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
