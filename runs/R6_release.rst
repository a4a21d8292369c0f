Runs R6: release 1.5
====================

A clean clone of commit 1ca5602 built every level of all three products from synthesis to GDS and ran the
sign-off command with its release bars and the project's own checks: ``make signoff SIGNOFF_ARGS="--release
-j 5" SIGNOFF_JOBS=3`` for both 933 MHz revisions (59.5 minutes), then the same with ``GRADE=1066``
(48 minutes), ``make views GRADE=1066``, ``make handoff`` and the mask comparisons with release 1.4's build
(run R5). The figures that the record check compares with were renewed on the same layouts before the run
(``signoff run --record --only``, commit d47413c). A clean clone of the same commit passed CI beside the
run (25 steps, none failed, 21 minutes).

Verdicts
--------

::

   SIGNOFF PASS iex_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iex_network: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS iex_cluster-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iex: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS iex-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: all 16 checks passed on final data                      (base, own-budgets among them)
   own-checks: all 17 checks passed on final data                      (second stepping)
   SIGNOFF PASS iex_cluster-1066: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iex_network-1066: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL iex-1066 (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults
   own-checks: all 17 checks passed on final data                      (grade)

The grade's top fails the release bars on its one listed item, ``iex-1066:ir:drop/VDD`` (2.205% on VDD
against 2%), a 'tool:' row: the command draws each partition's whole power at one terminal at its centre,
and the own IR check on the partitions' pin currents reads 0.48% and 0.46%. With the release bars an open
item fails; without them the top would end OPEN. Its levels and frozen checks pass.

Figures
-------

=================================== ================ ================ ================ ================
Figure                              Base             Second stepping  Grade            Release 1.4
=================================== ================ ================ ================ ================
Cluster setup / hold, sign-off      +32.6 / +7.2 ps  +32.6 / +7.2 ps  +22.1 / +7.1 ps  +104.2, +66.2,
                                                                                       +40.8 ps setup
Network setup / hold                +17.4 / +3.9 ps  the base's       +27.1 / +7.4 ps  the same
Top setup / hold                    +113.5 / +9.3 ps +113.5 / +9.3 ps +68.6 / +9.4 ps  +121.7, +96.5 ps
Flat setup, hold SS, hold FF        +34.0, +19.5,    +34.0, +18.1,    +29.6, +25.0,    +34.0/+18.0/+5.8,
                                    +2.2 ps          +2.3 ps          +7.2 ps          +29.6/+18.7/+5.7
Flat clk insertion / skew, SS       396.6 / 29.0 ps  396.6 / 29.0 ps  376.6 / 24.7 ps  395.4/36.9, 387.2/25.3
Partition budget groups kept        57 of 57         57 of 57         57 of 57         17 of 30, 56 of 57
SLVT, cluster / network / top       0.9/5.5/19.4%    as the base      2.8/5.6/11.9%    top 4.3%, 4.7%
Power on the workload               241.7 mW         241.7 mW         267.5 mW         241.6, 267.6 mW
Static IR, top: own / command       0.44% / 1.995%   0.44% / 1.995%   0.48% / 2.205%   the same
Mutants, all / control              top 29/30, 20/20 top 29/30, 20/20 top 29/30, 20/20 top 19 of 20
                                    cluster 28, 20   cluster 28, 20   cluster 27, 20   control before
                                    network 26, 16                    network 26, 17
=================================== ================ ================ ================ ================

Partition budgets are the sign-off budgets of the specification (section Budgets for sign-off and
hand-off); the cluster's setup slack fell because its budgets give the top more of the period, not because
its layout changed. The top's SLVT share rose from 4.3% to 19.4% (base) and 4.7% to 11.9% (grade), within
32%, because the budget views make its repair shorten interface paths that had slack on the partitions'
views; the top's leakage is 0.041 mW and 0.028 mW. Flat hold at FF fell from +5.8 ps to +2.2 ps in the
base; it passes, and is the thinnest figure of the release.

Layouts
-------

Every partition of all three products rebuilt to release 1.4's layout: ``make masks-equal-previous``
with ``MASK_PREVIOUS`` at release 1.4's build and the levels ``iex_cluster``, ``iex_network`` and
``eco/iex_cluster`` (and with ``GRADE=1066`` the grade's partitions) found every final DEF equal byte for
byte and no layer that differs::

   masks: iex_cluster: final DEF equal to .../iex_cluster/final.def
   masks: iex_cluster: layers that differ: none; differing text labels: 0
   masks: iex_network: final DEF equal to .../iex_network/final.def
   masks: eco/iex_cluster: final DEF equal to .../eco/iex_cluster/final.def
   masks: PASS (base and second stepping); PASS (grade's partitions)

The tops are new (``make mask-diff-previous``, flat): 9 base layers, M2 to M7 and V1 to V6 differ, and
the grid's M8, M9, V7 and V8 are the same. The base top's pins are those of release 1.4 and the grade's
top keeps them (frozen check). The second stepping differs from the base in 5 metal and 5 via layers at
the cluster and at the top (``make mask-diff``). The released tops are byte for byte layout A of run U4.
The hand-off holds 106 files, each partition with its budgets SDC, and its manifest names commit 1ca5602
with a clean working tree; the grade's top is listed as not signed off.

The same comparison over every level, the tops included (the default levels), fails on ``iex`` and
``eco/iex`` alone, as it must.

A clean clone of commit f6f88d2, which adds the release's documents, passed CI alone on the machine
(25 steps, 14 minutes).

Not run
-------

No run measured the swing of the top's side on a third top layout (runs U1 to U4 used two a product).
The grade's network drop was analysed on run K8's layout, which release 1.5 keeps (run K9).
