Whole sign-off of the layouts with spare cells (run W2)
======================================================

Every level of both revisions was judged whole by the sign-off command on the layouts of run S2, with the
figures recorded for the release runs, and followed by the project's own checks::

   make signoff SIGNOFF_ARGS="--record -j 5" SIGNOFF_JOBS=3        (commit a605c2f)

The layouts were those already built in the working build. Only the GDS files were merged again, since
the checkout gave the merge script a new date, and the record of every layout stage was unchanged.

Verdicts
--------

::

   SIGNOFF PASS iex_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS iex_network: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS iex_cluster-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL iex (not signed off): 28 passed; failed: faults; open: ir; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF OPEN iex-eco (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The second stepping's top ends in SIGNOFF OPEN on its 'tool:' row alone. The base top failed two of its
nine planted faults before planting them, because the command in the clean copy failed::

   ERROR faults       7 of 9 items passed, 44 s
           error thinned_grid_vias: the command fails without the fault: make[2]: *** [make/own_checks.mk:173: own-ir-feed] Error 2
   ir_feed: FAIL: iex_cluster: build/signoff/iex_cluster/ir/VDD.current.csv is missing

The command copies the project and its build for each fault run, and the copy held the partition run's
``report.json`` but not its current files (about 10 MB each), although both faults named them in their
``needs``. The own IR check now reads copies of the partitions' reports and current files that
``make own-ir-stage`` keeps beside the own checks (``build/own_checks/ir_runs``), renewed from the
partitions' runs whenever their current files are there, and ``make signoff`` takes those copies before
the base top's run. The faults name the copies. The missing-pin-row fault takes the rows out of the copy
and, where the copy of the build holds it, out of the partition's own file too. The fault check then
passed alone on the same layouts (commit 75ce5e8)::

   PASS  faults       9 of 9 items passed, 45 s

The base top was then run whole again without the release bars on the same layouts (commit f64b8f5 with
the documents' changes only)::

   OPEN  ir           0 of 2 items passed, 968 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 50 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN iex (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt

A clean clone's CI run then found the spare cells' supply pins on no supply net in the placed cluster
(``check-placed-cluster``, 468 pins), since the spares were inserted after the floorplan had joined the
cells' supply pins and stayed so until routing. The insertion now joins them at once (commit a20f79a).
Placement and routing are unchanged: the final DEF of every level built at a20f79a in release run R2
has the same SHA-256 as the one that this run judged, so this run's verdicts hold for the released
layouts.

Figures
-------

======================= ============ ============ ========== ============ ==================
level                   setup (ps)   hold (ps)    power      mutants      control mutants
======================= ============ ============ ========== ============ ==================
``iex_cluster``         +104.2       +7.2         53.22 mW   27 of 30     20 of 20
``iex_network``         +17.4        +3.9         23.59 mW   26 of 30     16 of 20
``iex_cluster-eco``     +97.4        +7.2         53.23 mW   28 of 30     20 of 20
``iex``                 +123.5       +9.5         241.52 mW  29 of 30     19 of 20
``iex-eco``             +123.5       +9.5         241.54 mW  29 of 30     19 of 20
======================= ============ ============ ========== ============ ==================

Against release 1.0 (run R1) the network lost 9.9 ps of setup (+27.3 to +17.4 ps), the top 10.5 ps
(+134.0 to +123.5 ps) and the cluster gained 2.0 ps. The network's worst setup path now runs from the
port ``res_tag[8]`` to ``in_demanded_q[1]``, within its input budget. The cluster's hold at FF is 0.8 ps
lower and the network's 1.2 ps higher.

The project's own checks passed on both revisions (15 of 15 and 11 of 11). The own IR check reads 1.76%
on VDD and 1.88% on VSS, with each partition pin shape's own current, and the flat timing +34.0 ps of
setup at SS and +4.6 ps of hold at FF. The clock's insertion across the levels rose from 358.3 to
388.3 ps at SS and its flop-to-flop skew from 19.3 to 33.0 ps, both within their limits of 595 and
100 ps. The latest flop at SS is ``u_network/spare_052_flop_0``, a spare flop on a leaf of the network's
tree, which drives nothing.

The evidence of the IR tool row (run I1) was read again on this top with
``scripts/ir_partition_nodes.py``: each partition still has one terminal row at its centre, and 82% to
87% of each partition's current enters through the 22 (network 28) landings within 11 um of that column,
for 4.65% on VDD and 4.70% on VSS::

   ir-nodes: VDD: u_cluster3: 165 landings on 11 pin rows carry 76.0 mA; the 22 within 11 um of x = 254.040 carry 82% (largest 4.03 mA, mean of the rest 0.098 mA)
   ir-nodes: VSS: u_cluster2: 165 landings on 11 pin rows carry 76.0 mA; the 22 within 11 um of x = 84.672 carry 86% (largest 4.17 mA, mean of the rest 0.076 mA)
   ir-nodes: VSS: worst node u_cluster2 on M1 at (84.672, 34.047), 32.9 mV (4.70%)

The IR check of sign-off command 1.6d gives the same figures as in run I1 on the earlier layouts (4.63%
and 4.69%), so the tool row was tried again and stands.
