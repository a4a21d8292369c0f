Runs R7: release 1.6
====================

A clean clone of commit 4243d99 built every level of all four products from synthesis to GDS and ran the
sign-off command with its release bars and the project's own checks: ``make signoff SIGNOFF_ARGS="--release
-j 5" SIGNOFF_JOBS=3`` for the base, the second stepping and the low-power derivative (77 minutes), then
the same with ``GRADE=1066`` (59 minutes), ``make views GRADE=1066``, ``make handoff`` and the
mask comparisons of every released level with release 1.5's build (run R6). The derivative's figures were
recorded on the same layouts before the run (run L2, commit 4243d99). A clean clone of the same commit
passed CI beside the run (29 steps, none failed, 21 minutes), and a clean clone of commit cdf7a75, the
release documents, passed it alone (21 minutes; the bench and the pool proof's failing case take 6
minutes each).

Verdicts
--------

::

   SIGNOFF PASS iex_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iex_network: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS iex: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS iex_cluster-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iex-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS iex_cluster-lp: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iex-lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: all 16 checks passed on final data                      (base)
   own-checks: all 17 checks passed on final data                      (second stepping)
   own-checks: FAILED: lp-floorplan-iex_cluster                        (derivative, 13 of 14)
   SIGNOFF PASS iex_cluster-1066: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iex_network-1066: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS iex-1066: 31 passed; not applicable: antenna, rebuilt, faults
   own-checks: all 17 checks passed on final data                      (grade)

The derivative's own checks fail on one listed miss: its cluster fills 54.0% of the base's core at
placement, 0.03 points over the band of 52% +/- 2 that sizes the base's outline, which the derivative keeps
by requirement. Because that check fails, ``make signoff`` ends with exit 2 after every run has given its
verdict. Every other own check of the derivative passes, among them its flat timing with the base's top,
the equivalence of its routed cluster with its RTL, its own IR check and its clock checks' planted faults.

Figures
-------

Every figure of the base, the second stepping and the grade equals release 1.5's (run R6) to the last
digit of the sign-off command's reports, since every released layout is rebuilt unchanged (see Masks and
hand-off), and every figure of the derivative equals run L2's. The grade's top, which release 1.5 failed on
its IR row alone (2.205% against the top's 2% of that time), now passes with the same figure under the
top's 2.3% (run I3), and ``signoff/pending`` is gone.

=================================== ================ ================ ================ ================
Figure                              Base             Second stepping  Grade            Derivative
=================================== ================ ================ ================ ================
Cluster setup / hold, sign-off      +32.6 / +7.2 ps  +32.6 / +7.2 ps  +22.1 / +7.1 ps    +69.1 / +7.6 ps
Network setup / hold                +17.4 / +3.9 ps  the base's       +27.1 / +7.4 ps    the base's
Top setup / hold                    +113.5 / +9.3 ps +113.5 / +9.3 ps +68.6 / +9.4 ps    +148.4 / +9.3 ps
Power on the workload, complex      241.7 mW         241.7 mW         267.5 mW         178.7 mW
Power on the workload, cluster      53.2 mW          53.2 mW          58.8 mW          37.5 mW
Static IR, top, the command's model 1.995%           1.995%           2.205%           1.405%
Static IR, cluster                  0.400%           0.400%           0.417%           0.347%
Mutants, cluster all / control      28/30, 20/20     28/30, 20/20     27/30, 20/20       26/30, 20/20
Mutants, top all / control          29/30, 20/20     29/30, 20/20     29/30, 20/20       29/30, 20/20
=================================== ================ ================ ================ ================

Under the split of 2.3% at the top and 0.7% in each partition, the tightest drops are the grade's top
(2.205%, 0.095% under its share) and the grade's network (0.560% on VSS, 0.14% under).

Masks and hand-off
------------------

``make masks-equal-previous`` against release 1.5's build (run R6) passes on every released level: the
base's cluster, network and top, the second stepping's cluster and top, and, with ``GRADE=1066``, the
grade's three levels. Each final DEF is equal byte for byte, and no mask layer differs::

   masks: PASS: every level of both revisions equals /var/cache/meionite/rel7_build, DEF and masks
   masks: PASS: every level of both revisions equals /var/cache/meionite/rel7_build/grade_1066, DEF and masks

The derivative is new, so it has no earlier masks; its cluster's LEF equals the base's and its top's DEF is
the base top's byte for byte, which its build checks.

``make handoff`` lists 131 files of ten levels (base, second stepping, grade and derivative, the network
shared by three of them), each level with the sign-off run that passed on its files::

   handoff: lp/iex_cluster: signed off
   handoff: lp/iex: signed off
   handoff: grade_1066/iex: signed off

What was not run: the derivative at the grade's clock (no such product), and the own floorplan check of
the derivative's cluster with any other band than the base's.
