Runs U1 to U4: partition budgets that the top keeps
====================================================

The budget check (``make own-budgets``) found that release 1.4's top does not keep the port budgets of
both 933 MHz revisions' partitions in 13 of 30 groups, and that the top's side of a budget moves by up
to 30 ps from one top layout to the next (runs K3 to K7). These runs find where the top spends its
side, land the top's interface logic by rule, and set budgets from the top's measured side with margin
on both sides. Each product's top was laid out twice from the same inputs, once as committed (layout A)
and once with the global placer's target density at 0.55 instead of 0.60 (layout B, in a copy of the
project with a build folder of its own), to measure how far the top's side moves when only the
placer's run changes. The partitions are release 1.4's layouts throughout.

Where the swing came from
-------------------------

With every group of a partition budgeted on its own, release 1.4's base top takes up to 653.6 ps
(61%) behind a cluster's dispatch inputs, 611.4 ps (57%) ahead of its completion outputs and 681.3 ps
(64%) behind its scan inputs. Run U1 fixed the dispatch, broadcast and completion registers at the mean
of the partition pins that each one reaches (``flow/iex/interface.tcl``, 515 registers, 18.1 um from
that point to a free site on average). Between its two layouts the top's side still moved by up to
150 ps (cluster 0's dispatch inputs, 513.9 and 596.9 ps), 134 ps (its flush valid) and 198 ps
(cluster 1's completion outputs). The paths show why:

::

   u_dispatch.uop_valid[2] QN -> INVx1 -> 4 BUFx2 (rebuffer) -> AND2x2 -> 6 BUFx2 (rebuffer, load_slew) -> u_cluster0/alloc_valid[2]
   layout A: 10 buffers and 374.2 ps of slack flat; layout B: 8 buffers, the AND gate in the other channel

The top is repaired against the partitions' views, in which such a path has hundreds of picoseconds of
slack, so the repair keeps whatever buffers the placer's run gives it. Fixing the registers does not
bound the wires and buffers between them and the partition pins.

The fix
-------

The top's stages now read each partition's slow view with the setup time of every budgeted input raised
so that the input must arrive by the partition's mean clock insertion plus its budget, less 20 ps, and
with the late clock-to-output arcs of the outputs that end in the top's own registers (completions, room
and sweep, reports, buses) raised to the mean insertion plus the partition's share and 20 ps
(``scripts/budget_views.py``, ``make/layout.mk``). The top's repair then treats a path that takes more
than its budget as failing, on any top layout. Run U2 held every output too. Between two partitions
that holds both ends at once and leaves the wire only the overlap of the two budgets: the grade's top
closed its views at -32.4 ps on the clusters' result outputs into the network, with 4,076 ps of TNS
that flat timing does not have. Outputs into another partition (results, holdback, scan) therefore keep
their own arcs, and the other partition's held inputs bound those paths. Run U3 held the inputs alone;
its completion outputs still moved by 184.4 ps, and run U4 added the outputs into the top's registers.

Results
-------

Layouts A and B of run U4 meet their budget views at the end of routing (base +27.5 and +26.4 ps,
grade +18.4 and +17.3 ps) and pass every one of 57 budget groups, base and grade. Each table gives,
for each group, the largest top's side over the four clusters in ps (on the released layout, then on
U4's A and B), the largest swing of one instance between A and B, and the least margin that the
sign-off budgets leave on the top's side over both layouts. Layout A is the one released.

933 MHz, period 1,071.8 ps (before: release 1.4's layouts, run R5):

=========================== ======== ======== ======== ======== ======== ======= ========
Group                       Layout % Sign-off Before   A        B        Swing   Least   
=========================== ======== ======== ======== ======== ======== ======= ========
cluster dispatch, alloc     60       65       653.6    492.4    497.0    20.2    199.7   
cluster flush_valid         30       47       349.4    359.9    360.5    53.2    143.2   
cluster flush_rob           30       38       395.3    348.5    330.0    44.3    58.8    
cluster bus control         30       45       372.0    333.8    325.9    53.5    148.5   
cluster bus_data            30       48       517.5    373.8    381.8    23.0    132.7   
cluster cluster_id, rst     30       30       146.7    141.8    145.2    8.3     176.3   
cluster hold                25       25       254.0    175.5    174.8    8.8     92.4    
cluster scan_in             30       68       681.3    553.6    544.8    20.7    175.2   
cluster iq_room, sweep_done 60       60       532.6    394.1    409.1    153.4   234.0   
cluster res_*               50       50       394.3    398.0    399.7    11.8    136.2   
cluster cmp_*               50       53       611.4    437.8    424.1    129.7   130.3   
cluster scan_out            30       68       668.0    669.2    668.6    56.9    59.6    
network dispatch            60       60       431.7    449.6    438.2    11.4    193.5   
network res_*               60       60       363.9    358.7    352.4    6.3     284.4   
network flush_*             30       30       145.9    169.1    163.4    5.7     152.4   
network rst                 30       30       134.0    149.5    154.5    5.0     167.0   
network scan_in             30       47       486.0    416.9    409.8    7.1     86.8    
network rpt_*, steer_error* 60       60       263.1    268.3    267.3    1.0     374.8   
network bus_*               15       15       48.8     57.2     57.0     0.2     103.6   
network hold                80       80       766.1    690.7    686.9    3.8     166.7   
network scan_out            30       50       497.3    493.6    473.8    19.8    42.3    
=========================== ======== ======== ======== ======== ======== ======= ========

1066 MHz grade, period 938.1 ps (before: run K8's layouts):

=========================== ======== ======== ======== ======== ======== ======= ========
Group                       K8 %     Sign-off Before   A        B        Swing   Least   
=========================== ======== ======== ======== ======== ======== ======= ========
cluster dispatch, alloc     70       70       593.0    501.6    545.6    62.1    111.1   
cluster flush_valid         50       50       420.6    377.5    379.9    63.5    89.2    
cluster flush_rob           38       40       349.7    314.1    331.1    17.0    44.1    
cluster bus control         44       47       368.6    341.3    355.1    42.8    85.8    
cluster bus_data            65       65       519.4    455.3    499.7    72.2    110.1   
cluster cluster_id, rst     30       30       155.4    121.8    139.6    23.9    141.8   
cluster hold                25       25       184.9    156.4    163.6    26.1    70.9    
cluster scan_in             75       75       615.5    552.1    572.8    36.1    130.8   
cluster iq_room, sweep_done 60       60       508.9    352.8    417.5    64.7    145.4   
cluster res_*               50       50       423.9    411.2    419.4    8.3     49.6    
cluster cmp_*               70       76       602.0    427.5    570.0    142.5   143.0   
cluster scan_out            70       72       618.1    630.6    627.5    21.3    44.8    
network dispatch            45       45       411.5    333.4    359.4    26.0    62.7    
network res_*               55       55       394.3    380.1    382.5    2.4     133.5   
network flush_*             25       25       158.1    134.9    161.2    26.3    73.3    
network rst                 30       30       131.9    147.1    126.1    21.0    134.3   
network scan_in             65       65       465.0    455.3    464.3    9.0     145.5   
network rpt_*, steer_error* 60       60       239.8    278.3    221.5    56.8    284.6   
network bus_*               15       15       44.5     47.2     38.6     8.6     93.5    
network hold                80       80       660.4    633.1    636.9    3.8     113.6   
network scan_out            55       56       534.3    480.9    470.3    10.6    44.4    
=========================== ======== ======== ======== ======== ======== ======= ========

In every group, instance by instance, the margin on the top's side covers the swing between the two
layouts, by at least 0.6 ps at 933 MHz and 0.5 ps at 1066 MHz, both on a cluster's completion outputs,
whose side stays below its budget less 20 ps by the views. The largest swings are on outputs into the
top's own registers (completions 129.7 and 142.5 ps, room and sweep 153.4 ps), which the views hold
only from above.

Partitions on their released layouts
------------------------------------

Each partition was timed alone on release 1.4's layout (``make port-slack-LEVEL``, SS, extracted), first
against the budgets that its layout was closed to and then against the sign-off budgets
(``PORT_BUDGETS=signoff``). Worst setup slack per group in ps:

=========================== ============= ============= ============= =============
Group                       933 MHz,      933 MHz,      1066 MHz,     1066 MHz,
                            layout        sign-off      layout        sign-off
=========================== ============= ============= ============= =============
cluster dispatch, alloc     224.9         171.3         99.8          99.8
cluster flush_valid         254.7         72.5          90.3          90.3
cluster flush_rob           110.0         24.2          35.6          16.8
cluster bus control         185.3         24.5          62.2          34.1
cluster bus_data            551.1         358.2         157.8         157.8
cluster cluster_id, rst     178.3         178.3         198.9         198.9
cluster hold                110.7         110.7         50.4          50.4
cluster scan_in             563.8         156.6         85.0          85.0
cluster iq_room, sweep_done 156.7         156.7         123.7         123.7
cluster res_*               201.6         201.6         117.7         117.7
cluster cmp_*               308.1         276.0         77.9          21.6
cluster scan_out            501.7         94.4          64.5          45.7
network dispatch            12.9          12.9          27.0          27.0
network res_*               14.2          14.2          22.9          22.9
network flush_*             65.7          65.7          127.4         127.4
network rst                 221.0         221.0         106.7         106.7
network scan_in             529.8         347.6         121.9         121.9
network rpt_*, steer_error* 110.2         110.2         64.6          64.6
network bus_*               70.9          70.9          54.0          54.0
network hold                42.8          42.8          31.2          31.2
network scan_out            414.5         200.1         121.4         112.0
=========================== ============= ============= ============= =============

Every released partition holds its sign-off budgets, so no partition layout changes. The budgets go into
a budgets SDC that sign-off and the hand-off read after the functional constraints, and the layouts stay
closed against the port delays of the functional constraints, which the flow still reads. The sign-off
command's timing of the partitions on those budgets: base cluster +32.6 ps (was +104.2 ps), grade
cluster +22.1 ps (was +40.8 ps). The second stepping's cluster is the base's in metal and takes the
base's budgets.

Not done
--------

The buffers between the interface registers and the partition pins are still placed by the placer and
the repair, not drawn by the floorplan script; the budget views bound them from above. Layout B is one
perturbation (the placer's density); other causes of a new top layout (a changed partition view, a
changed top netlist) were not tried. The grade's network and the base network keep 12.9 to 27.0 ps
behind their dispatch and result inputs, unchanged from the layouts' own budgets.
