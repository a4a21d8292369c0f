First synthesis (run S1)
========================

Every level was synthesized at the slow corner from the first complete RTL, to count cells and set the
issue-queue depth.

The cluster came out at 15,130 cells at the planned depth of 24 entries, 12,114 at 16 and 18,660 at 32.
Since 32 comes nearest the estimate of 22,000 and lies in the accepted range, the depth was set to 32.
With scan-ready flops kept at their own polarity the final figure was 19,089 cells plus the six macros.

The network came out at 53,473 cells and 8,623 flops, 2.8 times its estimate. The data words of its
queues take 4,864 flops, and the evicted entries that wait out their revival window add about a third to
the plan's 5,400 flops. Each enabled register costs a flop, an inverter and a multiplexer in this
library. Merging the live queue and the evicted entries into one pool per cluster later took it to
49,997 cells. The top's own logic is 2,699 cells, a quarter of its estimate, since it is mostly registers.

========== ============ ====== ========= ===========
level      cells        flops  area um2  worst slack
========== ============ ====== ========= ===========
cluster    19,089       3,839  4,379     -29 ps
network    53,473       8,623  7,328     +3 ps
top        2,699        957    417       +80 ps
========== ============ ====== ========= ===========

The cluster's one miss was the flush compare between its result register and its result and completion
outputs, a path from an input port to an output port. The compare moved to the receivers: the top's
completion register and the network's input register drop killed items. The figures are the synthesis
tool's own estimate with wire loads and were not checked by placement at this point.
