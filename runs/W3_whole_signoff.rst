Whole sign-off with the metal-only second stepping (run W3)
===========================================================

Every level of both revisions was built in the working build and judged whole by the sign-off command,
with the figures recorded for the release runs, and followed by the project's own checks::

   make signoff SIGNOFF_ARGS="--record -j 5" SIGNOFF_JOBS=3        (commit 94d8593)

The own checks of the second stepping gained the ECO's equivalence, bounds and mask check while the run
went on (commit 8b41606), and the run's own-checks step read them. The base's layouts came out equal to
release 1.1's: the final DEF of the cluster, the network and the top has the same content as run R2's.
The GDS files were merged again, since the merge now drops repeated shapes.

Verdicts
--------

::

   SIGNOFF PASS iex_cluster-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iex_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS iex_network: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF OPEN iex-eco (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN iex (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record
   own-checks: all 15 checks passed on final data
   own-checks: all 16 checks passed on final data
   signoff: no run failed (each gives its verdict), and both revisions passed their own checks

Both tops end in SIGNOFF OPEN on their 'tool:' rows alone. The record changed for the second stepping's
cluster only:

========================== ============ ============
Figure                     Release 1.1  Release 1.2
========================== ============ ============
setup slack at SS          +97.4 ps     +66.2 ps
hold slack                 +7.2 ps      +7.2 ps
cell area                  3,357.41 um2 3,356.55 um2
power on the workload      53.2258 mW   53.2248 mW
wire length                200,037 um   200,071 um
========================== ============ ============

Mutant draws: cluster 28 of 30 and 20 of 20, network 26 of 30 and 16 of 20, the second stepping's
cluster 28 of 30 and 20 of 20. Coverage is full in every partition.

IR evidence on the new top
--------------------------

The second stepping's top holds the new cluster, so the evidence of the 'tool:' row was read again on
its IR check (``scripts/ir_partition_nodes.py`` on ``build/signoff/iex-eco/ir``)::

   ir-nodes: VDD: u_cluster3: 165 landings on 11 pin rows carry 76.0 mA; the 22 within 11 um of x = 254.040 carry 82% (largest 4.03 mA, mean of the rest 0.098 mA)
   ir-nodes: VDD: worst node u_cluster3 on M1 at (254.040, 33.663), 32.5 mV (4.65%)
   ir-nodes: VSS: u_cluster2: 165 landings on 11 pin rows carry 76.0 mA; the 22 within 11 um of x = 84.672 carry 86% (largest 4.17 mA, mean of the rest 0.076 mA)

Each partition still has one terminal row at its centre, and 82% to 87% of each cluster's current enters
through the 22 landings on that column. The own IR check reads 1.76% and 1.88% on both revisions.

Own checks of the second stepping
---------------------------------

::

   equiv: iex_cluster passed
   eco_bounds: all 58 bounds met
   test: eco_bounds failed the moved cell, as it must
   mask_diff: PASS: iex_cluster differs from the base in metal, via and non-mask layers only
   mask_diff: layers that differ: 5 metal, 5 via; differing text labels: 0          (top, 55.6 s, 2.1 GB)
   test: mask_diff failed the moved cell on 12 base layers, as it must

The top differs from the base top in M2 to M6 and V1 to V5, with four times the cluster's differing
shapes on each layer (596 on M2, 32 on M6), and in nothing else.
