Run L2: sign-off of the low-power derivative
============================================

The derivative's cluster and top were judged whole by the sign-off command, with ``--record`` so that
their figures stand in ``runs/signoff.csv`` for the release's record check (``signoff run
signoff/iex_cluster_lp.toml -j 4 --record`` and ``signoff run signoff/iex_lp.toml -j 5 --record``), on
the layouts of run L1 (RTL of commit 835860f, whose netlists equal those of commit 7e438b6). The base's
network was judged again on the same build first, since the top reads each partition's own run and its
GDS had been written again since release 1.5's run (run I3).

Cluster
-------

``iex_cluster-lp`` ends in SIGNOFF PASS with 30 checks passed, the power goal included::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 33 s
   SIGNOFF PASS iex_cluster-lp: 30 passed; not applicable: antenna, rebuilt, levels, record

A first whole run of the same layout failed on its bench: in the resets case, which starts from random
state, the read clock check of direction 1 fired at the first clock edge, before the cluster's reset had
arrived through the core's reset pipeline. The checks are now armed at the first reset (commit 835860f),
which changes no netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base cluster (run R6)
     - Derivative cluster
   * - Power on the workload
     - 53.2 mW
     - 37.5 mW (goal at most 46.0)
   * - Leakage
     - 0.80 mW
     - 0.81 mW
   * - Setup at SS, hold, on the sign-off budgets
     - +32.6 / +7.2 ps
     - +69.1 / +7.6 ps
   * - Clock latency at SS, clock skew
     - 132.1 ps, 13.0 ps
     - 130.8 ps, 16.9 ps
   * - Logic cells, cell area
     - 19,048, 3,357 um2
     - 20,068, 3,508 um2
   * - Mutants
     - 28 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - Static drop, VDD and VSS
     - 0.400% and 0.375%
     - 0.338% and 0.347% (at most 0.7%)

Power by part
-------------

``scripts/power_split.py`` on both runs' instance tables (register clock pins are an estimate from the
Liberty's clock-pin energy at 30 ps of slew, run L0):

.. list-table::
   :header-rows: 1

   * - Part
     - Base (mW)
     - Derivative (mW)
   * - Macro clock pins
     - 30.11
     - 14.22
   * - Rest of the macros, with 2 mW a macro
     - 12.97
     - 12.83
   * - Register clock pins
     - 4.45
     - 4.59
   * - Clock tree (gates included)
     - 1.82
     - 1.78
   * - Logic
     - 3.87
     - 4.06
   * - Total
     - 53.22
     - 37.48

The read clocks now run in 0.4% to 2.1% of cycles on the bus macros, and in 83% and 39% on the local
macros of ports A and B; the write clocks run in 89% of cycles on the local macros (results and the
reset sweep), 46% on bus 0's and 85% on bus 1's. The read clocks dropped from 15.06 mW to 3.18 mW, more than the
11.7 mW that run L0 estimated, and the write clocks from 15.06 mW to 11.04 mW, as run L0 estimated. The bank fields and the gates add 0.19 mW of logic and 0.14 mW of
register clock pins. No other flop is gated.

Top
---

``iex-lp`` ends in SIGNOFF PASS with 29 checks passed, the power goal and the base's outline among the
goals::

   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS iex-lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its first start stopped on its frozen check, which refuses a start that is the final layout itself: the
derivative's top DEF is the base top's byte for byte. The configuration now has no frozen section, and
the top's build stops unless its DEF equals the base top's (commit 05ff301).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base top (run R6)
     - Derivative top
   * - Power on the workload, complex
     - 241.7 mW
     - 178.7 mW (goal at most 212.0)
   * - Setup at SS, hold
     - +113.5 / +9.3 ps
     - +148.4 / +9.3 ps
   * - Clock latency at SS, skew
     -
     - 394.6 ps, 18.0 ps
   * - Static drop on VDD and VSS, the command's model
     - 1.995% and 1.585%
     - 1.40% and 1.12% (at most 2.3%)
   * - Mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The power check counts each cluster with the 37.48 mW of its own run and the network with the 23.59 mW of
its own (the network's run on the same build, SIGNOFF PASS, 25 minutes).

Own checks
----------

``make own-checks-lp`` passes 13 of 14. The cluster's floorplan check fails its utilization band by
0.03 points (54.0% of the core against 52% +/- 2), since the outline is the base's and the derivative
adds the bank fields and the gates; this miss is listed. The top's own IR check on the partitions' pin
currents reads 0.39% on VDD and 0.34% on VSS (base 0.44% and 0.42%), flat timing passes (setup +34.0 ps,
hold +2.2 ps at FF), the routed cluster is proved equal to the derivative's RTL, and the clock checks'
three planted faults each fail their own assertions. A first run of the own checks failed the IR check
only because the network's run folder was being rewritten at the time.
