Meionite-IEX protocol models
============================

Two Murphi models check the result distribution rules of the specification,
sections Result network and Flush, before the network and live-value table RTL
is trusted. The message model (``model/murphi/messages.m``) lets every message
take any time to arrive, so it checks the rules themselves. The pipeline model
(``model/murphi/pipeline.m``) follows the design cycle by cycle from select to
the network's queue and back, so it checks the timing and fixes the sizes.
Both check four properties:

* data: a consumer reads the value of its own producer;
* order: no stale broadcast or report arrives after a tag is reallocated;
* ownership: a result is reported global only when every cluster holds it,
  local when it is evicted, and global again when it is revived;
* deadlock: a waiting consumer always gets its value.

A message or register value that a state does not expect is an error in both.


Running the models
------------------

You run both models with ``make model``. It needs the Debian package
``rumur`` and a C compiler, and it stops with a message if either is missing.
The target generates each verifier, compiles it with ``-O2 -mcx16``, runs it on
four threads with a limit of 300 s, and fails if a model finds an error or
runs out of time. Generated files and logs go to
``/var/cache/meionite/model/``. The target is not part of CI.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 45

   * - Model
     - States
     - Run time
     - Result
   * - Message model
     - 1,093,591
     - 16 s
     - No error, liveness proved for every state
   * - Pipeline model
     - 3,589,887
     - 74 s
     - No error

Run times are for four threads on the project machine, and compiling each
verifier takes about 20 s more. Fields that an idle entry does not use are
undefined, so that idle entries compare equal.

To see a model find a fault, copy it to the build folder, change one of the
constants at its top (for example ``REVIVAL_CYCLES`` to 2), and run ``rumur``
and the verifier on the copy by hand. The counterexamples below were found that
way.


Message model
-------------

The message model has two clusters and two tags, and its clusters and tags are
symmetric (scalarsets). Rename allocates a tag to a home cluster, steers
consumers with ready bits from the reports it has taken, frees a tag after its
retirement and first report, and frees a killed tag after the flush wait. A
dispatch reaches the network and every cluster in one step, as the partitions
take it in the same cycle. The network keeps each tag's state and demand bits,
queues results, evicts any undemanded entry, grants live and revived entries,
keeps evicted entries in a victim store until the revival window closes, and
sends reports. A broadcast is written at every cluster in one step, followed
by its global report.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Size
   * - Clusters, tags
     - 2, 2
   * - Dispatches on the way to the partitions
     - 2
   * - Reports on the way to rename
     - 3
   * - Consumers
     - one for each tag and cluster at a time
   * - Flushes
     - one for each run, killing a producer with its consumers, or single
       consumers

The model stands for three timing facts that the pipeline model checks:

* the revival window stays open until every dispatch that left rename before
  rename took the local report has reached the network;
* a tag is not retired while its revived result waits for its grant, its
  broadcast or its report;
* a killed tag is not reused while a report of its killed result is still on
  the way to rename.

It leaves out the order within the live queue (any undemanded entry can be
evicted and any entry granted), the queue and victim store sizes, the
holdback, the aged bit and the data path of the clusters. A flush budget of
one lets the liveness check see a consumer that waits for ever, because a
flush could otherwise always kill it.


Pipeline model
--------------

The pipeline model follows every register on the path from select to the
queue and back: select with its wakeups, the macro read that returns the old
word on its write edge, the forwarding registers, the result register bypass,
the live-value table update at select and at the bus wakeup, allocation before
insertion, the network's input register, the live queue with its eviction
rule and holdback, the victim store with its revival window, the network and
top report registers, rename's report register and one-cycle turnaround, the
grant, the top's broadcast register and the clusters' bus input registers.
Rename sees a report of cycle P from cycle P+2 on. Flushes act in every stage
two cycles after they cross.

Each run starts in one of two kinds of traffic, so that their states add
rather than multiply:

* A tracked tag with its producer and consumers in both clusters, reused again
  and again. Its home queue is taken to hold older entries, so the tag can be
  passed over and evicted in any cycle in which it is undemanded.
* Other results of cluster 0 at up to one a cycle, demanded or not, with
  revivals in any cycle of their windows. This traffic sizes the queue and the
  victim store.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Item
     - Model
     - Design
   * - Clusters, buses
     - 2, 2
     - 4, 2
   * - Issue-queue entries for the tracked tag
     - 2
     - 24
   * - Live queue, hold threshold, undemanded limit
     - 9, 3, 1
     - 12, 6, 4
   * - Victim store
     - 7
     - 7
   * - Revival window, last cycle
     - P+4
     - P+4
   * - First reuse of a killed tag
     - F+3
     - F+3
   * - First free of a tag whose consumer a flush killed
     - F+9
     - F+9

The issue queue of two entries is the smallest in which two operations
compete for select. The live queue keeps the design's margins (12 - 6 and
6 - 4), and an undemanded limit of one is the smallest at which an arrival, a
demand, an eviction and a grant meet in one queue in one cycle. The victim
store does not shrink with the queue, because its size follows from the
window. A forwarding register is modelled as the word that the macro holds
after the write on the read's edge, which is what a matching read returns.

The model leaves out:

* the other two clusters, except that their heads can take either bus in any
  cycle, though never from a revived entry;
* the aged bit, because it needs 128 identifiers;
* kills of other results, which are never speculative;
* age order between the tracked tag and other results in the same class,
  taken as arrival order;
* more than one flush in a run, and flushes in consecutive cycles;
* completions, the reorder buffer and retirement, which are reduced to the
  earliest cycle in which rename can free a tag;
* source operand B, copies between clusters, the reset sweep, AHB-Lite and the
  second stepping.

Deadlock is checked with an invariant rather than by liveness, because the
liveness proof took several minutes on this model. A consumer that waits must
always have its wakeup on the way: in its home cluster the producer in the
issue queue, elsewhere a demanded result, a revived entry or a broadcast.


What the models decided
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Rule
     - Finding
   * - Holdback
     - Four results are past select when the hold acts, because the hold
       register in the network drives select directly. The live queue then
       holds at most the threshold plus four, 10 of 12 entries, and a live
       queue of the threshold plus three overflows. The specification, section
       Queues and holdback, counts six, which is safe. The threshold of 6
       stands. Note that the hold counts the live entries at the start of a
       cycle and the arriving result, so a queue whose head is passed over
       while undemanded results arrive at full rate reaches 6 and holds issue
       back. A threshold of 7 would avoid that, except while an eviction
       waits for the victim store, and would still leave one entry for the
       optional payload stage.
   * - Victim store
     - Any size is safe, because an eviction waits while the store is full
       and the holdback bounds the live queue without evictions. A slot is
       free from the cycle after its entry leaves, because a demand can still
       revive an entry in its last window cycle. With 7 entries an eviction
       waits only when an entry is revived in that cycle while evictions run
       every cycle: the six window entries and the revived one fill the store
       for one cycle. With 8 entries no eviction waits, with 6 every seventh
       eviction at full rate waits. The size of 7 stands.
   * - Revival window
     - A demand can arrive until P+3, from a micro-op that crossed in P+1.
       The window to P+4 has one cycle to spare, and a window to P+2 loses a
       consumer. With the window to P+4, the earliest reallocation of the tag
       takes effect in P+4, so the allocation must drop the victim entry of its
       tag or refuse its revival in that cycle.
   * - Flush wait
     - Reports of killed results leave ``rpt_`` until F+2, so rename reuses a
       killed tag from F+3 on. With F+2 a report of the killed result reaches
       rename after it has freed the tag.
   * - Retirement after a flush
     - A demand of a killed consumer can still revive an evicted result, whose
       global report then leaves as late as F+5 and reaches rename in F+6. The
       tag must not be freed before the end of F+6. Rename sends nothing in F
       to F+2, so the overwriting micro-op completes in F+9 at the earliest,
       which leaves three cycles.
   * - Forwarding and bypass
     - A local dependent selected three cycles after its producer needs the
       local forwarding register, and a remote consumer selected in the cycle
       of its bus wakeup needs the forwarding register of its bus. Dependents
       selected one and two cycles after their producer need the result
       register bypass in execute and in the operand stage.
   * - Live-value table
     - The table must learn a local result at select, and a cluster must apply
       allocations before insertion.
   * - Eviction cycle
     - A demand that takes effect in the eviction cycle must revive the entry
       as it moves to the victim store.


Counterexamples
---------------

Each row is a fault planted in a model and the trace that the model found.
Cycles are counted from the eviction E, the local report P, the producer's
select 0 or the flush F. Each trace became a testbench test, named in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Planted fault
     - Trace
     - Test
   * - Message model: window closes when rename takes the local report
     - Rename dispatches a consumer to the other cluster before any report.
       The result arrives undemanded, is evicted and reported local, rename
       takes the report and the window closes. The consumer's demand then
       arrives and the network raises a steering error.
     - Eviction race: remote consumers crossing in each cycle from P-3 to P+1
   * - Message model: allocation keeps the victim entry
     - A tag is evicted and reported local, freed and reallocated to the same
       home with a remote consumer. The consumer's demand matches the old
       victim entry, which is revived and broadcast with the old value.
     - Reuse after eviction
   * - Message model: killed tag reused before its reports arrive
     - A result is evicted and its local report is on the way when a flush
       kills it. Rename frees the killed tag at once, and the report then
       arrives for a free tag.
     - Reuse after a flush
   * - Message model: tag retired while its revived result waits
     - A remote consumer's demand revives an evicted result, and a flush
       then kills the consumer. Rename frees the tag and reallocates it while
       the revived result still waits for its grant.
     - Revival by a killed consumer
   * - Window to P+2
     - A result is evicted in E and reported in P = E+2. A consumer crosses to
       the other cluster in P+1, before rename re-steers, and its demand
       arrives in P+3, a cycle after the window closed. Steering error.
     - Eviction race
   * - No forwarding registers
     - A local dependent selected in cycle 3 reads its register on the
       producer's write edge and gets the old value.
     - Dependence distance sweep, local
   * - Local forwarding only
     - A remote consumer woken and selected by the bus input register in
       cycle 7 reads the bus macro on its write edge and gets the old value.
     - Dependence distance sweep, remote
   * - No bypass in execute, no bypass in the operand stage
     - A dependent selected in cycle 1 or in cycle 2 takes the stale word from
       the macro.
     - Dependence distance sweep, local
   * - Table learns a local result at its macro write
     - A consumer inserted in cycle 1 in the home cluster finds the tag
       absent and misses the select wakeup. It waits for ever.
     - Insertion sweep after a producer's select
   * - Insertion before allocation
     - A producer and a remote consumer cross in one group over a tag that
       was global in its previous life. The consumer is inserted ready and
       reads an absent register.
     - Producer and remote consumer in one group
   * - Demand lost in the eviction cycle
     - A consumer's demand takes effect in the cycle its result is evicted.
       The entry goes to the victim store unrevived, and the consumer waits
       for ever.
     - Eviction race
   * - Allocation keeps the victim entry, window to P+4
     - A tag is evicted, reported in P, retired and reused by a micro-op
       crossing in P+2 with a remote consumer in the same group. The demand
       takes effect in P+4, the last window cycle, revives the old entry, and
       the consumer reads the old value.
     - Reuse after eviction
   * - Live queue of threshold plus three
     - Cluster 0 selects results in seven consecutive cycles, five of them
       demanded, while the other clusters take the buses. The hold acts from
       the eighth, and the four results past select overflow the queue.
     - Holdback stress
   * - Victim store of 7, checked never to hold an eviction back, with the
       hold one entry higher so that evictions can run every cycle
     - Undemanded results arrive every cycle and the head is passed over, so
       one entry is evicted each cycle. An entry revived in its last window
       cycle keeps its slot one more cycle, and the next eviction finds the
       store full.
     - Victim store fill
   * - Flush wait F+2
     - A flush crosses in F while the killed result's local report is in the
       network's report register. The report leaves ``rpt_`` in F+2, after
       rename has freed the tag.
     - Reuse after a flush
   * - Tag freed in F+5 after a flush
     - A speculative consumer's demand takes effect in F+1, in the eviction
       cycle of its result, and revives it. The global report leaves in F+5,
       when rename has already freed the tag.
     - Revival by a killed consumer


Tests for the testbench
-----------------------

Each test runs with the self-checking testbench and checks the values read,
the reports on ``rpt_`` and the steering error status.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Test
     - What it drives and checks
   * - Eviction race
     - Forces an undemanded result to be evicted by filling its queue with
       undemanded results while the other clusters hold both buses. Sends a
       remote consumer of it crossing in each cycle from P-3 to P+1, one run
       for each. Every consumer gets the value, the result is reported local
       and then global, and no steering error is raised. Includes the case of
       a demand in the eviction cycle.
   * - Reuse after eviction
     - Evicts a result, retires its tag and reuses it at the earliest, on the
       same home, with a remote consumer in the same group, so that its demand
       takes effect in the last window cycle of the old entry. The consumer
       reads the new value and the old value is not broadcast again.
   * - Reuse after a flush
     - Flushes while killed results are in the network's report register, in
       the top's report register and on the bus. Reuses the killed identifiers
       and tags in F+3. No report of a killed result leaves after F+2, and the
       new values are read correctly.
   * - Revival by a killed consumer
     - Evicts a result, sends a speculative remote consumer whose demand takes
       effect in the eviction cycle, flushes it, and retires and reuses the
       tag at the earliest. The revived result's global report leaves before
       the tag is free, and the new value is read correctly.
   * - Dependence distance sweep
     - Local dependents selected 1 to 8 cycles after their producer and remote
       consumers selected in the bus wakeup cycle and later, on both buses,
       over a tag whose previous value differs.
   * - Insertion sweep after a producer's select
     - Local consumers inserted 0 to 4 cycles after their producer's select,
       not ready. Each issues and reads the new value.
   * - Producer and remote consumer in one group
     - Over a tag that was global in its previous life.
   * - Holdback stress
     - All results demanded from three and from four clusters, with the
       buses busy. Checks that no queue overflows and reports the peak live
       occupancy, which must not exceed 10.
   * - Victim store fill
     - One cluster produces an undemanded result each cycle while its head
       is passed over, and a remote consumer revives an entry in its last
       window cycle. No result is lost, and the eviction waits at most one
       cycle.
