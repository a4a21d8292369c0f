{
 "top": "iex_cluster",
 "files": [
  "build/eco/rtl/iex_pkg.sv",
  "build/eco/rtl/iex_regfile.sv",
  "build/eco/rtl/iex_select.sv",
  "build/eco/rtl/iex_issue_queue.sv",
  "build/eco/rtl/iex_live_table.sv",
  "build/eco/rtl/iex_operand.sv",
  "build/eco/rtl/iex_alu.sv",
  "build/eco/rtl/iex_reset_sweep.sv",
  "build/eco/rtl/iex_cluster.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0718,
   "target_ns": 1.0718
  }
 ],
 "reset": {
  "port": "rst",
  "active": "high",
  "sync": true
 },
 "bench": {
  "top": "iex_tb",
  "files": [
   "build/eco/rtl/iex_pkg.sv",
   "build/eco/rtl/iex_sync.sv",
   "build/eco/rtl/iex_test_mux.sv",
   "build/eco/rtl/iex_tag_table.sv",
   "build/eco/rtl/iex_result_queue.sv",
   "build/eco/rtl/iex_grant.sv",
   "build/eco/rtl/iex_network_report.sv",
   "build/eco/rtl/iex_network.sv",
   "build/eco/rtl/iex_reset_core.sv",
   "build/eco/rtl/iex_reset_ahb.sv",
   "build/eco/rtl/iex_dispatch.sv",
   "build/eco/rtl/iex_broadcast.sv",
   "build/eco/rtl/iex_completion.sv",
   "build/eco/rtl/iex_report_register.sv",
   "build/eco/rtl/iex_ahb_slave.sv",
   "build/eco/rtl/iex_config.sv",
   "build/eco/rtl/iex_counters.sv",
   "build/eco/rtl/iex.sv",
   "build/eco/bench/model/iex_model.sv",
   "build/eco/bench/tb/iex_interface_checker.sv",
   "build/eco/bench/tb/iex_tb.sv"
  ],
  "inc": [
   "build/eco/bench/tb",
   "build/eco/bench/tests/cases"
  ],
  "plusargs": [
   "+test=workload",
   "+test=stress",
   "+test=directed",
   "+test=machine_check",
   "+test=resets +verilator+rand+reset+2",
   "+test=ahb",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=random +seed=4"
  ],
  "seconds": 40,
  "instance": "dut.u_cluster0"
 },
 "spec": "doc/specification.rst",
 "model": "build/eco/bench/model/iex_model.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "make/eco.mk",
  "sdc": [
   "constraints/iex_cluster_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}