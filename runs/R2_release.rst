Release 1.1: whole runs of both revisions (runs R2)
===================================================

Every level of both revisions was built from a clean clone of commit a20f79a, with an empty build
folder, and judged whole by the sign-off command with its release bars, followed by the project's own
checks of each revision on the same layouts::

   make signoff SIGNOFF_ARGS="--release -j 5" SIGNOFF_JOBS=3

The build of every level (synthesis, layout with the spare cells, views and the second stepping's ECO)
took about 4 minutes. The final DEF of every level has the same SHA-256 as in run W2, which recorded the
figures that the record check compares with, and ran the base top without the release bars.

A first release run at commit f64b8f5 was stopped while its tops ran, after a clean clone's CI run found
the spare cells' supply pins on no supply net in the placed cluster. Its partitions had ended in
SIGNOFF PASS with the release bars. The fix joins those pins at insertion (commit a20f79a) and leaves
placement and routing unchanged.

Partitions
----------

All three end in SIGNOFF PASS with the release bars, and their figures equal the record within its
tolerance (``record`` passes in each run)::

   SIGNOFF PASS iex_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iex_network: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS iex_cluster-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

======================= ============ ============ ========= ========= ============ ==================
level                   setup (ps)   hold (ps)    power     IR drop   mutants      control mutants
======================= ============ ============ ========= ========= ============ ==================
``iex_cluster``         +104.2       +7.2         53.22 mW  0.40%     27 of 30     20 of 20
``iex_network``         +17.4        +3.9         23.59 mW  0.26%     26 of 30     16 of 20
``iex_cluster-eco``     +97.4        +7.2         53.23 mW  0.40%     28 of 30     20 of 20
======================= ============ ============ ========= ========= ============ ==================

The network's four surviving mutants are those of release 1.0. Two of them, the free test of slot 16 and
the order of slots 17 and 18, lie in slots that no arrival reaches, which run F1 now proves on the RTL.
The second stepping's frozen check passes with its table of two changed kept items.

Tops
----

Both tops fail the release bars on the IR check alone, whose rows ``iex:ir`` and ``iex-eco:ir`` are
'tool:' rows. Their evidence (run I1) was read again on this top in run W2, on the same DEF, and holds.
Every other check passes, the levels check among them, since both partitions passed on the same GDS and
RTL, and so do the base top's nine planted faults, the two new ones of the interface checker and of the
IR check's current files included::

   FAIL  ir           0 of 2 items passed, 535 s
           fail drop/VSS: 4.7037 % (at most 2), 32.9 mV at u_cluster2 (84.672, 34.047)
   PASS  drc          3 of 3 items passed, 2298 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 45 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL iex (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, rebuilt
   SIGNOFF FAIL iex-eco (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

====================== ============ ============ ========== ============ ==================
top                    setup (ps)   hold (ps)    power      mutants      control mutants
====================== ============ ============ ========== ============ ==================
``iex``                +123.5       +9.5         241.5 mW   29 of 30     19 of 20
``iex-eco``            +123.5       +9.5         241.5 mW   29 of 30     19 of 20
====================== ============ ============ ========== ============ ==================

Without the release bars the base top ends in SIGNOFF OPEN on the IR row alone, with 30 checks passing
(run W2, on the same DEF).

Own checks
----------

After the sign-off runs, ``make signoff`` ran the project's own checks on the same layouts::

   own-checks: all 15 checks passed on final data          (base)
   own-checks: all 11 checks passed on final data          (second stepping)

Among them: flat timing across the hierarchy (func at SS setup +34.0 ps and hold +22.1 ps, at FF hold
+4.6 ps; clk insertion 388.3 ps at SS and 240.9 ps at FF, skew 33.0 and 27.4 ps), the partitions' clock
(latest flop 140.3 ps in the cluster and 188.5 ps in the network at SS), the own IR check of the top with
each partition pin shape's own current (1.76% on VDD, 1.88% on VSS; 0.87% and 0.90% at the top's
landings), the scan shift simulation through all 28 chains, the reset-from-X simulation of the RTL and of
the top's netlist, the floorplan check (utilization at placement 52.8% and 51.1%, 26, 71 and 8 spare
flops left out of the chains, channels 8.66 and 11.34 um, every pin on its side) and the Vt mix (SLVT
0.9%, 5.5% and 4.6%). The latest flop at SS in the network and across the levels is the network's spare
flop ``spare_052_flop_0``::

   flat_timing:   func at ss, 34.0, 22.1, ahb_hclk 60.9/4.3, clk 388.3/33.0
   flat_timing:   func at ff, 399.8, 4.6, ahb_hclk 37.1/5.6, clk 240.9/27.4
   ir_feed: pass: VSS: worst drop 13.14 mV (1.88% of 0.7 V) at (162.52, 202.47) um on M6 of u_cluster0,
            along the pin shapes included, budget 2.0%; at the top's landings 6.28 mV (0.90%) ...

Hand-off
--------

``make handoff`` in the same clone copied 62 files of both revisions, with the interface checker and the
spare-cell table under ``common/``, and ``sha256sum -c MANIFEST`` passes on all 62. The manifest names
the passing run of each partition and says that neither top has one::

   #   sign-off: SIGNOFF PASS of iex_cluster in build/signoff/iex_cluster/report.json (signoff 1.6d,
   #     2026-12-26 02:57 UTC); all 36 files that it read, the GDS and DEF among them, are unchanged
   #   sign-off: NO passing run of iex on these files. The newest, build/signoff/iex/report.json, says
   #     SIGNOFF FAIL
   #     checks not passed: ir (fail)

The spare-cell table of the documents (``doc/spare_cells.csv``) is the one of this hand-off.

The whole run took 69 minutes (02:35 to 03:44 UTC), while a CI check of a clean clone ran beside it for
its first 30: about 4 minutes of layout, 24 minutes for the three partitions side by side, 39 minutes for
the two tops and 2 minutes of own checks.
