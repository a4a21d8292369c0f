include = "signoff/iex.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/iex/synth.v"
def = "build/iex/final.def"
gds = "build/iex/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iex_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iex_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "iex_cluster"
lef = "build/iex_cluster/iex_cluster.lef"
gds = "build/iex_cluster/final.gds"
lib = { slow = "build/iex_cluster/iex_cluster_slow.lib", typical = "build/iex_cluster/iex_cluster_typical.lib", fast = "build/iex_cluster/iex_cluster_fast.lib" }

[[macro]]
name = "iex_network"
lef = "build/iex_network/iex_network.lef"
gds = "build/iex_network/final.gds"
lib = { slow = "build/iex_network/iex_network_slow.lib", typical = "build/iex_network/iex_network_typical.lib", fast = "build/iex_network/iex_network_fast.lib" }

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
