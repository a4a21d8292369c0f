{
 "top": "iex",
 "files": [
  "rtl/iex_pkg.sv",
  "rtl/iex_sync.sv",
  "rtl/iex_test_mux.sv",
  "rtl/iex_clock_gate.sv",
  "rtl/iex_regfile.sv",
  "rtl/iex_select.sv",
  "rtl/iex_issue_queue.sv",
  "rtl/iex_live_table.sv",
  "rtl/iex_operand.sv",
  "rtl/iex_alu.sv",
  "rtl/iex_reset_sweep.sv",
  "rtl/iex_cluster.sv",
  "rtl/iex_tag_table.sv",
  "rtl/iex_result_queue.sv",
  "rtl/iex_grant.sv",
  "rtl/iex_network_report.sv",
  "rtl/iex_network.sv",
  "rtl/iex_reset_core.sv",
  "rtl/iex_reset_ahb.sv",
  "rtl/iex_dispatch.sv",
  "rtl/iex_broadcast.sv",
  "rtl/iex_completion.sv",
  "rtl/iex_report_register.sv",
  "rtl/iex_ahb_slave.sv",
  "rtl/iex_config.sv",
  "rtl/iex_counters.sv",
  "rtl/iex.sv"
 ],
 "inc": [],
 "defines": [
  "IEX_LOW_POWER"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0718,
   "target_ns": 1.0718
  },
  {
   "port": "ahb_hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ahb_hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "iex_tb",
  "files": [
   "model/iex_model.sv",
   "tb/iex_interface_checker.sv",
   "tb/iex_tb.sv"
  ],
  "inc": [
   "tb",
   "tests/cases"
  ],
  "plusargs": [
   "+test=workload",
   "+test=stress",
   "+test=directed",
   "+test=resets +verilator+rand+reset+2",
   "+test=ahb",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=random +seed=4"
  ],
  "seconds": 40,
  "defines": [
   "IEX_LOW_POWER"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/iex_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "iex_cluster",
  "iex_network"
 ],
 "platform": "asap7",
 "flow": {
  "config": "make/lowpower.mk",
  "sdc": [
   "constraints/iex_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}