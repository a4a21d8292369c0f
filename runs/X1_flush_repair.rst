Run X1: the flush repair, its bench cases and the new layouts of every level
============================================================================

Two faults in the flush compares lost or corrupted results on legal input, in all four products. The
RTL was mended (commit 0877c25), the bench was given cases that fail without the mend (commit 86cacda),
and every level of every product was laid out anew from the new RTL with the project's flow at 8 threads
(commits up to fccc5f1). The layouts were judged by the flow's reports, by the sign-off command on the
checks whose figures it records (``--record --only size,placement,routing,slack,exceptions,constrained,sdc``
on every configuration, and ``--only power`` on every partition), by the second stepping's own ECO checks
and by the pool proof. The whole sign-off of every level is run R8.

Faults
------

Fault 1: an entry that has just turned aged is killed, or its report is dropped
   The pools killed with the registered aged bit, which counts the crossings up to four cycles back. A
   flush acts in F+2 and must spare every entry whose 128th newer identifier crossed before F, but the
   bit counted only those that crossed by F-2. The report register compared each report with the flushes
   of two cycles by the aged state taken at the grant or the eviction, two or three cycles short, and the
   grant passed over such a head in F+2 as if killed.

Fault 2: with 128 in flight a flush naming the identifier before the oldest spares the newest
   ``rob_younger`` counted a difference of 1 to 127 as younger, so an identifier 128 ahead of the
   survivor looked older. With at most 128 in flight and a survivor never older than the last retired
   identifier, 1 to 128 ahead is younger; a pool entry 128 behind the survivor has retired and is aged.

Mend (commit 0877c25)
   ``rob_younger`` takes 1 to 128 as younger, in every flush compare. The pool's kill takes the aged state
   of its own cycle (``aged_q`` with the newest identifier of the cycle, which counts every crossing up to
   three cycles back, that is up to F-1 when the flush acts in F+2). The grant's pass-over takes the
   head's aged state of the grant cycle (``head_exempt``). The report register brings the aged state
   carried from the grant or the eviction up to each flush's cycle with the newest identifier of the pools
   now and in the next cycle. The rank keeps its timing: an entry ranks as aged from the head choice of
   the third cycle after an identifier 128 ahead of it crosses.

Bench cases
-----------

The bench decided kills with the package's compare, kept at most 124 in flight and aged entries in its
network model four cycles late, so neither fault could fail there. Its rename, interface checker and
network model now decide "crossed before F and after the survivor" from their own counts of crossings,
the model ages entries at the design's timing, and rename allows 128 in flight in every run. Three
directed cases, all under ``+test=directed``, were run on commit e5c4320 (the RTL before the mend) with the
new bench, and on the mended RTL:

==================================== ============================================================= =======
Case                                 On the RTL before the mend                                    Mended
==================================== ============================================================= =======
``full_window_flush``, delay 1       identifier 65, killed by the flush of cycle 5890, completes   pass
                                     in F+6
``full_window_flush``, delays 2, 3   identifiers 74 and 83 complete in F+5 and F+4                 pass
``old_results_case`` (a), offset 1   tag 98 of identifier 179 never reported (flush of cycle       pass
                                     31906, one cycle after identifier 51 + 128 crossed)
``old_results_case`` (a), offsets    lose X+4 and X+8                                              pass
2 and 3
``old_results_case`` (a), offsets    pass, as the fault predicts                                   pass
-1 and 0
``old_results_case`` (b), stream 27, X granted in F, its global report dropped (model at F+3,     pass
offset 1                             case at cycle 34997)
==================================== ============================================================= =======

On the old RTL the directed run reaches its watchdog (64,000 cycles) before case (b), since every drain
after a lost result waits its full 3,000 cycles; the evidence for (b) comes from a scratch copy of the bench
with case (a) left out and the watchdog raised, which is not in the project. With only the pool's kill
mended, case (b) still lost the report of the result granted in the flush's cycle (flush of cycle 32467,
report missing at 32470). The sign-off bench (lock, design, bench) passes on the mended RTL in 3 min 27 s,
its runs take 21.0 s of simulation (limit 40 s; the directed run grew from 38,385 to 43,665 cycles), and
``make interface-bench``, ``test-interface-checker``, ``test-random-revivals``, ``lp-bench`` and
``eco-bench`` pass. The pool proof passes on the mended RTL and still fails one slot lower.

Weaknesses found: random traffic catches neither fault (44 seeds pass on the old RTL with 128 in flight),
since it never flushes to the identifier before the oldest and rarely holds an undemanded result that long;
only the directed cases cover them. Case (b) sweeps the stream's end over 24 to 35 groups, which puts the
old result's grant from F-5 to F+9; it fails unless one old result is granted in the flush's own cycle (11
are). The model judges the outcome, not which exemption path the design took. The checker and the model
take a survivor that has not crossed since reset as older than every crossing; only the flush injected
during the reset sweep does this.

Layouts
-------

Every level was synthesized and laid out by the unchanged flow, except two changes that the new netlists
called for:

Network outline
   The network's netlist grew to 52,730 cells (52,131 before) and its computed outline came out one
   placement step wider (222.912 um), out from under the top's floorplan, pins and grid. The first run was
   stopped after its clock stage; the network now keeps 221.184 x 77.760 um in every product, as the
   grade's network already did (commit 01d2d22). It fills 51% at placement and 54% routed.

Second stepping's ECO
   The ECO names nets of the base cluster's synthesized netlist as anchors of the live-table reads, and the
   new synthesis renamed them (``eco: port A state bit 1: no net computes ...``). ``scripts/eco_net_map.py``
   simulated the old and the new netlist on the same random register, macro and port values and named the
   new nets: port A's reads keep their gates, and port B's state bit 1 exists only inverted, beside its
   ``LV_BUS1`` read. Port B's absent term is now one NOR2 of the two. On the routed cluster the inverted
   bit comes through a rebuilt inverter of the tag bit, so the anchors name that bit's inverse once. The
   ECO takes 11 spares of groups 000, 019 and 020, reroutes 27 nets, and meets all 58 bounds of
   ``make eco-bounds``; ``make eco-equiv`` proves it equal to the patched RTL, ``make mask-diff`` finds M2
   to M6 and V1 to V5 alone, and ``test-eco-bounds`` and ``test-mask-diff`` fail as they must. Its figures
   are in the second stepping's document (commit 73e6def).

The flow's own timing after extraction (setup at SS and hold at FF on the flow's SDC, in ps; utilization at
placement and routed):

=================== ============ =========== =============
Level               Setup        Hold        Utilization
=================== ============ =========== =============
``iex_cluster``     +95.5        +8.2        53%, 54%
``iex_network``     +21.7        +10.0       51%, 54%
``iex``             +32.3        +9.8        75%, 75%
grade cluster       +26.2        +8.2        53%, 55%
grade network       +22.5        +7.0        51%, 53%
grade top           +28.6        +9.7        75%, 75%
derivative cluster  +50.2        +7.0        54%, 56%
=================== ============ =========== =============

Every level routed with no router violation.

Recorded figures
----------------

The sign-off command's figures of the new layouts, recorded into ``runs/signoff.csv`` by these partial runs
(setup at SS and hold at SS and FF, worst over every mode, in ps; cells of the synthesized netlist; power on
the workload at TT), against release 1.6's:

===================== ================= ================= =================== ================
Configuration         Setup             Hold              Synthesized cells   Power (mW)
===================== ================= ================= =================== ================
``iex_cluster``       +32.6 to +20.8    +7.2 to +7.7      19,062 to 19,257    53.22 to 53.13
``iex_network``       +17.4 to +29.7    +3.9 to +11.1     52,131 to 52,730    23.59 to 24.15
``iex``               +113.5 to +121.7  +9.3 to +9.9      2,658 to 2,652      not recorded
``iex_cluster-eco``   +32.6 to +20.8    +7.2 to +7.6      19,212 to 19,184    not recorded
``iex-eco``           +113.5 to +121.7  +9.3 to +9.9      2,658 to 2,652      not recorded
``iex_cluster-lp``    +69.1 to +55.1    +7.6 to +7.0      20,082 to 19,904    37.48 to 37.44
``iex-lp``            +148.4 to +159.7  +9.3 to +9.9      2,658 to 2,652      not recorded
``iex_cluster-1066``  +22.1 to +9.6     +7.1 to +8.2      19,334 to 19,376    58.82 to 58.80
``iex_network-1066``  +27.1 to +25.0    +7.4 to +11.5     52,104 to 51,972    26.44 to 26.67
``iex-1066``          +68.6 to +112.9   +9.4 to +9.8      2,673 to 2,655      not recorded
===================== ================= ================= =================== ================

Every check that ran passed. A top's power reads its partitions' whole runs, which only run R8 makes, so the
tops' power was left to R8; the second stepping's cluster was not measured here (its bench was not built in
the work folder), and it differs from the base cluster by eleven spare gates. The grade cluster's setup
margin at its sign-off budgets is the thinnest of the set, +9.6 ps against +22.1 ps in release 1.6.

One step went wrong in the work folder: a make call with another thread count (4) rebuilt the base cluster
from synthesis, since the thread count is an input of every stage, and the second stepping's ECO on it.
The ECO's figures in its document come from that run. The clean clone of run R8, built at 8 threads, gave
the same synthesized netlists and the same final DEF of every level of the base, the second stepping and
the derivative, byte for byte.
