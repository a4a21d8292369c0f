Meionite-IEX design review
==========================

The plan was reviewed by readers who had only the requirements and the plan
and who worked concrete cases through it. Each row below holds a fault they
showed, its failing case and what was done about it. Rows R1 to R11 come from
the first review and S1 to S6 from the second. Rows D1 to D8 record the changes
to the architecture that the implementation made after the plan. Rows G1 to
G10 come from a review of the 1066 MHz speed grade's plan (specification,
section Speed grade at 1066 MHz), read once against its budgets with the
figures of runs K1 and K2 while the first change of budget (run K3) was laid
out. Rows B1 to B8 record the changes of release 1.5 to the partition budgets,
the top's layout rule and the testbench's AHB case, each with its reason. Rows
L1 to L5 come from a review of the low-power derivative's plan (specification,
section Low-power derivative), read once against the requirements, the
released RTL and runs, and the macro's Liberty. The fixes are part of the
specification and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A producer and its remote consumer cross in one group, and the tag was
       global in its previous life. The consumer's cluster inserts it against
       the stale table entry and it issues with the old value.
     - serious
     - Allocations apply before insertion. A source allocated in the cycle is
       absent and ignores that cycle's global wakeup.
     - Directed test of a producer and remote consumer in one group over a
       formerly global tag. Pipeline model.
   * - R2
     - With ready on some links only, a consumer crosses a cycle before its
       producer. The producer's allocation then clears the demand, the result
       is evicted and the consumer waits for ever.
     - serious
     - Program order across the links is required of rename, and the ready
       bits are one register (S3).
     - Testbench assertion of program order on all runs. Directed
       back-pressure test.
   * - R3
     - A macro read on the edge that writes the same word returns the old
       word, for a local dependent three cycles behind its producer, a remote
       consumer in cycle 7 and the home switching to a bus bank.
     - serious
     - A forwarding register with tag for each write source. The home ignores
       its own broadcast.
     - Directed tests at dependence distances 1 to 8, local and remote.
       Pipeline model.
   * - R4
     - The table learned a local result only at the macro write. A consumer
       inserted one to three cycles after its producer's select missed the
       wakeup, found the entry absent and waited for ever, and the second
       stepping would machine-check bypassed dependents.
     - serious
     - The table is marked at the select. Bypass and forwarding supply the
       value until the write.
     - Directed test sweeping the insertion cycle after a select. ECO test
       with bypassed dependents and no machine check.
   * - R5
     - Four-entry result queues overflow when three or four clusters issue
       each cycle and all results have a remote consumer.
     - serious
     - Live queue of 12 entries, at most four undemanded, holdback at six
       occupied, and the victim store of S4.
     - Stress run with all results demanded from three and from four
       clusters. Pipeline model.
   * - R6
     - Grant, demand and eviction had no order in a cycle. A full queue's
       undemanded head was granted and evicted at once and reported twice,
       and a three-cycle window missed a dispatch launched two cycles after
       the eviction.
     - serious
     - Order of allocations, demands, grants and arriving results. Heads are
       not evicted. The window runs to four cycles after the report, the
       eviction cycle included.
     - Directed test with a remote consumer launched in each cycle around an
       eviction. Message and pipeline models.
   * - R7
     - The macros have no reset, so the first read of a register gave X or
       differed between copies, and the second stepping would machine-check
       ordinary code.
     - serious
     - Zero sweep of the local macros, tables local, all tags present
       everywhere, ``disp_ready`` low until the sweep ends.
     - Four-state reset simulation. Resets run reading all tags in all clusters
       right after reset.
   * - R8
     - Clusters 0 and 2 left 16 um of the west edge, room for 333 M4 pins,
       against about 575 rename signals, and nothing could route round them.
     - serious
     - A band across the full width holds the network and top logic, and the
       rename ports enter its west edge.
     - Floorplan check of pin sides in CI. First top placement and global
       route with no overflow at the band's west end.
   * - R9
     - A network of 45 by 85 um at 50% leaves 0.064 um2 a cell after its
       scan flops, below the smallest gate.
     - serious
     - The network is sized from its flops and corrected from the first
       synthesis.
     - Cell count of the first synthesis. Utilization check.
   * - R10
     - With the clock balanced at the partition pins, a cluster's input
       register captures the top flop stage's launch at least 140 ps late at
       SS, and fixing hold at FF would take thousands of buffers.
     - serious
     - Balance on flop arrival, each partition stating its insertion, skew
       split 40, 40 and 20 ps.
     - Flat timing from flop to flop at both corners after the first clock
       tree.
   * - R11
     - Wakeup, select and payload to the six macro addresses take about 1,050
       of 1,072 ps at LVT (estimate).
     - minor
     - SLVT on that path, or one payload stage within the remote budget of
       eight cycles.
     - Placed timing at the slow corner on the trial netlist.
   * - S1
     - Both sources of an operation were evicted in two different clusters,
       so each cluster lacks one of them and the operation can execute
       nowhere. Sent anyway, it hangs the core.
     - serious
     - Fixed by specification. Rename inserts a copy (an ``ADD`` of 0) to one
       source's home with a new tag and sends the consumer to the other home
       in the same group.
     - Directed copy test. Random run whose rename model generates copies.
       Message model.
   * - S2
     - A consumer held back by ``disp_ready`` beyond the revival window is
       accepted after its producer's entry has gone, and waits for ever.
     - serious
     - Fixed by specification. A held micro-op may be changed or withdrawn, and
       rename re-steers it so that a crossing in P+2 reflects all reports of
       cycle P.
     - Directed test with stalls longer than the window around an eviction.
       Random run with long back-pressure.
   * - S3
     - With four separate ready bits, rename cannot gate valid by ready
       within the port budgets, so a consumer can cross before its producer
       and read a stale value.
     - serious
     - Fixed. One register drives all four ready bits, so a group crosses
       whole or not at all.
     - Testbench assertion that the ready bits are equal, on all runs.
       Directed back-pressure test.
   * - S4
     - Evicted entries held in the twelve-entry queue push the average
       occupancy to the holdback threshold, capping throughput near three
       results a cycle.
     - serious
     - Fixed. Evicted entries wait in a victim store sized for one eviction a
       cycle over the retention time, and the holdback counts the live queue
       only.
     - Workload run measuring four results and two broadcasts a cycle.
       Stress run. Pipeline model.
   * - S5
     - A killed operation's completion leaves after rename has reused its
       identifier, and marks the new operation done before it executes.
     - serious
     - Fixed. Killed identifiers and tags wait until the third cycle after the
       flush, and the top drops killed completions from the second.
     - Directed test reusing an identifier and a tag in the first permitted
       cycle after a flush. Random run with flushes.
   * - S6
     - An undemanded head starved for over 128 identifiers looks younger than
       current work. It keeps losing the grant and is killed by the next flush
       while its consumer still waits.
     - serious
     - Fixed. A sticky aged bit ranks the entry as oldest and exempts it from
       flushes.
     - Directed test holding an undemanded head past 128 identifiers and then
       flushing. Stress run.
   * - D1
     - A flush filtered by identifier outside the network drops the broadcast
       or report of an aged entry, whose identifier can look younger than the
       survivor after the wrap. Its consumers then wait for ever.
     - serious
     - Only the network filters grants and reports, with the aged bits, from
       F+2 on. The top's broadcast and report registers and the clusters' bus
       inputs pass everything, so a killed broadcast granted up to F+1 is
       still written at the clusters up to F+3, which no survivor reads.
     - Directed test holding an undemanded head past 128 identifiers and then
       flushing. Directed test reusing killed identifiers and tags in F+3.
       Random runs with flushes.
   * - D2
     - The network registered the flush that the clusters already act on, so
       it acted in F+3. A killed result granted in F+2 was reported after
       rename had reused its tag. The testbench's stress and random runs found
       it.
     - serious
     - The network takes the top's first flush register and registers it
       itself, so it acts in F+2 with the clusters. Its input and report
       registers also compare with the flush of F+1.
     - Stress run. Random runs with flushes. Directed test reusing a killed
       tag in F+3.
   * - D3
     - A separate victim store copied each evicted entry's word out of the
       live queue. With it the network synthesized at 2.8 times its estimate
       (run S1).
     - minor
     - One pool of 19 slots for each home cluster, at most 12 of them live and
       7 evicted. An eviction only marks its slot, and the holdback counts the
       live entries alone.
     - Workload run at four results and two broadcasts a cycle. Stress run.
       Assertion that every arriving result finds a free slot. Network layout
       (run N1).
   * - D4
     - The plan's 297 by 198 um die with a 42 um band cannot hold the network
       of the first synthesis (run S1).
     - serious
     - Each level derives its outline from its own netlist. The die and the
       band grew, and the die stays 3:2 with channels within 12 um.
     - Floorplan check of utilization, channels and pin sides. Routing of the
       network (run N1) and of the top (run T5) without violations.
   * - D5
     - Six network chains hold about 1,450 flops each, above the limit of about
       1,000 a chain, and the longest chain sets the tester's load time.
     - minor
     - Nine network chains, 28 chains at the top.
     - Scan shift check through every chain of each level and of the top.
       Chain lengths of the layout (runs N1 and T5).
   * - D6
     - Rename may reallocate a tag in the cycle after its local report, so the
       new allocation takes effect in P+3 while the old evicted entry is still
       in its revival window. A demand of the new producer's consumer then
       revived the old entry, which was broadcast with the old value and
       reported global (stress run, tag 60). The pool refused a revival only
       in the window's last cycle. An entry revived by a consumer that a flush
       then kills stays demanded, and a reallocation 17 to 23 cycles after the
       flush let the pool broadcast and report the old value under the new
       producer's tag (directed run, reallocation part, with reallocations
       allowed from the local report on).
     - critical
     - An allocation drops an evicted entry of its tag that no earlier demand
       has revived, in any cycle of the window, and a demand that acts in the
       same cycle revives nothing. Rule 7 of rename's obligations now makes
       rename wait for the global report of a tag that a consumer in another
       cluster named in P+2 or earlier, which every revival brings.
     - Stress run and the random runs. Directed run, reallocation part: an
       entry revived by a consumer that a flush kills, with the tag
       reallocated 0 to 2 cycles after that global report, the first cycles
       that rule 7 permits. The bench's rename keeps rule 7 in every run, and
       the interface checker in every bench run fails a reallocation that
       breaks it (run B4).
   * - D7
     - The AHB-Lite slave answered ERROR to a transfer in the first cycle after
       ``ahb_hresetn`` rose, raised HREADYOUT one edge after the third edge of
       an AHB reset, and let a write whose address phase the reset cut off
       reach the core with data that the master never drove (resets run).
     - serious
     - A transfer taken while the synchronized reset still lags is held and
       served once the reset ends. HREADYOUT is high while the synchronized
       reset is. A write waits three edges before it raises its request, so a
       reset at the end of its address phase stops it.
     - Resets run, AHB run.
   * - D8
     - The D7 slave kept its held state through any length of reset. A state
       flop that powers up holding that state stayed there through the whole
       reset and then raised a request from address and control flops that no
       transfer had set, so one spurious register write could follow power-up.
       The reset-from-X simulation of the top's netlist showed it as unknown
       HREADYOUT and HRESP after reset.
     - serious
     - The slave notes the address phases of the last three edges. The reset
       ends at most three edges after a transfer that it holds, so a held
       state with no address phase in that span goes to IDLE.
     - Reset-from-X simulation of the RTL and of the top's netlist, resets
       run.
   * - G1
     - At the grade's clock the sign-off command's power of each level grows
       with the frequency, about 11% for the complex, while the top's static
       drop read 1.995% of the top's share at 933 MHz, then 2%. The top's
       drop would then read about 2.2%.
     - serious
     - Judge it on the grade's own runs. The grid rule stays the released
       one. If the command's model reads over the top's share while the own
       IR check on the grade's pin currents holds, the item stays open as a
       'tool:' row with its evidence, and no metal is placed for that model
       alone.
     - Run K8 (the grade's whole sign-off, IR of every level): the command's
       model reads 2.205% on VDD at the top, the own IR check 0.48%, so the
       'tool:' row ``iex-1066:ir`` stood. Since the split moved to 2.3% at
       the top and 0.7% in a partition, the figure is within the top's share
       and the row is removed (run I3).
   * - G2
     - The top's side of several partition budgets takes more than the share
       the partition assumes: flush and bus inputs up to 51% against 30%,
       dispatch and allocation inputs 64% against 60%, completion outputs 62%
       against 50%, scan ports up to 67% against 30%. No flat path fails only
       because the clusters use less than their share inside. The base's
       budgets have the same misses.
     - serious
     - The grade's budgets follow the top's measured side with margin on both
       sides (specification, section Partition budgets of the grade). A new
       own check times the top flat and holds every partition pin to its
       budget (``make own-budgets``). The base's budgets stay as released and
       their misses are listed.
     - Own budget check on runs K3 to K8 and each partition's own timing at
       the new shares (``make port-slack-LEVEL GRADE=1066``). Run K8 misses
       one group of 57, the network's scan outputs in ``func``, by 18.3 ps
       with 121.4 ps left behind them in the network.
   * - G3
     - The plan took the network's dispatch inputs to need 260 ps outside.
       Flat, they took 418 to 430 ps, so 50% left 39 ps, not about 200.
     - minor
     - The specification gives the measured figure, and the share is set from
       it.
     - Own budget check (runs K3 to K8): +10.6 ps at the network's dispatch
       inputs in run K8.
   * - G4
     - Moving the network's dispatch budget moves its thin margin to the
       result inputs, whose 60% the top's side used only to 42%.
     - minor
     - The network's result inputs keep 55% outside, which leaves 79 ps of
       wire after the clusters' 50%.
     - Network sign-off timing (runs K3 and K8, +27.1 ps) and the network's
       port slack.
   * - G5
     - Hold buffers sit on the network's setup-critical dispatch inputs,
       whose minimum input delay is 0, and the latest clock leaves of the
       complex fall on those input registers, a skew that a new tree need not
       repeat.
     - minor
     - Flat hold at FF on the final layouts stays the judge, with the
       partitions' minimum input delays left at 0.
     - Own flat timing at SS and FF (run K8: +18.7 ps and +5.7 ps) and the
       command's hold at every level.
   * - G6
     - The network's spread of clock arrival grew to 32 ps of its 40 ps
       share, and run K2 measured no partition clock of its own.
     - note
     - The grade's own checks include each partition's clock from its pin.
     - ``make own-partition-clock-iex_network GRADE=1066`` and the cluster's,
       in the grade's own checks (run K8: 175.4 ps and 12.5 ps of spread in
       the network, 137.7 ps in the cluster).
   * - G7
     - Two classes of run K1 had no row in the plan, the network's ``bus_data``
       outputs against their 15% and the minimum period at the partitions'
       clock pins on the top's views.
     - minor
     - Both are in the plan's table.
     - Sign-off timing of the network and the top (runs K2 to K8).
   * - G8
     - The grade puts SLVT cells on the network's demand match, its kill
       compare and the top's flush buffers, beyond the paths that the base's
       rule names.
     - minor
     - The grade's rule names them, within the same 32% at each level.
     - ``make own-vt-LEVEL GRADE=1066`` (run K8: 2.8%, 5.6% and 4.7%).
   * - G9
     - The top's port budgets of 376, 420 and 473 ps assume that rename and
       the reorder buffer scale with the period.
     - note
     - They are the locked limits of the grade. The integration notes ask
       the core's integration to confirm them.
     - Integration notes, section Speed grade.
   * - G10
     - The grade's constraints kept the base's comments (107 ps of wire,
       150 ps of buffered wire within 60%), and run K2 judged timing alone.
     - note
     - The comments give the grade's shares with their measured reason, and
       the grade runs every check.
     - Runs K6 and K8.
   * - B1
     - Release 1.4's budgets of both 933 MHz revisions do not hold what the
       top takes in 13 of 30 groups, such as cluster 1's completion outputs
       (62.9 ps over their 50%) and every scan port in ``func`` (150 to
       360 ps over), so a partition's own sign-off reports margin at its
       ports that the complex does not have.
     - serious
     - Each partition's sign-off and hand-off read a budgets SDC after its
       functional constraints, with each port group set from the top's
       measured side with margin on both sides. The released partitions hold
       them, so their layouts stay as they are.
     - ``make own-budgets`` among the own checks of every product; runs U1
       to U4 and the release's runs.
   * - B2
     - With the interface registers fixed at the partition pins, the top's
       side still moved by up to 198 ps between two top layouts that differ
       only in the placer's density, since the repair keeps whatever buffers
       a path with slack on the views happens to get.
     - serious
     - The top's stages read budget views: each partition's inputs, and its
       outputs into the top's own registers, held to their budgets less
       20 ps, so that the repair bounds the top's side on any layout.
     - Runs U3 and U4, two layouts of each product; the budget check.
   * - B3
     - Holding both ends of a path between two partitions to their budgets
       leaves its wire only the overlap of the two budgets, 5% of the
       period for the grade's result outputs into the network, and the
       grade's top failed its views by 32.4 ps there.
     - minor
     - Outputs into another partition keep their own arcs; the other
       partition's held inputs bound the path.
     - Run U2 (the failing case) and U4.
   * - B4
     - The outputs into the top's registers still swing by up to 153.4 ps
       below their budgets, so a margin measured on one layout does not
       cover the next.
     - minor
     - Their budgets keep a margin on the top's side that covers the swing
       over both layouts (the grade's completion outputs at 76%, its scan
       outputs at 72%, the base's completion outputs at 53%).
     - Run U4: the least margin less the swing is +0.6 ps and +0.5 ps.
   * - B5
     - The grade's network draws 0.56% of static drop against the base's
       0.26%, with 3.92 mV at one buffer.
     - note
     - The cause is the current of 91 repair buffers and two clock buffers
       in one 5.4 um cell of the grid, on a grid that is the base's and
       complete; no change.
     - Run K9.
   * - B6
     - The AHB case counted holdback after random stress traffic whose
       sample depends on the bench clock's start value; at 0.9381 ns three
       of the four gate-level start states raised none (run K6).
     - minor
     - ``tests/cases/registers.svh``: after the stress traffic the case
       fills each home's pool, which must raise holdback for at least three
       cycles at any clock ratio and start state.
     - Run H1: passes at both clocks from every start state, at RTL and
       gate level; fails on a counter without its hold increment.
   * - B7
     - The counter checks let ``COUNT_HOLD_CYCLES`` take any value, so a
       counter that sees one cluster's holdback alone passed at 0.9381 ns.
     - minor
     - ``tb/iex_tb_network.svh``: the network model registers each pool's
       holdback by the specification's rule and counts the cycles;
       ``tests/cases/registers.svh`` compares the counter with it exactly.
     - Run H1 (both planted faults fail); the top's mutant draw, 20 of 20
       in control.
   * - B8
     - The IR model's 'tool:' row was tried again with the sign-off command
       1.6d.
     - note
     - It reads 2.205% on VDD at the grade's top as before, and the row
       stayed with the own IR check standing in until the split moved to
       2.3% and 0.7% (run I3).
     - Release runs.
   * - L1
     - The local write-clock gate was keyed to the result write, but the
       reset sweep writes the local macros while no result is written. The
       gate blocks all 128 zero writes, so the first read after power-up
       gives X and a read after a core reset a stale word (R7 undone).
     - serious
     - Each gate's enable is exactly its macro's own enable. The local
       macros' write gates take ``local_write``, the sweep or a result.
     - The write check in ``iex_regfile``, which planted fault F3
       (``lp_write_gate_without_sweep``) fails. The bench's resets case and
       the four-state reset checks (``own-reset-x-rtl`` and
       ``own-reset-x-netlist`` in ``make own-checks-lp``) on the
       derivative's RTL and netlists; the sign-off's gate-level simulation.
   * - L2
     - Gating whole issue-queue or live-value entries on their insertion
       drops their other loads. An entry keeps its valid bit after a grant
       and issues twice, a consumer woken by bus 0 keeps its bank absent so
       that its bus 0 read clock never runs and the mux takes a stale word,
       and a gated live-value entry keeps a bus state across a core reset.
     - serious
     - No issue-queue or live-value flop is gated. The bank fields load at
       insertion and at every wakeup, and are not gated either.
     - The bench's flush, reset and remote-wakeup cases at RTL and gate
       level. Planted fault F2 (``lp_bank_bus0_wakeup``) fails both
       read-clock assertions.
   * - L3
     - A clock gate's enable setup and clock-to-output cost 65 to 80 ps more
       than the read address at SS, against a cited path with 22 ps left.
       With gates between the clock net and the macros, the clock script
       finds no block pins to take off the net, and the gates become
       ordinary sinks with the macros about 60 ps late.
     - minor
     - ``flow/common/clock_gates.tcl`` takes the gates off the net before
       the tree and hangs each in the place of the macro's leaf buffer. The
       macro's clock arrival pays the gate's delay, not the enable.
     - Run L1: select to read address +116.8 ps at SS (+132.9 ps on the
       base), gate enables +89.1 ps at SS and +103.9 ps of hold at FF, hold
       at FF +23.0 ps on the macro write pins and +39.8 ps on the read
       address. The sign-off's slack check, whose setup and hold
       include the gates' enables, passes at every corner (run L2).
   * - L4
     - An assertion that checks only that the taken bank was clocked lets a
       constant enable through. A mutant that sets every bank match to 1
       clocks every macro in every cycle, and neither that assertion nor the
       bench at the ports sees it.
     - minor
     - Both directions are asserted in ``iex_operand``: the taken bank was
       clocked, and a read clock runs only for the bank that the selected
       operation reads.
     - ``make test-lp-clock-checks``: F1 (``lp_read_clock_every_bank``)
       fails direction 2, and F2 fails direction 1 as well.
   * - L5
     - Counts and conditions of the plan. Two bank bits cannot code one of
       three banks for two operands, the cluster has no pool entries to
       gate, and the base top's layout could be reused with flat hold at FF
       broken (+2.2 ps in the base).
     - minor
     - Four bank bits, two for each source. The cluster has no pool entries,
       so none is gated. Flat hold at FF is part of the condition for
       reusing the top's layout.
     - Run L1: flat hold at FF +2.2 ps with the derivative's cluster.

