# Synthesis of one level

set level $env(SYNTH_LEVEL)
set out $env(SYNTH_OUT)
file mkdir $out $out/reports
puts "synth: $level into $out"

set_thread_count $env(THREADS)

# read libraries, LVT first and the macro last
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Bar the platform's weak cells, DFFHQx4 and DFFLQx4 (no scan twin) and the asynchronous flop (no scan twin,
# and the design resets synchronously). Scan flops and clock gates stay where the RTL places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# read layout views and wire parasitics for the estimate
read_lef $env(SYNTH_LEFS)
flow_source $env(SYNTH_RC)

# Count port delays from the registers' clock edge, as the constraints' reference pin does once the tree is
# built. With a tree depth in the estimate, inputs would gain and outputs lose that depth.
set_layout_estimate -figures {latency 0}

# read the sources from the file list
set sources {}
set list [open $env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} continue
    lappend sources $line
}
close $list
set blackboxes {}
foreach module $env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
set defines {}
if {[info exists env(SYNTH_DEFINES)]} {
    foreach define $env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $level -ignore_assertions {*}$blackboxes {*}$defines {*}$sources

# Keep every register under its RTL name and polarity, so that the RTL check pairs them and scan sees them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constrain in functional mode
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SYNTH_SDC)

# build, with stages for the equivalence checker
puts "synth: building $level"
synthesize -effort high -stages $out/stages

# write the netlist and reports
write_netlist $out/synth.v
write_register_record $out/reports/registers.tsv
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 40 > $out/reports/paths.txt
report_checks -path_count 500 -format end > $out/reports/endpoints.txt
report_checks -from [all_inputs] -path_count 20 > $out/reports/paths_from_inputs.txt
report_checks -to [all_outputs] -path_count 20 > $out/reports/paths_to_outputs.txt
report_cell_usage > $out/reports/cells.txt
report_check_types > $out/reports/electrical.txt
report_self_check > $out/reports/self_check.txt
report_results
puts "synth: $level done"
