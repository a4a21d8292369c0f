Release 1.3 (runs R4)
=====================

Every level of both revisions was built from a clean clone of commit 592a3d5 in an empty build folder,
judged whole by the sign-off command with its release bars, followed by the project's own checks, the
hand-off and the mask comparison with release 1.2::

   git clone REPOSITORY rel5 && ln -s EMPTY_FOLDER rel5/build && cd rel5
   make signoff SIGNOFF_ARGS="--release -j 5" SIGNOFF_JOBS=3
   make handoff
   make mask-diff-previous MASK_PREVIOUS=RELEASE_1_2_BUILD

The three steps took 64 minutes together. The layouts came out equal to run W4's: the final DEFs of the
cluster, the network, the top and the second stepping's cluster have the same content.

Verdicts
--------

::

   SIGNOFF PASS iex_cluster-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iex_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iex_network: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS iex-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS iex: 31 passed; not applicable: frozen, antenna, rebuilt
   own-checks: all 15 checks passed on final data
   masks: PASS: the second stepping differs from the base in metal and via layers only
   own-checks: all 16 checks passed on final data
   signoff: no run failed (each gives its verdict), and both revisions passed their own checks
   handoff: 65 files in build/handoff, listed in build/handoff/MANIFEST

Every level of both revisions ends in SIGNOFF PASS with the release bars, and no row stands in
``signoff/pending``. Each record check passed against run W4's figures (19 of 19 items at the top).

Figures
-------

=============================== ============= ============= ============= ============= =============
Figure                          iex_cluster   iex_network   iex           cluster, ECO  iex, ECO
=============================== ============= ============= ============= ============= =============
setup slack at SS               +104.2 ps     +17.4 ps      +121.7 ps     +66.2 ps      +121.7 ps
hold slack                      +7.2 ps       +3.9 ps       +11.9 ps      +7.2 ps       +11.9 ps
power on the workload           53.22 mW      23.59 mW      241.59 mW     53.22 mW      241.60 mW
IR drop (sign-off)              0.40%         0.26%         1.995%        0.40%         1.995%
mutants, all / control          28/30, 20/20  26/30, 16/20  29/30, 19/20  28/30, 20/20  29/30, 19/20
=============================== ============= ============= ============= ============= =============

The tops' IR items::

   iex      drop/VDD 1.9951 % (at most 2), 14 mV at u_cluster3 (254.04, 33.663)
            drop/VSS 1.5853 % (at most 2), 11.1 mV at u_cluster1 (254.04, 191.673)
   iex-eco  drop/VDD 1.9953 % (at most 2), 14 mV at u_cluster3 (254.04, 33.663)
            drop/VSS 1.5854 % (at most 2), 11.1 mV at u_cluster1 (254.04, 191.673)

Own checks, both revisions: IR of the top 0.44% on VDD and 0.42% on VSS; flat setup +34.0 ps at SS,
hold +18.0 ps at SS and +5.8 ps at FF (second stepping +18.0 and +5.5 ps); clk insertion 395.4 ps at
SS and 240.6 ps at FF, skew 36.9 ps (36.8 ps) and 25.5 ps; the partitions' latest flops 140.3 ps
(second stepping's cluster 140.4 ps) and 188.5 ps at SS.

Masks
-----

Between the two revisions of release 1.3 the cluster and the top differ in M2 to M6 and V1 to V5 alone,
with release 1.2's shape counts (149 on M2 down to 8 on M6 in the cluster, four times that in the top);
the hand-off's ``eco/masks`` holds the renewed list.

Against release 1.2 (run R3's build folder), ``make mask-diff-previous``: the cluster and the network
differ in no layer. The base top, compared flat (shapes counted flat, differing shapes after a tiled
XOR):

================ ====== ========== ========== ========== ============
Layer            GDS    Release    Release    Differing  Differing
                        1.2        1.3        shapes     area (um2)
================ ====== ========== ========== ========== ============
well, fin        1, 2   unchanged                        0
Gate             7/0    3,827,098  3,827,098  1,949      0.06
GCut             10/0   1,512,886  1,514,101  46,801     239.8
Active           11/0   861,373    861,635    104,562    1,692.8
N and P select   12, 13 unchanged                        0
LIG              16/0   2,087,187  2,088,828  123,385    158.1
LISD             17/0   4,448,055  4,448,504  472,167    955.8
V0               18/0   10,749,781 10,750,272 498,988    164.7
SDT              88/0   4,513,177  4,513,626  404,713    751.5
SLVT, LVT        97, 98 9,440 ...  9,457 ...  506 each   377.1 each
M1               19/0   3,086,734  3,088,017  116,377    776.4
M2               20/0   2,457,289  2,458,542  55,585     634.8
M3               30/0   1,850,485  1,851,507  37,982     385.7
M4               40/0   891,939    891,504    22,810     1,046.4
M5               50/0   558,530    558,147    14,898     310.8
M6               60/0   145,073    147,059    7,747      815.2
M7               70/0   8,375      13,979     2,822      15,820.3
M8               80/0   2,275      6,405      44         22,499.7
M9               90/0   752        1,408      0          0
V1 to V5         21-55  ...                   66,267 to  21.4 to 8.4
                                              10,991
V6               65/0   77,785     134,833    163,760    167.4
V7               75/0   205,373    708,309    795,977    815.7
V8               85/0   133,280    261,184    130,592    208.8
================ ====== ========== ========== ========== ============

.. image:: ../doc/images/top_masks_release_1_2.png

The picture (generated by ``make mask-diff-previous``) draws the differing shapes: base layers in red,
metal in blue, vias in green. Why each layer differs:

* M7, M8, V6, V7 and V8 over the partitions and over the top's own area: the new grid (landings end to
  end at up to 5.4 um, their cuts, M8 at 5.4 um and its vias). M9 is the same metal, cut into other
  pieces.
* The base layers (red): only in the top's own area, the band around the network and the margins, since
  the top's own cells were placed again on the new grid (6,369 of the 8,951 cells of the placed DEF
  moved), and the clock tree, repair and fill followed (21,392 routed cells gone, 21,752 new). The well,
  fin and select layers do not differ: the rows, filled with cells and fill, cover the same area.
* M1 to M6 and V1 to V5: the top's own cells and signals, placed and routed again in its own area.

The partitions are unchanged, so none of these differences lies inside a partition's own layout.

Hand-off
--------

``build/handoff/MANIFEST`` names commit 592a3d5 (working tree clean), the 65 files with their SHA-256,
and the sign-off run that passed on each level. CI passed on a clean clone of the same commit
(``.ci/run``: 21 steps, none failed, 15 minutes 50 seconds beside the release run).
