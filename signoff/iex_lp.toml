include = "signoff/iex_lp.limits.toml"
name = "iex-lp"
design = "designs/iex_lp.json"
patience = 3

# The derivative changes the cluster alone. The top keeps the base's routed layout and synthesized
# netlist, and is timed and merged again with the derivative cluster's views (make lp-views). Its DEF is
# the base top's byte for byte, which the build checks, so it keeps the base's ports, pins, pin order and
# outline; the frozen check refuses a start that is the final layout itself.
[files]
synth = "build/iex/synth.v"
def = "build/lp/iex/final.def"
gds = "build/lp/iex/final.gds"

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
lef = "build/lp/iex_cluster/iex_cluster.lef"
gds = "build/lp/iex_cluster/final.gds"
lib = { slow = "build/lp/iex_cluster/iex_cluster_slow.lib", typical = "build/lp/iex_cluster/iex_cluster_typical.lib", fast = "build/lp/iex_cluster/iex_cluster_fast.lib" }

# The derivative rests on the base's network build, build/iex_network from make route-iex_network, whose own
# run is signoff/iex_network.toml.
[[macro]]
name = "iex_network"
lef = "build/iex_network/iex_network.lef"
gds = "build/iex_network/final.gds"
lib = { slow = "build/iex_network/iex_network_slow.lib", typical = "build/iex_network/iex_network_typical.lib", fast = "build/iex_network/iex_network_fast.lib" }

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

# AHB-Lite inputs that no register needs
[[allow]]
what = "unread_input"
names = [
  "ahb_htrans[0]", "ahb_hwdata[31]", "ahb_hwdata[30]", "ahb_hwdata[29]", "ahb_hwdata[28]", "ahb_hwdata[27]",
  "ahb_hwdata[26]", "ahb_hwdata[25]", "ahb_hwdata[24]", "ahb_hwdata[23]", "ahb_hwdata[22]", "ahb_hwdata[21]",
  "ahb_hwdata[20]", "ahb_hwdata[19]", "ahb_hwdata[18]", "ahb_hwdata[17]", "ahb_hwdata[16]", "ahb_hwdata[15]",
  "ahb_hwdata[14]", "ahb_hwdata[13]", "ahb_hwdata[12]", "ahb_hwdata[11]", "ahb_hwdata[10]", "ahb_hwdata[9]",
  "ahb_hwdata[8]", "ahb_hwdata[7]", "ahb_hwdata[6]", "ahb_hwdata[5]", "ahb_hwdata[4]", "ahb_hwdata[3]",
  "ahb_hwdata[2]"
]
reason = "only CONTROL[1:0] and STATUS[0] are writable, so write data bits 31 to 2 reach no register; HTRANS bit 0 tells BUSY from IDLE and SEQ from NONSEQ, which the slave treats alike"

# clock-domain crossings of the AHB-Lite slave and the resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset input is synchronized by two flops in the core domain before it reaches any other register"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
modes = ["func"]
reason = "the AHB reset input is synchronized by two flops in the AHB domain before it reaches any other register"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_config.acknowledge", "u_config.draining"]
reason = "the four-phase request and acknowledge of the AHB-Lite slave, and the core-in-reset flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_write", "u_ahb_slave.request_wdata", "u_ahb_slave.request_index"]
reason = "held from before the request rises until the acknowledge returns; the core side takes them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_config.answer_rdata"]
reason = "held from before the acknowledge rises until the request falls; the AHB side takes it when its synchronized acknowledge rises"
