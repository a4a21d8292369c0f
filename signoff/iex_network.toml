include = "signoff/iex_network.limits.toml"
design = "designs/iex_network.json"

[files]
synth = "build/iex_network/synth.v"
def = "build/iex_network/final.def"
gds = "build/iex_network/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iex_network_func.sdc"]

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
name = ["disp_valid", "disp_uop", "res_*"]
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["flush_*", "rst", "scan_in"]
modes = ["func"]
input_pct = [0.0, 30.0]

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
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
