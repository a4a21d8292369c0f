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
and the table. Its netlist can therefore not be the ECO, which is limited to 200 cells. The ECO is the
same logic patched into the frozen routed netlist: six new cells and two rebuilt ones, +0.86 um2. The
equivalence checker proves the ECO netlist equal to the patched RTL (``make eco-equiv``), with ``scan_en``
held at 0, and the sign-off command's equivalence check proves it equal to the patched synthesis.

============================ ======================================== =====================================
Cell                         Function                                 Where it connects
============================ ======================================== =====================================
new ``AO32x1``               table says absent on A, or on B without  four table-read outputs and the
                             an immediate (``read_absent``)           inverted output of ``read_use_imm``
new flop                     ``u_operand.exec_absent``, c1 to c2      an existing clock leaf and scan chain
new ``INVx1``                true polarity of the flag                flop output
new ``OR2x2``                exception bits 1 and 3                   ``result_exc[1]``, ``result_exc[3]``
two new ``AND2x2``           taken and mispredict with the inverted   ``result_taken``,
                             flag                                     ``result_mispredict``
``AO32x1`` to ``AO331x1``    exception bits 0 and 2, with the flag    ``result_exc[0]``, ``result_exc[2]``
                             as a third term
``INVx1`` to ``NOR2x1``      destination valid, cleared by            ``exec_dst_valid``
                             ``read_absent``
============================ ======================================== =====================================

The paths through the changed logic, timed at SS by the router on its own extraction of the frozen and the
ECO layout of release 1.1 (setup slack in ps, from ``eco_paths.rpt``, run R2):

================================================== ====== ====== ======
Path                                               Frozen ECO    Change
================================================== ====== ====== ======
through port A table read, state bit 1             110.0  108.6  -1.4
through port A table read, not ``LV_BUS1``         119.0  111.3  -7.7
through port B table read, state bit 1             124.9  120.4  -4.5
through port B table read, not ``LV_BUS1``         129.1  123.2  -5.9
to ``exec_absent`` (new)                                  434.5
to ``exec_dst_valid``                              932.2  443.3  -488.9
to ``result_exc[0]`` and ``[2]``                   98.3   88.0   -10.3
to ``result_exc[1]`` and ``[3]``                   764.6  739.1  -25.5
to ``result_taken``                                212.0  188.5  -23.5
to ``result_mispredict``                           128.6  104.5  -24.1
to ``result_dst_valid``                            837.7  837.6  -0.1
================================================== ====== ====== ======

The table-read loss is the load of one gate input on each of their outputs, which the bank select also
drives. The flag enters the last gate of exception bits 0 and 2 as a third term, because a separate OR
after that gate cost the overflow path 25.8 ps in synthesis. The sign-off command's timing of the ECO
layout gives +97.4 ps of setup slack at SS and +7.2 ps of hold (run R2).

Layout ECO
----------

The layout ECO is ``flow/iex_cluster/eco.tcl`` on the routed database of the frozen cluster. It does the
following:

#. Find the taps and the gates to replace, and check the function and connections of each one before it
   edits anything. In the frozen netlist they are these instances and their output nets:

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
   routed cluster ``_25861_`` and ``_10625_`` are gone and ``_06115_`` carries the opposite value, and the
   two "not ``LV_BUS1``" taps are found on the repair buffers' nets. The script therefore finds every table
   tap by its function over the nets near the named ones and stops if none computes it.
#. Create the six cells, with the flop as the scan twin of ``DFFHQNx1`` under the name
   ``u_operand.exec_absent$_DFF_P_``, and replace the two gates by recreating them with their old
   connections plus the flag, since their pin sets differ.
#. Connect the flop's clock to the leaf net of the nearest flop, and its scan enable to that neighbour's
   scan enable net. Insert it into that neighbour's chain: its scan input takes the net of the neighbour's
   output, and the successor's scan input moves to the new flop's output. The chain grows by one flop.
#. Place the AO32 beside the port A table reads, the flop between it and the result register, and the other
   gates beside the registers they drive. Remove the filler cells where they go, legalize incrementally with
   every other cell locked, route the changed nets incrementally and fill again.
#. Extract, time both corners and write the netlist and ``eco_paths.rpt``.

``make eco-bounds`` then holds the result to the bounds of the change, against the routed frozen cluster
(release 1.1, run R2, on the cluster with its spare cells, which the script leaves alone):

======================================================= ================================================
Bound                                                   Result
======================================================= ================================================
cells added, removed, rebuilt or moved, fill aside      6 added, 2 rebuilt, 0 moved: 8 of at most 200
macros, pins, clock tree                                6 macros, 374 pins, 130 tree cells and 131 clock
                                                        nets unchanged, the new flop the only new sink
new flop on an existing clock leaf                      ``clknet_leaf_34_clk``, which clocked 35 flops
new flop inside an existing scan chain                  ``scan_in[0]`` to ``scan_out[0]``, 959 to 960
                                                        flops (at most 1,000)
setup slack at SS of the changed paths                  all 13 paths of the table above at or above 0
======================================================= ================================================

``make test-eco-bounds`` moves 201 more logic cells of the ECO layout by one site and passes only if the
bounds fail on the cell count alone. The scan shift check passes on the ECO netlist with all four chains
(``make own-scan-iex_cluster OWN_LAYOUT_DIR_iex_cluster=build/eco/iex_cluster OWN_DIR=build/eco/own_checks``).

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
``make eco-bounds``                   the bounds of the layout ECO, as above
``make test-eco-bounds``              the bounds check on a layout with 201 more cells moved,
                                      which must fail
===================================== ========================================================

The tools behind these targets are listed in ``tools/README.rst``.
