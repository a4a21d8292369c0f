include = "signoff/iex_cluster_lp.limits.toml"
name = "iex_cluster-lp"
design = "designs/iex_cluster_lp.json"

[files]
synth = "build/lp/iex_cluster/synth.v"
def = "build/lp/iex_cluster/final.def"
gds = "build/lp/iex_cluster/final.gds"

[frozen]
start = "build/iex_cluster/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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

# Faults of the clock gates' assertions, each planted in the copy's RTL and caught by the workload run
[[fault]]
name = "lp_read_clock_every_bank"
patch = "tests/faults/lp_read_clock_every_bank.patch"
command = "make lp-bench"
says = "failed assertions 'iex_operand.sv:202'"

[[fault]]
name = "lp_bank_bus0_wakeup"
patch = "tests/faults/lp_bank_bus0_wakeup.patch"
command = "make lp-bench"
says = "failed assertions 'iex_operand.sv:196 iex_operand.sv:202'"

[[fault]]
name = "lp_write_gate_without_sweep"
patch = "tests/faults/lp_write_gate_without_sweep.patch"
command = "make lp-bench"
says = "failed assertions 'iex_regfile.sv:40'"
