Second stepping in metal from the spare cells (run E3)
======================================================

Release 1.1's second stepping added six cells to the routed base cluster and rebuilt two, so its masks
differed from the base's below M1 and it needed a full new mask set. The layout ECO was written again on
the routed cluster of release 1.1 (commit 97b5b04), with the cluster's spare groups and metal alone: no
cell is added, removed, moved or resized, and the filler cells stay where they are. The function, the
RTL patch, the testbench patch and the bounds' limits are those of release 1.1.

Decomposition and spares
------------------------

A group offers two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, one ``AO22x1`` and one ``SDFHx1``. The
change needs an AND-OR of five inputs for ``read_absent``, a NOR on the destination valid, one flop, an
OR of the flag into each pair of exception bits, and an AND of the inverted flag into taken and
mispredict. It was decomposed as follows:

* ``read_absent = AO22(A bit 1, A not LV_BUS1, B absent, not read_use_imm)``, with
  ``B absent = INV(NAND2(B bit 1, B not LV_BUS1))``.
* ``exec_dst_valid`` takes ``NOR2(not read_dst_valid, read_absent)``, which the base's inverter fed
  before. That inverter keeps its place with its output open.
* the flop holds ``exec_absent``, so its ``QN`` gives the inverted flag that the AND gates need, and one
  ``INV`` gives the true flag.
* each pair of exception bits takes ``AO22(bits, bits, flag, flag)``, an OR of two signals.
* taken and mispredict take ``INV(NAND2(value, not flag))``.

The script takes, for each function in that order, the free spare of the kind whose centre lies nearest
its taps and loads in sum. Distances from the spare's centre to the centre of each tap's driver, load or
partner spare, in um (``eco_spares.rpt``):

=============================== ==================== ========================================================
Function                        Spare                Distances (um)
=============================== ==================== ========================================================
``read_absent`` (AO22)          ``spare_015_mux_0``  A bit 1 13.77, A not BUS1 8.51, B bit 1 14.53, B not
                                                     BUS1 13.61, ``read_use_imm`` 49.63
B absent, inverted (NAND2)      ``spare_015_nand_0`` B bit 1 14.55, B not BUS1 13.63, AO22 0.51
B absent (INV)                  ``spare_015_inv_1``  NAND 0.92, AO22 0.94
``exec_dst_valid`` (NOR2)       ``spare_014_nor_1``  ``read_dst_valid`` 4.94, ``exec_dst_valid`` 2.46, AO22
                                                     13.80
``exec_absent`` (SDFH)          ``spare_020_flop_0`` AO22 59.02, exception 0/2 gate 6.45, exception 1/3 gate
                                                     5.64, taken gate 3.97, mispredict gate 3.54
true flag (INV)                 ``spare_020_inv_0``  flop 0.62, exception gates 6.37 and 6.26
exception bits 0, 2 (AO22)      ``spare_020_mux_0``  gate 6.51, registers 4.97 and 5.24, flag 1.22
exception bits 1, 3 (AO22)      ``spare_019_mux_0``  gate 27.03, registers 14.74 and 13.99, flag 20.76
mispredict, inverted (NAND2)    ``spare_020_nand_0`` gate 3.24, flop 0.84
mispredict (INV)                ``spare_020_inv_1``  NAND 0.43, register 3.05
taken, inverted (NAND2)         ``spare_020_nand_1`` gate 4.48, flop 0.51
taken (INV)                     ``spare_011_inv_0``  NAND 8.75, register 9.42
=============================== ==================== ========================================================

Group 020 lies beside the result register, so the flop went there with five of its six loads, and
``read_absent`` crosses the partition once (59 um). Group 020 had one ``AO22`` and two inverters, so the
second pair of exception bits took group 019's ``AO22``, which lies between their gate and their
registers (the registers are 34 um from the gate in the base), and the taken gate took group 011's
inverter. The flop kept its clock leaf (``clknet_leaf_43_clk``, 35 flops). Its scan enable joined the
chain's, and it entered chain 1 at the place that adds the least wire (0.97 um), between
``u_issue_queue.entry_imm[8][9]`` and ``u_issue_queue.entry_imm[15][9]``: 960 to 961 flops, so that chain
now returns its data inverted.

Routing
-------

29 nets gained or lost a pin (the five tie nets among them). Their wires were taken off and routed again
incrementally with every cell and filler in place. The router left no violation, and it rerouted two
neighbours too. Wire length of the nets whose wiring changed, from ``eco_nets.csv`` (``make eco-bounds``):

=========================================== ======== ======== ===========================================
Net                                         Base um  ECO um   What
=========================================== ======== ======== ===========================================
``_10622_``, ``_10625_``                    5.85     14.27    port A table reads, now also to the AO22
                                            0.70     8.75
``_06044_``, ``net1376``                    0.83     14.96    port B table reads, now also to the NAND
                                            8.07     15.47
``_03763_``                                 0.99     50.69    inverted ``read_use_imm`` to the AO22
``u_operand.exec_absent_next``                       72.68    ``read_absent`` to the NOR and the flop
``u_operand.read_absent_b``,                         0.85     port B term
``u_operand.read_absent_b_inverted``                 1.13
``_03802_``                                 1.39     4.45     inverted ``read_dst_valid``, now to the NOR
``u_operand.exec_dst_valid_next``                    2.59     NOR to ``exec_dst_valid``
``_19320_``                                 0.18              removed with the inverter's output
``u_operand.exec_absent_inverted``                   1.98     flop output
``u_operand.exec_absent``                            22.42    true flag
``_14302_``, ``u_alu.result_exc_low_next``  1.02     6.09     exception bits 0 and 2
                                                     5.76
``_14362_``, ``u_alu.result_exc_high_next`` 35.81    27.37    exception bits 1 and 3
                                                     15.25
``_09287_``, taken gated and inverted,      3.26     5.42     taken
taken next                                           8.59
                                                     9.12
``_19391_``, mispredict gated and           1.17     3.38     mispredict
inverted, mispredict next                            0.49
                                                     2.61
``_01278_``                                 3.33     2.83     chain, now into the spare flop
``net52``                                   66.64    64.58    scan enable, now also to the spare flop
five tie nets                               3.4-4.0  1.4-3.7  spares' inputs taken off
``net2490``                                 34.74    34.74    neighbour, same length, new path
=========================================== ======== ======== ===========================================

31 nets in all, 410.8 um of wire on them after the change.

Timing and bounds
-----------------

Slack of the changed paths by the router on its own extraction, frozen and ECO layout (ps):

================================= ============= ============= ============= =============
Path                              Setup SS      Setup SS      Hold FF       Hold FF
                                  frozen        ECO           frozen        ECO
================================= ============= ============= ============= =============
port A table reads (worst)        110.0         102.6         127.4         92.5
port B table reads (worst)        124.9         113.4         144.2         106.7
to ``exec_absent``                              374.2                       77.1
to the spare flop's SI                          939.4                       18.7
to the chain successor's SI       939.3         926.6         18.7          21.9
to ``exec_dst_valid``             932.2         386.3         21.3          30.9
to ``result_exc[0]``, ``[2]``     98.3          55.6          54.9          40.4
to ``result_exc[1]``, ``[3]``     764.4         715.4         41.3          41.7
to ``result_taken``               212.0         166.8         56.2          31.0
to ``result_mispredict``          128.6         91.0          43.3          25.2
================================= ============= ============= ============= =============

Every one of the 48 slacks (setup at SS, hold at SS and FF, 16 paths) is at or above 0, and
``make eco-bounds`` passed all 58 bounds. Lines from its output::

   eco_bounds: pass: 46764 cells, fill included: added 0, removed 0, resized or swapped 0, moved or flipped 0
   eco_bounds: pass: spares taken: flop 1, inv 4, mux 3, nand 3, nor 1, from 5 groups (spare_011 spare_014 spare_015 spare_019 spare_020)
   eco_bounds: pass: 31 nets rerouted, 410.8 um of wire on them after the change
   eco_bounds: pass: clock tree: 130 cells, 131 nets and their sinks unchanged
   eco_bounds: pass: spare_020_flop_0 is a spare flop on clock leaf clknet_leaf_43_clk, as before, which clocks 35 flops
   eco_bounds: pass: spare_020_flop_0 in chain scan_in[1] -> scan_out[1]: 961 flops, 960 before (at most 1000), between u_issue_queue.entry_imm\[8\]\[9\]$_DFFE_PP_ and u_issue_queue.entry_imm\[15\]\[9\]$_DFFE_PP_
   eco_bounds: all 58 bounds met

``make test-eco-bounds`` moved one logic cell by one site, and the bounds failed on the cell bound alone.
The equivalence checker proved the ECO netlist equal to the patched RTL with ``scan_en`` at 0 (35 s). The
project's scan shift simulation passed on all four chains of the cluster and of the top built on it.
The floorplan check first failed the second stepping's cluster, because it took every spare flop for an
unused one that must stay off the chains ("3840 of 3839 scan flops on a chain"). It now treats a spare
flop whose D, SI and SE have all left the tie net as a working scan flop, and still fails a half-tied one.

The sign-off command on this layout (``signoff run signoff/iex_cluster_eco.toml``, without the release
bars) passed every check but the record, whose setup figure it compared with release 1.1's::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  record       16 of 17 items passed
           fail setup_slack_ns: 0.066236, recorded as 0.097412 (within 0.0214)

The frozen table keeps the ports, pins, pin order, outline, clock tree, placement and base layers, with
no exception, and reported 0 cells added, removed, resized or moved and 31 nets rerouted. The gate-level
runs include the machine-check run on the routed netlist. The setup slack at SS fell from +97.4 ps to
+66.2 ps, on the path into exception bits 0 and 2, whose ``AO22`` now follows the base's last gate.
The recording run (W3) took the new figures.

Mask layers
-----------

``make mask-diff`` compares the two GDS streams layer by layer. The cluster differs in M2 to M6 and
V1 to V5 and in nothing below M1:

============ ========= ================ ================
Layer        GDS       Differing shapes Area (um2)
============ ========= ================ ================
M2           20/0      149              0.7279
V1           21/0      124              0.0402
V2           25/0      233              0.0755
M3           30/0      152              1.9939
V3           35/0      119              0.0514
M4           40/0      77               2.9009
V4           45/0      72               0.0415
M5           50/0      34               2.5423
V5           55/0      18               0.0138
M6           60/0      8                2.1361
============ ========= ================ ================

M1 gained four shapes that lie on shapes already there, so its XOR is empty. The same check run on
release 1.1's builds fails on eight base layers (GCut, Active, LIG, LISD, V0, SDT, SLVT, LVT), as it
must, and ``make test-mask-diff`` sees it fail a copy of the base cluster with one cell moved by one
site (12 base layers) and pass an unmoved copy. The top differs in the same ten layers, in each of its four clusters (run W3).

While the check was written it showed that the top's GDS held every standard cell once for each GDS
read in the merge (the kit's and each partition's), since reading adds shapes to a cell of the same
name. The masks were the same, but the top held 1,253,983 shapes where 1,217,610 are distinct. The merge
now drops repeated shapes. Each of the 205 cells of the merged top was compared with release 1.1's, layer
by layer, and all are the same in geometry. A comparison of the old and the new top GDS by the mask check
itself was stopped after 100 CPU minutes and 25 GB: every standard cell differs there in its shape list,
so its hierarchical pass marks the whole top for the flat XOR.

Not done
--------

The three alternatives of a change that the spares cannot carry were not needed, because every changed
path meets setup and hold from the spares where they stand.
