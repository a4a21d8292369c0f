Interface checker and the revival wait in the bench's rename (run B4)
=====================================================================

Cause
-----

Rule 7 of rename's obligations makes rename wait for the global report of a tag whose evicted entry a
consumer in another cluster revived, by crossing in P+2 or earlier, also when a flush killed that consumer
later. The bench's rename freed a tag on its retirement and first report. Only the reallocation case
waited, by testing the global report itself, and nothing watched the ports for the rule.

With the new checker on the old rename, none of the nine runs of the sign-off list and none of random
seeds 5 to 40 broke rule 7 or rule 8 in the simulator. The random runs evict at most 23 entries a run and
revive none, by the network model's count. The stress run revives 214 entries without a flush, so every
reviver completes after the global report and keeps its tag in use until then. In the directed run 193
tags that now wait for a revived entry's global report were free before it under the old rename, but the
free list handed none of them out in that time. The forbidden reallocation was open to every run and
reached by none.

Fix
---

Rename records, for each life of a tag, the first crossing of a consumer outside the home whose source is
not marked ready. A tag reported local in P with such a consumer in P+2 or earlier stays off the free
list until its global report, and a drain waits for that report and fails without it. The reallocation
case leaves the wait to rename. ``+realloc_at_local_report`` turns the wait off for that case alone, and
the checker then fails the run.

The interface checker (interface, section Interface checker) stands in every bench run and in the bench
lists of every sign-off configuration. ``make interface-bench`` runs the directed test with it in the
simulator. ``make test-interface-checker`` applies ``tests/faults/rename_breaks_rule7.patch``, which
takes the wait out of rename, to a copy of the bench and passes only on a nonzero exit status with the
checker's rule 7 message::

   test: the bench with tests/faults/rename_breaks_rule7.patch, which must fail the interface checker on rule 7
   ERROR: .../iex_interface_checker.sv:164: interface rule 7: tag 94 reallocated in cycle 30628 before the
     global report of its revived entry (local report in cycle 30606, consumer in cluster 0 crossed in cycle 30607)
   BENCH FAIL 9 errors
   test: the checker failed the reallocation before the global report (exit status 1), as it must

The same copy built with Verilator stops at the first message, with exit status 1::

   %Error: iex_interface_checker.sv:164: Assertion failed in iex_tb.u_interface_checker.check_reallocation:
     interface rule 7: tag 25 reallocated in cycle 30595 before the global report of its revived entry
     (local report in cycle 30573, consumer in cluster 0 crossed in cycle 30574)

The sign-off configuration of the top has the patch as a planted fault whose command is ``make
interface-bench``.

Allocation case
---------------

With the rename change alone the top's control draw fell from 19 to 18 of 20. Mutant 98, the compare of
slice 0's allocation with tag 9 in the live-value table of cluster 2 stuck at 0, had been caught by the
directed run only because tag 9 happened to be reallocated there while cluster 2 held it, and the later
frees moved the tag choices. The directed test now ends with a case that allocates every tag in every
cluster while all clusters hold its old value, with a consumer in each cluster crossing before the new
value can reach it (165 groups, 7,200 cycles). The same fault planted in a copy of the RTL fails this
case in the simulator, where cluster 2 reads the old value of tag 9. The R1 bench passes that copy in the
simulator, although its directed run caught the mutant in Verilator.

Results
-------

Bench, coverage and mutants by the sign-off command (``--only bench,coverage,mutants -j 3``):

=================== =========================== =========================== ===========================
Level               R1                          rename only                 rename and allocation case
=================== =========================== =========================== ===========================
``iex``             bench pass, lines 863/866,  bench pass, coverage as R1, bench pass, coverage as R1,
                    branches 242/245, mutants   mutants 29 of 30, 18 of 20  mutants 29 of 30, 19 of 20
                    29 of 30, 19 of 20
``iex_network``     bench pass, 343/343 and     as R1                       bench pass, coverage as R1,
                    68/68, mutants 26 of 30,                                mutants 26 of 30, 16 of 20
                    16 of 20
``iex_cluster``     bench pass, 279/279 and     as R1                       bench pass, coverage as R1,
                    98/98, mutants 27 of 30,                                mutants 27 of 30, 20 of 20
                    20 of 20
=================== =========================== =========================== ===========================

Every survivor of the final draws survived in R1 as well. The directed run takes 38,418 cycles (31,243
before) and 7.4 s in Verilator, and the nine runs together 12.6 s.

Not checked
-----------

The sign-off command's fault check was not run. The fault's build and command were run by hand in two
copies of the tree: the clean copy passes and the patched one fails with the checker's message. The
checker's ``bind`` form ran in the simulator and passed Verilator's lint only. Retirement does not appear
on the ports, so a reallocation after the readers completed but before the next writer of the register
retired passes the checker. The random runs still revive no entry, so the new wait acts only in the
stress and directed runs. The second stepping's bench ran its directed and machine-check tests with the
checker in the simulator, not through its sign-off configurations.
