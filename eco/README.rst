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

A synthesis of the patched cluster with the project's settings and 4 threads, compared with the base:

=========================== ========== ========== ========
Figure                      Base       Patched    Change
=========================== ========== ========== ========
Cells                       19,068     19,218     +150
Registers                   3,839      3,840      +1
Area (um2)                  4,370.4    4,370.9    +0.5
Worst slack, estimate (ps)  7.6        3.6
=========================== ========== ========== ========

Most of the +150 cells are not the change itself, because the new synthesis restructures the issue queue
and the table. Its netlist can therefore not be the ECO. The ECO is the same logic made in metal from the
spare cells of the routed base cluster: twelve spares of five groups take the function, one gate of the base
loses its load, and no cell is added, removed, moved or resized. The second stepping's masks therefore
differ from the base's in metal and via layers alone, and wafers of the base can be held before metal. The
equivalence checker proves the ECO netlist equal to the patched RTL (``make eco-equiv``), with ``scan_en``
held at 0, and the sign-off command's equivalence check proves it equal to the patched synthesis.

Each spare group holds two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, one ``AO22x1`` and one ``SDFHx1``
(integration notes, section Spare cells). The change is decomposed into those kinds. An ``AO22`` with both
inputs of a term on one net serves as an OR of two signals, and a ``NAND2`` with an inverter as an AND:

========================= ============================================== ===================================
Spare                     Function                                       Where it connects
========================= ============================================== ===================================
``spare_015_nand_0``      port B absent, inverted                        port B table reads
``spare_015_inv_1``       port B absent                                  NAND output
``spare_015_mux_0``       ``read_absent``: A absent, or B absent without port A table reads, port B term and
                          an immediate                                   inverted output of ``read_use_imm``
``spare_014_nor_1``       next ``exec_dst_valid``, cleared by            inverted output of
                          ``read_absent``                                ``read_dst_valid``, ``exec_dst_valid``
``spare_020_flop_0``      ``exec_absent``, c1 to c2, inverted output     its own clock leaf, chain 1
``spare_020_inv_0``       ``exec_absent``                                flop output
``spare_020_mux_0``       exception bits 0 and 2 ORed with the flag      ``result_exc[0]``, ``result_exc[2]``
``spare_019_mux_0``       exception bits 1 and 3 ORed with the flag      ``result_exc[1]``, ``result_exc[3]``
``spare_020_nand_0``      mispredict and the inverted flag, inverted     mispredict gate
``spare_020_inv_1``       gated mispredict                               ``result_mispredict``
``spare_020_nand_1``      taken and the inverted flag, inverted          taken gate
``spare_011_inv_0``       gated taken                                    ``result_taken``
========================= ============================================== ===================================

The inverter ``_34531_`` that fed ``exec_dst_valid`` stays in place with its output open. The flop holds
``exec_absent`` itself, so the flag's inverted polarity comes straight from its ``QN`` output. Each spare was
chosen by the sum of its distances to the taps and the registers that it drives (run E3 gives every
distance). The flop went to the group beside the result register, because five of its six loads are there,
and ``read_absent`` crosses the partition once on the way to it.

The paths through the changed logic, timed by the router on its own extraction of the frozen and the ECO
layout of release 1.2 (slack in ps, from ``eco_paths.rpt``, run E3). Hold at SS is in the report and is at
least 46.0 ps on every path:

================================================== ======== ======== ======== ======== ========
Path                                               Setup SS Setup SS Change   Hold FF  Hold FF
                                                   frozen   ECO               frozen   ECO
================================================== ======== ======== ======== ======== ========
through port A table read, state bit 1             110.0    102.6    -7.4     127.4    92.5
through port A table read, not ``LV_BUS1``         119.0    102.6    -16.4    131.7    97.8
through port B table read, state bit 1             124.9    113.4    -11.5    144.2    106.7
through port B table read, not ``LV_BUS1``         129.1    114.3    -14.8    164.4    125.4
through inverted ``read_use_imm``                  530.3    469.1    -61.2    14.9     35.7
to ``exec_absent`` (spare flop)                             374.2                      77.1
to the spare flop's scan input                              939.4                      18.7
to the chain successor's scan input                939.3    926.6    -12.7    18.7     21.9
to ``exec_dst_valid``                              932.2    386.3    -545.9   21.3     30.9
to ``result_exc[0]`` and ``[2]``                   98.3     55.6     -42.7    54.9     40.4
to ``result_exc[1]`` and ``[3]``                   764.4    715.4    -49.0    41.3     41.7
to ``result_taken``                                212.0    166.8    -45.2    56.2     31.0
to ``result_mispredict``                           128.6    91.0     -37.6    43.3     25.2
to ``result_dst_valid``                            837.7    837.6    -0.1     43.1     43.2
================================================== ======== ======== ======== ======== ========

The table reads lose the load of a wire of 9 to 15 um to the spares at the group beside them. The exception
bits 0 and 2 lose the most, because the ``AO22`` now follows the base's last gate where the release 1.1
ECO rebuilt that gate with a third term. The cluster's worst path at SS is now that one, at 55.6 ps by the
router and 66.2 ps by the sign-off command (run E3).

Layout ECO
----------

The layout ECO is ``flow/iex_cluster/eco.tcl`` on the routed database of the frozen cluster. It does the
following:

#. Find the taps and the gates whose loads move, and check the function and connections of each one before
   it edits anything. In the frozen netlist they are these instances and their output nets:

   ========================================= ============= ===========
   Item                                      Instance      Net
   ========================================= ============= ===========
   operand A table read, state bit 1         ``_25858_``   ``_10622_``
   operand A table read, not ``LV_BUS1``     ``_25861_``   ``_10625_``
   operand B table read, state bit 1         ``_21371_``   ``_06044_``
   operand B table read, not ``LV_BUS1``     ``_21442_``   ``_06115_``
   last gate of ``result_exc[0]`` and [2]    ``_29538_``   ``_14302_``
   last gate of ``result_exc[1]`` and [3]    ``_29573_``   ``_14362_``
   inverter into ``exec_dst_valid``          ``_34531_``   ``_19320_``
   last gate of ``result_taken``             ``_24560_``   ``_09287_``
   last gate of ``result_mispredict``        ``_34602_``   ``_19391_``
   ========================================= ============= ===========

   These names come from the synthesized netlist. Layout repair removes or rebuffers some of them: in the
   routed cluster ``_06115_`` is gone and the port B "not ``LV_BUS1``" tap is found on a repair buffer's net
   (``net1376``). The script therefore finds every table tap by its function over the nets near the named
   ones and stops if none computes it.
#. List the free spares: every input on the group's tie net, the flop's clock aside, and no output net.
   Take each spare of the needed kind whose centre lies nearest its taps and loads in sum, in the order of
   the table above, and clear its dont-touch mark.
#. Move each spare's inputs from the tie net to the taps, give its output a new net, and move the register
   inputs to those nets. The inverter into ``exec_dst_valid`` loses its output net. The flop keeps its clock
   leaf (``clknet_leaf_43_clk``, 35 flops). Its scan enable joins the chain's, and it enters the chain at
   the place that adds the least wire: it takes the scan input net of the chain flop after that place, whose
   scan input then moves to the spare flop's output.
#. Take the wires off every net that gained or lost a pin (29 nets, tie nets included), route them
   incrementally with every cell and filler in place, and check that no instance was added, removed, moved,
   flipped or swapped.
#. Extract, time both corners and write the netlist, ``eco_paths.rpt`` and ``eco_spares.rpt`` (every spare
   taken, with its distances).

``make eco-bounds`` then holds the result to the bounds of a metal-only change, against the routed frozen
cluster (release 1.2, run E3):

======================================================= ================================================
Bound                                                   Result
======================================================= ================================================
cells added, removed, resized, swapped or moved,        none of 46,764
fill included
spares taken, by kind                                   4 INV, 3 NAND2, 1 NOR2, 3 AO22, 1 scan flop, from
                                                        groups 011, 014, 015, 019 and 020
nets rerouted                                           31 (the 29 touched and 2 neighbours), 410.8 um of
                                                        wire on them; lengths in ``eco_nets.csv``
macros, pins, clock tree                                6 macros, 374 pins, 130 tree cells and 131 clock
                                                        nets with their sinks unchanged
flop on an existing leaf                                ``spare_020_flop_0`` on ``clknet_leaf_43_clk``,
                                                        as before
flop inside an existing chain                           ``scan_in[1]`` to ``scan_out[1]``, 960 to 961
                                                        flops (at most 1,000), between
                                                        ``u_issue_queue.entry_imm[8][9]`` and
                                                        ``u_issue_queue.entry_imm[15][9]``
slack of the changed paths                              setup at SS and hold at SS and FF, all 48 at or
                                                        above 0
======================================================= ================================================

``make test-eco-bounds`` moves one logic cell of the ECO layout by one site and passes only if the bounds
fail on the cell bound alone. The sign-off configuration of the second stepping's cluster keeps the base
layers, the placement, the ports, pins, pin order, outline and clock tree of the frozen cluster in its
[frozen] table, with no exception. The scan shift check passes on the ECO netlist with all four chains
(``make own-scan-iex_cluster OWN_LAYOUT_DIR_iex_cluster=build/eco/iex_cluster OWN_DIR=build/eco/own_checks``).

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

For release 1.2 the cluster differs in M2 to M6 and V1 to V5 alone (run E3), and the top in the same
layers, four times over (run W3). Release 1.3, whose top has a new power grid, keeps the same list with
the same counts (runs W4 and R4):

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

.. image:: ../doc/images/eco_masks.png
   :alt: The second stepping's changed wiring over the cluster: metal in blue, vias in green

On release 1.1's builds the check fails on eight base layers (GCut, Active, LIG, LISD, V0, SDT, SLVT and
LVT), since that ECO added cells. ``make test-mask-diff`` moves one cell of the base cluster by one
placement site (0.054 um) and sees the check fail on 12 base layers. Release 1.1's second stepping stays
buildable from commit a20f79a.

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
