# iex_cluster at the 1066 MHz speed grade: the base revision's design, laid out again for the grade's clock in
# its own build folder (make GRADE=1066). -D build=DIR times another build with the grade's limits.
include = "signoff/iex_cluster_1066.limits.toml"
name = "iex_cluster-1066"
design = "designs/iex_cluster_1066.json"

[vars]
build = "build/grade_1066"

[files]
synth = "$build/iex_cluster/synth.v"
def = "$build/iex_cluster/final.def"
gds = "$build/iex_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iex_cluster_1066_func.sdc", "constraints/iex_cluster_1066_budgets.sdc"]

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
input_pct = [0.0, 70.0]

[[timing.port]]
name = ["flush_valid"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["flush_rob"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["bus_valid", "bus_tag", "bus_home"]
modes = ["func"]
input_pct = [0.0, 47.0]

[[timing.port]]
name = ["bus_data"]
modes = ["func"]
input_pct = [0.0, 65.0]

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
input_pct = [0.0, 75.0]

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
output_pct = [0.0, 76.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0.0, 72.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
