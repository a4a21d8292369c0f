The released flow at 1066 MHz (run K2)
======================================

Beside the timing of release 1.3's layouts (run K1), the released flow was run once from synthesis to
GDS and views with the grade's constraints and limits and no other change, to see how much of the gap
synthesis and the flow's own repair close when they aim at 938.1 ps. The scripts, settings, floorplans
and RTL are release 1.3's (commit 2cb8f6f plus the grade's constraints), at 8 threads::

   make route-iex_cluster route-iex_network GRADE=1066    # side by side, about 6 minutes each
   make route-iex GRADE=1066
   signoff run signoff/iex_cluster_1066.toml --only timing --out build/g0_so/iex_cluster
   signoff run signoff/iex_network_1066.toml --only timing --out build/g0_so/iex_network
   signoff run signoff/iex_1066.toml --only timing --out build/g0_so/iex
   make own-flat-timing GRADE=1066
   make timing-gap GRADE=1066 GAP_BELOW=25

Results
-------

Sign-off timing group of each level and the own flat timing. The flow's last figure is its own after
extraction.

=============================== ========== ================ ============ ========= ======== =========
Level                           Flow setup Sign-off setup   Sign-off hold SLVT     Cell area Timing
=============================== ========== ================ ============ ========= ======== =========
Cluster                         +32.1 ps   +40.8 ps         +6.9 ps      1.5%      5,070 um2 PASS
Network                         +5.0 ps    +4.2 ps          +9.3 ps      18.1%     8,944 um2 PASS
Top on the partitions' views    +45.4 ps   +85.6 ps         +8.6 ps      4.9%      -        PASS
Complex, flat (own)                        +14.1 ps         +19.6 ps SS,                    passed
                                                            +8.2 ps FF
=============================== ========== ================ ============ ========= ======== =========

Against release 1.3 (runs R4) the cluster's cell area grew from 5,066 to 5,070 um2 and the network's from
8,814 to 8,944 um2 (+1.5%). SLVT went from 0.9% to 1.5% of the cluster's cells, from 5.5% to 18.1% of the
network's and from 4.3% to 4.9% of the top's. Utilization after placement is 52.9% in the cluster and
51.1% in the network, within their targets. The flat clock reads 378.4 ps of insertion and 33.1 ps of
skew at SS.

Where the margin is
-------------------

Paths with less than 25 ps of setup slack (``make timing-gap GRADE=1066 GAP_BELOW=25``): none in the
cluster alone. In the network alone, 152: the demand match from the ``disp_uop`` inputs (132 endpoints,
worst +1.1 ps, ``disp_uop[51]`` to ``g_queue[0].u_queue.demand_held_q[3]``, 9 logic cells and 6 buffers,
14 of 16 cells SLVT), the result inputs (5, worst +1.9 ps), the global grant (7, +14.1 ps) and the
queues' limits from ``in_demanded_q`` and ``queue_newest_q`` (8, +15.3 ps). Flat, only the grant paths
and the queue limits remain under 25 ps (15 endpoints, worst +14.1 ps): the dispatch ports' paths, which
in the network's own timing fill the 40% that their budget leaves, have room once the top's real wires
replace the budget. The network's own sign-off margin therefore rests on the budget of its dispatch
inputs, not on its logic.

The layouts of this run were kept (not committed) as the fallback for the grade while the next step,
the network's dispatch budget, was tried.
