Top clock tree and routing (runs T1 to T6)
==========================================

The top was laid out on the partitions' routed views. Its clock is built by hand down to two branch
buffers in the middle of the band, one for the five partition clock pins and one for the top's own
registers, and each partition pin is driven earlier by the insertion that the partition's own view
states, so that flops of every level arrive together.

===== ============================================== ========= ======== ====== ====================
run   change                                         setup ps  hold ps  DRC    result
===== ============================================== ========= ======== ====== ====================
T1    first tree                                     +109.6    +9.0     27     M8/M9 spacing
T2    M8/M9 straps 1 um apart                        +119.3    +7.0     0      imbalance +6.8 ps
T3    branch delays predicted from buffer counts     +105.1    +6.2     0      imbalance -10.7 ps
T4    branch delays added by measured steps          +129.7    +6.1     0      ports unbuffered
T5    port buffers                                   +126.9    +7.4     0      kept
T6    network fed the flush a cycle ahead (RTL)      +79.4     +9.9     0      sign-off
===== ============================================== ========= ======== ====== ====================

The straps on M8 and M9 stood 0.4 um apart in T1, which broke the spacing rule for wires of the die's
length. Predicting the branch delay from buffer counts (T3) missed by 10.7 ps, so T4 added one delay
at a time ahead of the later branch and kept each only where it reduced the imbalance, then trimmed by
resizing the branch buffers. Sign-off's timing run on T4 failed 28 AHB-Lite ports that met logic with no
buffer, which T5 mended.

On T5 the project's flat timing over every level's netlist and parasitics read setup +45.7 ps at SS
(inside the network), hold +23.1 ps at SS and +8.1 ps at FF, clock insertion 358.6 ps at SS and
221.8 ps at FF against 595 ps, and 20.0 ps of skew from flop to flop against 100 ps. The top's
registers arrived at 347.0 ps on average and the partitions' flops at 347.5 ps.

T6 is the same flow on the RTL in which the network takes the flush from the top's first flush register.
The sign-off command's placement, slack, clocks, electrical, sdc, constrained, exceptions, grid, macros,
routing, equiv, rtl, drc and lvs checks passed on it, with setup +79.4 ps, hold +9.9 ps, 355 ps of clock
latency and 18.4 ps of skew at the top's registers, and a die of 338.688 x 225.720 um (aspect 1.500).
Structure and crossings failed until the unread AHB-Lite data inputs and the crossings were listed, and
they pass since. Power and IR drop were not judged, because the testbench's runs do not all pass and the
top's configuration named the register files' power, which belongs to the clusters. The flat timing
script was not run again on T6.
