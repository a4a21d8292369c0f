Meionite-IEX specification
==========================

Meionite-IEX is the integer execution complex of an out-of-order core. Rename
steers one micro-operation a cycle into each of four clusters over valid/ready
links. A cluster issues one operation a cycle from its issue queue into a
64-bit ALU and branch pipe, and writes the result into its copy of the
128-entry physical register file. The network partition decides which results
go out on the two global buses, and all clusters write those into their copies
as well. At full rate the complex produces four results a cycle, two of them
global. Configuration and counters sit behind a 32-bit AHB-Lite port. The
complex is built in ASAP7 at 933 MHz, and each of the eight cores of the SoC
contains one.

What you see at the ports and registers, and the outcome where requests collide
there, is given in the interface specification. This document describes the
design behind it, with its floorplan and clocking.


Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Trial estimate
     - First synthesis (run S1)
     - Netlist laid out
     - Macros
   * - Top
     - ``iex``
     - one
     - 12,000 cells of its own
     - 2,699 cells, 957 flops
     - 2,663 cells, 947 flops
     - none
   * - Cluster partition
     - ``iex_cluster``
     - ``u_cluster0`` to ``u_cluster3``
     - 22,000 cells each
     - 19,089 cells, 3,839 flops
     - 19,068 cells, 3,839 flops
     - six ``fakeregfile_128x64`` each
   * - Network partition
     - ``iex_network``
     - ``u_network``
     - 19,000 cells
     - 53,473 cells, 8,623 flops
     - 52,131 cells, 8,752 flops
     - none

The netlists laid out are those of run R2, the same as in release 1.0. The network came out smaller than
in its first synthesis once its live entries and evicted entries shared one
pool for each home cluster (see Result pools and holdback), and grew again by
the allocation compare in every pool slot (run N2).

The sign-off configurations carry the level names ``iex``, ``iex_cluster`` and
``iex_network``. The second stepping changes the cluster only (see Second
stepping).

The core clock ``clk`` has a period of 1.0718 ns. The AHB-Lite clock
``ahb_hclk`` has a period of 2.5 ns and is asynchronous to ``clk``. In the mode
``func`` both clocks run at those periods. In the mode ``shift`` both run at
10 ns with ``scan_en`` and ``scan_mode`` at 1.

The issue-queue depth ``IQ_DEPTH`` is the sizing parameter, which may range
from 16 to 32. The first synthesis counted 15,130 cluster cells at 24 and
18,660 at 32. It is set to 32, the depth nearest the trial estimate. The
figures below are taken at 32.


Clusters
--------

A cluster contains its issue queue, the ALU and branch pipe, the live-value
table and six register-file macros. The queue wakes its entries by tag match
from the local select and from both global buses, and selects the oldest ready
entry. The live-value table holds two bits for each of the 128 tags and says
where this cluster's copy of the register lives: in the local bank
(``LV_LOCAL``), in the bank of bus 0 or bus 1 (``LV_BUS0``, ``LV_BUS1``), or
nowhere (``LV_ABSENT``).

Each macro holds the values of one write source (the local result, bus 0 or bus
1) for one read port (operand A or operand B). A read therefore needs no
arbitration, and each write goes to two macros. The macros are 8.36 by 33.6 um
with all pins on one long edge. Both macro clocks are ``clk``, the write mask
is tied high, and each macro sits behind the wrapper ``iex_regfile``. The only
Liberty model of the macro is typical. It is timed with a 10% derate, and the
figures in this document that rest on it are marked as estimates.


Pipeline
--------

The table follows a producer selected in cycle 0 to a consumer in another
cluster.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Cycle
     - Level
     - Step
   * - 0
     - Cluster
     - Wakeup and select. The select drives the six macro read addresses, which
       the macros capture at the end of the cycle. The live-value table marks
       the destination local.
   * - 1
     - Cluster
     - Macro read data, bank select by the live-value table, forwarding and
       bypass into the operand registers.
   * - 2
     - Cluster
     - Execute into the result register.
   * - 3
     - Cluster to network
     - The result register drives the local macro write, the result outputs
       and the completion. The network's input register and the top's
       completion register capture at the end of the cycle.
   * - 4
     - Network
     - Enqueue, and head choice for each home cluster's queue into the head
       registers. The completion leaves on ``cmp_``.
   * - 5
     - Network to top
     - Grant of the two buses from the four heads, captured by the top's
       broadcast register.
   * - 6
     - Top to clusters
     - The broadcast register drives the bus input registers of all four
       clusters.
   * - 7
     - Cluster
     - The bus input register wakes the queue and the remote consumer is
       selected. The bus macro write and the table update to bus 0 or bus 1
       take place at the end of the cycle.
   * - 8
     - Top
     - The global report leaves on ``rpt_``.

The remote consumer issues seven cycles after its producer, one inside the
limit of eight. It does so when its demand is recorded by cycle 4, which holds
if it crosses the ports by cycle 2. A micro-op that crosses in cycle D is
registered by the top at the end of D and by the clusters and the network at
the end of D+1, and takes effect in D+2 (allocation, demand and insertion). It
can be selected from D+3 on. Cycle 4 also enqueues the producer's result, and
demands come before arriving results in the network's order, so the result
enters its queue already demanded.

A dependent in the same cluster is woken by the producer's select, is selected
in cycle 1 and takes the result from the result register by bypass in its
execute cycle. A dependent selected in cycle 2 takes it from the result
register into its operand register. A macro read on the edge that writes the
same word returns the old word. Each write source therefore keeps its last word
and tag in a forwarding register, written together with the macro, and a read
whose tag matches takes that word. This serves a local dependent selected in
cycle 3 and a remote consumer selected in cycle 7. A local dependent selected
from cycle 4 on, or a remote one from cycle 8 on, reads the value from the
macro. The home cluster ignores its own broadcast and keeps its table entry
local.

The path from select to the six macro read addresses was planned as the
tightest in the cluster, about 1,050 of 1,072 ps at LVT (estimate), and it may
use SLVT cells. The cluster closes with it (see Results), so no payload stage
stands between the select and the addresses. Such a stage would move every
later step by one cycle, and the remote consumer would still issue within the
limit of eight cycles.


Result distribution
-------------------

The network keeps a table entry for each of the 128 tags. It holds the home
cluster, a produced bit, a bit that says the value is present everywhere, and
one demand bit for each cluster.

A micro-op with a destination allocates its tag. The network sets the home to
that micro-op's cluster and clears the other bits, and all clusters mark the
tag absent in its live-value table, for all four slices of the group. A source
that is not ready sets the demand bit of the consumer's cluster, unless that
cluster is the home. An issue-queue entry is ready at insertion if rename
marked it ready, if the live-value table holds the source, or if a wakeup for
it arrives in the cycle of insertion.

Within one cycle the network applies allocations, then demands, then grants,
then arriving results. A cluster applies the cycle's allocations before it
inserts, so a source allocated in that cycle is absent and ignores that
cycle's global wakeup. A consumer in the same dispatch group as its producer
thus waits for the new value, and its demand is on record before the result
can arrive.

Result pools and holdback
~~~~~~~~~~~~~~~~~~~~~~~~~

Each home cluster owns one pool of 19 slots in the network. A slot holds either
a live entry, which waits for a bus, or an evicted entry, which waits out its
revival window. At most 12 slots are live and 7 evicted at a time. An eviction
only changes the state of its slot, so no data moves. Results enter the pool in
cycle 4, and a live entry leaves it when it is granted, when it is evicted, or
when a flush kills it.

The pool keeps at most four undemanded live entries that have not been
reported. An entry is evicted in a cycle in which the undemanded live entries
at its start, the head included, and an undemanded arriving result number more
than four. The eviction takes the oldest undemanded live entry that is not the
head and reports it as local, at most one entry a cycle. At full rate a pool
then holds four undemanded entries and the result that arrives in the cycle,
five in all.

Issue in the home cluster is held in cycle t+1 when the live entries at the
start of cycle t (demanded ones included, evicted and revived ones not) and the
result arriving in t number six or more. The full-rate occupancy of five does
not reach this. The network registers ``hold``, and the cluster then selects no
operation with a destination. Operations without a destination may still
issue. The results already past select still arrive, and the live entries stay
at ten or fewer.

A demanded entry waits in its pool for at least the cycle after its arrival,
beside the four undemanded ones, so demands do raise the holdback now and
then. In the workload with 3% of operations demanding a value in flight, the
holdback acted in 34 of 3,000 cycles and the complex gave 3.989 results a
cycle. The goal of four results a cycle is met by the workload without such
demands.

An evicted entry keeps its slot from the end of its eviction cycle E until the
end of E+6 unless it is revived. At one eviction a cycle that takes six slots,
and the seventh lets a revived entry wait for its grant without stopping
evictions. A revived entry counts as evicted until it is granted. While seven
slots hold evicted entries the pool evicts nothing, and the holdback still
bounds the live entries, so an arriving result always finds a free slot. No
entry is evicted in the cycle in which a flush acts or in the one after it,
because the registered counts do not yet leave out the killed entries.

With ten live entries, the arrival included, and seven evicted ones, an
arriving result finds at most 16 slots taken, so slot 16 is the deepest that an
arrival can be written to and slots 17 and 18 never hold an entry. This bound
is proved on the RTL by k-induction (run F1, ``make pool-bound``), from the
cluster's holdback alone and with every other input free. The two slots of
each pool, 2,451 cells and 411 um2 of the network, are a candidate for a later
stepping, which would size each pool for ten live entries (17 slots).

Eviction and revival
~~~~~~~~~~~~~~~~~~~~

The eviction of cycle E is chosen from the pool's live entries as they stand at
the start of that cycle. Its local report leaves ``rpt_loc_`` in E+2, after one register
in the network and one in the top. Call that cycle P. The entry can be revived
until P+4, which is E+6. A demand that takes effect in that time, the eviction
cycle included, revives it. A revived entry competes for its pool's head as a
demanded entry, is broadcast like any other, and is reported again as global.

The window covers rename's turnaround. Rename registers each report and needs
one more cycle to re-steer, so a micro-op that crosses in P+2 or later
reflects a report of cycle P. A micro-op that crosses in P+1 can still demand
the evicted tag, and its demand takes effect in P+3, one cycle inside the
window.

Rename may reallocate the tag as soon as it holds the local report, so an
allocation that crosses in P+1 takes effect in P+3, inside the window. The
pool compares every allocation with the tags of its evicted entries a cycle
ahead, like the demands. An allocation drops an evicted entry of its tag that
no earlier demand has revived, and a demand that takes effect in the same cycle
belongs to the new producer and revives nothing. No demand of an old consumer
can come then, because rule 7 of rename's obligations lets the tag go only
after every consumer has retired.

A consumer that a flush later kills can still have revived the entry, and the
tag's next writer can then retire while the revived entry waits for a bus. The
pool keeps a revived entry on allocation, so rule 7 makes rename wait for the
global report that every revival brings: a tag that a consumer in another
cluster named in P+2 or earlier is reallocated only after its global report.
Rename knows those consumers, since it steered them. A reallocation that came
17 to 23 cycles after such a flush, with the report not yet out, let the pool
broadcast and report the old value under the new producer's tag (directed run,
reallocation part, with reallocations allowed from the local report on).

Grant
~~~~~

Each pool offers one head, chosen in cycle 4 from its live and revived
entries. Demanded entries rank first, then the oldest by identifier. The grant
in cycle 5 takes two of the four heads by the same ranking, bus 0 taking the
first choice. Because the heads come from different pools, the two buses carry
different home clusters. The loop of heads, grant, removal and next heads
closes in one cycle.

The grant ranks each head by its demanded bit as it stood when the head was
chosen, so a demand that takes effect in the grant cycle raises the entry's
rank from the next choice on. The head choice does not look at the flush,
which keeps the flush compare off the loop. A head chosen in F+2 that the flush
kills is dropped with its slot, and its pool offers no head in F+3.

Identifiers are 8 bits and are compared modulo 256. At most 128 are in flight
and a survivor is never older than the last retired identifier, so every flush
compare in the clusters, the network and the top takes an identifier that lies
1 to 128 ahead of the survivor as younger and kills it. An undemanded result
can outlive its operation's retirement by more than 128 identifiers while
demanded results hold both buses, and it would then look younger than current
work. Each pool entry therefore carries a sticky aged bit. When an identifier
128 or more ahead of the entry crosses the ports in cycle D, the bit is set in
D+3, and the rank counts it from the head choice of D+3 on. An aged entry ranks
as the oldest, and ties between aged heads go to the lower cluster number.

An aged entry is also exempt from flushes, since its operation has retired. A
flush takes the aged state of F+2, the cycle in which it acts, so an entry is
exempt when an identifier 128 or more ahead of it crossed before F. The pools'
kill, the grant's pass-over of a killed head and the report register's drop of
a global or local report all use that state.

Reports
~~~~~~~

A result is reported when it is granted or evicted. A global report leaves in
cycle 8, three cycles after the grant and one cycle after all clusters have
written the value. A local report leaves two cycles after the eviction. A revived
result therefore shows its local report before its global one, and rename
keeps the wider location. Operations without a destination get no report.

A demand for a tag that is produced, not present everywhere, and neither live
in its pool nor within its revival window is a steering error. The network
pulses ``steer_error`` with the tag for that slice, the top sets a sticky
status bit and counts the event, and the consumer waits. The interface
specification, section Rename's obligations, says how rename avoids this,
including the copy for an operation whose sources are local to two different
clusters.


Flush
-----

A flush names the youngest surviving identifier and kills the micro-ops that
crossed before it and are younger than the survivor. Call the cycle in which it
crosses F. The top registers the flush twice. The clusters and the top's
completion register take the second register, which is valid in F+2. The
network takes the first, valid in F+1, and registers it once more, so it acts in
F+2 together with the clusters. From F+2 on no killed operation is selected,
enqueued, granted or reported, and no killed result writes its local macro.
Killed entries in the network's pools are dropped without a report, and rename
frees their tags itself. Aged entries are not killed.

Items that passed a stage before it acted go on. A cluster's result and
completion outputs leave the result register without a flush compare, which
would otherwise run from the flush input straight to an output, and the
receivers drop killed items instead. The network's input register compares each
result with the flush of F+1 and with that of F+2, and the top's completion
register drops killed completions from F+2 on. ``cmp_`` and ``rpt_`` can thus
carry killed operations up to and including F+2, and a killed result that
stands in the result register in F+1 still writes its local macro.

Only the network filters broadcasts and reports. The top's broadcast register
and the clusters' bus input registers pass on whatever the network granted,
because an aged entry can carry an identifier that looks younger than the
survivor, and only the network holds the aged bits. A killed broadcast granted
in F or F+1 is therefore still written at the clusters in F+2 or F+3. The
network's report register drops the reports of killed entries that are not
aged, comparing with the flush of F+1 and with that of F+2, so its report
outputs carry none from F+2 on and the top's report register needs no filter.
Completions belong to operations in flight, which cannot be aged, and the top
drops killed completions by identifier alone.

These late writes of killed results are harmless. No survivor reads a killed
tag, and a reallocation that crosses in F+3 takes effect in F+5, after the last
late write.

Rename reuses a killed identifier or tag from F+3 on. The interface
specification, section Flush, gives the outcome at each stage.


Reset
-----

The core domain uses synchronous reset only, because the scan flops of ASAP7
have no asynchronous reset. ``rst_n`` passes a two-flop synchronizer in the top
(wrapper ``iex_sync``) and two pipeline registers, and then drives one reset
register for each partition (their ``rst`` inputs) and one for the top's core
logic, so that all core-domain flops leave reset in the same cycle. In
``scan_mode`` a test multiplexer in a wrapper replaces the synchronized reset
by the raw ``rst_n``, so that the tester controls it. Control state and valid
bits are reset, and data registers such as queue payloads are not.

After a core reset each cluster writes zero into all 128 words of both local
macros (the local bank of read port A and that of read port B), one word a
cycle for 128 cycles with its own counter, and then raises ``sweep_done``. The
live-value tables reset to local, and the network marks all tags produced and
present everywhere, with home cluster 0 and no demand. ``disp_ready`` stays low
until all four ``sweep_done`` signals are high, and all tags read zero when
dispatch starts. The bus banks are not read before they are written, since no
table entry points at them.

The AHB domain is reset by ``ahb_hresetn`` through a two-flop
synchronizer and a reset register, so the slave's state sees the reset three
edges after ``ahb_hresetn`` changes, at both ends. The slave's address-phase
register has no reset. While the synchronized reset is high, HREADYOUT is high
and HRESP low, and a transfer taken in that time, which can only start after
``ahb_hresetn`` has risen, is held with HREADYOUT low and served once the
synchronized reset ends. A held state with no address phase in the last three
edges belongs to no transfer (only the state flop's power-up value leaves it
there), so it goes to IDLE while the reset lasts. A write waits three edges after its address phase
before it raises its request, so that a reset at the end of its address phase,
which the master's write data never follows, stops it before it reaches the
core. The core-domain reset register also drives a flag that says the core is
in reset, and the AHB side reads it through a two-flop synchronizer.

Both clocks must run during either reset. The minimum lengths are as follows.

* ``rst_n`` must stay low for at least 16 ``clk`` cycles. The reset reaches the
  flops after five ``clk`` edges (two synchronizer flops, two pipeline
  registers and the reset register), and one cycle of reset clears the
  pipelines, since all valid bits reset. The AHB side must then see the flag
  and drop any request before the core leaves reset. That takes up to three
  ``ahb_hclk`` cycles for the flag, one for the request register and three
  ``clk`` cycles for the request to reach the core, 10 ns + 3.2 ns = 13.2 ns or
  12.3 ``clk`` cycles. Sixteen cycles leave more than three cycles of margin.
* ``ahb_hresetn`` must stay low for at least 8 ``ahb_hclk`` cycles. Up to three
  cycles pass before the synchronized reset acts, and the request's fall must
  then reach the core (three ``clk`` cycles, 1.3 ``ahb_hclk`` cycles) and the
  acknowledge's fall return through two synchronizer flops (three cycles),
  7.3 cycles in all. Eight cycles cover this.

The outcome of each reset at the ports is given in the interface
specification, section Resets.


Second stepping
---------------

The second stepping adds one functional ECO in the cluster partition, beside
its macros. An operation that reads an operand whose live-value entry says
absent does not execute. It completes with the machine-check code, and its
macro writes and its result to the network are suppressed. Operand B counts
only when the operation has no immediate, since ``src2_tag`` is then not a
source. The base design does not raise that code, and in it such an operand has
an undefined value.

The operand stage registers one flag at the end of cycle 1 from the table reads
that already select the banks, and the same reads clear the destination's valid
bit on its way into the execute stage, ahead of the bypass compare. In cycle 2
the flag sets the exception code and holds the taken and mispredict bits low on
their way into the result register. The change is made in metal alone from
twelve of the routed base cluster's spare cells, one of them a spare flop (run
E3), so no cell is added, removed or moved and only metal and via layers
differ. The ECO needs no new port and no new macro pin. Macros, pins and the
clock tree stay fixed, the spare flop keeps its clock leaf and joins an
existing scan chain, and at most 200 cells of the partition may be added or
moved. Both revisions ship and are signed off against the same targets. The interface specification, section Second stepping, gives
what rename and the reorder buffer see.

Because the table marks a result local at its select (see Pipeline), correct
code does not meet an absent entry, and bypassed dependents do not raise a
machine check.


Floorplan
---------

Widths and x positions of the partitions are multiples of 1.728 um, the least
common multiple of the 0.054 um site and the pitches of the vertical layers
M1, M3, M5 and M7. Heights and y positions are multiples of 8.64 um, the least
common multiple of the 0.27 um row and the pitches of the horizontal layers M2,
M4 and M6. Mirrored copies then keep their pins on the top's tracks and their
rows in the same rail order. A partition's core is its outline less a margin of
about 1 um, and utilization is the area of standard cells, taps and macros over
the core.

The plan's first estimate of a 297 by 198 um die with a 42 um band could not
hold the network of the first synthesis (run S1). Each level's floorplan now
derives its outline from its own netlist.

* Cluster. The cells take 2,999 um2 with scan flops. With 4% more for the
  buffers and tie cells of placement, the taps and the six macros
  (6 x 8.36 x 33.6 = 1,685 um2), a utilization of 52% needs about 9,330 um2 of
  core. The height is chosen so that two rows of clusters and the band make a
  die near 3:2. The outline is 160.704 x 60.48 um with a core of
  158.544 x 58.86 um, used to 52.8% after placement and to 54.3% after
  routing, spare cells included (run R2).
* Network. The cells take 7,954 um2 with scan flops. With 4% more and the taps
  at 50%, the outline takes the least height at which the network is at most
  248 um wide, so that both ends of the band keep room for the top's logic. The
  outline is 221.184 x 77.76 um with a core of 219.024 x 75.60 um, used to
  51.1% after placement and to 53.2% after routing, spare cells included
  (run R2).
* Die. The die is as wide as two clusters, a channel of about 8.66 um between
  the cluster columns and margins of about 4.3 um on the west and east edges,
  338.688 um in all. The margins carry the clock trunk and the turn of the
  rename pins. At 3:2 the die is 225.72 um tall (aspect 1.5005, 76,449 um2).
  The band holds the network with a channel of 11.34 um above and below it,
  100.44 um in all, and the 2.16 um left along the north and south edges hold
  the completion and AHB-Lite pins. Every channel stays within the 12 um
  limit, as the floorplan check of run R2 confirms.

.. list-table::
   :header-rows: 1

   * - Instance
     - Corner
     - Lower left (um)
     - Size (um)
     - Orientation
   * - ``u_cluster0``
     - northwest
     - 4.32, 163.08
     - 160.704 x 60.48
     - R0
   * - ``u_cluster1``
     - northeast
     - 173.688, 163.08
     - 160.704 x 60.48
     - MY
   * - ``u_cluster2``
     - southwest
     - 4.32, 2.16
     - 160.704 x 60.48
     - MX
   * - ``u_cluster3``
     - southeast
     - 173.688, 2.16
     - 160.704 x 60.48
     - R180
   * - ``u_network``
     - middle of the band
     - 58.752, 73.98
     - 221.184 x 77.76
     - R0

The band runs across the full width from y = 62.64 to 163.08 um, and the
network in its middle leaves 58.752 um at each end. Rows cover the whole die
and the partitions cut them, so the top's own cells are placed by timing in the
ends of the band, in the channels and in the margins. The router finished the
top with no violations (run R2).

.. image:: images/iex_placed.png
   :width: 600
   :alt: Placed top level with the four clusters in the corners and the network in the band

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Layers
   * - Top
     - west, across the band
     - ``disp_*``, ``rpt_*``
     - M4 and M6
   * - Top
     - west, within 8 um of the north corner
     - ``clk``, ``rst_n``
     - M4 and M6
   * - Top
     - north, in the middle three fifths
     - ``cmp_*``
     - M7
   * - Top
     - south, in the middle three fifths
     - ``ahb_*``, ``ahb_hclk``, ``ahb_hresetn``
     - M7
   * - Top
     - east, across the band
     - ``scan_*``
     - M4 and M6
   * - Cluster
     - inner long edge (south in the cluster's frame)
     - all signal pins and the clock pin
     - M5
   * - Network
     - north and south long edges
     - north for clusters 0 and 1, south for clusters 2 and 3
     - M5

In run R2 every signal pin lies on its edge and layer, 372 in the cluster and
718 in the network on M5 and 557 in the top on M4, M6 and M7, and both
partitions have their supply pins on M6.

The band's west edge carries the 349 rename pins. The completion and AHB-Lite
pins beyond the channel between the cluster columns reach the top's logic over
the clusters on M7.

The cluster's 372 signal pins lie in the half of its inner edge nearest the
middle of the die. In the cluster's frame that is the east half, and mirroring
keeps it towards the middle in all four orientations. The clock pin sits at the
middle of the edge, the dispatch, completion and control pins next to it, and
the bus inputs, the result outputs and ``hold`` at the end nearest the middle
of the die.

The network's 718 signal pins are grouped by the cluster they serve, each group
under that cluster's pins. From west to east, the north edge carries the
dispatch, flush and reset pins, then the results and hold of cluster 0, the bus
outputs and the clock pin, and the results and hold of cluster 1. The south
edge carries the reports, then cluster 2, the steering errors, cluster 3 and
the scan pins.

Macros
~~~~~~

The macros stand in two groups of three against the north edge of the
cluster's core, which is its outer long edge. The group at the west end holds
read port A and the group at the east end read port B, each built from its end
towards the middle with its pin edges facing the middle. The order within a
group is free. The macros are flipped (S for port A and FS for port B), so that
the clock, enable and address pins at the top of the pin edge come next to the
rows below, where each macro has its own clock buffer. Upright, the 25 fF clock
pins would hang on 32 um of wire up the channel. The lower edges lie at
y = 25.944 um, where every macro pin falls on an M4 track. Each macro is
followed by an 8.64 um channel in front of its pin edge, a column pitch of
17.0 um, and 56.5 um are left between the two groups.

The channels are hard placement blockages, the rows are cut a full channel wide
beside each macro, and the macros keep a 1.08 um halo above and below. M5 is
blocked over the macros, so that every pin is entered on M4 from its channel.
A via dropped onto a pin from M5 would put M4 within spacing of the macro's own
supply stripes, which start 48 nm behind the pin edge. A macro has 144 live
signal pins (64 read data, 64 write data, two 7-bit addresses and two enables).
Its 64 mask pins are tied, with the tie cells outside the channel. The pins
turn south in their own channel, which at 8.64 um holds 180 M5 and 240 M3
tracks. The operand multiplexers and the ALU lie in the rows below the macros,
and the issue queue and the live-value table beside them and between the two
groups.


Clocking
--------

``clk`` enters on the west edge at the north corner, from the core's divider. A
trunk of three ``BUFx16f`` buffers takes it down the west margin to the band's
north channel and along that channel to the middle of the die. There it splits
into two branches. One branch buffer drives the tree of the five partition
clock pins, and the other, behind three delay buffers, the tree of the top's
own registers. The trunk, the branch buffers and the delays are kept out of
repair. Clock nets route on M4 to M7 at the top and on M4 to M6 in the
partitions. Flops and clock buffers are LVT.

The tree is balanced on the arrival at the flops, not at the partition pins.
Each partition states its insertion from pin to flops in its timing view, and
the tree drives each partition pin earlier by that amount, so the network,
whose flops lie deepest, gets its pin first. The delay buffers bring the top's
registers to the mean arrival of the partitions' flops. Inside a cluster each
register file has its own leaf buffer beside its pins, which clocks it about
10 ps after the mean of the cluster's registers.

The limits share out as follows.

* Insertion is at most 595 ps from the port to any flop, and a partition has
  280 ps of it from its pin to its flops.
* Skew is at most 100 ps. It is split into 40 ps inside a partition, 40 ps
  among the top's registers and the partitions' flops as the top sees them,
  and 20 ps for the differences between partitions across corners.

.. list-table::
   :header-rows: 1

   * - Path
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Skew (ps)
     - Run
   * - Cluster, pin to flops
     - 127.3 to 140.3
     - 97.7 (C6)
     - 72.1 to 83.9
     - 13.0 at SS
     - R2, estimate
   * - Network, pin to flops
     - 168.3 to 188.5
     - 116.0 (N2)
     - 99.2 to 114.6
     - 20.2 at SS
     - R2
   * - Top, port to partition pins
     - 208.6 to 241.3
     -
     -
     -
     - R2
   * - Flat, port to any flop
     - 355.3 to 388.3
     -
     - 213.5 to 240.9
     - 33.0 at SS, 27.4 at FF, flop to flop
     - R2, estimate
   * - Flat, ``ahb_hclk`` port to its flops
     - 56.6 to 60.9
     -
     - 31.5 to 37.1
     - 4.3 at SS, 5.6 at FF
     - R2

The partition rows come from the project's own check of each partition's
clock from its pin, the top's row from the layout flow's clock report after
extraction, and the flat rows from the project's own timing of the whole
complex through every level. These checks do not time the typical corner, so
that column keeps the figures of earlier runs. At SS the mean arrival at the
partitions' flops lies 4.0 ps before the mean at the top's registers (run R2).
The latest flop at SS in the network is the spare flop ``spare_052_flop_0``,
which is clocked but drives nothing; in the flat timing of release 1.3 it is a
register of the top (run R4). ``ahb_hclk`` enters on the south edge and has its own tree, which
drives only the AHB-side logic.


Power grid
----------

The static drop is at most 3% on each rail, 21 mV at the typical 0.7 V. The
top may take 2.3% (16.1 mV) of it and each partition 0.7% (4.9 mV), since the
drops of the levels add. The top takes the larger share because the sign-off
command's model at the top draws each partition's whole power at one terminal
at its centre (see below). On the released grid that model reads up to 2.205%
at the top (1066 MHz, run R6), while no partition of any product reads more
than 0.56% (the grade's network, run K9). The earlier split of 2% and 1% left
the grade's top over its share on that model alone. The limits give each
register-file macro 2 mW, which the sign-off command adds to the macro's own
Liberty power on the workload (see Results).

A partition has follow-pin rails on M1 and M2 on all rows, and pairs of stripes
on M5 (vertical) and M6 (horizontal) at a pitch of 5.4 um (20 rows), with its
power pins on M6. Over each macro, M5 stripes at a pitch of 2.16 um land by
vias on the macro's M4 power rails, so that each macro has several connections
within its 8.36 um width.

The top gives its own cells the same rails and M5 and M6 stripes, and M7
stripes at a pitch of 10.8 um over its own area. Over each partition, M7
landing stripes cover the partition's M6 power pins from end to end: the first
pair stands wholly on the pins at their near ends, the last wholly on them at
their far ends, and the pairs between are spread evenly at the largest pitch of
at most 5.4 um, 31 pairs at 5.240 um on a cluster and 42 at 5.308 um on the
network. The rule is the same for every instance of a partition, and the pins
stand at equal distances from both edges, so mirrored instances get the same
landings. M7 stripes are 0.544 um wide, the kit's widest. M8 and M9 carry
stripes 1.6 um wide over the whole die, M9 at a pitch of 21.6 um and M8 at
5.4 um, with the two nets 1.0 um apart, and the power pins are the M9 stripes.
The vias from M6 to M7 and from M8 to M9 are cut at pitches of 0.078 and
0.114 um to keep to the kit's spacing rules. The top is fed through its M9
stripes, as the integration notes describe. Stripe widths and pitches are set
to meet the drop, and the static IR run at each level checks them.

A cluster draws 87% of its current through the six pin shapes over its
register files, which stand at the ends and along the upper half of the
cluster. With landings at a fixed 10.8 um pitch from the instance's edge, the
register files at one end drew about 1.7 mA a pin shape some 6 um beyond the
last landing, and half of the top's worst drop ran along the partition's pin
shapes; the M7 run to the nearest M8 stripe and the M8 run to an M9 stripe made
most of the rest. The project's own IR check, which feeds each partition pin
shape with the current that the partition's own run writes through it, read
1.76% on VDD and 1.88% on VSS (release 1.2, runs I2 and R3). With the landings
from end to end and M7 and M8 at 5.4 um it reads 0.44% and 0.42%, and the pin
shapes' part of the worst drop falls from 6 to 8 mV to about 1 mV (run G1).

The sign-off command's check draws each partition's whole power at one terminal
at the partition's centre, tied to each of its M6 supply stripes at that point,
so the current enters the top's grid through the landings nearest the centre
column. With the landings at 10.8 um it read 4.65% on VDD and 4.70% on VSS
(runs I1 and R3). On the present grid it reads 1.995% and 1.585% at 933 MHz
and 2.205% and 1.752% on the grade's load, within the top's 2.3% (runs R6 and
I3). That figure rests on a landing pair standing 0.34 to 0.40 um from a
cluster's centre, which the rule above gives: with one pair more, which leaves
the centre between pairs, it read 2.81% and 2.45% while the own check barely
moved (run G1). Inside the partitions the sign-off command's own check applies.


Scan
----

Chains stay within one partition and one clock domain and hold at most about
1,000 flops each. The layout flow swaps every flop for its scan twin and
stitches the chains by location, and in RTL every ``scan_out`` bit is tied low.
The interface specification, section Clocks, resets and scan, maps the 28
chains to the bits of ``scan_in`` and ``scan_out``. The table gives the chains
as stitched in run R2.

.. list-table::
   :header-rows: 1

   * - Level
     - Domain
     - Chains
     - Flops per chain
   * - Cluster, each
     - ``clk``
     - 4
     - 959 to 960
   * - Network
     - ``clk``
     - 9
     - 972 to 973
   * - Top
     - ``clk``
     - 2
     - 445 to 446
   * - Top
     - ``ahb_hclk``
     - 1
     - 56

The scan flop (``SDFHx1``) has only an inverting output, so a chain inverts
its data at every flop. The longest chain takes about 9.7 us to load at the
shift clock of 10 ns. The AHB chain grew from 53 to 56 flops with the AHB
reset fix (design review, row D8). In the second stepping the cluster chain on
``scan_in[0]``, which takes the ECO flop, grows from 959 to 960 flops. Every
chain of both steppings shifts in the project's scan shift simulation
(run R2). The spare flops are on no chain.


Threshold voltages
------------------

LVT is the default, and flops and clock buffers are always LVT. SLVT goes only
on paths that need it, which are the select path to the macro addresses, the
grant loop, the bank-select and bypass multiplexers and the ALU carry chain.
SLVT cells are at most 32% of the cells at each level. In run R2 they are 0.9%
of the cluster's 22,687 logic cells, 5.5% of the network's 61,195 and 4.6% of
the top's 8,917, spare cells included.


Timing budgets
--------------

All delays count from the mean clock arrival at the registers. Inputs are
driven by ``BUFx4_ASAP7_75t_L`` and outputs drive 5 fF. Setup uncertainty is
32 ps and hold uncertainty 8 ps. Setup is checked at SS, 0.63 V, 100 C with
OCV, and hold there and at FF.

Each functional port goes straight to or from a register in the top. The budget
outside leaves the following inside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
   * - ``disp_*`` inputs
     - 430 ps
     - 1,071.8 - 430 - 32 = 609.8 ps to the dispatch register
   * - ``disp_ready``, ``rpt_*``
     - 480 ps
     - 1,071.8 - 480 - 32 = 559.8 ps from the register to the port
   * - ``cmp_*``
     - 540 ps
     - 1,071.8 - 540 - 32 = 499.8 ps from the register to the port
   * - ``ahb_*``
     - 1.1 ns
     - 2,500 - 1,100 - 32 = 1,368 ps each way
   * - ``scan_*`` in ``shift``
     - 30% of 10 ns
     - 10,000 - 3,000 - 32 = 6,968 ps

Partition ports are constrained as a share of the period outside the
partition, which is the top's part of the path or, between two partitions, the
other partition's part and the wire. What is left inside is the period less
that share and the 32 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Ports
     - Level
     - Outside
     - Inside
     - Inside, the path
   * - ``disp_*``, ``alloc_*`` in
     - cluster
     - 60%, 643 ps
     - 397 ps
     - to registers only
   * - ``flush_*``, ``bus_*``, ``cluster_id`` in
     - cluster
     - 30%, 322 ps
     - 718 ps
     - kill compares and the early wakeup
   * - ``hold`` in
     - cluster
     - 25%, 268 ps
     - 772 ps
     - into select
   * - ``rst`` in
     - both
     - 30%, 322 ps
     - 718 ps
     - to every register
   * - ``iq_room``, ``sweep_done`` out
     - cluster
     - 60%, 643 ps
     - 397 ps
     - from registers
   * - ``res_*``, ``cmp_*`` out
     - cluster
     - 50%, 536 ps
     - 504 ps
     - from the result register
   * - ``disp_*``, ``res_*`` in
     - network
     - 60%, 643 ps
     - 397 ps
     - to registers, results through the kill compare
   * - ``flush_*`` in
     - network
     - 30%, 322 ps
     - 718 ps
     - kill compares
   * - ``rpt_*``, ``steer_error*`` out
     - network
     - 60%, 643 ps
     - 397 ps
     - from registers
   * - ``bus_*`` out
     - network
     - 15%, 161 ps
     - 879 ps
     - head registers through the grant
   * - ``hold`` out
     - network
     - 80%, 857 ps
     - 182 ps
     - from its register

Between two partitions this leaves 139 ps of wire from a cluster's result
outputs to the network (1,040 - 504 - 397) and 86 ps from the network's
``hold`` to a cluster (1,040 - 182 - 772). The top's flush registers and
broadcast register stand where their 322 ps reach every partition, and the
broadcast register takes the network's grant within 161 ps, setup included.

The only path between ``clk`` and ``ahb_hclk`` goes through the two-flop
synchronizers and the held address and data of the handshake. The clocks are
asynchronous groups. Paths between them, from the held data and into the first
synchronizer flops, are limited to one core period in both directions without
clock latency, because the data is stable from before its request is seen until
after its acknowledge. ``rst_n`` and ``ahb_hresetn`` reach only the first flop
of their synchronizers and are limited to one period of their clock in the same
way. In ``func`` the constants ``scan_en`` = 0 and ``scan_mode`` = 0 are
applied by case analysis.


Budgets for sign-off and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shares above are the port delays of each partition's functional
constraints, against which its layout was closed. On the flat layout the top
took more than some of them: up to 61% behind a cluster's dispatch inputs and
64% behind its scan inputs on release 1.4's layouts (run U1). Sign-off and the
hand-off therefore read a second file after the functional constraints, the
partition's budgets SDC, whose shares follow the top's measured side with margin
on both sides. Every port group has a share of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14

   * - Ports
     - Level
     - Layout
     - Sign-off
   * - ``disp_*``, ``alloc_*`` in
     - cluster
     - 60%
     - 65%
   * - ``flush_valid`` in
     - cluster
     - 30%
     - 47%
   * - ``flush_rob`` in
     - cluster
     - 30%
     - 38%
   * - ``bus_valid``, ``bus_tag``, ``bus_home`` in
     - cluster
     - 30%
     - 45%
   * - ``bus_data`` in
     - cluster
     - 30%
     - 48%
   * - ``scan_in`` in ``func``
     - cluster
     - 30%
     - 68%
   * - ``cmp_*`` out
     - cluster
     - 50%
     - 53%
   * - ``scan_out`` out in ``func``
     - cluster
     - 30%
     - 68%
   * - ``scan_in`` in ``func``
     - network
     - 30%
     - 47%
   * - ``scan_out`` out in ``func``
     - network
     - 30%
     - 50%

Every other group keeps its share. Scan ports are timed in ``func`` as well,
because the chains run through the top's feed-throughs between the partitions,
which take most of the period there. Each share leaves the partition room on
its released layout, by at least 12.9 ps at 933 MHz (the network's dispatch
inputs, unchanged) and 16.8 ps at 1066 MHz (a cluster's ``flush_rob``); run U1
lists every group at both clocks. The second stepping's cluster takes the
base's shares.

The top holds its side by rule. Its floorplan fixes each dispatch, broadcast
and completion register at the mean of the partition pins that it reaches, and
its placement, clock and routing stages read each partition's slow view with
the setup time of every input raised to its sign-off share less 20 ps. The late
clock-to-output arcs of the outputs that end in the top's own registers
(completions, room and sweep, reports, buses) are raised to the partition's
share plus 20 ps in the same way. Repair then treats a path that takes more than
its budget as failing. Outputs that feed another partition keep their own arcs,
since holding both ends of such a path at once would leave its wire only the
overlap of the two budgets, and the other partition's held inputs bound it.

Over two top layouts of each product that differ only in the placer's density,
the top's side of a group moved by up to 153.4 ps (a cluster's room and sweep
outputs, below their budget), and in every group and instance the margin on the
top's side covers that swing (run U4). The budget check (``make own-budgets``)
runs among the own checks of every product, so ``make signoff`` fails on a group
that the top does not keep.


Results
-------

The table gives the worst slack of each level in run R2, at SS for setup and
at FF for hold. The routed levels are judged by the sign-off command and the
whole complex by the project's own flat timing. Figures that rest on the
register file's typical-only model are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup
     - Hold
   * - Cluster, routed
     - R2
     - +104.2 ps (estimate)
     - +7.2 ps (estimate)
   * - Cluster of the second stepping, routed
     - R2
     - +97.4 ps (estimate)
     - +7.2 ps (estimate)
   * - Network, routed
     - R2
     - +17.4 ps
     - +3.9 ps
   * - Top, on the partitions' timing views
     - R2
     - +123.5 ps
     - +9.5 ps
   * - Complex, flat through every level
     - R2
     - +34.0 ps (estimate)
     - +4.6 ps (estimate)

In the flat timing the hold slack at SS is +22.1 ps, and in ``shift`` the
setup slack at SS is +6,451.3 ps with the same hold slack as in ``func``. The
reset simulation from an unknown state leaves no control output unknown, on
the RTL and on the top's netlist (run R2).

The testbench's workload run sustains 4.000 results and 2.000 broadcasts a
cycle over 3,000 cycles, which is the full rate. On that workload at TT a
cluster draws 53.2 mW, the network 23.6 mW and the whole complex 241.5 mW (run
R2). In these figures each register-file macro takes its own Liberty power on
the workload, 5.18 mW, plus the 2 mW that the limits give it, 43.1 mW of a
cluster's 53.2 mW. With each macro at 2 mW alone, a cluster draws 22.2 mW and
the complex 117.2 mW. Both macro figures rest on the register file's typical
stand-in model and are estimates. The IR figures of every level carry the
first load.

Release 1.5 (runs R6) keeps every partition layout and lays out the top
again under the rule of Budgets for sign-off and hand-off. On the sign-off
budgets the cluster reads +32.6 ps of setup (+22.1 ps in the grade), the
network +17.4 ps, and the top +113.5 ps and +9.3 ps of hold on the flat
layout. Flat through every level, setup is +34.0 ps at SS and hold +19.5 ps at
SS and +2.2 ps at FF. The top's SLVT share is 19.4% and the complex draws
241.7 mW on the workload.


Speed grade at 1066 MHz
-----------------------

The speed grade runs the base revision at 1066 MHz, where the core's memory
controller runs LPDDR5X-8533 and the ratio-synchronous core clock follows its
command clock. It has the base's function cycle for cycle, its outline, its
pins and their order, so that it drops into the same slot of the core's
floorplan. It carries no change of the second stepping. Its levels are
``iex_cluster-1066``, ``iex_network-1066`` and ``iex-1066``, judged by the
configurations ``iex_cluster_1066``, ``iex_network_1066`` and ``iex_1066`` in
the sign-off folder, and built with ``make GRADE=1066`` into a build folder of
their own.

``clk`` has a period of 938.1 ps, with the base's 32 ps of setup and 8 ps of
hold uncertainty and the same corners, derates, drivers and loads. The top's
port budgets keep the base budgets' share of the period. ``ahb_hclk`` and scan
shift are those of the base.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
   * - ``disp_*`` inputs
     - 376 ps (40.1%)
     - 938.1 - 376 - 32 = 530.1 ps to the dispatch register
   * - ``disp_ready``, ``rpt_*``
     - 420 ps (44.8%)
     - 938.1 - 420 - 32 = 486.1 ps from the register to the port
   * - ``cmp_*``
     - 473 ps (50.4%)
     - 938.1 - 473 - 32 = 433.1 ps from the register to the port
   * - ``ahb_*``
     - 1.1 ns
     - 1,368 ps each way, at 400 MHz
   * - ``scan_*`` in ``shift``
     - 30% of 10 ns
     - 6,968 ps

Everything else is as in the base: the layers, at most 32% SLVT cells at each
level, the channels, at most 595 ps of clock insertion with 280 ps of it in a
partition, 100 ps of skew split as in Clocking, a static drop of at most 3% on
each rail with 2.3% at the top, 0.7% in a partition and 2 mW a register-file macro,
the spare cells, the scan chains, and full rate of four results and two
broadcasts a cycle.

Every level keeps the base's outline. The cluster's and the top's follow from
the same rules as in the base. The network's would follow the area of its own
netlist and come out one placement step (1.728 um) wider, so the grade's
network takes the base's 221.184 by 77.760 um. The top's pins are placed as in
the base top's routed layout, on the same layers and at the same places, and
the sign-off command's frozen check holds the grade's top to the base top's
ports, pins, pin order and outline. A partition's own pins may lie elsewhere
than in the base, since only the top's are seen from outside.

Partition budgets
~~~~~~~~~~~~~~~~~

Each partition port keeps a share of the period outside, as in the base, but
the shares follow what the top's side of each path took on the grade's flat
layouts (runs K3 to K5), with margin on both sides. The top's dispatch register
stands at the west end of the band, so its inputs reach the far clusters up to
65% of the period after their mean clock arrival, and the top's completion
logic ahead of its register takes up to 66% after a cluster's completion
outputs. The flush and the broadcast bus reach the far clusters at up to 45%
and, for the bus data, 55%. The scan ports in ``func`` carry the top's 30% and
then cross the band in buffers. Each share leaves the partition room for its
own path behind the port, which the partition's own timing shows (``make
port-slack-LEVEL GRADE=1066``), and the project's own budget check holds the
top's side to it on the flat layout (``make own-budgets GRADE=1066``).

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 14 28

   * - Ports
     - Level
     - Outside
     - Inside
     - Inside, the path
   * - ``disp_*``, ``alloc_*`` in
     - cluster
     - 70%, 656.7 ps
     - 249.4 ps
     - to registers only
   * - ``flush_valid`` in
     - cluster
     - 50%, 469.1 ps
     - 437.1 ps
     - kill compares
   * - ``flush_rob`` in
     - cluster
     - 40%, 375.2 ps
     - 530.9 ps
     - kill compares
   * - ``bus_valid``, ``bus_tag``, ``bus_home`` in
     - cluster
     - 47%, 440.9 ps
     - 465.2 ps
     - the early wakeup
   * - ``bus_data`` in
     - cluster
     - 65%, 609.8 ps
     - 296.3 ps
     - the register files' write
   * - ``cluster_id``, ``rst`` in
     - cluster
     - 30%, 281.4 ps
     - 624.7 ps
     - to every register
   * - ``hold`` in
     - cluster
     - 25%, 234.5 ps
     - 671.6 ps
     - into select
   * - ``scan_in`` in ``func``
     - cluster
     - 75%, 703.6 ps
     - 202.5 ps
     - to the first flop of each chain
   * - ``iq_room``, ``sweep_done`` out
     - cluster
     - 60%, 562.9 ps
     - 343.2 ps
     - from registers
   * - ``res_*`` out
     - cluster
     - 50%, 469.1 ps
     - 437.1 ps
     - from the result register
   * - ``cmp_*`` out
     - cluster
     - 76%, 713.0 ps
     - 193.1 ps
     - from the result register
   * - ``scan_out`` out in ``func``
     - cluster
     - 72%, 675.4 ps
     - 230.7 ps
     - from the last flop
   * - ``disp_*`` in
     - network
     - 45%, 422.1 ps
     - 484.0 ps
     - the demand match, to registers
   * - ``res_*`` in
     - network
     - 55%, 516.0 ps
     - 390.1 ps
     - to registers through the kill compare
   * - ``flush_*`` in
     - network
     - 25%, 234.5 ps
     - 671.6 ps
     - kill compares
   * - ``rst`` in
     - network
     - 30%, 281.4 ps
     - 624.7 ps
     - to every register
   * - ``scan_in`` in ``func``
     - network
     - 65%, 609.8 ps
     - 296.3 ps
     - to the first flop of each chain
   * - ``rpt_*``, ``steer_error*`` out
     - network
     - 60%, 562.9 ps
     - 343.2 ps
     - from registers
   * - ``bus_*`` out
     - network
     - 15%, 140.7 ps
     - 765.4 ps
     - head registers through the grant
   * - ``hold`` out
     - network
     - 80%, 750.5 ps
     - 155.6 ps
     - from its register
   * - ``scan_out`` out in ``func``
     - network
     - 56%, 525.3 ps
     - 380.8 ps
     - from the last flop

This leaves 79.0 ps of wire from a cluster's result outputs to the network
(906.1 - 437.0 - 390.1) and 78.9 ps from the network's ``hold`` to a cluster
(906.1 - 155.6 - 671.6).

The grade's partitions were laid out against the shares of runs K3 to K5. Five
of them later rose so that the margin on the top's side covers the top's swing
between two top layouts (runs U1 to U4): ``flush_rob`` from 38% to 40%, the bus
control inputs from 44% to 47%, the clusters' ``cmp_*`` from 70% to 76% and
their ``scan_out`` from 70% to 72%, and the network's ``scan_out`` from 55% to
56%. The table gives the shares of sign-off and hand-off. The grade's routed
partitions hold them (Budgets for sign-off and hand-off).

Closing the gap
~~~~~~~~~~~~~~~

Release 1.3's layouts lack 29.5 ps in the cluster, 87.9 ps in the network,
12.0 ps at the top and 99.7 ps flat at the grade's period (run K1). The
released flow, run unchanged from synthesis with the grade's constraints,
closes the timing of every level (run K2): +40.8 ps in the cluster, +4.2 ps in
the network, +85.6 ps at the top and +14.1 ps flat. The network's margin there
rests on its dispatch inputs, whose port paths read +1.1 ps in its own timing
against the 40% of the period that their budget leaves, while flat, with the
top's real wires, they have room. The table gives each class of failing path,
what closes it and where, and what that costs in run K2. The shares of the
partition budgets then follow the top's measured side (runs K3 to K5, and
Partition budgets above).

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 28

   * - Class
     - Worst in K1
     - Fix and level
     - Cost
   * - Bypass mux into the ALU's carry chain, bank select by tag
     - -37.5 ps
     - The cluster synthesized and repaired against 938.1 ps: sizing and SLVT
       on the carry chain and the select
     - SLVT 1.5% of the cluster's cells (0.9% in the base), cell area
       +0.1%
   * - Wakeup and select
     - -15.7 ps
     - As above, in the cluster
     - as above
   * - Global grant (the queues' age compare into the head registers)
     - -99.7 ps
     - The network synthesized and repaired against 938.1 ps, SLVT on the
       compare chain
     - SLVT 18.1% of the network's cells (5.5% in the base), cell area +1.5%,
       and the leakage that the SLVT cells add (see Results of the grade)
   * - Demand match behind the dispatch inputs
     - -91.7 ps
     - Internal part as the grant. The port part by the network's dispatch
       budget of 45% (Partition budgets), since the top's side took 357 to
       430 ps of the 563 ps that 60% gave it
     - None in area; the top's dispatch wires keep 422 ps
   * - Result inputs of the network
     - -32.9 ps
     - Repair in the network, whose result inputs keep 45% of the period
       inside instead of 40%, since the top's side took at most 42%
     - Some SLVT on the kill compare
   * - Flush broadcast into the clusters
     - -16.1 ps (flat)
     - The top repaired against 938.1 ps, buffers on the flush wires
     - SLVT 4.9% of the top's cells (4.3% in the base), cell area +0.2%
   * - The network's ``bus_data`` outputs
     - -2.0 ps
     - The network synthesized and repaired against 938.1 ps, with the 15%
       of the base
     - as the grant
   * - Minimum period at the partitions' clock pins, on the top's views
     - -99.7 ps
     - Closed with each partition, whose views carry its own registers
     - none of its own
   * - Hold
     - none fails
     - The flow's hold repair at both corners, as in the base
     - Hold buffers as in the base

No RTL change is planned. A unit changes only where a placed path report
calls for it, in a file of its own that the equivalence tool proves equal to
the base unit. Useful skew is not planned, since no level needs it in run K2.
A cluster's register file keeps its typical-only Liberty with the 10% derate of
the base.

SLVT goes where the base puts it and, in the grade, also on the network's
demand match behind its dispatch inputs, its kill compare on the result inputs
and the top's flush buffers, within the same 32% at each level.

Because the top is timed on the partitions' views, its repair spends whatever
room a partition leaves behind its ports, so the top's side of a budget moves
by up to 30 ps from one layout of the top to the next (runs K3 to K5). The
shares therefore leave margin on both sides where the partition has room, and
the budget check is run on every layout of the grade.


Results of the grade
~~~~~~~~~~~~~~~~~~~~

The grade's layouts of run K7 were judged whole by the sign-off command and by
the project's own checks (run K8). Every level meets its timing at 938.1 ps,
and the top keeps the base's ports, pins, pin order and outline by the
command's frozen check.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold
     - Power at TT
     - SLVT
     - Static drop
   * - Cluster
     - +40.8 ps
     - +7.1 ps
     - 58.8 mW
     - 2.8%
     - 0.42%
   * - Network
     - +27.1 ps
     - +7.4 ps
     - 26.4 mW
     - 5.6%
     - 0.56%
   * - Top, on the partitions' views
     - +96.5 ps
     - +8.9 ps
     - 267.6 mW, the complex
     - 4.7%
     - own check 0.48%, the command 2.205%
   * - Complex, flat through every level
     - +29.6 ps
     - +18.7 ps at SS, +5.7 ps at FF
     -
     -
     -

The flat clock reads 387.2 ps of insertion and 25.3 ps of skew at SS, and a
partition's insertion from its pin is at most 175.4 ps. The workload still
sustains four results and two broadcasts a cycle. Power grows with the
frequency by 10.5% in a cluster, 12.1% in the network and 10.8% for the
complex. The SLVT cells add 0.005 mW of leakage to a cluster and none to the
network. The top's drop in the command's model, which draws each partition's
power at its centre, reads 2.205% on VDD with the released grid, over the
top's share of 2% at that time, while the own check on the partitions' pin
currents reads 0.48%. The grid stays the released rule, and the figure is
within the present share of 2.3% (run I3). The locked testbench's AHB case fails
at gate level at this clock from three of its four start states, in the
base's RTL as well, and the network's scan outputs miss their functional
budget by 18.3 ps. No RTL changed for the grade, and the routed netlists of
every level are proved equal to the base's RTL by the equivalence tool.


Low-power derivative
--------------------

The low-power derivative is the base revision at 933 MHz with the clocks of
its register files gated, for a lower-power part in the base's slot. It keeps
the base's clocks, modes, ports, port budgets, outline and pins, and its
function at every port is the base's, cycle for cycle. It does not carry the
second stepping's machine check. Only the cluster changes. The network is the
base's build, layout and all, and the top is the base's routed top with the
derivative's cluster inside. The levels are ``iex_cluster-lp`` and
``iex-lp``, judged by the configurations ``iex_cluster_lp`` and ``iex_lp`` in
the sign-off folder.

The base cluster draws 53.2 mW on the workload, and 30.1 mW of it is the
internal power of the macros' clock pins, which the macro's model charges at
every edge of ``rclk`` and ``wclk`` whatever ``ren_in`` and ``wen_in`` do (run
L0). An issue reads at most two of the six macros, so most of the read clocks
can stop. The goals are at most 46 mW for a cluster and 212 mW for the complex
on the workload, counting the limits' 2 mW a macro.

The derivative is a build option of the same RTL, the define
``IEX_LOW_POWER``. You build its cluster with ``make VARIANT=lp``, in the
build folder ``build/lp``, and ``make lp-views`` builds that cluster to GDS
and then times the base's top with it and writes the top's views. Without the
define the RTL builds as released. The synthesized netlists of the base, the
second stepping and the 1066 MHz grade were compared with release 1.5's and
are equal byte for byte, and their layouts rebuild to the same DEFs.

Register-file clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro's ``rclk`` and ``wclk`` come through a clock gate of their own,
twelve gates in a cluster. The gates sit in ``iex_regfile`` behind the
clock-gate wrapper ``iex_clock_gate``, which holds the kit's
``ICGx2_ASAP7_75t_L``. The gate's test enable is ``scan_en``, so every gated
clock runs in shift. Its enable is exactly the macro's own read or write enable
for the cycle, and the macro's ``ren_in`` is the same signal as its read gate's
enable.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Macro
     - Read clock and ``ren_in``
     - Write clock and ``wen_in``
   * - ``u_regfile_local_a``
     - an entry is granted and its source 1 bank is local
     - ``local_write``, a result or the reset sweep
   * - ``u_regfile_bus0_a``
     - an entry is granted and its source 1 bank is bus 0
     - ``bus_write[0]``
   * - ``u_regfile_bus1_a``
     - an entry is granted and its source 1 bank is bus 1
     - ``bus_write[1]``
   * - ``u_regfile_local_b``
     - an entry without an immediate is granted and its source 2 bank is local
     - ``local_write``, a result or the reset sweep
   * - ``u_regfile_bus0_b``
     - an entry without an immediate is granted and its source 2 bank is bus 0
     - ``bus_write[0]``
   * - ``u_regfile_bus1_b``
     - an entry without an immediate is granted and its source 2 bank is bus 1
     - ``bus_write[1]``

The local macros' write clocks therefore run for the reset sweep's zero writes
as well as for results (see Reset). A grant that a flush kills in the same
cycle still clocks its reads, which is allowed, since the words are dropped.
The bypass and the forwarding registers decide after the read, as in the base.
A read that they supersede still takes place, and a word that they do not
supply always comes from a bank whose read clock ran.

Bank fields
~~~~~~~~~~~

The read clock is chosen at select, a cycle before the live-value table
selects the bank, so each issue-queue entry carries the bank of each source in
the table's code. This adds four bits to the select and payload path that
drives the read addresses.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Register
     - Bits
     - Loaded
   * - ``entry_src1_bank[i]``, ``entry_src2_bank[i]``
     - 2 each
     - at insertion, and at every wakeup of that source; never gated

At insertion the field is set by rule R1 (design review, row R1). It takes the
table's entry with this cycle's allocations, then this cycle's buses (bus 1
before bus 0), then this cycle's local select applied, in that order of
precedence. A source allocated in the cycle is absent. Next cycle's buses, at
the cluster's bus inputs, then override the result.

At every wakeup of the source the field is replaced by the bank of that wakeup.
The local select gives local, and bus k gives bus k. This covers more than the
wakeup that readies the source, since a later wakeup of a source that is
already ready replaces the field too, as it replaces the table's entry. Operand
B of an operation with an immediate reads no macro.

Clock arrival
~~~~~~~~~~~~~

In the base each macro has its own leaf buffer beside its pins (see
Clocking). In the derivative the clock script takes the twelve gates off the
clock net before the tree is built, and afterwards hangs each on the input net
of the leaf buffer nearest its macro's pins, beside those pins, where the
base's leaf buffer hung. The macro's clock arrival therefore pays the gate's
delay, and the enable does not. At SS a gate takes about 95 ps against a leaf
buffer's 50 ps, so the macros are clocked about 45 to 55 ps after the mean of
the cluster's registers. The read data can afford this, and the read address
gains the same time.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Base (release 1.5's layout)
     - Derivative
   * - Setup slack at SS, select to read address
     - +132.9 ps
     - +116.8 ps
   * - Setup slack at SS, macro read data out
     - +620.3 ps
     - +574.6 ps
   * - Setup slack at SS, gate enables
     -
     - +89.1 ps
   * - Hold slack at FF, gate enables
     -
     - +103.9 ps
   * - Hold slack at FF, macro write pins
     - +19.2 ps
     - +23.0 ps
   * - Hold slack at FF, read address
     - +14.2 ps
     - +39.8 ps
   * - Mean insertion at the cluster's flops
     - 133.6 ps at SS
     - 132.3 ps at SS, 77.0 ps at FF

Both columns were measured in run L1, the base's on its released layout. With
the gates a level higher, on the trunk, their wires loaded the trunk and every
flop was clocked about 20 ps later (154.6 ps of mean insertion at SS against
132.3 ps), so that placement was dropped (run L1).

No flop other than the macros' clocks is gated. The issue queue's fields that
are written only at insertion (operation, tags, immediate, destination,
identifier and prediction) could be gated by the same wrapper for at most
2.50 mW a cluster (run L0), but they are not, because the derivative meets its
power goal without them (see the results table). The valid, ready and bank
fields, the age matrix and the live-value table also load on grants, kills,
wakeups and reset, and stay ungated.

Clock checks
~~~~~~~~~~~~

Assertions in the RTL check the gates in every testbench run on the
derivative's RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Assertion
     - Module
     - Checks
   * - Direction 1
     - ``iex_operand``
     - A bank that the operand mux takes for a word that neither the result
       register nor a forwarding register supplies had its read clock enabled
       in the cycle of the select.
   * - Direction 2
     - ``iex_operand``
     - A read clock enabled in a cycle belongs to the operation selected in
       that cycle, to an operand that it reads and to that operand's bank.
   * - Wrapper
     - ``iex_regfile``
     - ``read_enable === read_clock_enable`` and
       ``write_enable === write_clock_enable`` in every cycle.
   * - Gate
     - ``iex_clock_gate``
     - The gated clock rises only in a cycle whose enable or test enable is 1.

``make test-lp-clock-checks`` runs the workload on the derivative's RTL, which
must pass, and on a copy with each planted fault of ``tests/faults``, which
must fail on exactly the assertions below. The same faults stand in the
cluster's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 8 32 36 24

   * - Fault
     - Patch
     - Change
     - Fails
   * - F1
     - ``lp_read_clock_every_bank``
     - The bank select matches every bank, so all three read clocks of an
       operand run at every select.
     - direction 2
   * - F2
     - ``lp_bank_bus0_wakeup``
     - A bus 0 wakeup leaves source 1's bank local.
     - directions 1 and 2
   * - F3
     - ``lp_write_gate_without_sweep``
     - The local macros' write gates take the result write alone, without
       the reset sweep.
     - the wrapper's write check

Layout
~~~~~~

The derivative's cluster takes the base's outline, 160.704 by 60.480 um, and
the base's pins, copied from the base cluster's routed DEF, so its LEF equals
the base's. The top's build stops if the two differ. The cluster is closed to
the sign-off budgets as well as to its functional SDC, since a layout closed to
the functional SDC alone missed the budgets by 22.8 ps on the bus inputs (run
L1). Its placed utilization
is 54.0% against the base's target of 52%. The project's own floorplan check
of the cluster fails on this by 0.03 points, and the miss is listed, since the
outline must be the base's.

The top is the base's routed top with the derivative's cluster inside, timed
again on the derivative's views. It reads +130.7 ps of setup and +10.2 ps of
hold on the views. Flat through every level, setup is +34.0 ps at SS and hold
+17.1 ps at SS and +2.2 ps at FF, the same as the base's flat hold at FF. The
flat clock reads 396.6 ps of insertion and 29.5 ps of skew at SS (run L1).

Results of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the derivative's whole sign-off and its own checks
(run L2), and from run L1 where named. Power rests on the register file's typical-only
model and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit or goal
     - Derivative
   * - Power on the workload at TT, cluster
     - at most 46 mW
     - 37.5 mW (base 53.2 mW)
   * - Power on the workload at TT, complex
     - at most 212 mW
     - 178.7 mW (base 241.7 mW)
   * - Leakage at TT, cluster and complex
     -
     - 0.81 mW and 3.37 mW, as the base
   * - Cluster, setup at SS and hold
     - at least 0 ps
     - +69.1 ps and +7.6 ps on the sign-off budgets
   * - Top on the partitions' views, setup at SS and hold
     - at least 0 ps
     - +148.4 ps and +9.3 ps
   * - Complex flat, setup at SS, hold at SS and FF
     - at least 0 ps
     - +34.0 ps, +17.1 ps and +2.2 ps (run L1)
   * - ``clk``, insertion and skew across the levels
     - 595 ps and 100 ps
     - 396.6 ps and 29.5 ps at SS (run L1)
   * - SLVT share, cluster and top
     - at most 32%
     - 0.6% and 19.4%
   * - Mutants, cluster and top
     -
     - 26 of 30 and 20 of 20, 29 of 30 and 20 of 20
   * - Own checks
     - all pass
     - 13 of 14; the cluster's floorplan check misses its utilization band by 0.03 points (54.0%)


Model checking
--------------

The result distribution rules are model-checked before the network and
live-value table RTL is written. A message model covers two clusters and two
tags. A pipeline model follows the path from select to the queue and back
cycle by cycle, with the holdback, the evicted entries, the revival window and the
forwarding. Both check data (a consumer reads its own producer's value), order
(no stale broadcast after a reallocation), the reports of each result and
deadlock.
