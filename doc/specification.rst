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
     - First synthesis
     - Macros
   * - Top
     - ``iex``
     - one
     - 12,000 cells of its own
     - 2,699 cells, 957 flops
     - none
   * - Cluster partition
     - ``iex_cluster``
     - ``u_cluster0`` to ``u_cluster3``
     - 22,000 cells each
     - 19,083 cells, 3,839 flops
     - six ``fakeregfile_128x64`` each
   * - Network partition
     - ``iex_network``
     - ``u_network``
     - 19,000 cells
     - 51,085 cells, 8,739 flops
     - none

The sign-off configurations carry the level names ``iex``, ``iex_cluster`` and
``iex_network``. The ECO revision is the variant ``eco`` of the cluster and of
the top.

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

The path from select to the six macro read addresses is the tightest in the
cluster, about 1,050 of 1,072 ps at LVT (estimate). It uses SLVT cells. If it
still cannot close, one payload stage goes between the select and the
addresses. Every later step then moves by one cycle, and the remote consumer
issues after eight cycles, which the limit allows.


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

Queues and holdback
~~~~~~~~~~~~~~~~~~~

Each home cluster owns a live queue of 12 entries and a victim store of 7
entries in the network. Results enter the live queue in cycle 4. An entry
leaves it when it is granted, when it is evicted to the victim store, or when a
flush kills it.

The live queue keeps at most four undemanded entries that have not been
reported. Above that, the oldest undemanded entry that is not the head moves to
the victim store and is reported as local, at most one entry a cycle. At full
rate a queue then holds four undemanded entries and the result that arrives in
the cycle, five in all.

Issue in the home cluster is held back while six or more live entries are
occupied, which the full-rate occupancy of five does not reach. The network
registers ``hold`` from the occupancy at the start of a cycle t, and the
cluster stops selecting operations with a destination no later than cycle t+2.
Operations without a destination may still issue. The results selected in
cycles t-4 to t+1 are past select and not yet counted, six in all, so 6 + 6 =
12 live entries hold all results that can arrive, demanded or not.

An evicted entry enters the victim store at the end of its eviction cycle E
and stays until the end of E+6 unless it is revived. At one eviction a cycle
that takes six entries. The seventh lets a revived entry wait for its grant
without stopping evictions. A revived entry keeps its place until it is
granted. While the store is full the queue evicts nothing, and the holdback
still bounds the live queue.

Eviction and revival
~~~~~~~~~~~~~~~~~~~~

The eviction of cycle E is chosen from the live queue as it stands at the start
of that cycle. Its local report leaves ``rpt_loc_`` in E+2, after one register
in the network and one in the top. Call that cycle P. The entry can be revived
until P+4, which is E+6. A demand that takes effect in that time, the eviction
cycle included, revives it. A revived entry competes for its queue's head as a
demanded entry, is broadcast like any other, and is reported again as global.

The window covers rename's turnaround. Rename registers each report and needs
one more cycle to re-steer, so a micro-op that crosses in P+2 or later
reflects a report of cycle P. A micro-op that crosses in P+1 can still demand
the evicted tag, and its demand takes effect in P+3, one cycle inside the
window.

Grant
~~~~~

Each queue offers one head, chosen in cycle 4 from its live entries and its
revived victim entries. Demanded entries rank first, then the oldest by
identifier. The grant in cycle 5 takes two of the four heads by the same
ranking, bus 0 taking the first choice. Because the heads come from different
queues, the two buses carry different home clusters. The loop of heads, grant,
removal and next heads closes in one cycle.

Identifiers are 8 bits with at most 128 in flight, and age is compared modulo
256. An undemanded result can outlive its operation's retirement by more than
128 identifiers while demanded results hold both buses, and it would then look
younger than current work. Each queue entry therefore carries a sticky aged
bit, set once 128 or more newer identifiers have been dispatched after it. An
aged entry ranks as the oldest and is exempt from flushes, since its operation
has retired. Ties between aged heads go to the lower cluster number.

Reports
~~~~~~~

A result is reported when it leaves its queue. A global report leaves in cycle
8, three cycles after the grant and one cycle after all clusters have written
the value. A local report leaves two cycles after the eviction. A revived
result therefore shows its local report before its global one, and rename
keeps the wider location. Operations without a destination get no report.

A demand for a tag that is produced, not present everywhere, and neither in
its live queue nor within its revival window is a steering error. The network
pulses ``steer_error`` with the tag for that slice, the top sets a sticky
status bit and counts the event, and the consumer waits. The interface
specification, section Rename's obligations, says how rename avoids this,
including the copy for an operation whose sources are local to two different
clusters.


Flush
-----

A flush names the youngest surviving identifier and kills the micro-ops that
crossed before it and are younger than the survivor. The top registers the
flush and the partitions register it again, so all stages act on it two cycles
after it crosses. From then on no killed operation is selected, completed,
enqueued, granted or reported, and no killed result writes its local macro.
Killed entries in the network's queues and victim stores are dropped without a
report, and rename frees their tags itself. Aged entries are not killed.

Items that passed a stage before it acted go on. ``cmp_`` and ``rpt_`` can thus
carry killed operations until two cycles after the flush crosses, and a killed
result can still write its local macro in the cycle before the stages act.

The top's broadcast register and the clusters' bus input registers pass on what
the network granted before it saw the flush. They cannot filter it, because an
aged item can carry an identifier that looks younger than the survivor and only
the network holds the aged bits. A killed broadcast granted up to the cycle
before the stages act is therefore still written at the clusters, in the cycle
in which the stages act or in the one after. The network drops the global
report of every killed broadcast that is not aged, so the top's report register
needs no filter either. Completions belong to operations in flight, which
cannot be aged, and the top drops killed completions by identifier alone.

These late writes of killed results are harmless. No survivor reads a killed
tag, and rename reallocates it only after the wait below, which puts the
allocation after the last late write.

Because killed items can still appear at the ports until two cycles after the
flush crosses, rename reuses a killed identifier or tag only from the third
cycle on. The interface specification, section Flush, gives the outcome at
each stage.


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
synchronizer. The slave's address-phase register has no reset. It samples the
bus whenever HREADY is high, and the master drives IDLE during reset, so it
holds no transfer when the reset ends and can take one in the first cycle
after. The core-domain reset register also drives a flag that says the core is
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
its macros. An operand read whose live-value entry says absent does not
execute. The operation completes with the machine-check code, and its macro
writes and its result to the network are suppressed. The base design does not
raise that code, and in it such an operand has an undefined value. The ECO
needs no new port and no new macro pin. Macros, pins and the clock tree stay
fixed, new flops join existing clock leaves and scan chains, and at most 200
cells of the partition are added or moved. Both revisions ship and are signed
off against the same targets.

Because the table marks a result local at its select (see Pipeline), correct
code does not meet an absent entry, and bypassed dependents do not raise a
machine check.


Floorplan
---------

Widths and x positions are multiples of 1.728 um, the least common multiple of
the 0.054 um site and the 0.036, 0.048 and 0.064 um pitches of M1, M3, M5 and
M7. Heights and y positions are multiples of 2.16 um, which is eight rows of
0.27 um and a whole number of M2 and M4 tracks. Mirrored copies then keep their
pins on the top's tracks and their rows in the same rail order. M6 runs only
inside the partitions, and its pitch does not constrain the outlines. A
partition's core is its outline less 1.08 um (four rows) on each side, and
utilization is the area of standard cells, taps and macros over the core.

The plan's first estimate of a 297 by 198 um die with a 42 um band does not
hold the network that the first synthesis produced. The outlines below are
derived from that synthesis instead. They are derived again at RTL freeze, when
they join the targets.

* Cluster. The cells take 2,728 um2 with plain flops. Scan flops
  (``SDFHx1``, 0.3645 um2) in place of the plain ones (0.2916 um2) add
  3,839 x 0.0729 = 280 um2, and placement adds about 4% in buffers and tie
  cells, 3,128 um2 in all. With about 24 um2 of taps and the six macros
  (6 x 8.36 x 33.6 = 1,685 um2) that is 4,837 um2, which needs 9,302 um2 of
  core at 52%.
* Network. The cells take 7,803 um2 with scan flops and 8,115 um2 after
  placement, and about 8,147 um2 with taps, which needs 16,294 um2 of core at
  50%. A core 66.96 um tall (outline 69.12 um) makes it 243.3 um wide, and the
  outline of 245.376 x 69.12 um gives 50.0%. At that height it takes about
  three quarters of the die's width and leaves 36 um at each end of the band
  for the top's dispatch, report and scan logic. The band is as tall as the
  network.
* Channels. The channel between the band and each row of clusters carries the
  dispatch of two clusters, up to 226 wires side by side near the west end.
  At 8.64 um it has 180 M4 and 135 M6 tracks, 315 in all, used to 72%. The
  channel between the two columns of clusters carries only the completion and
  AHB-Lite wires and is 10.368 um wide. Both stay within the 12 um limit.
* Die. With clusters of height h and width w, the die is 2w + 10.368 um wide
  and 2h + 2 x 8.64 + 69.12 um tall. A 3:2 ratio and the 9,302 um2 core give
  h = 62.64 and w = 153.792 um on the grid, so the die is 317.952 by 211.68 um
  (ratio 1.502) and a cluster core of 151.632 x 60.48 um is used to 52.7%.

.. list-table::
   :header-rows: 1

   * - Instance
     - Corner
     - Lower left (um)
     - Size (um)
     - Orientation
   * - ``u_cluster0``
     - northwest
     - 0, 149.04
     - 153.792 x 62.64
     - R0
   * - ``u_cluster1``
     - northeast
     - 164.16, 149.04
     - 153.792 x 62.64
     - MY
   * - ``u_cluster2``
     - southwest
     - 0, 0
     - 153.792 x 62.64
     - MX
   * - ``u_cluster3``
     - southeast
     - 164.16, 0
     - 153.792 x 62.64
     - R180
   * - ``u_network``
     - middle of the band
     - 36.288, 71.28
     - 245.376 x 69.12
     - R0

The band runs across the full width from y = 71.28 to 140.4 um and holds the
network, the top flop stage and the top's logic. The dispatch, ready and
report registers sit in the 36.288 um at its west end and the scan logic in
the same width at its east end. The broadcast register sits in the north
channel directly above the network's bus pins, and the completion registers
beside it. The AHB-Lite slave, the synchronizers, the configuration registers
and the counters sit in the south channel near the middle. The broadcast
register reaches clusters 2 and 3 over the network on M7.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Layers and spacing
   * - Top
     - west, across the band and its channels (86.4 um)
     - ``disp_*``, ``rpt_*``
     - M4 and M6, 0.192 um on each layer
   * - Top
     - west, at the north corner
     - ``clk``, ``rst_n``
     - M4
   * - Top
     - north, centred on the channel between clusters 0 and 1
     - ``cmp_*``
     - M7, 0.128 um
   * - Top
     - south, centred on the channel between clusters 2 and 3
     - ``ahb_*``, ``ahb_hclk``, ``ahb_hresetn``
     - M7, 0.128 um
   * - Top
     - east, on the band
     - ``scan_*``
     - M4 and M6, 0.192 um
   * - Cluster
     - inner long edge (south in the cluster's frame)
     - all signal pins and the clock pin
     - M5
   * - Network
     - north and south long edges
     - north for clusters 0 and 1, south for clusters 2 and 3
     - M5

The band's west edge carries 349 pins, against 900 places on the two layers.
The 60 completion pins and 88 AHB-Lite pins span 7.7 and 11.3 um, and those
beyond the channel reach it over the clusters on M7.

The cluster's 388 pins lie in the half of its inner edge nearest the middle of
the die. In the cluster's frame that is the east half, and mirroring keeps it
towards the middle in all four orientations. The clock pin sits at the middle
of the edge, the dispatch, completion and control pins next to it, and the bus
inputs, the result outputs and ``hold`` at the end nearest the network's
middle.

The network's 776 pins are split by the cluster they serve, each group under
that cluster's pins. The north edge carries the dispatch, flush and reset pins
at its west end, then the results and hold of cluster 0, the bus outputs and
the clock pin at the middle, and the results and hold of cluster 1. The south
edge carries the reports at its west end, then cluster 2, the steering errors
at the middle, cluster 3 and the scan pins towards the east end.

Macros
~~~~~~

The macros stand upright in two groups of three against the north edge of the
cluster's core, which is its outer long edge. Their lower edges lie on the
2.16 um grid, as high as the core allows, so that every macro pin lies on an
M4 track. The group at the west end holds read port A and the group at the
east end read port B, each group built from its end towards the middle with
its pin edges facing the middle. Group A is therefore MY and group B R0 in the
cluster's frame, and the order within a group is free. Each macro is followed
by an 8.64 um channel in front of its pin edge, a column pitch of 17.0 um.

The channels are placement blockages, the rows are cut a full channel wide
beside each macro, and the macros keep a 1.08 um halo above and below. A macro
has 144 live signal pins (64 read data, 64 write data, two 7-bit addresses and
two enables). Its 64 mask pins are tied, with the tie cells outside the
channel. The pins turn south in their own channel, which at 8.64 um holds 180
M5 and 240 M3 tracks. Even 8 um of M5 alone would carry them. The operand
multiplexers and the ALU lie in the rows below the macros, and the issue queue
and the live-value table beside them and in the 50 um between the two groups.


Clocking
--------

``clk`` enters at the northwest corner from the core's divider. A trunk takes
it south along the west end of cluster 0 on M7 to the band, then east along the
band to its middle. From there a tree feeds the five partition clock pins and
the top's registers. Clock nets route on M5 to M7 at the top and on M4 to M6 in
the partitions. Flops and clock buffers are LVT.

The tree is balanced on the arrival at the flops, not at the partition pins.
Each partition states its insertion from pin to flop. The top drives that pin
earlier by the same amount and delays its registers to the same total. The
limits share out as follows.

* Insertion is at most 595 ps. A partition has 280 ps from its pin to its
  flops, for four or five buffer levels over the 3,839 flops and 12 macro clock
  pins of a cluster or the 8,739 flops of the network. The top has 280 ps from
  the port to the partition pins and the top's flops. The 35 ps left is margin.
* Skew is at most 100 ps. It is split into 40 ps inside a partition, 40 ps
  among the top's registers and the partitions' flops as the top sees them,
  and 20 ps for the differences between partitions across corners.

The project's flat timing measures insertion and skew from flop to flop at both
corners. ``ahb_hclk`` enters on the south edge and drives only the AHB-side
logic in the south channel, within the same limits.


Power grid
----------

The static drop is at most 3% on each rail, 21 mV at the typical 0.7 V. It is
split into 2% (14 mV) for the top and 1% (7 mV) for each partition, since the
drops of the levels add. Each macro counts as 2 mW (estimate), 12 mW for a
cluster and 48 mW for the complex.

A partition has follow-pin rails on M1 and M2 on all rows, and pairs of stripes
on M5 (vertical) and M6 (horizontal) at a pitch of 5.4 um (20 rows), with its
power pins on M6. Over each macro, M5 stripes at a 2.16 um pitch land by vias
on the macro's M4 power rails, so that each macro has several connections
within its 8.36 um width. The top lands on the partitions' M6 pins with M7
stripes, carries its grid on M8 and M9 and is fed from bump points on M9, whose
pitch the integration notes state. In the band and the channels the top's cells
get the partition arrangement of rails and stripes under the M7 landings.
Stripe widths are set to meet the drop and confirmed by the static IR run at
each level.


Scan
----

Chains stay within one partition and one clock domain, and each runs to a bit
of ``scan_in`` and ``scan_out`` at the top. In RTL the partitions' ``scan_out``
ports are tied low, and the chains are stitched in the layout flow.

.. list-table::
   :header-rows: 1

   * - Level
     - Domain
     - Chains
     - Top bits
     - Flops per chain
   * - Cluster k
     - ``clk``
     - 4
     - 4k to 4k+3
     - about 960
   * - Network
     - ``clk``
     - 6
     - 16 to 21
     - about 1,460
   * - Top
     - ``clk``
     - 2
     - 22 and 23
     - about 430
   * - Top
     - ``ahb_hclk``
     - 1
     - 24
     - about 100

The longest chain takes about 14.6 us to load at the shift clock of 10 ns.


Threshold voltages
------------------

LVT is the default, and flops and clock buffers are always LVT. SLVT goes only
on paths that need it, which are the select path to the macro addresses, the
grant loop, the bank-select and bypass multiplexers and the ALU carry chain.
SLVT cells are at most 32% of the cells at each level.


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
     - result register through the kill compare
   * - ``disp_*``, ``res_*`` in
     - network
     - 60%, 643 ps
     - 397 ps
     - to registers only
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
``hold`` to a cluster (1,040 - 182 - 772). The top's flush register and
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


Model checking
--------------

The result distribution rules are model-checked before the network and
live-value table RTL is written. A message model covers two clusters and two
tags. A pipeline model follows the path from select to the queue and back
cycle by cycle, with the holdback, the victim store, the revival window and the
forwarding. Both check data (a consumer reads its own producer's value), order
(no stale broadcast after a reallocation), the reports of each result and
deadlock.
