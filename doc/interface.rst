Meionite-IEX interface specification
====================================

Rename hands the complex up to four micro-operations a cycle over four
valid/ready links, one for each cluster, and can flush it. The complex answers
with a completion record for each operation, which goes to the reorder buffer,
and with reports that tell rename where each result lives. Configuration and
counters are reached over an AHB-Lite slave on a separate clock.

Core-domain ports are sampled and launched on the rising edge of ``clk``, and
AHB-Lite ports on the rising edge of ``ahb_hclk``. A packed port holds one
slice for each cluster or bus, slice k at bits ``[k*W +: W]`` for a field of W
bits. Budgets are the delay outside the complex, counted from the mean clock
arrival at the registers. The specification, section Timing budgets, gives
what they leave inside.


Ports
-----

Rename dispatch
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``disp_valid``
     - 4
     - in
     - west
     - 430 ps
     - Slice k offers a micro-op to cluster k.
   * - ``disp_ready``
     - 4
     - out
     - west
     - 480 ps
     - The complex takes the offered slices. All four bits carry one register.
   * - ``disp_op``
     - 20
     - in
     - west
     - 430 ps
     - Operation code.
   * - ``disp_src1_tag``
     - 28
     - in
     - west
     - 430 ps
     - Source 1 tag (operand A).
   * - ``disp_src1_ready``
     - 4
     - in
     - west
     - 430 ps
     - Source 1 is present in the target cluster.
   * - ``disp_src2_tag``
     - 28
     - in
     - west
     - 430 ps
     - Source 2 tag (operand B unless ``use_imm``).
   * - ``disp_src2_ready``
     - 4
     - in
     - west
     - 430 ps
     - Source 2 is present in the target cluster.
   * - ``disp_use_imm``
     - 4
     - in
     - west
     - 430 ps
     - Operand B is the sign-extended immediate.
   * - ``disp_dst_valid``
     - 4
     - in
     - west
     - 430 ps
     - The micro-op writes a destination.
   * - ``disp_dst_tag``
     - 28
     - in
     - west
     - 430 ps
     - Destination tag.
   * - ``disp_rob``
     - 32
     - in
     - west
     - 430 ps
     - Reorder-buffer identifier, 8 bits with the wrap bit.
   * - ``disp_imm``
     - 128
     - in
     - west
     - 430 ps
     - 32-bit immediate.
   * - ``disp_pred_taken``
     - 4
     - in
     - west
     - 430 ps
     - Predicted branch direction.
   * - ``disp_flush_valid``
     - 1
     - in
     - west
     - 430 ps
     - A flush crosses in this cycle.
   * - ``disp_flush_rob``
     - 8
     - in
     - west
     - 430 ps
     - Youngest surviving identifier.

Report to rename
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``rpt_glb_valid``
     - 2
     - out
     - west
     - 480 ps
     - Slot b reports a tag broadcast on bus b.
   * - ``rpt_glb_tag``
     - 14
     - out
     - west
     - 480 ps
     - The tag is now present in all clusters.
   * - ``rpt_loc_valid``
     - 4
     - out
     - west
     - 480 ps
     - Slot k reports a tag evicted in home cluster k.
   * - ``rpt_loc_tag``
     - 28
     - out
     - west
     - 480 ps
     - The tag is present only in cluster k.

Completion to the reorder buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``cmp_valid``
     - 4
     - out
     - north
     - 540 ps
     - Slot k carries a completion from cluster k.
   * - ``cmp_rob``
     - 32
     - out
     - north
     - 540 ps
     - Identifier of the completed operation.
   * - ``cmp_taken``
     - 4
     - out
     - north
     - 540 ps
     - Branch outcome, 0 for other operations.
   * - ``cmp_mispredict``
     - 4
     - out
     - north
     - 540 ps
     - Outcome differs from ``pred_taken``, 0 for other operations.
   * - ``cmp_exc``
     - 16
     - out
     - north
     - 540 ps
     - Exception code.

AHB-Lite
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``ahb_hsel``
     - 1
     - in
     - south
     - 1.1 ns
     - Slave select.
   * - ``ahb_haddr``
     - 12
     - in
     - south
     - 1.1 ns
     - Byte address.
   * - ``ahb_htrans``
     - 2
     - in
     - south
     - 1.1 ns
     - Transfer type.
   * - ``ahb_hwrite``
     - 1
     - in
     - south
     - 1.1 ns
     - Write when 1.
   * - ``ahb_hsize``
     - 3
     - in
     - south
     - 1.1 ns
     - Transfer size. Only 3'b010 (word) is accepted.
   * - ``ahb_hwdata``
     - 32
     - in
     - south
     - 1.1 ns
     - Write data.
   * - ``ahb_hready``
     - 1
     - in
     - south
     - 1.1 ns
     - Previous transfer complete on the bus.
   * - ``ahb_hrdata``
     - 32
     - out
     - south
     - 1.1 ns
     - Read data, 0 outside a read's last cycle.
   * - ``ahb_hreadyout``
     - 1
     - out
     - south
     - 1.1 ns
     - Low while the slave extends the data phase.
   * - ``ahb_hresp``
     - 1
     - out
     - south
     - 1.1 ns
     - ERROR when 1.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     - west, north corner
     -
     - Core clock.
   * - ``rst_n``
     - 1
     - in
     - west, north corner
     - asynchronous
     - Core reset, active low.
   * - ``ahb_hclk``
     - 1
     - in
     - south
     -
     - AHB-Lite clock.
   * - ``ahb_hresetn``
     - 1
     - in
     - south
     - asynchronous
     - AHB-Lite reset, active low.
   * - ``scan_en``
     - 1
     - in
     - east
     - 30% of 10 ns
     - Shift enable. 0 in ``func``.
   * - ``scan_mode``
     - 1
     - in
     - east
     - 30% of 10 ns
     - Test mode, which gives the tester ``rst_n`` and ``ahb_hresetn``
       directly. 0 in ``func``.
   * - ``scan_in``
     - 28
     - in
     - east
     - 30% of 10 ns
     - Chain inputs.
   * - ``scan_out``
     - 28
     - out
     - east
     - 30% of 10 ns
     - Chain outputs.

Each bit of ``scan_in`` and ``scan_out`` carries one chain, which runs from
``scan_in[i]`` to ``scan_out[i]`` within one level and one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - Bits
     - Level
     - Clock
     - Chains
   * - ``[4k+3:4k]``
     - cluster k (k = 0 to 3)
     - ``clk``
     - 4 for each cluster
   * - ``[24:16]``
     - network
     - ``clk``
     - 9
   * - ``[26:25]``
     - top
     - ``clk``
     - 2
   * - ``[27]``
     - top
     - ``ahb_hclk``
     - 1


Micro-operations
----------------

A micro-op has 71 bits (``uop_t``). The bit positions are those of the
cluster's ``disp_uop`` input, and the top-level ports carry each field
separately.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Meaning
   * - ``op``
     - 70:66
     - Operation code.
   * - ``src1_tag``
     - 65:59
     - Source of operand A, always read.
   * - ``src1_ready``
     - 58
     - Rename knows that source 1 is present in the target cluster.
   * - ``src2_tag``
     - 57:51
     - Source of operand B when ``use_imm`` is 0.
   * - ``src2_ready``
     - 50
     - As ``src1_ready``, for source 2.
   * - ``use_imm``
     - 49
     - Operand B is ``imm`` sign-extended to 64 bits. Source 2 is then ready
       and sets no demand.
   * - ``dst_valid``
     - 48
     - The result is written and goes to the network.
   * - ``dst_tag``
     - 47:41
     - Destination tag, allocated when the micro-op takes effect.
   * - ``rob``
     - 40:33
     - Reorder-buffer identifier.
   * - ``imm``
     - 32:1
     - Immediate.
   * - ``pred_taken``
     - 0
     - Predicted direction of a branch.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Code
     - Name
     - Result
   * - 0
     - ``ADD``
     - A + B
   * - 1
     - ``SUB``
     - A - B
   * - 2
     - ``AND``
     - A and B
   * - 3
     - ``OR``
     - A or B
   * - 4
     - ``XOR``
     - A xor B
   * - 5
     - ``SLL``
     - A shifted left by B[5:0]
   * - 6
     - ``SRL``
     - A shifted right by B[5:0], zero fill
   * - 7
     - ``SRA``
     - A shifted right by B[5:0], sign fill
   * - 8
     - ``SLT``
     - 1 if A < B signed, else 0
   * - 9
     - ``SLTU``
     - 1 if A < B unsigned, else 0
   * - 10
     - ``ADDO``
     - A + B, with code ``OVERFLOW`` on signed overflow
   * - 11
     - ``SUBO``
     - A - B, with code ``OVERFLOW`` on signed overflow
   * - 12
     - ``BEQ``
     - Taken if A = B
   * - 13
     - ``BNE``
     - Taken if A differs from B
   * - 14
     - ``BLT``
     - Taken if A < B signed
   * - 15
     - ``BGE``
     - Taken if A >= B signed
   * - 16
     - ``BLTU``
     - Taken if A < B unsigned
   * - 17
     - ``BGEU``
     - Taken if A >= B unsigned
   * - 18 to 31
     - illegal
     - 0, with code ``ILLEGAL``

Results are 64 bits and wrap. A branch gives ``{63'b0, taken}``. An operation
that overflows still writes its wrapped result. The result is written, sent to
the network and later reported only when ``dst_valid`` is 1.


Completions
-----------

Every operation that is not killed by a flush completes once on ``cmp_``, in
the slot of its cluster, whether or not it has a destination. The completions
of one cluster leave in the order in which that cluster selected the
operations, and the order between clusters is free.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - Name
     - Raised by
   * - 0x0
     - ``EXC_NONE``
     - all other operations
   * - 0x5
     - ``EXC_OVERFLOW``
     - ``ADDO`` and ``SUBO`` on signed overflow
   * - 0xA
     - ``EXC_ILLEGAL``
     - codes 18 to 31 (``cmp_taken`` and ``cmp_mispredict`` are 0)
   * - 0xF
     - ``EXC_MACHINE_CHECK``
     - only the second stepping, for an operand that its cluster lacks (see
       Second stepping)

The other codes are not driven.


Reports
-------

A global report (``rpt_glb_``) says that a tag is now present in all clusters.
It leaves in the cycle after all clusters have written the value, and slot b
belongs to bus b. A local report (``rpt_loc_``) says that a tag was evicted
from its home cluster's pool and is present only there, and slot k belongs to
home cluster k.

Every result with a destination that is not killed gets one first report,
except one that raises a machine check in the second stepping. A first report
that is local can be followed by one global report when the result is revived,
and not the other way round. While rename keeps its obligations, the two global slots never carry the
same tag in one cycle, and no tag appears in a global and a local slot in one
cycle. The reset state needs no report, because all tags start present
everywhere.

Which waiting result is evicted, and which pool heads win the buses, follows
the rules of the specification, sections Result pools and holdback, Eviction
and revival, and Grant. A testbench that does not model those rules can still
check the timing below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Cycle
   * - Micro-op crosses the ports
     - D
   * - Its allocation, demands and insertion take effect
     - D+2
   * - It is selected
     - S, at the earliest D+3
   * - It completes on ``cmp_``
     - S+4
   * - A dependent in the same cluster is selected
     - at the earliest S+1
   * - Its result is reported global
     - at the earliest S+8, four cycles after the completion
   * - Its result is evicted and reported local
     - eviction E at the earliest S+5, report P = E+2
   * - A consumer in another cluster is selected
     - at the earliest S+7

A demand revives an evicted entry when it takes effect from E to E+6, which is
P+4. Counted by the cycle in which the consumer crosses, that gives the
following outcomes for a consumer of the evicted tag that is not ready and is
steered to another cluster than the home.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Consumer crosses in
     - Outcome
   * - P-5 or earlier
     - The demand takes effect before the eviction. A demanded entry is not
       evicted, so no local report comes.
   * - P-4
     - The demand takes effect in the eviction cycle. The entry is evicted and
       revived at once, so its local report leaves in P and a global report
       follows.
   * - P-3 to P+1
     - The entry is revived, broadcast with priority and reported global.
   * - P+2
     - Rule 3 of rename's obligations forbids it. The entry is still revived.
   * - P+3 or later
     - Steering error, unless an earlier demand has revived the entry.
       ``STATUS.STEER_ERROR`` is set, the counter counts it, ``ERROR_INFO``
       may capture it, and the consumer waits until a flush removes it.


Dispatch
--------

Slice k crosses when ``disp_valid[k]`` and ``disp_ready[k]`` are both 1. The
four ``disp_ready`` bits come from one register and are always equal, so the
group offered in a cycle crosses whole or not at all. The register's next value
is 1 when the core is out of reset, all clusters have finished their reset
sweeps and every issue queue has room.

An issue queue has room while it holds fewer than 28 of its 32 entries. If any
queue holds 28 or more at the start of cycle Y, ``disp_ready`` is 0 in Y+2. Up
to four more micro-ops can still reach that queue (those of the two cycles
before Y+2 and the two registers on the way), so it fills at most to 32 and a
micro-op never meets a full queue.

A micro-op that crosses in cycle D takes effect in D+2 (allocation, demand and
insertion). A flush is taken in any cycle in which the core is out of reset,
whatever ``disp_ready`` is. During the reset sweep it kills nothing.


Rename's obligations
--------------------

The complex works correctly only when rename keeps these rules.

1. **Program order.** Within a cycle slice k is older than the slices above it,
   and all slices of a cycle are older than those of later cycles. Identifiers
   rise by one in that order, modulo 256, and at most 128 micro-ops are in
   flight between dispatch and retirement. The testbench asserts the order on
   all runs.
2. **Ready bits move together.** Rename may rely on the four ``disp_ready``
   bits being equal, so it need not make ``disp_valid`` depend on
   ``disp_ready`` in the same cycle, which the port budgets would not allow.
   While ``disp_ready`` is low, rename may change or withdraw what it offers.
3. **Re-steering.** The steering and ready bits of a micro-op that crosses in
   cycle P+2 or later reflect all reports that left ``rpt_`` in cycle P or
   earlier. This holds also for a micro-op held back by ``disp_ready``, which
   rename re-steers against each report that arrives while it waits.
4. **Ready sources.** Rename marks a source ready only when the value is in the
   target cluster: after a global report, after a local report when the target
   is the home, or in the reset state.
5. **Steering.** A consumer of a tag whose first report was local, and that has
   had no global report since, goes to the tag's home cluster.
6. **Copies.** When an operation has two sources that are local to two
   different clusters, rename inserts a copy ahead of it. The copy is an
   ``ADD`` with ``use_imm`` = 1 and ``imm`` = 0 that reads the source whose
   home has the lower cluster number and writes a new destination tag, and it
   goes to that home. The consumer goes to the other source's home with the
   new tag in place of the copied source, marked not ready. Both cross in one
   group, the copy on the lower slice, so the copy is the older and the
   consumer's demand is on record before the new tag is produced. A consumer
   that crosses later than its copy obeys rules 3 and 5 for the new tag like
   any other.
7. **Destinations.** The destination tags of a group are distinct, and no
   micro-op names its destination as a source. A tag is reallocated only
   after both its retirement and its first report, or after the flush wait of
   rule 8. A tag retires when the next micro-op that writes the same
   architectural register retires, so every consumer of the tag has retired
   before it. The retirement of the tag's own producer is not enough, because a
   consumer still in flight can revive an evicted entry and cause a second,
   global report. A consumer that crosses into a cluster other than the tag's
   home in P+2 or earlier, where P is the cycle of the tag's local report on
   ``rpt_``, revives the evicted entry even if a flush kills it later, so a
   global report always follows. Rename then reallocates the tag only after
   that global report.
8. **Flush wait.** After a flush that crosses in cycle F, a micro-op that
   reuses a killed identifier or a killed tag crosses in F+3 or later. Rename
   ignores items on ``cmp_`` and ``rpt_`` that name killed identifiers or tags
   up to and including F+2. No report comes for a killed tag, and rename frees
   it itself.
9. **Reset.** Rename shares the core reset and offers nothing while ``rst_n``
   is low. After reset it treats all tags as present everywhere with the value
   zero.


Interface checker
-----------------

The module ``iex_interface_checker`` (``tb/iex_interface_checker.sv``) watches
the dispatch, report and completion ports and fails with ``$error`` whenever
rename reuses an identifier or reallocates a tag against rules 7 and 8. It has
only inputs, named and sized as the ports of ``iex``, and needs ``iex_pkg``
compiled before it. The project's testbench carries one in every run. You can
bind it into the complex from your integration bench:

.. code-block:: systemverilog

   bind iex iex_interface_checker u_interface_checker (.*);

or instantiate it beside ``iex`` with ``.*`` where your nets carry the port
names. The project's testbench instantiates it, and runs it so in Verilator with
``--timing`` and in the simulator. The ``bind`` form was run in the simulator
alone; Verilator only checked it for lint.

Retirement does not appear on the ports, so the checker takes its visible part:
the producer and every reader of the tag have completed or have been killed.
A flush acts on what crossed before its cycle, then the group of that cycle
crosses, and completions and reports count after the crossings, so a
reallocation needs them in an earlier cycle. A core reset at a clock edge
clears its state. The messages start with ``interface rule N`` and name the
tag or identifier and the cycle, counted in ``clk`` edges from time zero.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Rule
     - The checker fails when
   * - 7
     - A group allocates one tag twice, or a micro-op names its destination as
       a source.
   * - 7
     - A tag that no flush killed is reallocated before its producer has
       completed, before its first report, or while a micro-op that reads it
       is in flight.
   * - 7
     - A tag reported local in cycle P is reallocated before its global
       report, after a consumer that was not marked ready crossed into a
       cluster other than the home in P+2 or earlier.
   * - 8
     - A killed identifier or tag crosses again before F+3, for a flush that
       crosses in F.
   * - 1
     - An identifier that no flush killed is reused while its operation has
       not completed.

The checker does not judge rules 2 to 6 and 9, and it does not check the
complex. Reports and completions that name a killed tag or identifier are
ignored, as rename ignores them.

The checker also counts the revived entries that it sees reported global
(``revivals``, with a ``cover property`` on each global report slot) and the
reallocations of their tags that rule 7 judged (``revived_reallocations``).
Every random run of the project's testbench revives entries: each of its six
phases has a burst of full-rate traffic in which consumers in other clusters
read values whose entries have left their home's table, and a random run that
revives none fails. The simulator and Verilator draw different traffic from
one seed, so their counts differ.


Flush
-----

A flush that crosses in cycle F kills the micro-ops that crossed before F and
are younger than ``disp_flush_rob``. Micro-ops that cross in F or later are not
affected. The top registers the flush at the end of F and again at the end of
F+1. The network takes the first register and registers it once more, so the
clusters, the network and the top's later stages all act on the flush in F+2,
and only in that cycle. Because the next identifier after the survivor is a
killed one, rename sends nothing in F, F+1 and F+2 when a flush kills anything.
A flush that kills nothing has no effect, except that the network evicts
nothing in F+2 and F+3. Flushes in consecutive cycles each act on what crossed
before their cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where the killed operation is
     - Outcome
   * - Crossed before F, not yet in effect
     - Its allocation and demand still take effect, which does no harm, and it
       is removed from its issue queue in F+2.
   * - Issue queue
     - Removed in F+2. A killed entry can still win the select of F+2, and
       its cluster then issues nothing in that cycle. That select still marks
       the destination local in the cluster's table and wakes the cluster's
       entries that wait for it, which are younger and killed in the same
       cycle. Nothing killed is selected from F+3 on.
   * - Cluster pipeline, select to result register
     - Dropped from every stage in F+2, so no killed operation executes after
       F+2. A killed result in the result register in F+2 does not write its
       macro, but still appears at the cluster's result and completion
       outputs, and the network's input register and the top's completion
       register drop it. A result in the result register in F+1 writes its
       macro.
   * - Top completion register
     - Captures no killed completion from F+2 on. ``cmp_`` can show killed
       completions up to and including F+2, and none after.
   * - Network input register and pools
     - The input register drops killed results that the clusters present in
       F+1 and F+2. Killed pool entries, evicted ones included, are dropped in
       F+2 without a report, and no entry is evicted in F+2 and F+3. Aged
       entries are not killed.
   * - Network head registers and grant
     - A killed head is passed over in F+2, and the next head by rank can take
       its bus. A pool whose head chosen in F+2 is killed offers no head in
       F+3. No killed head is granted from F+2 on.
   * - Top broadcast register and cluster bus input registers
     - Passed on unfiltered. A killed broadcast granted in F or F+1 is still
       written at the clusters in F+2 or F+3. This does no harm, because no
       survivor reads the tag, and a reallocation that crosses in F+3 takes
       effect in F+5.
   * - Network and top report registers
     - The network's report register drops the reports of killed operations
       that are not aged as it captures them in F+1 and F+2, so its outputs
       carry none from F+2 on. The top passes them on unfiltered, and none
       reaches ``rpt_`` after F+2.
   * - Tag table and live-value tables
     - The flush changes neither. A killed tag keeps whatever state it reached
       until rename reallocates it.


Where requests meet
-------------------

Tags and results
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Allocation of a tag and insertion of a consumer of it, in one cycle and
       cluster
     - The allocation comes first. The source is absent and ignores that
       cycle's global wakeup and local select for the tag, so the consumer
       waits for the new value unless rename marked it ready.
   * - Allocation of a tag and a demand for it, in one cycle
     - The allocation comes first, then the demand is recorded for the new
       producer.
   * - Two allocations of one tag in one group
     - Undefined. Rule 7 of rename's obligations forbids it.
   * - Allocation of a tag whose evicted entry is still in its revival window
     - The evicted entry is dropped without a report, unless an earlier demand
       has revived it. A demand for the tag in the allocation's cycle or later
       is for the new producer and revives nothing.
   * - Allocation of a tag whose revived entry still waits for a bus
     - Cannot meet while rename keeps rule 7. A revived entry always gets a
       global report, also when a flush has killed the consumer that revived
       it, and rule 7 makes rename wait for that report. An allocation before
       it lets the late broadcast and global report name the new producer's
       tag, and consumers of the new producer can take the old value.
   * - Two results for one tag
     - Cannot meet while rename keeps rules 7 and 8. The late writes of a
       killed result end in F+3, and a reallocation that crosses in F+3 takes
       effect in F+5, so the new value always comes later. Two live results of
       one tag, from a break of those rules, are both broadcast and reported,
       possibly on both buses in one cycle, and the outcome is undefined.
   * - Demand for a tag not yet produced, or in the cycle its result arrives
     - The demand is recorded first, and the result enters its pool demanded.
   * - Demand for a live entry waiting in its pool
     - The entry becomes demanded and ranks ahead of undemanded entries from
       the head choice of that cycle on.
   * - Demands for one tag from several clusters, in one cycle or in several
     - Recorded once. The one broadcast wakes every consumer. Steering errors
       count once for each consumer.
   * - Demand and eviction of one entry, one cycle
     - The entry is evicted and revived. Its local report leaves, and a global
       report follows its broadcast.
   * - Demand for an evicted entry within its revival window
     - The entry is revived, broadcast with priority and reported global.
   * - Demand for an evicted entry after its revival window
     - Steering error. ``STATUS.STEER_ERROR`` is set, the counter counts it,
       ``ERROR_INFO`` may capture it, and the consumer waits.
   * - Demand and grant of one entry, one cycle
     - The grant goes ahead, and the demand has no further effect.
   * - Demand for a tag already granted or present everywhere
     - No effect. The consumer finds the value in its table or in the bus
       wakeup.
   * - Consumer in the home cluster of its source
     - No demand is recorded. The consumer is woken by the local select or
       finds the value in its table.
   * - Eviction and grant of one entry
     - Cannot happen, because heads are not evicted.
   * - Two heads of equal rank
     - Only aged heads tie, and the lower cluster wins. Bus 0 takes the first
       choice.
   * - Two aged entries in one pool
     - The order between them is free.
   * - Two buses and one tag
     - Cannot happen while rename keeps its obligations, because the two heads
       come from different pools and one tag lives in one pool.
   * - Bus write of a tag at its home cluster
     - Ignored. The home keeps its local entry.
   * - Bus write and local select of one tag, one cycle and cluster
     - Only when rename breaks its obligations. The bus wins the table entry.
   * - Allocation and bus write of one tag, one cycle and cluster
     - Only when rename breaks its obligations. The allocation wins and the
       entry is absent. The bus bank still takes the
       old word.
   * - Holdback and an operation without a destination
     - The operation may issue.
   * - Dispatch into a queue without room
     - Cannot happen. ``disp_ready`` falls first (see Dispatch).
   * - Completions from several clusters in one cycle
     - Each uses the slot of its cluster. The order between clusters is free.

Flush against other requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Flush and dispatch in one cycle
     - The crossing micro-ops are not affected.
   * - Flush acting (F+2) in the cycle of an allocation
     - An allocation that takes effect in F+2 belongs to a micro-op that
       crossed in F and is not affected. Killed micro-ops that crossed in
       F-2 or F-1 have allocated their tags in F or F+1, and those tags keep
       that state.
   * - Flush acting in the cycle of a grant
     - The killed head is passed over (see Flush).
   * - Flush acting in the cycle of an eviction
     - Cannot happen. No entry is evicted in F+2 or F+3.
   * - Flush and the demand of a killed consumer
     - A killed consumer crossed before F, so its demand has taken effect by
       F+1. It can have revived an evicted entry, whose global report then
       follows.


Second stepping
---------------

The second stepping behaves as the base design, except for an operation that
reads an operand whose live-value entry in its cluster says absent. Operand A
always counts, and operand B only when ``use_imm`` is 0. Rename that keeps its
obligations never causes such a read, which needs a ready bit for a value that
the target cluster lacks, or a tag reused while an older reader of it is still
in flight. In the base design the operand then has an undefined value. In the
second stepping the operation completes once on ``cmp_``, in the slot of its
cluster, and every field of that completion is defined.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Operation that read an absent entry
   * - ``cmp_valid``
     - 1, four cycles after its select, unless a flush kills it. The top drops
       it from F+2 on like any killed completion.
   * - ``cmp_rob``
     - Its own identifier.
   * - ``cmp_exc``
     - 0xF (``EXC_MACHINE_CHECK``), whatever code the operation would raise
       otherwise.
   * - ``cmp_taken``
     - 0.
   * - ``cmp_mispredict``
     - 0, so that no branch recovery starts from the undefined operands.
   * - Result value
     - None. The destination is dropped in the read stage, ahead of the bypass,
       so no macro, forwarding register, bypass or ``res_`` output takes it. A
       dependent in the same cluster reads the word that the cluster held at
       that tag before.

The destination tag is never requested on a bus, broadcast or reported, and
the other clusters keep it absent. Consumers in other clusters that were
dispatched against it demand it and wait until the flush kills them, and their
demand bits are cleared by the tag's next allocation, before any demand of that
cycle. The reorder buffer takes the machine check as a precise exception when
the operation is the oldest in flight, with a flush whose survivor is the
identifier before it, and rename frees the destination after that flush, from
F+3 on, as it frees a killed tag.


AHB-Lite slave
--------------

The slave takes word transfers (HSIZE 3'b010) at word-aligned addresses.
It holds the address and data of a transfer and passes them to the core domain
through a four-phase request and acknowledge handshake with two-flop
synchronizers. HREADYOUT stays low until the acknowledge returns, which is
within 12 ``ahb_hclk`` cycles of the address phase while the core is out of
reset. A write takes three cycles longer than a read, because it waits three
edges before it raises its request. A transfer that follows another at once
waits until the previous acknowledge has fallen. IDLE and BUSY transfers get a
zero-wait OKAY, and a transfer is taken only when HREADY is high.

The slave answers with a two-cycle ERROR (HREADYOUT low with HRESP high, then
both high) without reaching the core when the core is in reset, when the
address is not in the map or not word-aligned, and when the size is not a word.
A write to a read-only register or field is ignored and gets OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``IEX_ID``
     - RO
     - 0x4945_5801
     - Identification constant.
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - Counter enable and clear.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x0000_0000
     - Steering error and sweep state.
   * - 0x00C
     - ``ERROR_INFO``
     - RO
     - 0x0000_0000
     - First steering error since the last clear.
   * - 0x010
     - ``COUNT_RESULTS``
     - RO
     - 0
     - Results with a destination in a cluster's result register (the reset
       sweep excluded).
   * - 0x014
     - ``COUNT_GLOBAL``
     - RO
     - 0
     - Broadcasts, one for each granted bus.
   * - 0x018
     - ``COUNT_LOCAL_REPORTS``
     - RO
     - 0
     - Local reports that leave on ``rpt_loc_``.
   * - 0x01C
     - ``COUNT_STEER_ERRORS``
     - RO
     - 0
     - Steering errors, one for each consumer.
   * - 0x020
     - ``COUNT_DISPATCHES``
     - RO
     - 0
     - Micro-ops that crossed the ports.
   * - 0x024
     - ``COUNT_HOLD_CYCLES``
     - RO
     - 0
     - Cycles with holdback in any cluster.
   * - 0x028
     - ``COUNT_FLUSHES``
     - RO
     - 0
     - Flushes taken, including those in the reset sweep and those that kill
       nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 48

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - ``CONTROL.ENABLE``
     - 0
     - RW
     - 1
     - Counters count while 1.
   * - ``CONTROL.CLEAR``
     - 1
     - W
     - 0
     - Writing 1 clears all counters. Reads 0.
   * - ``STATUS.STEER_ERROR``
     - 0
     - W1C
     - 0
     - Sticky, set by any steering error.
   * - ``STATUS.SWEEP_DONE``
     - 1
     - RO
     - 0
     - All clusters have finished their reset sweeps.
   * - ``ERROR_INFO.TAG``
     - 6:0
     - RO
     - 0
     - Tag of the captured steering error.
   * - ``ERROR_INFO.SLICE``
     - 9:8
     - RO
     - 0
     - Slice (consumer's cluster) of the captured steering error.

Unlisted bits read 0. The registers belong to the core domain and are reset by
the core reset only. Counters are 32 bits, wrap, and add up to four events in
a cycle. With flushes, ``COUNT_RESULTS`` also counts killed results that stand
in a result register up to and including F+2, and ``COUNT_GLOBAL`` killed
results granted before the flush acted. A micro-op with both sources in error
is one steering error, and ``ERROR_INFO`` then names source 1. ``ERROR_INFO``
keeps its value when ``STATUS.STEER_ERROR`` is cleared, so it is meaningful
only while that bit is 1.

A write acts in the core domain in one cycle of its handshake, and a read
samples its register in one cycle of its handshake. Which cycle is free, so an
event that happens while a transfer is in its handshake may or may not be seen
by it. A read sees every event that happened before its address phase, and a
write acts before every event that happens after its OKAY.

A counter takes a dispatch or a flush in the cycle after it crosses, a result
in its result-register cycle (S+3), a broadcast in the cycle after its grant, a
local report as it leaves ``rpt_loc_``, a steering error in the cycle after its
demand takes effect (D+3), and a holdback cycle as it holds issue.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests in one core cycle
     - Outcome
   * - Counter clear and an event that the counter counts
     - The clear wins and the counter restarts from 0. Events are registered
       for a cycle before they count, so an event in the cycle before the
       clear is lost and one in the clear's cycle is counted.
   * - Write to a counter's address and an event that it counts
     - The write is ignored and gets OKAY. The counter counts the event.
   * - Write of ``CONTROL.ENABLE`` and an event
     - The event is counted under the old value of ``ENABLE``. A write that
       also sets ``CLEAR`` clears the counters in the next cycle, whose events
       are counted under the new value, so ``CLEAR`` with ``ENABLE`` 0 leaves
       every counter at 0.
   * - ``STATUS.STEER_ERROR`` cleared and a new steering error
     - The bit stays set and ``ERROR_INFO`` takes the new error.
   * - ``STATUS.STEER_ERROR`` cleared and no new steering error
     - The bit clears, and ``ERROR_INFO`` keeps the old error.
   * - Steering errors on several slices
     - ``ERROR_INFO`` takes the lowest slice, and the counter adds all of them.
   * - A steering error while ``STATUS.STEER_ERROR`` is set
     - ``ERROR_INFO`` keeps the first error.
   * - Counter read and increment
     - The read returns the count before that increment.


Resets
------

The two resets are independent, and each may come alone. Both clocks run
during either reset, which lasts at least the minimum lengths in the
specification, section Reset (16 ``clk`` cycles for ``rst_n``, 8 ``ahb_hclk``
cycles for ``ahb_hresetn``). No port takes a transfer while the logic behind
it is in reset.

**Core reset alone.** ``disp_ready`` goes low after the fifth ``clk`` edge
after ``rst_n`` falls (the sixth if the synchronizer resolves late), and
``cmp_valid``, ``rpt_glb_valid`` and ``rpt_loc_valid`` go low within seven
edges. All operations in flight are lost. Rename shares the core reset, so it
offers nothing meanwhile. The core-domain registers return to their reset
values, all in the same cycle. The AHB side keeps running. A transfer in flight
when the reset begins ends with OKAY or ERROR, and which of the two is free. A
read that ends with OKAY returns the register as it was before the reset, never
a partly cleared value. A write in flight may or may not take effect, and the
reset clears it anyway. A transfer that starts while the AHB side sees the core
in reset gets ERROR.

**AHB reset alone.** From the third ``ahb_hclk`` edge after ``ahb_hresetn``
falls until it rises, HREADYOUT is high and HRESP low, and the transfer in
flight is abandoned, except that a read in flight when ``ahb_hresetn`` falls
may still end with its data in the first cycle after the third edge. A write
cut off in its address phase, or on the edge that ends it, never takes effect.
A write cut off later in its data phase may or may not take effect with its
data, and which of the two happens is free. The core goes on dispatching and
executing, and its registers keep their values.

**Both together.** Both sides come out idle. A transfer that starts while the
core is still in reset gets ERROR. From the power-up state HREADYOUT may stay
low until the fourth ``ahb_hclk`` edge after ``ahb_hresetn`` falls.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access in the first cycles after a reset
     - Outcome
   * - Dispatch after ``rst_n`` rises
     - Not taken, because ``disp_ready`` is low. It rises after the 134th
       ``clk`` edge after ``rst_n`` rises (the 135th if the synchronizer
       resolves late), once all clusters have finished their sweeps. The
       first micro-op then crosses normally and reads zero from any tag.
   * - Flush after ``rst_n`` rises
     - Ignored while the core is in reset, and taken with no effect during the
       sweep.
   * - AHB-Lite transfer after ``rst_n`` rises
     - ERROR when its address phase is on one of the first two ``ahb_hclk``
       edges after ``rst_n`` rises. Served from the eighth edge on. Either
       outcome is correct in between. Registers are served during the sweep,
       and ``STATUS.SWEEP_DONE`` shows its end.
   * - AHB-Lite transfer after ``ahb_hresetn`` rises
     - Taken in that first cycle. HREADYOUT stays low until the slave has left
       its synchronized reset and the handshake is idle, and the transfer is
       then served normally.
   * - Dispatch after ``ahb_hresetn`` rises
     - Not affected.
