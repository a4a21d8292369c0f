include = "signoff/iex_network.limits.toml"
design = "designs/iex_network.json"

[files]
synth = "build/iex_network/synth.v"
def = "build/iex_network/final.def"
gds = "build/iex_network/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iex_network_func.sdc", "constraints/iex_network_budgets.sdc"]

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
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["flush_*"]
modes = ["func"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["rst"]
modes = ["func"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_pct = [0.0, 47.0]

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
output_pct = [0.0, 50.0]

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
build = "python3 tests/faults/tie_pin.py build/iex_network/final.v flush_valid_q SE 0"
command = "make own-scan-iex_network"
says = "iex_network FAILED: 1 of 9 chains"
needs = ["build/iex_network/final.v"]

[[fault]]
name = "reset_pin_on_the_short_edge"
build = "python3 tests/faults/move_pin.py build/iex_network/final.def rst left 0.5"
command = "make own-floorplan-iex_network"
says = "1 misplaced, such as rst on left"
needs = ["build/iex_network/final.def", "build/iex_network/placed.def"]

[[fault]]
name = "slvt_heavy_repair"
build = "python3 tests/faults/swap_flavour.py build/iex_network/final.def 40"
command = "make own-vt-iex_network"
says = "vt_mix: FAIL: SL is"
needs = ["build/iex_network/final.def"]

[[fault]]
name = "weak_clock_trunk"
build = "python3 tests/faults/weak_clock_buffers.py build/iex_network/final.v --trunk"
command = "make own-partition-clock-iex_network"
says = "FAIL: func at ss: clock clk insertion"
needs = ["build/iex_network/final.v", "build/iex_network/final.spef"]
