include = "signoff/iex_cluster.limits.toml"
design = "designs/iex_cluster.json"

[files]
synth = "build/iex_cluster/synth.v"
def = "build/iex_cluster/final.def"
gds = "build/iex_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iex_cluster_func.sdc", "constraints/iex_cluster_budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iex_cluster_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[timing.port]]
name = ["disp_valid", "disp_uop", "alloc_*"]
modes = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = ["flush_valid"]
modes = ["func"]
input_pct = [0.0, 47.0]

[[timing.port]]
name = ["flush_rob"]
modes = ["func"]
input_pct = [0.0, 38.0]

[[timing.port]]
name = ["bus_valid", "bus_tag", "bus_home"]
modes = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["bus_data"]
modes = ["func"]
input_pct = [0.0, 48.0]

[[timing.port]]
name = ["cluster_id", "rst"]
modes = ["func"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["hold"]
modes = ["func"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_pct = [0.0, 68.0]

[[timing.port]]
name = ["iq_room", "sweep_done"]
modes = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
output_pct = [0.0, 53.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0.0, 68.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Faults of the project's own checks, each planted in the copy's built files
[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/tie_pin.py build/iex_cluster/final.v u_operand.exec_dst_valid SE 0"
command = "make own-scan-iex_cluster"
says = "iex_cluster FAILED: 1 of 4 chains"
needs = ["build/iex_cluster/final.v"]

[[fault]]
name = "macro_pins_to_the_edge"
build = "python3 tests/faults/turn_macro.py build/iex_cluster/final.def u_regfile_bus0_a.u_macro"
command = "make own-floorplan-iex_cluster"
says = "FAIL: macro u_regfile_bus0_a.u_macro: orientation"
needs = ["build/iex_cluster/final.def", "build/iex_cluster/placed.def"]

[[fault]]
name = "slvt_heavy_repair"
build = "python3 tests/faults/swap_flavour.py build/iex_cluster/final.def 40"
command = "make own-vt-iex_cluster"
says = "vt_mix: FAIL: SL is"
needs = ["build/iex_cluster/final.def"]

[[fault]]
name = "weak_clock_trunk"
build = "python3 tests/faults/weak_clock_buffers.py build/iex_cluster/final.v --trunk"
command = "make own-partition-clock-iex_cluster"
says = "FAIL: func at ss: clock clk insertion"
needs = ["build/iex_cluster/final.v", "build/iex_cluster/final.spef"]
