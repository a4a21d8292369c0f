# Partition views for the top

# One corner per session, because with several corners loaded the fast view takes the slow clock to
# output and hides hold misses at the top.
set results $::env(LAYOUT_RESULTS)
set corner $::env(LAYOUT_CORNER)
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $results/final.odb

# Port budgets count from the registers' mean arrival, as in the routing stage.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_RC)
extract_parasitics -for_timing -ext_model_file $::env(LAYOUT_RCX)

# timing view of this corner
set level [[ord::get_db_block] getName]
report_clock_latency -clock clk -digits 1
puts [format "abstract: %s at %s, mean clock insertion %.1f ps" $level $corner [mean_clock_arrival clk]]
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib

# Block every used layer over the partition in its LEF, so that the top routes across it on M7
# only.
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
