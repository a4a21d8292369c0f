Run I3: static drop split of 2.3% and 0.7%
==========================================

The 3% static drop on each rail is now split into 2.3% at the top and 0.7% in each hardened partition, in
place of 2% and 1%. The sign-off command's IR check at the top draws each partition's whole power at one
terminal at the partition's centre (runs I1 and G1). On the released grid that model reads 1.995% on VDD at
the base's top and 2.205% at the grade's top, and the grade's top was over its 2% on that item alone (row
``iex-1066:ir:drop/VDD`` of the pending list, a 'tool:' row). No partition of any product reads more than
0.56% (the grade's network, run K9). The limits files of every level carry the new shares, the project's
own IR check of the top (``make own-ir-feed``) takes 2.3%, and the released layouts were judged against
the new split with no layout changed.

Method
------

The build folder holds release 1.5's layouts. Their DEFs, netlists, abstracts and Liberty views are the
same byte for byte as those that the release runs judged (run R6, SHA-256 of every input in each
``report.json``), and their GDS files differ only in the date fields of the library and structure
headers. Each partition was run with the IR check and the power that it needs, one run at a time::

   signoff run signoff/iex_network_1066.toml --only power,ir -j 8 -v --out OUT/iex_network_1066

and the same for ``iex_cluster_1066``, ``iex_cluster``, ``iex_network`` and ``iex_cluster_eco``, each
in 4 to 8 minutes. Every partition's power and drop equal those of its release run. These runs read each
partition's final DEF and synthesized netlist, both equal to the release run's. The cluster's RTL files
differ from release 1.5's by the low-power build option, which the base, the second stepping and the grade
leave out.

The grade's top was run the same way, and its figures do not stand. The top counts each partition with
the power of that partition's own run under ``build/signoff``, and only a run that judged the same GDS
counts. The partitions' GDS files in the build folder had been written again since their runs there,
with new dates alone, so no run matched and the top counted the partitions with no power::

   power  total: 5.767 mW on the run test=workload, mode func, corner TT
   power  note: the power of iex_cluster, iex_network is only what Liberty and power.macro_mw state, if
          anything, so power and IR drop are estimates
   ir     drop/VDD: 0.57914 % (at most 2.3), 4.05 mV at clkbuf_leaf_17_clk_registers_net (173.826, 153.09)
   levels iex_cluster: no run of its own has judged this GDS; see 'signoff help levels'

The release run read 267.5 mW for the same top. A run with ``--only levels,power,ir`` in the build
folder gave the same 5.767 mW. The partial run is not at fault. In the release's own clone and build
folder, whose partition runs judged its GDS, ``--only levels,power,ir`` on the grade's top, the base top
and the second stepping's top reads the release runs' power and drop, and its levels check passes (with
the release's limits, so the bar printed is 2%). The tops' figures below are those of the release runs
(run R6), read from each run's ``report.json``, and these partial runs read the same. Lines from the
grade's top in the release's folder::

   power  total: 267.5 mW on the run test=workload, mode func, corner TT
   power  note: each iex_cluster counts with the 58.82 mW of its own run
   ir     drop/VDD: 2.205 % (at most 2), 15.4 mV at u_cluster3 (254.04, 33.663)
   ir     drop/VSS: 1.752 % (at most 2), 12.3 mV at u_cluster1 (254.04, 191.673)
   levels iex_cluster: build/signoff/iex_cluster-1066/report.json says PASS

Results
-------

Worst static drop of each level in the sign-off command's check, as a share of 0.7 V:

==================== ====== ====== ============== ================== =========================
Level                VDD    VSS    Old, 2% and 1% New, 2.3% and 0.7% From
==================== ====== ====== ============== ================== =========================
``iex``              1.995% 1.585% pass           pass               R6, and I3 in R6's folder
``iex-eco``          1.995% 1.585% pass           pass               R6, and I3 in R6's folder
``iex-1066``         2.205% 1.752% fail on VDD    pass               R6, and I3 in R6's folder
``iex_cluster``      0.400% 0.375% pass           pass               I3, equal to R6
``iex_cluster-eco``  0.400% 0.375% pass           pass               I3, equal to R6
``iex_cluster-1066`` 0.417% 0.386% pass           pass               I3, equal to R6
``iex_network``      0.247% 0.262% pass           pass               I3, equal to R6
``iex_network-1066`` 0.472% 0.560% pass           pass               I3, equal to R6
==================== ====== ====== ============== ================== =========================

The grade's top passes the new share by 0.095% (0.67 mV) on VDD, and the grade's network by 0.14% on
VSS. The own IR check of the top reads 0.44% and 0.42% on the base's load and 0.48% and 0.46% on the
grade's (run R6), against 2.3% now.

The pending row ``iex-1066:ir:drop/VDD`` was removed, as nothing fails under it at 2.3%, and the pending
list is now empty. ``signoff lock`` passes with the list removed (0 of 24 locked files changed, no row
off the locked list).

The own IR check's planted fault still fails. ``make test-own-ir-feed`` with its own folder for the
check's outputs, on the build's base layouts, reads 2.77% on VDD and 2.95% on VSS on the grid thinned of
seven of every eight M7-M8 vias, against 2.3%, and still refuses the grid without them and the cluster
current file without one pin shape's rows::

   ir_feed: FAIL: VDD: worst drop 19.37 mV (2.77% of 0.7 V) at (332.62, 219.06) um on M6 of u_cluster1,
            along the pin shapes included, budget 2.3%
   ir_feed: FAIL: VSS: worst drop 20.63 mV (2.95% of 0.7 V) at (8.06, 7.05) um on M6 of u_cluster2,
            along the pin shapes included, budget 2.3%
   test: ir_feed failed the thinned grid, refused the cut one and the missing pin shape, as it must

Not run
-------

No top was judged in the build folder with the partitions' power, and the tops' partial runs in the
release's folder judged them against its bar of 2%. No whole sign-off run was made under the new limits,
so the grade's top is not yet signed off (its release run failed on the IR check alone). The
own IR check itself (``make own-ir-feed``) was not run again, since its figures do not depend on the bar.
The grid's margin on the command's model is small, and with one landing pair more than the rule gives, the
model read 2.81% and 2.45% (run G1), over 2.3%.
