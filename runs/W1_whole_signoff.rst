Whole sign-off runs (run W1)
============================

Each level was run whole by the sign-off command from a clean checkout, the partitions and the second
stepping at commit 07dce08 and the network and the top at commit 23bbdf8 (same RTL, layouts and
constraints), with the layouts of runs C6 (cluster), N2 (network), T8 (top) and E1 (second stepping) in
the build folder.

Cluster
-------

The cluster's run ends in SIGNOFF PASS, 27 checks passed, with nothing left pending. Lines from its
report::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS iex_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Second stepping
---------------

The cluster with the machine-check ECO ends in SIGNOFF PASS, 28 checks passed, including the frozen
check against the routed cluster, power (53.1 mW) and IR drop. Its figures are recorded in
``runs/signoff.csv`` under ``iex_cluster-eco``.

Network
-------

The network's run ends in SIGNOFF OPEN: 25 checks pass, among them bench, gate-level simulation,
coverage, timing (setup +27.3 ps, hold +2.7 ps), DRC, LVS, power (23.7 mW) and IR drop. Its mutant
draws stay open::

   OPEN  mutants      0 of 2 items passed
           fail all: 53.333 % (at least 85), 16 of 30 caught
           fail control: 50 % (at least 70), 10 of 20 caught
   SIGNOFF OPEN iex_network (not signed off): 25 passed; open: mutants

The survivors lie mostly in pool slots 10 to 18, which no run fills (the highest occupancy in any run
is 10 slots), and in the order matrix rows of those slots. A directed case that fills a pool to 13
slots was tried but did not yet pass its own occupancy check in the round with a flush, and it is
not part of the bench.

Top
---

The top's run ends in SIGNOFF OPEN: 26 checks pass, among them setup +139.0 ps and hold +7.3 ps on the
partitions' views, DRC and LVS of the merged GDS, gate-level simulation and power (241.0 mW for the
whole complex on the workload). Three stay open::

   PASS  slack        36 of 36 items passed
   PASS  crossings    7 of 7 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      18 of 18 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       1 of 2 items passed
   SIGNOFF OPEN iex (not signed off): 26 passed; open: mutants, ir, levels

The IR check loads each cluster's 53.1 mW at one node near its centre and reads 4.6% on VDD and 4.7%
on VSS. The project's own IR check, with each partition's current spread over the vias that land on its
pins, reads 0.32% and 0.46% on run T8. The levels check is open because the network's run is OPEN.
