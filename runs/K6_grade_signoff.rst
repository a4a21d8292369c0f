The grade's whole sign-off (runs K6 to K8)
=========================================

Run K6 ran ``make signoff GRADE=1066 SIGNOFF_ARGS="--record -j 5" SIGNOFF_JOBS=3`` on run K5's layouts.
It found three things that the timing runs before it could not: the locked testbench's AHB case fails at
gate level at the grade's clock, the grade's network was one placement step wider than the base's, and
the grade's top did not keep the base top's pins. Run K7 laid out the network on the base's outline and
the top on the base top's pins, and run K8 ran the whole sign-off again, with the record, on those
layouts.

The AHB case at 0.9381 ns
-------------------------

The cluster's and the network's gate-level runs failed ``test=ahb`` from three of their four start
states (seeds 1 and 2 and all ones), with both the synthesized and the routed netlists::

   fail synth/test=ahb: fails from seed1, seed2, ones: ... COUNT_HOLD_CYCLES is 0 after demanded traffic

The case (``tests/cases/registers.svh``, locked) clears the counters, drives 300 cycles of random traffic
with flushes and 200 of stress traffic, and then needs at least one hold cycle. The same bench binaries
were run by hand with the gate-level runs' arguments at both periods:

====================================== ================ ================ ================ ========
Binary, period                         seed 1           seed 2           seed 3           all ones
====================================== ================ ================ ================ ========
Base RTL, 1.0718 ns                    12               12               12               12
Base RTL, 0.9381 ns                    0                0                28               0
Base synthesized cluster, 1.0718 ns    12
Base synthesized cluster, 0.9381 ns    0
Grade synthesized cluster, 1.0718 ns   12
Grade synthesized cluster, 0.9381 ns   0
====================================== ================ ================ ================ ========

Hold cycles counted after the stress traffic (``COUNT_HOLD_CYCLES``); the zero start state, which the
RTL bench check uses, gives 28 at 0.9381 ns. The base's RTL and netlist behave as the grade's do, and the
grade's routed netlists of every level are proved equal to the RTL (``make equiv-LEVEL GRADE=1066
NETLIST=build/grade_1066/LEVEL/final.v``, verdict EQUIVALENT for all three). The case therefore depends on
the ratio of the core clock to the 400 MHz AHB clock and on the start state, not on the grade's logic;
how the start state reaches the traffic (most likely through the reset synchronizers' release against
the AHB clock) was not traced. The bench is locked, so the case stays in and fails: the rows
``iex_cluster-1066:gatesim:*/test=ahb`` and ``iex_network-1066:gatesim:*/test=ahb`` in ``signoff/pending``
list it.

Outline and pins
----------------

The network's floorplan sizes its width from the area of its own netlist, which made the grade's network
222.912 um wide against the base's 221.184 (``make own-grade-outlines GRADE=1066`` failed on it). The
limits' goal of 16,680 to 17,720 um2 still passed, but the grade keeps the base's outline, so the
network's floorplan now takes the base's outline when the grade gives it (``LAYOUT_OUTLINE``).

The top's pins were placed by the pin placer as in the base, but the placer follows the partitions' own
pins, which differ in the grade, so the frozen check found 436 pins moved and 410 out of order. The
grade's top now draws every signal pin as it stands in the base top's routed DEF
(``flow/iex/pins_from_def.tcl``). Placed with the pin placer's own command, 305 pins came out 1 nm
taller; drawn in database units from the DEF, all 557 match and the frozen check passes on ports, pins,
pin order and outline. The top was laid out twice in K7 for that reason; the figures below are those of
the second layout.

Run K7
------

================================ ============ ============
Figure                           K5           K7
================================ ============ ============
Network die (um)                 222.912 x    221.184 x
                                 77.760       77.760
Network, flow setup/hold         +20.1/+9.2   +22.1/+4.3
Top, flow setup/hold             +115.0/+9.7  +95.8/+8.3
Top on the views, sign-off       not run      +96.5/+8.9
Frozen check of the top          fail         pass
Flat setup, SS                   +30.5        +29.6
Flat hold, SS and FF             +21.8, +8.3  +18.7, +5.7
Flat clk insertion/skew, SS      374.0/21.1   387.2/25.3
Budget groups missed (own)       0 of 57      1 of 57
================================ ============ ============

The one budget that K7 misses is the network's scan outputs in ``func``: the top's side takes 18.3 ps
more than the 55% of the period that the network assumes, while the network leaves 121.4 ps behind
them (``make port-slack-iex_network GRADE=1066``). The chains shift at 100 MHz in ``shift``, where every
level passes, so this is a miss of the functional-mode budget of a scan port only. It was left as a
listed miss rather than laying the network out again, which would move the top's side of every other
budget once more (runs K3 to K5). The next least margins are cluster 3's flush ROB index (+6.8 ps) and
the network's dispatch inputs (+10.6 ps).

Run K8
------

``make signoff GRADE=1066 SIGNOFF_ARGS="--record -j 5" SIGNOFF_JOBS=3`` at commit aae1a2b on run K7's
layouts, which the make rebuilt nothing of. The record wrote the figures of all three configurations to
``runs/signoff.csv``.

================== ============================================================ ==============
Configuration      Verdict                                                      Setup / hold
================== ============================================================ ==============
iex_cluster-1066   SIGNOFF OPEN: 27 passed; open: gatesim (the AHB case, listed)  +40.8 / +7.1
iex_network-1066   SIGNOFF OPEN: 26 passed; open: gatesim (the AHB case, listed)  +27.1 / +7.4
iex-1066           SIGNOFF FAIL: 27 passed; failed: gatesim, ir; open: levels     +96.5 / +8.9
================== ============================================================ ==============

The top's ``ir`` check read::

   fail drop/VDD: 2.205 % (at most 2), 15.4 mV at u_cluster3 (254.04, 33.663)
   drop/VSS: 1.752 % (at most 2), 12.3 mV at u_cluster1 (254.04, 191.673)

The complex draws 267.6 mW against release 1.3's 241.6 mW, and the command's model draws each
partition's power at its centre as before (run G1). The own IR check on the grade's pin currents read
0.48% on VDD and 0.46% on VSS, and its split of the worst drop (pin shape 0.80 to 1.39 mV, M8 1.23 to
1.40 mV, M7 0.50 to 0.82 mV, each via layer under 0.3 mV) asks for no change of the grid. Following the
grid rule of the grade, the released grid stays, and ``iex-1066:ir:drop/VDD`` went into
``signoff/pending`` as a 'tool:' row with that evidence, beside ``iex-1066:gatesim:*/test=ahb``. The
levels check is open because both partitions' runs are.

Own checks on the same layouts: 17 of 18 passed (scan shift of every chain, reset from X on RTL and
netlist, flat timing, floorplan targets, Vt mix, each partition's clock, own IR, the grade's outlines).
``own-budgets`` failed on the network's functional-mode scan outputs (-18.3 ps), as in K7.

Other figures: mutants 27 of 30 and 20 of 20 (cluster), 26 of 30 and 17 of 20 (network), 29 of 30 and
19 of 20 (top); the workload at 4.000 results and 2.000 broadcasts a cycle; 0 router violations, DRC and
LVS clean at every level; the network's own drop 0.56% (3.92 mV at a buffer), within its 1% but twice
release 1.3's 0.26%, which was not looked into further.
