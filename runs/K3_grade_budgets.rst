The grade's partition budgets from the top's measured side (runs K3 to K5)
=========================================================================

Run K2 closed the grade's timing with the released flow, but the network's own margin (+4.2 ps) rested on
the 40% of the period that its dispatch inputs' budget left it, while flat those paths had room. Three
layouts of the grade then changed the partitions' budgets alone, each from the figures of the one
before. RTL, flow scripts and settings stayed as released; each changed partition was synthesized and
laid out again from its new constraints (``make route-LEVEL GRADE=1066``), the top laid out on the new
views (``make views GRADE=1066``), and each layout judged with::

   make own-flat-timing GRADE=1066
   make own-budgets GRADE=1066                 # the top's side of every partition budget, flat
   make port-slack-iex_cluster GRADE=1066      # the partition's own room behind each port
   make port-slack-iex_network GRADE=1066

``make own-budgets`` times the top flat and holds every partition pin to the share of the period that the
partition's configuration assumes, from the mean clock arrival at that instance's own flops: an input must
arrive by then, an output's required time must leave the partition its inside share. It was written
during these runs. On release 1.3's layouts it fails 13 of 30 groups, on run K2's 16 of 31, among them the
clusters' flush and bus inputs (up to 51% taken against 30%), their dispatch and allocation inputs (64%
against 60%), their completion outputs (62% against 50%) and every scan port in ``func`` (up to 67%
against 30%). No flat path failed, since the partitions used less than their share inside.

Steps
-----

K3
   The network's dispatch inputs from 60% to 50% outside. Its demand match then had 94 ps more, and
   its flow closed at +23.4 ps.
K4
   Every share from K3's measurement with margin on both sides: cluster dispatch and allocation 70%,
   flush valid 50%, flush ROB index 34%, bus valid, tag and home 38%, bus data 65%, completions 70%
   (apart from the results, which keep 50%), scan in and out 75% and 70%; network results 55%, flush
   25%, scan 65% and 55%. Both partitions were synthesized and laid out again.
K5
   K4's top took more on the far cluster's flush ROB index (37%) and bus valid (41%), and the network's
   dispatch inputs filled its 50% to within 1 ps in its own timing: flush ROB index 38%, bus control
   44%, network dispatch 45%.

Results
-------

================================ ============ ============ ============ ===========================
Figure                           K3           K4           K5           Notes
================================ ============ ============ ============ ===========================
Cluster, flow setup/hold         K2's layout  +48.5/+8.0   +32.0/+8.3   ps, after extraction
Network, flow setup/hold         +23.4/+5.7   +6.7/+10.8   +20.1/+9.2
Top, flow setup/hold             +72.6/+7.8   +104.4/+9.9  +115.0/+9.7
Top on the views, sign-off       +71.9/+7.2
Flat setup, SS                   +32.1        +24.2        +30.5        own flat timing
Flat hold, SS and FF             +22.5, +8.2  +24.9, +8.2  +21.8, +8.3
Flat clk insertion/skew, SS      378.3/28.4   386.4/22.4   374.0/21.1
Budget groups missed (own)       16 of 31     2 of 57      0 of 57
Worst budget margin              -336.6       -29.6        +0.7         ps, network dispatch in K5
SLVT cluster/network/top         1.5/13.7/4.4 2.2/4.5/4.3  2.8/2.7/4.9  % of each level's cells
Cell area cluster/network        5,070/8,766  5,082/8,753  5,053/8,723  um2
================================ ============ ============ ============ ===========================

K4 missed only on cluster 3, the far one from the dispatch and flush registers: its flush ROB index by
29.6 ps against 34% and its bus valid by 29.2 ps against 38%. K5's next smallest margins are cluster 3's
bus valid (+26.9 ps), its result tags (+33.3 ps) and cluster 2's scan output (+36.4 ps). The network's
own timing in K5 has 21.7 ps behind its result tags and 22.2 ps behind its dispatch inputs, and the
cluster's least is 47.1 ps behind its completion outputs (``make port-slack-LEVEL``).

Relieving the network's ports brought its SLVT share down from 18.1% (K2) to 2.7%, since its repair no
longer had to force the port paths into 40% of the period.

Reading
-------

The top is timed on the partitions' views, so its repair spends whatever room a partition leaves behind
its ports: the top's side of a budget moved by up to 30 ps between K3, K4 and K5, and in K5 the top's
dispatch wires took the network's new room to within 0.7 ps. A share can hold the top only where the
partition leaves margin behind it, so the budget check stays in the grade's own checks and runs on every
layout. Run K5's layouts went on to the grade's whole sign-off (run K6).

Not run on K3 and K4: the command's timing of the cluster and network (K3's network run was left
running beside K6), and any check beyond timing, budgets and Vt mix.
