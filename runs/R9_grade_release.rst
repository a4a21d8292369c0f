Runs R9: the grade's release sign-off
=====================================

Release 1.7's grade at 1066 MHz judged whole, in the clean clone of commit 5e51c64 that built every level
for runs R8 (its layouts are the work folder's byte for byte, runs X1 and R8). Nothing was laid out again:
``make signoff GRADE=1066 SIGNOFF_ARGS="--release -j 5" SIGNOFF_JOBS=3 THREADS=8`` found every grade level
and view up to date, ran the sign-off command with its release bars on ``iex_cluster_1066``,
``iex_network_1066`` and then ``iex_1066``, and then the grade's own checks. It ran alone on the machine
from 15:01 to 16:23 UTC (82 minutes: the partitions in 27 and 41 minutes side by side, the top in 40,
the own checks in 2). ``make handoff`` then wrote the hand-off again (2 minutes). The clone now had the
lock folder beside it, so every run compared the lock.

Verdicts
--------

::

   SIGNOFF PASS iex_cluster-1066: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iex_network-1066: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS iex-1066: 31 passed; not applicable: antenna, rebuilt, faults
   own-checks: all 17 checks passed on final data
   signoff: no run failed (each gives its verdict), and the grade passed its own checks

The partitions' figures equal those of runs R8 on the same layouts. The top's run is the first whole one
on release 1.7's layout of the grade's top; the run of runs R8 ended with the session after 26 checks.

Figures
-------

==================================== ============================================================
Figure                               Grade, 1066 MHz (period 938.1 ps)
==================================== ============================================================
Setup / hold, sign-off               cluster +9.6 / +8.2 ps, network +25.0 / +11.5 ps,
                                     top +112.9 / +9.8 ps
Power on the workload at TT          cluster 58.80 mW, network 26.67 mW, complex 267.5 mW
Leakage at TT                        cluster 0.813 mW, network 0.100 mW, top's own cells 0.026 mW
Static IR, the command's model       top 2.204% on VDD, 1.752% on VSS (limit 2.3%); cluster
                                     0.409%, network 0.317% (limit 0.7%)
DRC, LVS, router violations          none at every level
Frozen check of the top              0 changes of ports, pins, pin order and outline
Mutants, all / control               cluster 27/30, 20/20; network 26/30, 16/20; top 29/30, 20/20
Flat setup at SS                     +31.4 ps
Flat hold at SS / FF                 +19.8 / +8.7 ps
``clk`` insertion / skew, all levels 383.9 / 30.9 ps at SS, 238.1 / 21.0 ps at FF
``ahb_hclk`` insertion / skew        88.0 / 2.7 ps at SS, 52.7 / 5.1 ps at FF
Latest flop in a partition, SS       cluster 141.2 ps, network 171.5 ps (at most 280 ps)
Utilization at placement             cluster 52.9% (54.6% routed), network 51.3% (52.8% routed)
SLVT share                           cluster 3.8%, network 4.8%, top 8.7% (at most 32%)
Own IR, top, VDD / VSS               0.48% / 0.46% with the pin shapes, 0.38% / 0.32% at the
                                     top's landings
Port budgets, the top's side         57 of 57 groups
Outlines                             the base's at every level
Scan shift, reset from X             4, 9 and 28 chains shift; RTL and netlists pass
==================================== ============================================================

The sign-off command's IR model passes at the grade's top by 0.096% on VDD (2.204% of 2.3%), the thinnest
IR margin of the release; it read 2.205% on release 1.6's layout. It draws each partition's whole power at
one terminal at the partition's centre; the own IR check, which feeds every pin shape with its own current
from the partitions' runs, reads 0.48%.

Hand-off
--------

``make handoff`` copied 131 files of ten levels and wrote the manifest at commit 5e51c64 (working tree
clean). It marks all ten levels signed off (SIGNOFF PASS on the files listed), the grade's top among them.
Its spare-cell table equals ``doc/spare_cells.csv``.

CI
--

A clean clone of commit e9e0ff1 (release 1.7's sources and the documents of runs R8) with an empty HOME ran
``.ci/run`` beside the grade's top run and passed all 29 steps in 29 minutes 3 seconds (``failed steps:
none``; bench with coverage and mutants 541 s, the pool proof and its failing case 51 and 521 s, early
sign-off of every level of the base, the grade and the derivative).
