Bound on the result pools (run F1)
==================================

Each home cluster's pool in the network has 19 slots, and an arriving result is written to the lowest
free one. The holdback keeps a pool at ten live entries or fewer, the arrival included, and the eviction
rule keeps seven evicted entries or fewer, so an arrival finds at most 16 slots taken. Slot 16 is then
the deepest slot that an arrival can be written to, and slots 17 and 18 never hold an entry. Run F1
proves this bound on the RTL at commit a605c2f, which is also the RTL of the network's synthesized
netlist, so slots 17 and 18 are an area and power candidate.

The bound is also the reason that the release record (run R1) gives for two of the network's surviving
mutants, 17 and 26. With at most 16 slots taken when a result arrives, slot 16 is always free when the
search for a free slot reaches it, and slots 17 and 18 never hold an entry whose order could matter.

The proof has two parts. The first takes the network partition ``iex_network`` with all four pools and
assumes one thing about its result inputs, namely that a cluster presents a result with a destination
only three cycles after a cycle in which its ``hold`` was low. The second proves that assumption on the
cluster partition ``iex_cluster``. In the top, each cluster's ``hold`` and ``res_valid`` are wired
straight to the network's, and ``rst_network`` and the ``rst_cluster`` bits are loaded from the same reset
stage in the same cycle, so the two parts together bound every pool of the complex.

Property
--------

The network's wrapper is ``formal/pool_bound.sv``. It reads each pool's state through hierarchical
references and checks it in every cycle after the network's first reset. ``rst`` stays free after that,
so a later reset is covered as well.

=================== =============================================================================
Assertion           What it states for every pool
=================== =============================================================================
pool_deepest_write  No arrival is written to a slot above ``DEEPEST`` (16)
pool_deepest_held   No slot above ``DEEPEST`` is valid
pool_victims        At most 7 slots hold evicted entries, revived ones included
pool_victim_room    While ``victim_room_q`` is set, at most 6 slots hold evicted entries
pool_live           Live entries, plus the arrival, plus one for each of the last four cycles in which
                    ``hold`` was low, come to at most 10
=================== =============================================================================

The last three assertions make the bound inductive. ``pool_live`` counts the results that the holdback
still lets in: the one at the ports now and the ones that the cluster may have selected in the three
cycles after it. When ``hold`` is low in a cycle, the pool held at most five live entries with the
arrival in the cycle before, and that leaves room for the four results past select and one more.

The cluster's wrapper is ``formal/hold_contract.sv``. Its one assertion, ``result_after_hold``, states
that ``res_valid`` is never high three cycles after ``hold`` was high, from the cluster's first reset on.

Assumptions
-----------

============================================== ================================================ ==============================
Assumption                                     Rule                                             Discharged by
============================================== ================================================ ==============================
``res_valid[k]`` is low when ``hold[k]`` was   Specification, Result pools and holdback (a held ``hold_contract``, proved on
high three cycles before                       cluster selects no operation with a              ``iex_cluster`` with every
                                               destination) and Pipeline (the result outputs    input free
                                               are driven three cycles after select)
============================================== ================================================ ==============================

No rule of rename's obligations is needed, so dispatch, demands, allocations, flushes, identifiers, tags,
data and reset are free in both proofs. The bound therefore holds even for a rename that breaks those
rules. The pool's own overflow check and the issue queue's free-entry check are taken out of the formal
models, because they read state from before the first reset.

Running it
----------

You run the proofs and their failing checks with::

   make pool-bound FORMAL_BUILD=<folder>
   make test-pool-bound FORMAL_BUILD=<folder>
   make pool-slot-cells

``pool-bound`` fails unless both proofs end in PASS. ``test-pool-bound`` runs the network's proof with
``DEEPEST`` at 15 and the cluster's against the hold two cycles back (``LAG`` 2), and passes only if each
ends in a counterexample of that assertion. A run that ends in an error or at its time limit (1,800 s)
fails either target. The tools were Yosys 0.69 with ``read_slang``, SymbiYosys 0.68 and Yices 2.7.0, at
two processes.

Results
-------

============================ ===================== ======== ============================== ========
Run                          Engine                Depth    Result                         Time
============================ ===================== ======== ============================== ========
``pool_bound prove``         smtbmc, k-induction   4        PASS, induction in one step    25 s
``hold_contract prove``      smtbmc, k-induction   5        PASS, induction in three steps 11 s
``pool_bound lower``         abc bmc3              24       FAIL at step 18, as it must    191 s
``hold_contract early``      abc bmc3              8        FAIL at step 6, as it must     76 s
============================ ===================== ======== ============================== ========

Both proofs are complete. The base case covers the first four (five) cycles from reset and the
induction step closes, so no depth limits the result. Lines from the logs::

   formal: pool_bound prove, log in <folder>/pool_bound_prove.log
     successful proof by k-induction.
   pool-bound: pool_bound: proved
   formal: hold_contract prove, log in <folder>/hold_contract_prove.log
     successful proof by k-induction.
   pool-bound: hold_contract: proved
   pool-bound: pass, no arrival is written above slot 16 of any pool

   formal: pool_bound lower, log in <folder>/pool_bound_lower.log
     failed assertion pool_bound.\g_pool[0].pool_deepest_write at pool_bound.sv:87.9-87.71 step 18
   test-pool-bound: pool_bound lower: failed, as it must
   formal: hold_contract early, log in <folder>/hold_contract_early.log
     failed assertion hold_contract.result_after_hold at hold_contract.sv:41.7-41.71 step 6
   test-pool-bound: hold_contract early: failed, as it must
   test-pool-bound: pass

In the counterexample with ``DEEPEST`` at 15, pool 0 is reset in step 0 and takes one arrival a cycle
from step 2. It evicts one entry a cycle from step 6 until seven slots hold evicted entries, demands
revive them before their windows close, and no entry is granted. The hold rises in step 15, and the
arrival of step 18 finds nine live and seven evicted entries and is written to slot 16. The trace gives
the results identifiers out of program order, so it shows that the check sees slot 16, not that rename
could drive it. Slot 16 is reached under rename's rules by the testbench, whose deep-pool rounds of the
directed run require a peak of 17 entries with slot 16 as the deepest.

Unused slots 17 and 18
----------------------

The cells were counted in the network's synthesized netlist (``build/iex_network/synth.v``) with
``formal/slot_cells.py``, which ``make pool-slot-cells`` runs. The netlist keeps every register under its
RTL name, so the flops of a slot follow from the bit index. A slot owns one bit of ``valid_q``,
``victim_q``, ``demanded_q``, ``aged_q``, ``hit_q``, ``realloc_q`` and ``head_q``, three of ``window_q``,
7 of ``tag_q``, 8 of ``rob_q`` and 64 of ``data_q``, 89 flops in all. The two slots also own the 35 bits
of ``order_q`` that pair slot 17 or 18 with another slot, which gives 213 flops a pool.

From these flops the script walks back through their fan-in and adds every cell whose outputs drive
only cells already counted and no port. Areas are those of the kit's Liberty (TT, LVT and SLVT), and the
leakage is the mean over the states listed for each cell.

============ ======= ============ ======= =========== ================
Pool         Flops   Fan-in logic Cells   Area (um2)  Of it in flops
============ ======= ============ ======= =========== ================
0            213     433          646     103.256     62.111
1            213     347          560     101.710     62.111
2            213     413          626     102.527     62.140
3            213     406          619     103.518     62.140
Network      852     1,599        2,451   411.010     248.502
============ ======= ============ ======= =========== ================

Lines from the script's output::

   slot cells: network  flops  852 (0 beyond the slots), fan-in logic 1599, cells 2451, area  411.010 um2
               (248.502 in flops), leakage 4.255 uW, clock pins 417.9 fF (0.191 mW), readers left 1705
   slot cells: whole netlist 52131 cells, 8752 flops, area 7316.506 um2

The network's netlist holds 52,131 cells, 8,752 flops and 7,316.5 um2 of cell area, so the two slots
take 4.7% of its cells, 9.7% of its flops and 5.6% of its area. Their leakage is 4.3 uW at TT. Their
clock pins load the clock tree with 417.9 fF, which switches 0.19 mW at 0.7 V and 933 MHz, about 0.8% of
the network's 23.6 mW on the workload (run R1), before the clock buffers and the flops' internal power.

The figures are a floor. A further 1,705 cells read the removed cells (the head choice, the eviction
pick, the demand and allocation compares, the counts) and would shrink once those inputs are constant,
which only a new synthesis can measure. The laid-out netlist adds scan flops and repair buffers on top.
Because ``LIVE_ENTRIES`` serves only to size the pool, setting it to 10 removes exactly these two slots
in each pool. The RTL was not changed in this run.

Not proved
----------

* The wiring between the two parts was read from ``iex``, not proved. A proof of the bound on the whole
  complex was tried first, with the first assertion alone, and after 15 minutes of a depth-8
  k-induction its base case was still at step 7 and its induction at step 2.
* PDR (abc pdr) on the network's model did not close within 25 minutes, so the result rests on
  k-induction alone.
* That slot 16 is reachable under rename's rules comes from the testbench, not from a formal trace.
* The saving beyond the removed flops and their exclusive fan-in, and the clock-tree and internal power,
  were not estimated.
