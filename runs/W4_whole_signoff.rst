Whole sign-off on the new top grid (run W4)
===========================================

Every level of both revisions was built in the working build and judged whole by the sign-off command,
with the figures recorded for the release runs, and followed by the project's own checks::

   make signoff SIGNOFF_ARGS="--record -j 5" SIGNOFF_JOBS=3        (commit 48775a5, 52 minutes)

Only the documents differed from commit 48775a5 in the working tree. The partitions' layouts came out
equal to release 1.2's (the same final DEFs); the tops are those of run G1, on the new grid.

A first recording run of the two tops alone, at commit f10402e, failed the levels check: the partitions'
GDS had been merged again after their own runs (the merge writes the time into the GDS header), so no
partition run had judged those files, and without that check the command drew no power for the
partitions and recorded 5.1 mW for the complex. Its record was thrown away, and this whole run replaced
it.

Verdicts
--------

::

   SIGNOFF PASS iex_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS iex_cluster-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iex_network: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS iex: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS iex-eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks: all 15 checks passed on final data
   own-checks: all 16 checks passed on final data
   signoff: no run failed (each gives its verdict), and both revisions passed their own checks

Both tops end in SIGNOFF PASS with no pending row. Their IR check::

   iex      drop/VDD 1.9951 % (at most 2), 14 mV at u_cluster3 (254.04, 33.663)
            drop/VSS 1.5853 % (at most 2), 11.1 mV at u_cluster1 (254.04, 191.673)
   iex-eco  drop/VDD 1.9953 % (at most 2), 14 mV at u_cluster3 (254.04, 33.663)
            drop/VSS 1.5854 % (at most 2), 11.1 mV at u_cluster1 (254.04, 191.673)

The grid check passed 7 of 7 items on each top, DRC 3 of 3 (157 of the die's 782 windows, as the
command draws them), LVS 7 of 7 and the top's planted faults 9 of 9, among them the top grid with seven
of every eight M7-M8 vias taken out, which the own IR check fails at 2.77% on VDD and 2.95% on VSS.

The record changed for the two tops only:

========================== ============ ============
Figure (both tops)         Release 1.2  New grid
========================== ============ ============
setup slack at SS          +123.5 ps    +121.7 ps
hold slack                 +9.5 ps      +11.9 ps
cell area of the top       1,068.89 um2 1,082.83 um2
power on the workload      241.52 mW    241.59 mW (second stepping 241.60 mW)
wire length                165,484 um   165,424 um
========================== ============ ============

Mutant draws: cluster 28 of 30 and 20 of 20, network 26 of 30 and 16 of 20, each top 29 of 30 and
19 of 20, as in release 1.2.

Own checks
----------

The own IR check reads 0.44% on VDD and 0.42% on VSS on both revisions. Flat timing across the
hierarchy: setup +34.0 ps at SS, hold +18.0 ps at SS and +5.8 ps at FF (second stepping +18.0 ps and
+5.5 ps), clk insertion 395.4 ps at SS and 240.6 ps at FF, skew 36.9 ps (36.8 ps) and 25.5 ps. The
second stepping's own checks include the mask check, which again finds M2 to M6 and V1 to V5 alone, with
the shape counts of release 1.2 (149 on M2 down to 8 on M6 in the cluster, four times that in the top).
