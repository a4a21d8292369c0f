Release 1.3 at 1066 MHz: where the gap lies (run K1)
===================================================

Release 1.3's layouts of every level (runs R4, commit 592a3d5) were timed again at the speed grade's
period of 0.9381 ns, with the grade's limits and constraints and nothing else changed. The sign-off
command judged each level's timing group with the grade's configuration pointed at the release
build, and the own flat timing judged the whole complex::

   signoff run signoff/iex_cluster_1066.toml -D build=build --only timing --out build/gap/iex_cluster
   signoff run signoff/iex_network_1066.toml -D build=build --only timing --out build/gap/iex_network
   signoff run signoff/iex_1066.toml -D build=build --only timing --out build/gap/iex
   make own-flat-timing GRADE=1066 BUILD=build OWN_DIR=build/gap/own_checks
   make timing-gap GRADE=1066 BUILD=build OWN_DIR=build/gap/own_checks

``make timing-gap`` times each partition alone and the top flat at SS, writes the worst path to each of
up to 4,000 endpoints, and sorts the failing ones into classes (``scripts/timing_gap.py``). Hold does
not depend on the period, so it is the release's.

Per level
---------

================================= ============ ================= =========== ========
Level                             Worst setup  Failing endpoints TNS         Hold
================================= ============ ================= =========== ========
Cluster (sign-off)                -29.5 ps     57 of 8,158       -557.6 ps   +7.2 ps
Network (sign-off)                -87.9 ps     292 of 17,504     -8,563 ps   +3.9 ps
Network outputs (sign-off)        -2.0 ps      2 of 241          -2.9 ps
Top on the partitions' views      -12.0 ps     1 of 3,440        -12.0 ps    +11.9 ps
Complex, flat (own)               -99.7 ps     507               -12,052.6 ps +18.0 ps SS, +5.8 ps FF
================================= ============ ================= =========== ========

The top's run also fails the minimum period at the five partition clock pins (worst -99.7 ps at
``u_network/clk``, 250.5 ps in all), which the partitions' timing views carry from their own
registers. The own timing of a partition alone reads a little worse than the command's (cluster
-37.5 ps over 94 endpoints, network -99.7 ps over 428), because it counts both edges' paths to each
endpoint. At 933 MHz the same layouts had +104.2 ps (cluster), +17.4 ps (network), +121.7 ps (top)
and +34.0 ps (flat), and the period is 133.7 ps shorter.

By class
--------

Classes of the failing setup paths in the own reports, worst first at each level. Stages of each
class's worst path, with its clock to output, its logic cells and its buffers and inverters.

========= ========================================== ========= ======== ========== ==============================================
Level     Class                                      Endpoints Worst    TNS        Worst path and its stages
========= ========================================== ========= ======== ========== ==============================================
Cluster   macro read to the bank-select and bypass   93        -37.5 ps -1,132.6 ps ``u_operand.exec_bypass_a`` to
          muxes                                                                    ``u_alu.result_data[55]``: 94 ps, 21 logic cells
                                                                                   727 ps (carry chain), 3 buffers 91 ps, 8 of 25
                                                                                   cells SLVT
Cluster   wakeup and select                          1         -15.7 ps -15.7 ps   ``u_issue_queue.entry_valid[20]`` to
                                                                                   ``entry_ready1[30]``: 103 ps, 15 logic cells
                                                                                   613 ps, 6 buffers 169 ps, 2 of 22 SLVT
Network   global grant                               217       -99.7 ps -8,447.4 ps ``in_rob_q[0]`` to
                                                                                   ``g_queue[0].u_queue.head_tag_q[5]``: 74 ps,
                                                                                   20 logic cells 724 ps (an age compare of MAJ
                                                                                   cells), 5 buffers 176 ps, 8 of 26 SLVT
Network   demand matching from the dispatch inputs   206       -91.7 ps -4,593.3 ps ``disp_uop_q[52]`` to ``in_demanded_q[1]``:
                                                                                   105 ps, 19 logic cells 736 ps, 4 buffers 125 ps,
                                                                                   9 of 24 SLVT; the port ``disp_uop`` to the
                                                                                   queues' ``hit_q``, ``realloc_q`` and
                                                                                   ``demand_held_q`` within the 40% that the
                                                                                   budget leaves
Network   port budget                                5         -32.9 ps -137.8 ps  ``res_rob[11]`` to ``in_valid_q[1]``: 9 logic
                                                                                   cells 284 ps, 2 buffers 45 ps, 6 of 12 SLVT
Top       top broadcast wires                        2 (flat)  -16.1 ps -25.5 ps   ``u_dispatch.flush_rob[2]`` into cluster 2
                                                                                   (``u_operand.read_valid``): 61 ps, 12 logic cells
                                                                                   458 ps, 13 buffers 330 ps; on the views the
                                                                                   same wire misses the cluster's 30% flush budget
                                                                                   by 12.0 ps
Flat      global grant                               107       -99.7 ps -6,860.0 ps as the network's
Flat      macro read to the bank-select and bypass   372       -37.5 ps -4,531.5 ps as the cluster's, in all four copies
Flat      demand matching from the dispatch inputs   22        -91.7 ps -571.8 ps  as the network's; the port paths close flat
Flat      wakeup and select                          4         -15.7 ps -62.8 ps   as the cluster's
========= ========================================== ========= ======== ========== ==============================================

No hold path fails: hold is +7.2 ps (cluster), +3.9 ps (network), +11.9 ps (top) and +5.8 ps flat at
FF. The network's two failing outputs are ``bus_data`` from the queue heads through the grant, -2.0 ps
against the 15% that the top keeps for the broadcast register. No class of the list is empty of cause:
the macro read class in the cluster is the bypass mux feeding the ALU's carry chain
(``exec_bypass_*`` to ``result_data``) and the bank select by tag (``read_a_tag`` to
``exec_operand_a``); the macro's own read starts none of the failing paths.

Reading
-------

Three things set the gap. The network's internal paths (global grant and the demand matching behind
its dispatch register) lack 90 to 100 ps, about two thirds of the period's cut, and they were built at
933 MHz with only 5.5% SLVT, so sizing and SLVT can reach them without a change of logic. The
network's port paths from ``disp_uop`` fail mostly by the budget: flat, where the top's real wire
replaces the 60% budget, only 22 of its 206 endpoints fail, so the top has room on that side. The
cluster misses by 30 to 40 ps in the ALU's bypass and carry chain, again at under 1% SLVT. The top's
own logic is not in the gap, apart from the flush broadcast, which spends 330 ps in buffers on its
way from the dispatch register at the west end to cluster 2.

Not checked here: power and IR, which grow with the clock and were judged on the grade's own layouts
(run K8), the rest of the sign-off groups, and paths above 0 ps of slack beyond the 4,000 endpoints of
each report.
