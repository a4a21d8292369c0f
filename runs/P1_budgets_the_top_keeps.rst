Runs P1 to P3: partition budgets that the top keeps
====================================================

The budget check (``make own-budgets``) found that release 1.4's top does not keep the port budgets of
both 933 MHz revisions' partitions in 13 of 30 groups, and that the top's side of a budget moves by up
to 30 ps from one top layout to the next (runs K3 to K7). These runs find where the top spends its
side, land the top's interface logic by rule, and set budgets from the top's measured side with margin
on both sides. Each product's top was laid out twice from the same inputs, once as committed (layout A)
and once with the global placer's target density at 0.55 instead of 0.60 (layout B, a copy of the
project in a folder of its own), to measure how far the top's side moves when only the placer's run
changes. The partitions are release 1.4's layouts throughout.

Where the swing came from
-------------------------

With every group of a partition budgeted on its own, release 1.4's base top takes up to 653.6 ps
(61%) behind a cluster's dispatch inputs, 611.4 ps (57%) ahead of its completion outputs and 681.3 ps
(64%) behind its scan inputs. Run P1 fixed the dispatch, broadcast and completion registers at the mean
of the partition pins that each one reaches (``flow/iex/interface.tcl``, 515 registers). Between its
two layouts the top's side still moved by up to 150 ps (cluster 0's dispatch inputs 513.9 and
596.9 ps), 134 ps (its flush valid) and 198 ps (cluster 1's completion outputs). The paths show why:

::

   u_dispatch.uop_valid[2] QN -> INVx1 -> 4 rebuffer BUFx2 -> AND2x2 -> 6 rebuffer/load_slew BUFx2 -> u_cluster0/alloc_valid[2]
   layout A: 10 buffers, 374.2 ps of slack flat; layout B: 8 buffers, the AND gate in the other channel

The top is repaired against the partitions' views, in which such a path has hundreds of picoseconds
of slack, so the repair leaves the buffers that the placer's run happens to give it. Fixing the
registers alone does not bound the wires and buffers between them and the partition pins.

The fix
-------

The top's stages now read each partition's slow view with the setup time of every budgeted input
raised so that the input must arrive by the partition's mean clock insertion plus its budget, less
20 ps (``scripts/budget_views.py``, ``make/layout.mk``). The top's repair then treats a path that
takes more than its budget as failing, on every top layout. Outputs keep their own arcs: most feed
another partition's inputs, and holding both ends at once (run P2) left the wire between a cluster's
result outputs and the network only the overlap of the two budgets. The grade's top then closed its
views at -32.4 ps and its repair worked on 4,076 ps of TNS that flat timing does not have. Outputs
that end in the top's own registers (completions, room and sweep, reports, buses) are covered by the
margin of their budgets instead.

Results
-------

Layouts A and B of run P3 meet their views (base +34.0 and +28.3 ps, grade +38.5 and +59.5 ps at
the end of routing) and pass every one of 57 budget groups, base and grade. The table gives, for each
group, the largest top's side over the four clusters, in ps (release 1.4's layout, then P3's A and B),
the largest swing of one instance between A and B, and the least margin that the new budgets leave on
the top's side over both layouts.

933 MHz, period 1,071.8 ps:

=========================== ======== ======= ======= ======= ======= ======= =========
Group                       Layout % Sign-off R5 side A side  B side  Swing   Least
                                     %                                         margin
=========================== ======== ======= ======= ======= ======= ======= =========
cluster dispatch, alloc     60       65      653.6   510.5   512.7   38.5    184.0
cluster flush_valid         30       47      349.4   394.5   333.9   60.6    109.2
cluster flush_rob           30       38      395.3   328.8   332.7   20.7    74.6
cluster bus control         30       45      372.0   341.5   332.2   26.0    140.8
cluster bus_data            30       48      517.5   385.7   365.9   27.6    128.8
cluster cluster_id, rst     30       30      146.7   138.4   144.3   9.0     177.2
cluster hold                25       25      254.0   196.6   181.8   14.8    71.3
cluster scan_in             30       68      681.3   578.8   558.9   45.5    150.0
cluster iq_room, sweep_done 60       60      532.6   481.1   502.5   118.4   140.6
cluster res_*               50       50      394.3   411.6   418.1   20.2    117.8
cluster cmp_*               50       53      611.4   487.5   488.7   115.1   79.4
cluster scan_out            30       68      668.0   662.8   647.9   16.8    66.0
network dispatch            60       60      431.7   461.8   446.1   15.7    181.3
network res_*               60       60      363.9   349.2   359.4   10.2    283.7
network flush_*             30       30      145.9   166.6   146.2   20.4    154.9
network rst                 30       30      134.0   147.1   166.0   18.9    155.5
network scan_in             30       47      486.0   420.7   410.7   10.0    83.0
network rpt_*, steer_error* 60       60      263.1   233.1   226.5   6.6     410.0
network bus_*               15       15      48.8    74.6    58.3    16.3    86.2
network hold                80       80      766.1   691.2   687.2   4.0     166.2
network scan_out            30       50      497.3   501.1   512.0   10.9    23.9
=========================== ======== ======= ======= ======= ======= ======= =========

1066 MHz grade, period 938.1 ps (before: run K8's layout):

=========================== ======== ======= ======= ======= ======= ======= =========
Group                       K8 %     Sign-off K8 side A side  B side  Swing   Least
                                     %                                         margin
=========================== ======== ======= ======= ======= ======= ======= =========
cluster dispatch, alloc     70       70      593.0   472.9   509.3   71.8    147.4
cluster flush_valid         50       50      420.6   333.4   362.5   127.7   106.6
cluster flush_rob           38       40      349.7   309.0   287.1   50.4    66.2
cluster bus control         44       47      368.6   302.0   339.1   68.2    101.8
cluster bus_data            65       65      519.4   419.9   451.8   78.7    158.0
cluster cluster_id, rst     30       30      155.4   132.7   133.4   5.6     148.0
cluster hold                25       25      184.9   150.2   155.8   11.2    78.7
cluster scan_in             75       75      615.5   509.8   531.9   39.9    171.7
cluster iq_room, sweep_done 60       60      508.9   448.4   486.5   71.8    76.4
cluster res_*               50       50      423.9   410.2   405.2   22.6    58.8
cluster cmp_*               70       76      602.0   431.8   570.4   184.4   142.6
cluster scan_out            70       72      618.1   583.0   607.0   59.0    68.5
network dispatch            45       45      411.5   305.2   337.8   32.6    84.3
network res_*               55       55      394.3   387.4   380.4   7.0     128.6
network flush_*             25       25      158.1   140.0   132.8   7.2     94.5
network rst                 30       30      131.9   157.3   119.7   37.6    124.1
network scan_in             65       65      465.0   446.2   455.7   9.5     154.1
network rpt_*, steer_error* 60       60      239.8   228.6   262.6   34.0    300.3
network bus_*               15       15      44.5    54.3    60.0    5.7     80.7
network hold                80       80      660.4   627.1   625.0   2.1     123.4
network scan_out            55       56      534.3   470.2   473.5   3.3     51.8
=========================== ======== ======= ======= ======= ======= ======= =========

Per instance, the margin on the top's side covers that instance's swing in every group of both
products, on both layouts. The largest swings that remain are on outputs into the top's own registers
(completions, 184.4 ps; room and sweep, 118.4 ps), which the views do not hold, and their budgets
carry the margin. Inputs stay within 20 ps of their budget on any top layout by construction, and
moved by at most 127.7 ps below it (the grade's flush valid).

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

Every released partition holds its sign-off budgets, so no partition layout changes: the budgets go into
a budgets SDC that sign-off and the hand-off read after the functional constraints, and the layouts stay
closed against the port delays of the functional constraints, which the flow still reads. The second
stepping's cluster is the base's in metal and takes the base's budgets.

Not done
--------

The buffer trees between the interface registers and the partition pins are still built by the repair,
not drawn by the floorplan script; the budget views bound them on inputs only. Layout B is one
perturbation (the placer's density); other causes of a new top layout (a changed partition view, a
changed top netlist) were not tried.
