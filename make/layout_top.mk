# Layout of the top beyond the rules that every level shares

# The top's clock and route stages also read the procedures that measure the clock's balance across
# the partitions, so those go into the record of their inputs.
$(BUILD)/iex/clock.inputs: private layout_sources_clock += flow/iex/balance.tcl
$(BUILD)/iex/route.inputs: private layout_sources_route += flow/iex/balance.tcl
