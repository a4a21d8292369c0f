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

# Faults of the project's own checks, each planted in the copy's sources or built files
[[fault]]
name = "partition_scan_enable_tied_low"
build = "python3 tests/faults/tie_pin.py build/iex/final.v u_cluster2 scan_en 0"
command = "make own-scan-iex"
says = "iex FAILED: 4 of 28 chains"
needs = ["build/iex/final.v", "build/iex_cluster/final.v", "build/iex_network/final.v"]

[[fault]]
name = "issue_queue_valid_unreset"
patch = "tests/faults/issue_queue_valid_reset.patch"
command = "make own-reset-x-rtl"
says = "cmp_valid is xxxx"

[[fault]]
name = "rename_reallocates_revived_tag"
build = "patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i tests/faults/rename_breaks_rule7.patch"
command = "make interface-bench"
says = "before the global report of its revived entry"

[[fault]]
name = "network_reset_tied_off"
build = "python3 tests/faults/tie_pin.py build/iex/final.v u_network rst 0"
command = "make own-reset-x-netlist"
says = "rpt_glb_valid is xx"
needs = ["build/iex/final.v", "build/iex_cluster/final.v", "build/iex_network/final.v"]

[[fault]]
name = "weak_partition_clock_branch"
build = "python3 tests/faults/weak_clock_buffers.py build/iex/final.v --containing clk_partitions"
command = "make own-flat-timing"
says = "FAIL: func at ss: clock clk skew"
needs = ["build/iex/final.v", "build/iex/final.spef", "build/iex_cluster/final.v", "build/iex_cluster/final.spef",
         "build/iex_network/final.v", "build/iex_network/final.spef"]

[[fault]]
name = "clock_pin_off_the_corner"
build = "python3 tests/faults/move_pin.py build/iex/final.def clk left 0.5"
command = "make own-floorplan-iex"
says = "1 misplaced, such as clk"
needs = ["build/iex/final.def", "build/iex/placed.def"]

[[fault]]
name = "slvt_heavy_repair"
build = "python3 tests/faults/swap_flavour.py build/iex/final.def 40"
command = "make own-vt-iex"
says = "vt_mix: FAIL: SL is"
needs = ["build/iex/final.def"]

[[fault]]
name = "thinned_grid_vias"
build = "make fault-thin-top-grid FAULT_RUN=1"
command = "make own-ir-feed"
says = "ir_feed: FAIL: VDD: worst drop"
needs = ["build/iex/final.odb", "build/iex_cluster/final.def", "build/iex_network/final.def",
         "build/iex_cluster/iex_cluster.lef", "build/iex_network/iex_network.lef",
         "build/own_checks/ir_runs/iex_cluster/report.json", "build/own_checks/ir_runs/iex_network/report.json",
         "build/own_checks/ir_runs/iex_cluster/ir/VDD.current.csv", "build/own_checks/ir_runs/iex_cluster/ir/VSS.current.csv",
         "build/own_checks/ir_runs/iex_network/ir/VDD.current.csv", "build/own_checks/ir_runs/iex_network/ir/VSS.current.csv"]

[[fault]]
name = "missing_pin_row"
build = "python3 tests/faults/drop_pin_rows.py build/own_checks/ir_runs/iex_cluster/ir/VDD.current.csv build/iex_cluster/iex_cluster.lef VDD 6 && if [ -f build/signoff/iex_cluster/ir/VDD.current.csv ]; then python3 tests/faults/drop_pin_rows.py build/signoff/iex_cluster/ir/VDD.current.csv build/iex_cluster/iex_cluster.lef VDD 6; fi"
command = "make own-ir-feed"
says = "has no row on VDD pin shape 6 of 11"
needs = ["build/iex/final.odb", "build/iex_cluster/final.def", "build/iex_network/final.def",
         "build/iex_cluster/iex_cluster.lef", "build/iex_network/iex_network.lef",
         "build/own_checks/ir_runs/iex_cluster/report.json", "build/own_checks/ir_runs/iex_network/report.json",
         "build/own_checks/ir_runs/iex_cluster/ir/VDD.current.csv", "build/own_checks/ir_runs/iex_cluster/ir/VSS.current.csv",
         "build/own_checks/ir_runs/iex_network/ir/VDD.current.csv", "build/own_checks/ir_runs/iex_network/ir/VSS.current.csv"]
