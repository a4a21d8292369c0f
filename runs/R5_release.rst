Release 1.4 (runs R5)
=====================

Release 1.4 is commit 98e778a. A clean clone of that commit, with its build folder outside the checkout,
built every level of all three products and ran, one after the other::

   make signoff SIGNOFF_ARGS="--release -j 5" SIGNOFF_JOBS=3                # both 933 MHz revisions
   make signoff GRADE=1066 SIGNOFF_ARGS="--release -j 5" SIGNOFF_JOBS=3     # the 1066 MHz grade
   make handoff
   make own-budgets                                                         # the base's budgets, listed

and beside the first, once the base top was built::

   make views GRADE=1066
   make masks-equal-previous MASK_PREVIOUS=<release 1.3's build>

The 933 MHz revisions took 61 minutes (13:43 to 14:44 UTC) and the grade 48 minutes (14:44 to 15:32). A clean clone of the
same commit passed CI beside them (``.ci/run``: 25 steps, none failed, 26 minutes on a machine that the
release run shared; the grade's four new steps took 2.4 minutes of it). A clean clone of the documents'
commit 1e8df2a passed CI alone on the machine in 14 minutes (25 steps, none failed).

Verdicts
--------

================== ========================================================================= ==========
Configuration      Verdict with the release bars                                              Setup/hold
================== ========================================================================= ==========
iex_cluster        SIGNOFF PASS: 30 passed                                                    +104.2/+7.2
iex_network        SIGNOFF PASS: 29 passed                                                    +17.4/+3.9
iex                SIGNOFF PASS: 31 passed                                                    +121.7/+11.9
iex_cluster-eco    SIGNOFF PASS: 30 passed                                                    +66.2/+7.2
iex-eco            SIGNOFF PASS: 30 passed                                                    +121.7/+11.9
iex_cluster-1066   SIGNOFF FAIL: 28 passed; failed: gatesim (the listed AHB case, an open item  +40.8/+7.1
                   fails the release bars)
iex_network-1066   SIGNOFF FAIL: 27 passed; failed: gatesim (the listed AHB case)               +27.1/+7.4
iex-1066           SIGNOFF FAIL: 28 passed; failed: gatesim (AHB case), ir (2.205% on VDD, the  +96.5/+8.9
                   'tool:' row), levels (its partitions are open)
================== ========================================================================= ==========

Own checks: 15 of 15 on the base, 16 of 16 on the second stepping, 17 of 18 (``own-budgets`` misses the network's functional-mode scan outputs by 18.3 ps) on the grade. Every
figure of the 933 MHz runs equals run R4's: power 53.22, 23.59 and 241.59 mW, the top's IR 1.995% and
1.585%, mutants 28 of 30 and 20 of 20 (cluster), 26 of 30 and 16 of 20 (network), 29 of 30 and 19 of 20
(top).

The 933 MHz layouts are release 1.3's
-------------------------------------

``make masks-equal-previous`` compared every level of both revisions with release 1.3's build (runs R4):

================ ======================= =========================
Level            Final DEF               Mask layers that differ
================ ======================= =========================
iex_cluster      equal, byte for byte    none
iex_network      equal, byte for byte    none
iex (flat)       equal, byte for byte    none
eco/iex_cluster  equal, byte for byte    none
eco/iex (flat)   equal, byte for byte    none
================ ======================= =========================

The check was seen failing on release 1.2's build, on both tops and nothing else (``make
test-masks-equal-previous``), since release 1.3 changed only the tops' grid. The grade's layouts in
the release clone equal run K8's, final DEF for final DEF at every level.

Hand-off
--------

``make handoff`` wrote 101 files with their SHA-256 in ``build/handoff/MANIFEST``, which names commit
98e778a on a clean working tree. Its summary::

   base/iex_cluster: signed off (SIGNOFF PASS on these files)
   base/iex_network: signed off (SIGNOFF PASS on these files)
   base/iex: signed off (SIGNOFF PASS on these files)
   eco/iex_cluster: signed off (SIGNOFF PASS on these files)
   eco/iex: signed off (SIGNOFF PASS on these files)
   grade_1066/iex_cluster: NOT signed off
   grade_1066/iex_network: NOT signed off
   grade_1066/iex: NOT signed off

and for each grade level it names the check that did not pass, for example::

   sign-off: NO passing run of iex_cluster-1066 on these files. The newest,
     build/signoff/iex_cluster-1066/report.json, says SIGNOFF FAIL
     checks not passed: gatesim (fail)
   own checks: own-checks: FAILED: own-budgets

The grade's folder holds the same files as a base level's, with the grade's functional SDC under the
base's name, and the spare-cell table lists the grade's levels too.

The base's budgets
------------------

``make own-budgets`` on the base's layouts: 13 of 30 groups missed, as on release 1.3's (the worst the
network's scan outputs in ``func``, -175.8 ps against 30%). Both 933 MHz revisions keep release 1.3's
budgets and layouts, so these misses stand as listed in the README.
