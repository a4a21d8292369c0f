# Cluster constraints with too much setup uncertainty and a heavy clock net

source [file join [file dirname [info script]] .. .. constraints iex_cluster_func.sdc]

# Take most of the period as uncertainty, so that setup fails.
set_clock_uncertainty -setup 800 [get_clocks clk]

# Load the clock port's net with 1 pF, so that every flop is clocked late.
set_load 1000 [get_nets clk]
