# iex_network at the 1066 MHz speed grade: the base revision's design, laid out again for the grade's clock in
# its own build folder (make GRADE=1066). -D build=DIR times another build with the grade's limits.
include = "signoff/iex_network_1066.limits.toml"
name = "iex_network-1066"
design = "designs/iex_network_1066.json"

[vars]
build = "build/grade_1066"

[files]
synth = "$build/iex_network/synth.v"
def = "$build/iex_network/final.def"
gds = "$build/iex_network/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iex_network_1066_func.sdc", "constraints/iex_network_1066_budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iex_network_shift.sdc"]

# the clusters' register files, simulated where the bench runs the whole complex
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
name = ["disp_valid", "disp_uop"]
modes = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = ["flush_*"]
modes = ["func"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["rst"]
modes = ["func"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = ["rpt_*", "steer_error*"]
modes = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["bus_*"]
modes = ["func"]
output_pct = [0.0, 15.0]

[[timing.port]]
name = ["hold"]
modes = ["func"]
output_pct = [0.0, 80.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0.0, 56.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
