Release 1.2: whole runs of both revisions (runs R3)
===================================================

Every level of both revisions was built from a clean clone of commit 8462de6, with an empty build
folder, and judged whole by the sign-off command with its release bars, followed by the project's own
checks of each revision on the same layouts and the hand-off::

   make signoff SIGNOFF_ARGS="--release -j 5" SIGNOFF_JOBS=3
   make handoff

The final DEF of every level, the second stepping's cluster included, has the same content as in run
W3, which recorded the figures that the record check compares with. The base's layouts are those of
release 1.1 (run R2).

Partitions
----------

All three end in SIGNOFF PASS with the release bars, and their figures equal the record within its
tolerance (``record`` passes in each run)::

   SIGNOFF PASS iex_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iex_cluster-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iex_network: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

======================= ============ ============ ========= ========= ============ ==================
level                   setup (ps)   hold (ps)    power     IR drop   mutants      control mutants
======================= ============ ============ ========= ========= ============ ==================
``iex_cluster``         +104.2       +7.2         53.22 mW  0.40%     28 of 30     20 of 20
``iex_network``         +17.4        +3.9         23.59 mW  0.26%     26 of 30     16 of 20
``iex_cluster-eco``     +66.2        +7.2         53.22 mW  0.40%     28 of 30     20 of 20
======================= ============ ============ ========= ========= ============ ==================

The second stepping's frozen check keeps the base layers, placement, ports, pins, pin order, outline
and clock tree with no exception: 0 cells added, removed, resized or moved, 31 nets rerouted. Its
gate-level runs include the machine-check run on the routed netlist.

Tops
----

Both tops fail the release bars on the IR check alone, whose rows ``iex:ir`` and ``iex-eco:ir`` are
'tool:' rows. Their evidence was read again on these layouts in run W3 (the same DEFs) and holds: one
terminal row a partition at its centre, 82% to 87% of a cluster's current through the 22 landings on
that column. Every other check passes, the levels check and the base top's nine planted faults among
them::

   FAIL  ir           0 of 2 items passed, 545 s
           fail drop/VSS: 4.7037 % (at most 2), 32.9 mV at u_cluster2 (84.672, 34.047)
   PASS  drc          3 of 3 items passed, 1499 s
   PASS  levels       2 of 2 items passed
   PASS  faults       9 of 9 items passed, 39 s
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL iex (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, rebuilt
   SIGNOFF FAIL iex-eco (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

====================== ============ ============ ========== ============ ==================
top                    setup (ps)   hold (ps)    power      mutants      control mutants
====================== ============ ============ ========== ============ ==================
``iex``                +123.5       +9.5         241.5 mW   29 of 30     19 of 20
``iex-eco``            +123.5       +9.5         241.5 mW   29 of 30     19 of 20
====================== ============ ============ ========== ============ ==================

Without the release bars both tops end in SIGNOFF OPEN on the IR row alone (run W3, on the same DEFs).

Own checks
----------

After the sign-off runs, ``make signoff`` ran the project's own checks on the same layouts::

   own-checks: all 15 checks passed on final data          (base)
   own-checks: all 16 checks passed on final data          (second stepping)

The base's figures are those of release 1.1: flat timing across the hierarchy (func at SS setup
+34.0 ps and hold +22.1 ps, at FF hold +4.6 ps; clk insertion 388.3 ps at SS and 240.9 ps at FF, skew
33.0 and 27.4 ps), the partitions' clock (latest flop 140.3 ps in the cluster and 188.5 ps in the
network), the own IR check (1.76% on VDD, 1.88% on VSS), the scan shift simulation through all 28
chains, the reset-from-X simulation, the floorplan check and the Vt mix. The second stepping's flat
timing reads +34.0 ps of setup and +22.3 ps and +4.5 ps of hold, and its cluster's latest flop 140.4 ps.
Its new own checks::

   equiv: iex_cluster passed
   eco_bounds: all 58 bounds met
   test: eco_bounds failed the moved cell, as it must
   masks: PASS: the second stepping differs from the base in metal and via layers only
   test: mask_diff failed the moved cell on 12 base layers, as it must

The mask list of the top names M2 to M6 and V1 to V5, with four times the cluster's differing shapes on
each, and no other layer.

Hand-off
--------

``make handoff`` in the same clone ran the mask check again and copied 65 files of both revisions: the
views of each level, the second stepping's mask lists and picture under ``eco/masks/``, and the interface
checker and spare-cell table under ``common/``. ``sha256sum -c MANIFEST`` passes on all 65. The manifest
names the passing run of each partition and says that neither top has one::

   #   sign-off: SIGNOFF PASS of iex_cluster-eco in build/signoff/iex_cluster-eco/report.json (signoff 1.6d,
   #     2026-12-26 06:30 UTC); all 37 files that it read, the GDS and DEF among them, are unchanged
   #   sign-off: NO passing run of iex-eco on these files. The newest, build/signoff/iex-eco/report.json,
   #     says SIGNOFF FAIL

The spare-cell table of the documents (``doc/spare_cells.csv``) is the one of this hand-off.

The whole run took about 70 minutes (06:09 to 07:19 UTC), while a CI check of a clean clone of the same
commit ran beside it for its first 16 and passed its 20 steps.
