The top's power grid with margin (run G1)
=========================================

Release 1.2's top read 1.76% on VDD and 1.88% on VSS in the project's own IR check, against the top's
2%, and 4.65% and 4.70% in the sign-off command's IR check, whose model of a hardened partition draws
its whole power at one terminal at its centre. This run splits the own check's worst drop into its
parts along the current's path, designs the top's grid from that split, and judges the new grid at
global route and after routing. The RTL, the partitions' layouts and the second stepping's cluster are
those of release 1.2: the cluster's and the network's final DEFs are unchanged, and their GDS compare
equal layer by layer (see Masks).

Method
------

Each grid was laid out in a worktree of its own with its own build folder, seeded with the release 1.2
partitions, at 8 threads (the thread count of every release build), and judged with::

   make route-iex                                     # floorplan to GDS of the top, under a minute
   make own-ir-feed                                   # the own IR check, now with the split below
   make own-checks                                    # every own check, flat timing among them
   make pdn-tracks                                    # M7 tracks over the partitions that the grid takes
   signoff run signoff/iex.toml --only levels,ir --out OUT

``--only ir`` alone leaves the partitions without power: the command takes a partition's power from
its own run through the levels check, and without it every partition terminal draws 0 W. On the new
top that run read 0.54% on VDD and 0.52% on VSS, the drop of the top's own cells alone, and is not
used as a figure. Every figure of the command below comes from ``--only levels,ir``, whose levels check
passed each time on the partitions' release 1.2 runs. The second stepping's top was built with ``make
eco-route-iex`` and judged the same way with ``signoff/iex_eco.toml``.

The own check's load is the same as in release 1.2: each pin shape carries the current that the
partition's own sign-off run (runs R3) writes through it, each register-file macro at its Liberty power
and 2 mW. The split follows the current's path: from the worst load point of each end of each partition
(the end at low or high x in the partition's own coordinates), each step goes to the neighbouring node
that sends it the most current, up to an M9 strap, and each step's rise in voltage is added to the kind
of grid piece it crosses. The steps add up to the point's whole drop. The M9 straps are held at the
supply over their length, as before, so M9 carries no drop in this check. The cluster's register files
``u_regfile_bus0_a`` and ``u_regfile_bus0_b`` stand at its low-x and high-x ends.

Where the drop is spent
-----------------------

Worst drop of each end of a cluster and of the network's worse end, in mV, along the current's path
(the M8 and M9 straps, the V8 and V7 vias, the M7 landing straps and their V6 cuts, and the run along
the partition's M6 pin shape). Before: release 1.2's top (R3 layouts). After: the new grid.

============ ============ ===== ========= ===== ===== ===== ===== ===== ===== =====================
Net, grid    Where        Total %         Pin   V6    M7    V7    M8    V8    Instance
                          mV              shape
============ ============ ===== ========= ===== ===== ===== ===== ===== ===== =====================
VDD, before  cluster lo-x 12.30 1.76%     6.24  0.48  3.72  0.18  1.56  0.12  u_cluster1
VDD, before  cluster hi-x 11.10 1.59%     5.63  0.48  3.69  0.18  0.99  0.14  u_cluster0
VDD, before  network      1.57  0.22%     0.59  0.08  0.62  0.03  0.23  0.03  u_network
VSS, before  cluster lo-x 12.82 1.83%     8.37  0.53  3.68  0.16  0.04  0.05  u_cluster3
VSS, before  cluster hi-x 13.14 1.88%     6.85  0.48  3.53  0.18  1.95  0.14  u_cluster0
VSS, before  network      1.90  0.27%     0.72  0.09  0.66  0.03  0.38  0.03  u_network
VDD, after   cluster lo-x 3.08  0.44%     0.73  0.23  0.74  0.04  1.27  0.07  u_cluster3
VDD, after   cluster hi-x 3.03  0.43%     1.27  0.14  0.45  0.03  1.12  0.03  u_cluster2
VDD, after   network      0.52  0.07%     0.16  0.04  0.09  0.01  0.21  0.02  u_network
VSS, after   cluster lo-x 2.78  0.40%     1.31  0.20  0.30  0.04  0.89  0.04  u_cluster0
VSS, after   cluster hi-x 2.91  0.42%     0.86  0.24  0.36  0.05  1.34  0.07  u_cluster0
VSS, after   network      0.65  0.09%     0.21  0.04  0.11  0.01  0.27  0.02  u_network
============ ============ ===== ========= ===== ===== ===== ===== ===== ===== =====================

Before, half of each cluster's worst drop ran along the partition's pin shape: the register files at
the far end of a cluster draw about 1.7 mA a shape some 6 um beyond the last landing of the fixed
10.8 um pitch, which starts at the instance's west edge and so leaves the east end of an R0 or MX
cluster and the west end of an MY or R180 one uncovered. The M7 run from a landing to the nearest M8
strap of its net (up to 5.4 um, with M8 of each net every 10.8 um) was the next part, about 3.7 mV, and
the M8 run to an M9 strap the third, up to 2 mV. The vias take well under 1 mV.

The grid
--------

``flow/iex/pdn.tcl`` and ``flow/iex/pdn_landings.tcl``; the rule is the same for every instance of a
partition:

* M7 landings over each partition from end to end of its M6 pin shapes: the first set (ground, then
  power) stands wholly on the shapes at their near ends, the last wholly on them at their far ends, and
  the sets between are spread evenly at the largest pitch of at most 5.4 um. The cluster gets 31 sets at
  5.240 um, the network 42 at 5.308 um. The straps stay 0.544 um wide, the kit's widest M7 (its width
  table ends there), and 0.192 um apart. The grid is drawn from each instance's outline; the pin shapes
  of both partitions stand 1.08 um from each edge, so mirrored instances get the same landings. The rule
  stops on a partition whose pin shapes stand off centre or lie on no M6 (``make test-pdn-landings``,
  seen refusing both, in CI).
* M8 at a pitch of 5.4 um (was 10.8), 1.6 um wide, the two nets 1.0 um apart, over the whole die. M8 and
  M9 carry no signals at the top. M8 at 2.0 um, the kit's widest, would leave 0.4 um between the sets at
  this pitch, below the 1.0 um that wires as long as the die need, so the width stays.
* M5, M6, M9, the rails and the cut pitches are unchanged.

The M7 pitch halves the M7 run and the current each strap carries; the M8 pitch halves the run to M8 and
the current each M8 strap carries. The via arrays were not changed: V6 takes 0.14 to 0.24 mV after.

The own IR check
----------------

============ ========== ========== ============== ==============
Net          Before     After      At landings,   Spread evenly,
                                   after          after
============ ========== ========== ============== ==============
VDD          1.76%      0.44%      0.35%          0.15%
VSS          1.88%      0.42%      0.29%          0.10%
============ ========== ========== ============== ==============

The second stepping's top holds the same grid (its top is the base top with the second stepping's
cluster views); its own check is run by ``make own-checks-eco`` with that cluster's own run, in the
release runs.

Currents
--------

The kit states no current-density limits: no LEF of the platform has a DCCURRENTDENSITY or
ACCURRENTDENSITY statement, and the design rule manual's text (read from its PDF's decompressed
streams) has no electromigration or current rule. Electromigration is therefore not judged. The largest
currents of the new grid on the real load, from the own check::

   ir_feed: VDD: largest current in V6: 1.021 mA through a via of 28 cuts, 0.036 mA a cut, at (27.37, 219.06) um
   ir_feed: VDD: largest current in V7: 1.001 mA through a via of 147 cuts, 0.007 mA a cut, at (27.37, 204.40) um
   ir_feed: VDD: largest current in V8: 2.188 mA through a via of 196 cuts, 0.011 mA a cut, at (26.20, 204.40) um
   ir_feed: VSS: largest current in V6: 1.136 mA through a via of 28 cuts, 0.041 mA a cut, at (196.00, 7.05) um
   ir_feed: VSS: largest current in V7: 1.120 mA through a via of 147 cuts, 0.008 mA a cut, at (196.00, 23.60) um
   ir_feed: VSS: largest current in V8: 2.276 mA through a via of 196 cuts, 0.012 mA a cut, at (326.00, 18.20) um

The largest landing of a cluster carries 0.95 to 1.14 mA (release 1.2: 1.70 to 1.89 mA), of the
network 0.19 mA (0.33 mA). Along the wires the largest are 0.87 mA on a cluster's M6 pin shape
(3.0 mA per um of width), 1.05 mA on an M7 strap (1.9 mA/um) and 1.62 mA on an M8 strap (1.0 mA/um);
release 1.2 had 1.79, 2.59 and 4.51 mA there.

The grid's cost
---------------

M7 tracks over the partitions that the grid takes (``make pdn-tracks``: a track is taken within the
kit's 0.072 um spacing to a wide wire, plus half a 0.032 um wire, of a strap's edge):

============ ================ ================
Partition    Before           After
============ ================ ================
each cluster 330 to 337 of    689 to 690 of
             2,511, 13.1-13.4% 2,511, 27.4-27.5%
network      462 of 3,456,    939 of 3,456,
             13.4%            27.2%
all          1,796 of 13,500, 3,697 of 13,500,
             13.3%            27.4%
============ ================ ================

Global route and routing, top (router's figures; partitions unchanged):

============================== ==================== ====================
Figure                         Before (R3 layouts)  After
============================== ==================== ====================
M7 capacity, whole die         1,828,095            1,602,396
M7 use, first pass / repaired  3.25% / 3.13%        3.65% / 3.48%
All layers' use                5.45% / 5.52%        5.67% / 5.76%
Overflow                       0                    0
Tightest area                  128% at (136.8, 62.7) 127% at (136.8, 61.6)
Setup / hold at global route   +109.6 / +14.0 ps    +110.6 / +14.0 ps
Router violations              0                    0
Setup at SS, extracted         +130.4 ps            +117.5 ps
Hold at FF, extracted          +10.6 ps             +9.2 ps
============================== ==================== ====================

The top routes little over the partitions (M7 is 3.5% used over the whole die), and the tightest areas
stay in the channel beside the network, where the grid did not change, so no congestion map was needed
and the grid gave up nothing that the routing used.

Timing across the hierarchy (own flat timing, all levels' final netlists and parasitics):

============================== ==================== ====================
Figure                         Before (R3)          After
============================== ==================== ====================
Setup at SS                    +34.0 ps             +34.0 ps
Hold at SS / FF                +22.1 / +4.6 ps      +18.0 / +5.8 ps
clk insertion at SS / FF       388.3 / 240.9 ps     395.4 / 240.6 ps
clk skew at SS / FF            33.0 / 27.4 ps       36.9 / 25.5 ps
ahb_hclk insertion at SS / FF  60.9 / 37.1 ps       69.6 / 42.4 ps
============================== ==================== ====================

The limits are 0 ps of slack, 595 ps of insertion and 100 ps of skew; all 15 own checks passed. The
partitions' own timing is unchanged (release 1.2: cluster +104.2 ps and +7.2 ps, network +17.4 ps and
+3.9 ps). The sign-off command's figures of both tops on this grid are in run W4.

The sign-off command's figure
-----------------------------

``--only levels,ir``; the worst node of each net is a cluster's terminal at its centre:

=================================== ========== ==========
Top                                 VDD        VSS
=================================== ========== ==========
Release 1.2 grid, base top          4.6473%    4.7037%
New grid, base top                  1.9951%    1.5853%
New grid, second stepping's top     1.9953%    1.5854%
=================================== ========== ==========

Both are at or below the top's 2%, so the rows ``iex:ir`` and ``iex-eco:ir`` were taken out of
``signoff/pending``. The margin on VDD is 0.005% (0.03 mV), and it rests on where the landings fall
against the command's terminal. The cluster's centre lies 80.352 um from its west edge; the rule above,
fixed from the own check's split before the command was run, puts the 16th set's ground strap 0.400 um
and its power strap 0.336 um from it, so the current that the command draws at the centre reaches a
landing at once. As a check of that dependence only, not as a candidate, the same rule with one set more
(32 sets at 5.072 um, which leaves the centre 2.2 to 2.9 um from the nearest straps) read 2.8097% on
VDD and 2.4480% on VSS, with the own check at 0.46% and 0.41%. A partition of another width, or another
landing pitch, can therefore move the command's figure by 0.8% either way, while the own check, on the
current that the partitions draw, barely moves. No strap was placed for the command's model: every strap
of both grids follows the rule. The network's centre falls 2.3 to 3.0 um from its nearest straps, and no
network node is the worst.

Masks
-----

``make mask-diff-previous MASK_PREVIOUS=`` release 1.2's build folder, on the new layouts (R3's GDS
against this run's): the cluster and the network are compared hierarchically and differ in no layer;
the top is compared flat. The table is in run R4's record, on the release layouts; the reasons:

* M7, M8, V6, V7 and V8 differ through the grid itself: the new landings and their cuts, the M8 straps
  at half the pitch, and their vias. M9 does not differ.
* Every layer below M7 differs in the top's own area, because the top was laid out again on the new grid
  and its own cells were placed again: 6,369 of the 8,951 cells of the top's placed DEF stand elsewhere
  (the floorplan, which draws the grid, is the only input of the placement that changed; how the
  grid moved the placer was not studied), and the clock tree, repair and fill followed, with 21,392
  cells of the routed DEF gone and 21,752 new. Its signals were routed again on M1 to M7.

The grid generator warns of 60 M7-M8 crossings at y = 224.17 to 224.20 um without a via: the M8 strap
along the north edge overlaps the ends of the short M7 pieces in the north margin by 0.028 um, too
little for a cut. Release 1.2's grid had one such warning (M5-M6), which remains. The sign-off
command's grid check passed 7 of 7 items on both tops (runs W4 and R4).

What was not checked
--------------------

* The own check holds M9 at the supply, so no bump or pad feed was analysed, as before.
* The split follows one path, the one that carries the most current at each step; where two paths carry
  about as much, the other one's pieces are not shown.
* The command's IR figure was read on the base and the second stepping's top of this grid and on the
  variant with one set more; no other alignment was tried.
