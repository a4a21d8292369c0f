Spare cells at every level (run S2)
===================================

Every level was laid out again with spare-cell groups (commits 7423980 and c43f39e), on the RTL and
constraints of release 1.0. The placement stage inserts the groups after the scan chains are stitched,
and the legalizer places them with the rest. A group holds two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``,
one ``AO22x1`` as the multiplexer (the kit has no two-input multiplexer, and ``AO22`` with one of the
group's inverters on the select forms one) and one ``SDFHx1``, with one ``TIELOx1`` that ties every
input low. The number of groups gives about 1% of the level's logic cells at placement. Half of the
groups are centred on the logic that late changes touch, and the other half on equal shares of all
cells, by recursive bisection, each group at the cell nearest its share's mean:

========== ================================================================== =============
Level      Logic that late changes touch                                      Cells matched
========== ================================================================== =============
cluster    issue select (age matrix, valid and ready bits) and the drivers of      640
           the register files' ``wen_in`` and ``waddr_in``
network    pool heads (head, head valid, head demanded, aged) and the grant's      160
           broadcast registers
top        AHB-Lite slave and the report registers                                 419
========== ================================================================== =============

The spares and their tie nets are marked dont-touch, so repair, buffering and resizing leave them alone.
The flops are released to the tree builder, which hangs each on a leaf beside it, and marked again
after the tree. They join no chain. Their D, SI and SE are tied low and QN drives nothing, and the
floorplan check lists them as left out of the chains with that reason.

Spares by level and kind
------------------------

Counted in the routed DEFs by ``scripts/spare_cells.py``:

============== ====== ==== ==== ==== ==== ==== ==== ======= ==================
Level          Groups INV  NAND NOR  MUX  Flop Tie  Spares  Share of the cells
============== ====== ==== ==== ==== ==== ==== ==== ======= ==================
iex_cluster      26    52   52   52   26   26   26    208   1.02% placed, 0.93% routed
iex_network      71   142  142  142   71   71   71    568   1.01% placed, 0.94% routed
iex (own)         8    16   16   16    8    8    8     64   1.08% placed, 0.72% routed
============== ====== ==== ==== ==== ==== ==== ==== ======= ==================

The whole block holds 4 x 208 + 568 + 64 = 1,464 spare cells in 110 groups. At placement the share is
taken of the logic cells that synthesis gave; the routed share counts the tree's and repair's buffers
too. The second stepping's cluster keeps all 26 groups of the base cluster in place.

Utilization at placement stays within its targets: the cluster 52.8% (52.6% before, target 52 +/- 2)
and the network 51.1% (50.7% before, target 50 +/- 2).

Timing
------

Slack from the flow's own reports, setup at SS and hold at FF, in ps:

=========== ============ ============== ============== ============= =============
Level       Stage        Setup before   Setup after    Hold before   Hold after
=========== ============ ============== ============== ============= =============
cluster     routed       +94.5          +96.2          +8.1          +6.6
network     routed       +22.0          +17.8          +2.4          -7.4, +3.7
top         routed       +135.2         +130.4         +10.0         +10.6
=========== ============ ============== ============== ============= =============

The network's placement read -176.5 ps of setup (-145 ps in run N1). Its tree and repair recovered it as
before, but after extraction two input paths missed hold at FF::

   in_data_q[139]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  123.81  116.43   -7.38 (VIOLATED)
   in_data_q[144]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  123.40  123.20   -0.20 (VIOLATED)

Repair on global routes had left these at +14 ps, the margin that the route stage aims at, and
extraction took 21 ps from the first. The flop's clock arrives 17 ps after the registers' mean, against
which the port's budget counts, and the path is a port, one input buffer and the flop. The route stage
now mends such misses on the routed database: it puts a ``BUFx2`` before each pin that misses hold by
less than 3 ps at FF where setup has 40 ps to spare, legalizes the new buffers with every other cell
held, and routes the touched nets again (0.8 s of detailed routing here). The network took two buffers::

   route: hold -7.4 ps at in_data_q[139]$_DFF_P_/D, setup slack 293.6 ps: hold_fix_1_013217 before it
   route: hold -0.2 ps at in_data_q[144]$_DFF_P_/D, setup slack 274.9 ps: hold_fix_1_113218 before it
   route: hold fix round 1, 2 buffers
   worst slack min 3.7

The cluster and the top have no such miss, and the same stage leaves them unchanged.

Checks
------

The sign-off command ran its logic, layout, decks and timing groups on the three new layouts of the
base, before the release runs (``--only logic,layout,decks,timing``). Every check of the cluster and
the network passed, and at the top every check passed but ``ir``, the 'tool:' row of the pending list
(4.65% on VDD and 4.70% on VSS, against 4.63% and 4.69% in run I1). Equivalence of the cluster's placed
netlist with the RTL passes with the spares in: they are among the instances that the proof leaves out,
since no output depends on them.

The second stepping's script ran again on the new cluster: 6 cells added and 2 rebuilt, 8 of at most
200, and ``make eco-bounds`` holds all 21 bounds. Its flop joins ``u_issue_queue.age[443]``, 0.8 um
away, on leaf ``clknet_leaf_34_clk``.

The spare flops are left out of the chains, so every chain keeps its length (cluster 959 and 960,
network 972 and 973).
