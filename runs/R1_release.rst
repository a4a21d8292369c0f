Release 1.0: whole runs of both revisions (runs R1)
===================================================

Every level of both revisions was built from a clean clone of commit 60bd9b9, with an empty build
folder, and judged whole by the sign-off command with its release bars, followed by the project's own
checks of each revision on the same layouts::

   make signoff SIGNOFF_ARGS="--release -j 5" SIGNOFF_JOBS=3

The build of every level (synthesis, layout, views and the second stepping's ECO) took about 5 minutes.
The three partition runs went side by side in about 25 minutes and the two tops after them.

Partitions
----------

All three end in SIGNOFF PASS with the release bars. Their figures equal the record within its
tolerance (``record`` passes in each run)::

   SIGNOFF PASS iex_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iex_network: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS iex_cluster-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

======================= ============ ============ ========= ============ ==================
level                   setup (ps)   hold (ps)    power     mutants      control mutants
======================= ============ ============ ========= ============ ==================
``iex_cluster``         +102.2       +8.0         53.1 mW   27 of 30     20 of 20
``iex_network``         +27.3        +2.7         23.6 mW   26 of 30     16 of 20
``iex_cluster-eco``     +100.2       +8.0         53.1 mW   28 of 30     20 of 20
======================= ============ ============ ========= ============ ==================

The network's mutant draw passes at its bar (26 of 30). Its four survivors are a redundant branch of the
grant (mutant 9), the free test of slot 16 and the order of slots 17 and 18, which no arrival can reach
because the holdback caps a pool at 17 entries (17, 26), and one head choice of pool 2 that no searched
round produced (18). Line from the report::

   PASS  mutants      2 of 2 items passed, 1345 s

Each partition's own checks have a planted fault in its configuration, and every one was seen to fail
(``faults`` passes: 4 of 4 in the cluster and the network).

Tops
----

Both tops fail the release bars on the IR check alone, whose row ``iex:ir`` (``iex-eco:ir``) is a
'tool:' row with its evidence in run I1. Every other check passes, the levels check among them, since
both partitions passed on the same GDS and RTL::

   FAIL  ir           0 of 2 items passed, 542 s
           fail drop/VSS: 4.6914 % (at most 2), 32.8 mV at u_cluster2 (84.672, 34.047)
   PASS  levels       2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 40 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL iex (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, rebuilt
   SIGNOFF FAIL iex-eco (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

====================== ============ ============ ========== ============ ==================
top                    setup (ps)   hold (ps)    power      mutants      control mutants
====================== ============ ============ ========== ============ ==================
``iex``                +134.0       +11.5        241.0 mW   29 of 30     19 of 20
``iex-eco``            +134.1       +11.5        241.0 mW   29 of 30     19 of 20
====================== ============ ============ ========== ============ ==================

Own checks
----------

After the sign-off runs, ``make signoff`` ran the project's own checks on the same layouts::

   own-checks: all 15 checks passed on final data          (base)
   own-checks: all 11 checks passed on final data          (second stepping)

Among them: flat timing across the hierarchy (func at SS setup +36.9 ps and hold +20.2 ps, at FF hold
+8.1 ps; clk insertion 358.3 ps at SS and 222.5 ps at FF, skew 19.3 and 20.2 ps), the partitions' clock
(cluster 138.9 ps, network 181.0 ps at SS), the own IR check of the top (0.32% on VDD, 0.46% on VSS),
the scan shift simulation through all 28 chains of the top, the reset-from-X simulation of the RTL and
of the top's netlist, the floorplan check (utilization at placement 52.6% and 50.7%, channels 8.66 and
11.34 um, every pin on its side) and the Vt mix (SLVT 1.0%, 8.3% and 4.7%).

Hand-off
--------

``make handoff`` then collected 60 files of both revisions in ``build/handoff``, and ``sha256sum -c
MANIFEST`` passes on them. Lines from the manifest::

   # commit: 60bd9b9d47b66dc62a20b45148303817a9bcc55c
   #   working tree clean
   #   sign-off: SIGNOFF PASS of iex_cluster in build/signoff/iex_cluster/report.json (signoff 1.6d,
   #     2026-12-25 19:48 UTC); all 35 files that it read, the GDS and DEF among them, are unchanged
   #   sign-off: NO passing run of iex on these files. The newest, build/signoff/iex/report.json,
   #     says SIGNOFF FAIL
   #     checks not passed: ir (fail)

Record
------

The release bars forbid recording, so ``runs/signoff.csv`` holds the figures of the recording runs on
the same layouts (the network's and the tops' at commits e320f8e and 60bd9b9, the clusters' from run
W1). The ``record`` check of every R1 run compared each figure with that file and passed, and the
README's table gives R1's own figures.

Base top without the release bars
---------------------------------

The base top was then run whole again on the same build without the release bars. It ends in SIGNOFF
OPEN on the IR row alone::

   OPEN  ir           0 of 2 items passed, 401 s
   SIGNOFF OPEN iex (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt

A first try of this run, started after ``make handoff`` had written 1.2 GB of views into the build
folder, failed its fault check with no space left on the device while copying the project for the seven
planted faults. The hand-off folder was moved aside and scratch folders of earlier runs were removed,
and the second try passed every fault. The second stepping's top was not run again without the bars.
