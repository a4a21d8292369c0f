Second-stepping ECO: machine check on an absent operand
=======================================================

In the second stepping an operation whose operand read finds the live-value entry ``LV_ABSENT`` does not
execute. It completes to the reorder buffer with ``EXC_MACHINE_CHECK`` (0xF), and its result writes neither
the local macros nor the network. The change sits in the cluster partition and needs no new port, no new
macro pin and no change to the clock tree. The frozen RTL in ``rtl/`` stays as it is, and
``cluster_machine_check.patch`` is applied to a copy.

How it works
------------

The operand stage computes one flag, ``read_absent``, in c1 from the two table reads that already select
the banks. Operand B counts only when the operation has no immediate, because ``src2_tag`` is then not a
source and may name any tag. The flag clears the destination's valid bit on its way into
``exec_dst_valid``, ahead of the bypass compare, and is registered as ``exec_absent`` for c2, where it acts
on the inputs of the result register. Every field of the completion is then defined:

=================================== ==================================================================
Item                                Operation that read an absent entry
=================================== ==================================================================
``exec_dst_valid``                  cleared in c1, so the execute-stage bypass, the result register,
                                    the local macro write, the local forwarding register and
                                    ``res_valid`` all drop the destination
``result_exc``                      ``EXC_MACHINE_CHECK``, on ``cmp_exc`` in c4 with ``cmp_valid``
``result_taken``                    0
``result_mispredict``               0, so that no branch recovery starts from undefined operands
``result_rob``                      the operation's own identifier
live-value table                    the destination stays ``LV_LOCAL`` from the operation's select
network                             receives nothing, so the destination is never broadcast or reported
=================================== ==================================================================

A dependent in the same cluster is not stopped. It finds no bypass and reads the word that the local bank
held at that tag before (from the macro or the forwarding register), at any distance from the failing
operation. The select and bank-select logic is not changed, and no gate is added between the result
register and the ports. The frozen RTL registers the table states as ``exec_live_a`` and ``exec_live_b``,
but nothing reads them, and synthesis removes those four flops from the frozen netlist. The patch replaces
them with the single ``exec_absent`` flop.

When an absent entry is read
----------------------------

Correct rename never makes an operation read an absent entry, so the ECO flags only true absence:

* A local dependent is woken by its producer's select, and the table marks the destination local at the end of
  that same cycle, one cycle before the dependent's table read (row R4 of the design review). The bypass and
  the forwarding registers supply the value, and the entry already says local.
* A remote consumer is woken from the bus at the cluster's input, one cycle before the bus input register
  marks the entry ``LV_BUS0`` or ``LV_BUS1``. It is selected in that next cycle and reads the table one cycle
  later, after the update.
* A consumer inserted in the cycle of its source's allocation finds the source absent and not ready, and
  neither that cycle's wakeup nor the table makes it ready (row R1 of the design review). It issues only after
  a wakeup, which comes with a table update as above.
* After a core reset every entry is local. A flush drops killed operations before the allocation of a reused
  tag reaches the table.

An absent read therefore needs a fault of rename: a ready bit for a value that the cluster lacks (a
consumer of a local-only value steered to another cluster and marked ready, a consumer marked ready in its
producer's dispatch group, or a consumer marked ready before its producer issued), or a tag reused while
an older reader of it is still in flight. A consumer steered away from a local-only value and marked not
ready demands the tag instead. The network counts a steering error and the consumer waits, exactly as in
the first stepping. It never reads the table, so no machine check follows.

The reorder buffer takes the machine check as a precise exception once the operation is the oldest in
flight. It flushes with the identifier before the failing one as the survivor, which kills the failing
operation, its dependents and the remote consumers that wait for its result. The destination gets no
report, so rename frees it after the flush like any killed tag, from F+3 on. Remote consumers leave their
demand bits set in the network until the tag's next allocation clears them, ahead of any demand in the
same cycle.

Cells and timing
----------------

A synthesis of the patched cluster with the project's settings, compared with the base (run X1):

=========================== ========== ========== ========
Figure                      Base       Patched    Change
=========================== ========== ========== ========
Cells                       19,263     19,190     -73
Registers                   3,839      3,840      +1
Area (um2)                  4,372.5    4,370.0    -2.5
Worst slack, estimate (ps)  20.8       11.9
=========================== ========== ========== ========

The patched synthesis ends with 73 fewer cells although the change adds logic, because synthesis builds the
surrounding logic differently. Its netlist can therefore not be the ECO. The ECO is the same logic made in
metal from the spare cells of the routed base cluster: eleven spares of three groups take the function, one
gate of the base loses its load, and no cell is added, removed, moved or resized. The second stepping's
masks therefore differ from the base's in metal and via layers alone, and wafers of the base can be held
before metal. The equivalence checker proves the ECO netlist equal to the patched RTL (``make eco-equiv``),
with ``scan_en`` held at 0, and the sign-off command's equivalence check proves it equal to the patched
synthesis.

Each spare group holds two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, one ``AO22x1`` and one ``SDFHx1``
(integration notes, section Spare cells). The change is decomposed into those kinds. An ``AO22`` with both
inputs of a term on one net serves as an OR of two signals, and a ``NAND2`` with an inverter as an AND.
The base netlist holds port B's state bit 1 only inverted, next to its ``LV_BUS1`` read, so port B's absent
term is a single ``NOR2`` of the two. The spares are listed in the order in which the layout ECO takes them:

========================= ============================================== ===================================
Spare                     Function                                       Where it connects
========================= ============================================== ===================================
``spare_000_mux_0``       ``read_absent``: A absent, or B absent without port A table reads, port B term and
                          an immediate                                   inverted output of ``read_use_imm``
``spare_000_nor_1``       port B absent                                  port B table reads (state bit 1
                                                                         inverted, ``LV_BUS1``)
``spare_000_nor_0``       next ``exec_dst_valid``, cleared by            inverted output of
                          ``read_absent``                                ``read_dst_valid``, ``exec_dst_valid``
``spare_020_flop_0``      ``exec_absent``, c1 to c2, inverted output     its own clock leaf, chain 2
``spare_020_inv_0``       ``exec_absent``                                flop output
``spare_020_mux_0``       exception bits 0 and 2 ORed with the flag      ``result_exc[0]``, ``result_exc[2]``
``spare_019_mux_0``       exception bits 1 and 3 ORed with the flag      ``result_exc[1]``, ``result_exc[3]``
``spare_020_nand_0``      mispredict and the inverted flag, inverted     mispredict gate
``spare_020_inv_1``       gated mispredict                               ``result_mispredict``
``spare_020_nand_1``      taken and the inverted flag, inverted          taken gate
``spare_019_inv_0``       gated taken                                    ``result_taken``
========================= ============================================== ===================================

The inverter ``_34967_`` that fed ``exec_dst_valid`` stays in place with its output open. The flop holds
``exec_absent`` itself, so the flag's inverted polarity comes straight from its ``QN`` output. Each spare was
chosen by the sum of its distances to the taps and the registers that it drives (``eco_spares.rpt`` gives
every distance). The c1 gates sit in group 000 beside the table reads, 7.4 to 12.2 um from each tap. The
flop went to group 020 beside the result register, within 12.1 um of the four base gates whose outputs it
gates, so ``read_absent`` makes the one long run to it (55.3 um of wire).

The paths through the changed logic, timed by the router on its own extraction of the frozen and the ECO
layout (slack in ps, from ``eco_paths.rpt``, run X1). Hold at SS is in the report and is at least 46.3 ps
on every path of the ECO:

================================================== ======== ======== ======== ======== ========
Path                                               Setup SS Setup SS Change   Hold FF  Hold FF
                                                   frozen   ECO               frozen   ECO
================================================== ======== ======== ======== ======== ========
through port A table read, state bit 1             119.4    113.1    -6.3     109.6    86.9
through port A table read, not ``LV_BUS1``         121.5    114.6    -6.9     109.6    104.0
through port B table read, state bit 1 inverted    108.6    97.3     -11.3    159.0    107.9
through port B table read, ``LV_BUS1``             118.1    97.3     -20.8    158.6    107.1
through inverted ``read_use_imm``                  421.1    412.2    -8.9     42.7     45.6
to ``exec_absent`` (spare flop)                             399.8                      83.1
to the spare flop's scan input                              940.8                      19.2
to the chain successor's scan input                941.5    925.9    -15.6    18.7     22.4
to ``exec_dst_valid``                              921.7    394.6    -527.1   16.0     35.8
to ``result_exc[0]`` and ``[2]``                   105.0    47.8     -57.2    60.9     41.6
to ``result_exc[1]`` and ``[3]``                   756.5    704.9    -51.6    44.6     40.0
to ``result_taken``                                221.2    173.2    -48.0    62.3     39.9
to ``result_mispredict``                           126.8    102.1    -24.7    45.7     29.4
to ``result_dst_valid``                            827.9    827.8    -0.1     51.4     51.4
================================================== ======== ======== ======== ======== ========

The table reads' nets grow to 10 to 12 um to reach the spares of group 000. The path into
``exec_dst_valid`` loses the most, because it now passes the table reads and ``read_absent``, and keeps
394.6 ps. Exception bits 0 and 2 had the least slack of the changed paths, and the ``AO22`` behind their
last gate (``_30006_``) takes 57.2 ps of it. The cluster's worst setup path at SS is now that one, at
47.8 ps by the router against 95.5 ps on the frozen layout. The cluster's worst hold slack stays at 25.9 ps
at SS and 8.2 ps at FF.

Layout ECO
----------

The layout ECO is ``flow/iex_cluster/eco.tcl`` on the routed database of the frozen cluster. It does the
following:

#. Find the taps and the gates whose loads move, and check the function and connections of each one before
   it edits anything. In the frozen synthesized netlist they are these instances and their output nets:

   ============================================== ============= ===========
   Item                                           Instance      Net
   ============================================== ============= ===========
   operand A table read, state bit 1              ``_21663_``   ``_06093_``
   operand A table read, not ``LV_BUS1``          ``_21733_``   ``_06163_``
   operand B table read, state bit 1 inverted     ``_25687_``   ``_10253_``
   operand B table read, ``LV_BUS1``              ``_25690_``   ``_10256_``
   last gate of ``result_exc[0]`` and [2]         ``_30006_``   ``_14572_``
   last gate of ``result_exc[1]`` and [3]         ``_30008_``   ``_14574_``
   inverter into ``exec_dst_valid``               ``_34967_``   ``_19561_``
   last gate of ``result_taken``                  ``_24828_``   ``_09327_``
   last gate of ``result_mispredict``             ``_35043_``   ``_19637_``
   ============================================== ============= ===========

   These names come from the synthesized netlist. Layout repair removes, resizes or rebuffers some of
   them: in the routed cluster ``_21733_`` and ``_06163_`` are gone and the port A "not ``LV_BUS1``" tap
   is found on a repair inverter's net (``net1326``, driven by ``rebuffer1326``), and ``_21663_`` is an
   ``AO331x2`` in place of the synthesized ``AO331x1``. The script therefore finds every table tap by its
   function over nets a few gates up. It takes the named net only if that net still computes the
   function, and otherwise the nearest net that does, and it stops if none computes it. When the base is
   synthesized anew, ``scripts/eco_net_map.py`` names the new net that computes each anchor, by simulating
   the old and the new netlist with the cells' Liberty functions, and the anchors in the script must be
   changed to those names.
#. List the free spares: every input on the group's tie net, the flop's clock aside, and no output net.
   Take each spare of the needed kind whose centre lies nearest its taps and loads in sum, in the order of
   the spare table above, and clear its dont-touch mark.
#. Move each spare's inputs from the tie net to the taps, give its output a new net, and move the register
   inputs to those nets. The inverter into ``exec_dst_valid`` loses its output net. The flop keeps its clock
   leaf (``clknet_leaf_59_clk``, 40 flops). Its scan enable joins the chain's, and it enters the chain at
   the place that adds the least wire (0.22 um): it takes the scan input net of the chain flop after that
   place, whose scan input then moves to the spare flop's output.
#. Take the wires off every net that gained or lost a pin (26 nets, tie nets included), route them
   incrementally with every cell and filler in place, and check that no instance was added, removed, moved,
   flipped or swapped.
#. Extract, time both corners and write the netlist, ``eco_paths.rpt`` and ``eco_spares.rpt`` (every spare
   taken, with its distances).

``make eco-bounds`` then holds the result to the bounds of a metal-only change, against the routed frozen
cluster (run X1). All 58 bounds are met:

======================================================= ================================================
Bound                                                   Result
======================================================= ================================================
cells added, removed, resized, swapped or moved,        none of 46,890
fill included
spares taken, by kind                                   3 INV, 2 NAND2, 2 NOR2, 3 AO22, 1 scan flop, from
                                                        groups 000, 019 and 020
nets rerouted                                           27 (the 26 routed again and the removed output
                                                        net ``_19561_``), 424.1 um of wire on them
                                                        against 228.7 um before; lengths in
                                                        ``eco_nets.csv``
macros, pins, clock tree                                6 macros, 374 pins, 107 tree cells and 108 clock
                                                        nets with their sinks unchanged
flop on an existing leaf                                ``spare_020_flop_0`` on ``clknet_leaf_59_clk``,
                                                        as before
flop inside an existing chain                           ``scan_in[2]`` to ``scan_out[2]``, 960 to 961
                                                        flops (at most 1,000), between
                                                        ``u_issue_queue.entry_imm[7][0]`` and
                                                        ``u_issue_queue.entry_imm[5][0]``
slack of the changed paths                              setup at SS and hold at SS and FF, all 48 at or
                                                        above 0
======================================================= ================================================

``make test-eco-bounds`` moves one logic cell of the ECO layout by one site and passes only if the bounds
fail on the cell bound alone (run X1: 1 of 58 broken). The sign-off configuration of the second stepping's
cluster keeps the base layers, the placement, the ports, pins, pin order, outline and clock tree of the
frozen cluster in its [frozen] table, with no exception. The scan shift check passes on the ECO netlist with
all four chains (``make own-scan-iex_cluster OWN_LAYOUT_DIR_iex_cluster=build/eco/iex_cluster
OWN_DIR=build/eco/own_checks``).

Mask layers
-----------

``make mask-diff`` (``scripts/mask_diff.py``) compares the GDS of the base and of the second stepping layer
by layer with KLayout, for the cluster and for the top. It names each layer from the kit's layer
properties and sorts it as a base layer (everything below M1: well, fin, gate, gate cut, active, select,
LIG, LISD, V0 and the threshold layers), metal, via, or a layer that is no mask (pins, labels, boundary,
die area, and the placement blockages that the GDS merge writes on 31/0). It XORs every layer with a
tiled region operation, over the areas where the two layouts' cells differ, and writes each layer's
shapes in both streams, differing shapes and area to a table, with a picture of the differences over the
cluster. It fails when a base layer differs, when a layer has no class, or when a stream can't be read.

The cluster differs in M2 to M6 and V1 to V5 alone, and the top in the same layers, four times over
(run X1):

============ ========= ========= ============ ========= ============
Layer        GDS       Cluster   Cluster      Top       Top
                       shapes    area (um2)   shapes    area (um2)
============ ========= ========= ============ ========= ============
M2           20/0      117       0.5122       468       2.0488
V1           21/0      78        0.0253       312       0.1011
V2           25/0      215       0.0697       860       0.2786
M3           30/0      149       2.3609       596       9.4437
V3           35/0      124       0.0536       496       0.2143
M4           40/0      81        2.3046       324       9.2182
V4           45/0      70        0.0403       280       0.1613
M5           50/0      36        4.1365       144       16.5462
V5           55/0      20        0.0154       80        0.0614
M6           60/0      10        1.5078       40        6.0311
============ ========= ========= ============ ========= ============

.. image:: ../doc/images/eco_masks.png
   :alt: The second stepping's changed wiring over the cluster: metal in blue, vias in green

On release 1.1's builds the check fails on eight base layers (GCut, Active, LIG, LISD, V0, SDT, SLVT and
LVT), since that ECO added cells. ``make test-mask-diff`` passes an unchanged copy of the base cluster,
and fails a copy with one cell moved by one placement site (0.054 um) on 12 base layers (run X1). Release
1.1's second stepping stays buildable from commit a20f79a.

Testbench
---------

``testbench.patch`` adds the directed run ``+test=machine_check`` in ``tests/cases/machine_check.svh`` and
keeps its hunks in the shared testbench files small. A request can set the ready bits regardless of the
reports (``force_ready``) and expect a machine check (``machine_check``). The reference model gives such an
operation the outcome with ``EXC_MACHINE_CHECK`` alone, taken and mispredict 0, and the completion is
compared with it like any other. Its destination counts as never produced, so any report of it fails. The
bench's reorder buffer stops retiring at a machine check and asks for the flush that names the identifier
before it. The cases run on one local-only tag, read in the clusters that lack it:

======================================= =========================================================================
Case                                    Expected
======================================= =========================================================================
local-only tag, other cluster, not      steering error counted, and the consumer waits until the flush of an older
ready                                   branch removes it
faulty operation behind a late head,    machine check. Local dependents at distances 1, 2, 3 and 5, on ports A
with local and remote dependents        and B, read the destination's earlier word, so no bypass, forwarding or
                                        macro write took the result. The remote dependent never completes. After
                                        the flush the tag is reallocated in F+3, in a group of four producers
                                        whose grant order shows no demand left behind, and read in all clusters
BGEU and BLTU of the absent tag         machine check, taken and mispredict 0 (an ungated field would show as
against zero, then BNE on port B, in    taken or mispredicted), and the immediate operation behind them, whose
consecutive cycles                      ``src2_tag`` names the absent tag, completes normally
flush of an older branch, the faulty    no completion after F+2 and no report. One delay puts the absent read in
operation 1 to 7 cycles behind it       F+2, the cycle in which the flush acts. The killed destination is produced
                                        again and read in two clusters
ready in the producer's group           machine check (remote consumer)
ready ahead of a waiting producer       machine check (consumer in the producer's cluster)
======================================= =========================================================================

On the patch without the change to ``exec_dst_valid`` the bench fails at the first local dependent, which
took the result from the execute-stage bypass. Without the gates on taken and mispredict it fails at the
BGEU. On a copy of the network whose tag table keeps the demand bits over an allocation, it fails at the
reallocated tag's grant.

The testbench is not frozen and changes beside the patch. To carry the patch to a changed testbench, apply
it to a copy of ``tb/``, ``model/`` and ``tests/cases/`` (the hunks are few and short), mend what does not
apply, and write the patch again with ``diff -ruN`` between the two copies.

Files and targets
-----------------

===================================== ========================================================
Target                                Result
===================================== ========================================================
``make eco-rtl``                      patched copy of ``rtl/`` in ``build/eco/rtl``, listed in
                                      ``build/eco/rtl/files.f``; fails unless the patch applies
                                      exactly at its own lines
``make eco-bench``                    patched copy of ``tb/``, ``model/`` and ``tests/cases/`` in
                                      ``build/eco/bench``, listed with the patched RTL in
                                      ``build/eco/bench/files.f``; hunks must match exactly but
                                      may have moved
``make eco-synth``                    synthesis of the patched cluster in
                                      ``build/eco/iex_cluster/synth.v``, with the settings and
                                      reports of the frozen levels
``make eco-route-iex_cluster``        the layout ECO, its GDS and its views in
                                      ``build/eco/iex_cluster``
``make eco-bounds``                   the bounds of the layout ECO, as above, and the wire
                                      length of each rerouted net in ``eco_nets.csv``
``make test-eco-bounds``              the bounds check on a layout with one cell moved, which
                                      must fail
``make mask-diff``                    the mask layers in which the second stepping's cluster and
                                      top differ from the base's, with a picture, in
                                      ``build/eco/masks``; fails on a layer below M1
``make test-mask-diff``               the mask check on a copy of the base cluster, which must
                                      pass, and on a copy with one cell moved, which must fail
===================================== ========================================================

The tools behind these targets are listed in ``tools/README.rst``.
