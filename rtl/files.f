// Meionite-IEX sources in compile order

// shared definitions
rtl/iex_pkg.sv

// wrappers
rtl/iex_sync.sv
rtl/iex_test_mux.sv
rtl/iex_clock_gate.sv
rtl/iex_regfile.sv

// cluster partition
rtl/iex_select.sv
rtl/iex_issue_queue.sv
rtl/iex_live_table.sv
rtl/iex_operand.sv
rtl/iex_alu.sv
rtl/iex_reset_sweep.sv
rtl/iex_cluster.sv

// network partition
rtl/iex_tag_table.sv
rtl/iex_result_queue.sv
rtl/iex_grant.sv
rtl/iex_network_report.sv
rtl/iex_network.sv

// top level
rtl/iex_reset_core.sv
rtl/iex_reset_ahb.sv
rtl/iex_dispatch.sv
rtl/iex_broadcast.sv
rtl/iex_completion.sv
rtl/iex_report_register.sv
rtl/iex_ahb_slave.sv
rtl/iex_config.sv
rtl/iex_counters.sv
rtl/iex.sv
