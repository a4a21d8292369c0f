Second-stepping ECO: machine check on an absent operand
=======================================================

In the second stepping an operation whose operand read finds the live-value entry ``LV_ABSENT`` does not
execute. It completes to the reorder buffer with ``EXC_MACHINE_CHECK`` (0xF), and its result writes neither
the local macros nor the network. The change sits in the cluster partition and needs no new port, no new
macro pin and no change to the clock tree. The frozen RTL in ``rtl/`` stays as it is, and
``cluster_machine_check.patch`` is applied to a copy.

How it works
------------

The operand stage registers one new bit, ``exec_absent``, at the end of c1 from the two table reads that
already select the banks. Operand B counts only when the operation has no immediate, because ``src2_tag``
is then not a source and may name any tag. In c2 the bit acts on the inputs of the result register:

=================================== ==================================================================
Item                                Operation that read an absent entry
=================================== ==================================================================
``result_dst_valid``                cleared, so the local macro write, the local forwarding register,
                                    the bypass from the result register and ``res_valid`` all drop it
``result_exc``                      ``EXC_MACHINE_CHECK``, on ``cmp_exc`` in c4 with ``cmp_valid``
``cmp_taken``, ``cmp_mispredict``   undefined (computed from the absent operand)
live-value table                    the destination stays ``LV_LOCAL`` from the operation's select
network                             receives nothing, so the destination is never broadcast or reported
=================================== ==================================================================

No gate is added between the result register and the ports, and the select and bank-select logic is not
changed. The frozen RTL registers the table states as ``exec_live_a`` and ``exec_live_b``, but nothing
reads them, and synthesis removes those four flops from the frozen netlist. Restoring them would add four
flops and their decode, so the patch replaces them with the single ``exec_absent`` flop.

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

Rename and the reorder buffer must treat the machine check as a precise exception. Operations younger than
the failing one can have taken its undefined result from the execute-stage bypass or from the local entry,
and remote consumers wait for a result that never comes, so all younger operations must be flushed. The
destination gets no report, so rename frees it after the flush like a killed tag.

Cells and timing
----------------

A synthesis of the patched cluster with the project's settings and 4 threads, compared with the base:

=========================== ========== ========== ========
Figure                      Base       Patched    Change
=========================== ========== ========== ========
Cells                       19,068     19,434     +366
Registers                   3,839      3,840      +1
Area (um2)                  4,370.4    4,379.4    +9.0
Worst slack, estimate (ps)  7.6        1.6
=========================== ========== ========== ========

Most of the +366 cells are not the change itself. The new synthesis restructures the issue queue and the
table, and by cell type it adds 971 cells and drops 605. Its netlist can therefore not be the ECO, which is
limited to 200 cells. The ECO is the same logic patched into the frozen netlist. Patched into the
synthesized base netlist it takes four new cells and two replaced ones, +0.61 um2, and the equivalence
checker proves that netlist equal to the patched RTL:

============================ ======================================== =====================================
Cell                         Function                                 Where it connects
============================ ======================================== =====================================
new ``AO32x1``               table says absent on A, or on B without  four table-read outputs and the
                             an immediate                             inverted output of ``read_use_imm``
new flop                     ``u_operand.exec_absent``, c1 to c2      an existing clock leaf and scan chain
new ``INVx1``                true polarity of the flag                flop output
new ``OR2x2``                exception bits 1 and 3                   ``result_exc[1]``, ``result_exc[3]``
``AO32x1`` to ``AO331x1``    exception bits 0 and 2, with the flag    ``result_exc[0]``, ``result_exc[2]``
                             as a third term
``INVx1`` to ``NOR2x1``      destination valid, cleared by the flag   ``result_dst_valid``
============================ ======================================== =====================================

The touched paths, timed at SS on the two synthesized netlists without wires (setup slack in ps):

================================================================ ====== ====== ======
Path                                                             Base   ECO    Change
================================================================ ====== ====== ======
c1 table read to ``exec_operand_a`` (worst path of the cluster)  194.8  192.1  -2.7
c1 table read, second output, to ``exec_operand_a``              207.0  202.4  -4.6
c1 table read to ``exec_operand_b``                              209.4  205.4  -4.0
c1 table read to ``exec_absent`` (new)                                  514.8
c2 overflow to ``result_exc[0]`` and ``[2]``                     210.5  198.8  -11.8
c2 to ``result_exc[1]`` and ``[3]``                              878.0  859.9  -18.2
c2 to ``result_dst_valid``                                       951.7  941.9  -9.8
c3 result register to ``res_valid`` and ``cmp_exc``              378.9  378.9  0
================================================================ ====== ====== ======

The c1 loss is the load of one gate input on each table-read output, which the bank select also drives. The
same path has 7.6 ps in the synthesis estimate of the base, so the layout ECO must place the new gate
against those drivers and time the path again. The flag enters the last gate of bits 0 and 2 as a third
term, because a separate OR after that gate cost the overflow path 25.8 ps.

Layout ECO
----------

The layout ECO is a script on the routed database of the frozen cluster. It must:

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
   inverter into ``result_dst_valid``        ``_34515_``   ``_19304_``
   ========================================= ============= ===========

   These names come from the synthesized netlist. Layout repair removes or rebuffers some of them: in the
   routed cluster ``_25861_`` and ``_10625_`` are gone and ``_06115_`` carries the opposite value, and the
   two "not ``LV_BUS1``" taps are found on the repair buffers' nets. The layout ECO script therefore finds
   every tap by its function over the nets near the named ones and stops if none computes it.
#. Create the four cells, with the flop as the scan twin of ``DFFHQNx1`` under the name
   ``u_operand.exec_absent$_DFF_P_``, and replace the two gates by recreating them with their old
   connections plus the flag, since their pin sets differ.
#. Connect the flop's clock to the leaf net of a flop near its place, such as that of
   ``u_operand.read_use_imm`` or ``u_operand.exec_dst_valid``, and its scan enable to that neighbour's scan
   enable net. Insert it into that neighbour's chain: its scan input takes the net of the predecessor's
   output, and the successor's scan input moves to the new flop's output. The chain grows by one flop and
   one inversion.
#. Place the AO32 beside ``_25858_`` and ``_25861_``, the flop between it and the result register, and the
   gates beside the flops they drive. Remove the filler cells where they go, legalize incrementally,
   route the changed nets incrementally and fill again. Count the added, replaced and displaced cells
   against the limit of 200.
#. Extract and time both modes at both corners, write the netlist, prove it equal to the patched RTL with
   ``scan_en`` held at 0, and run the scan shift check on it.

Testbench
---------

``testbench.patch`` adds a directed run, ``+test=machine_check``, and calls the same cases from
``+test=directed`` after the copy case. It lets a request set the ready bits regardless of the reports
(``force_ready``) and expect a machine check (``machine_check``). A completion so marked must carry 0xF,
its taken and mispredict bits are not compared, and its destination counts as never produced: any report
of it fails, and rename frees it after retirement without one. The cases are:

====================================== ===============================================================
Case                                   Expected
====================================== ===============================================================
local-only tag, other cluster          steering error counted, and the consumer waits until the flush
                                       of an older branch removes it
same, marked ready, port A             machine check, no report of the destination, no result
                                       counted, and the cluster still reads the old word at that
                                       destination afterwards
same, marked ready, port B             machine check
immediate, ``src2_tag`` absent         normal completion
ready in the producer's group          machine check (remote consumer)
ready ahead of a waiting producer      machine check (consumer in the producer's cluster)
====================================== ===============================================================

On the base RTL the patched bench fails every case that expects a machine check, and the checks on the
dropped result, as it must.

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
===================================== ========================================================

The tools behind these targets are listed in ``tools/README.rst``.
