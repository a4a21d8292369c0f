Run H1: the AHB case at both core clocks
=========================================

The gate-level runs of the 1066 MHz grade failed ``test=ahb`` from seeds 1 and 2 and from all ones, with
``COUNT_HOLD_CYCLES`` at 0 after the case's stress traffic, on the base RTL as on the grade's netlists
(run K6). At 1.0718 ns every start state gave 12 hold cycles. That failing result stays in runs K6 and K8.

Trace
-----

The cause is the testbench, not the design. A gate-level run gives the bench's own clock variable
``iex_tb.clk`` a random start value: 1 for seeds 1 and 2 and all ones, 0 for seed 3 and the zero start.
When it starts at 1, the clock block's first assignment is a falling edge at 0 ns, and the bench's rename
loop (on the falling edge of ``clk``) takes one extra step before cycle 0. That step draws nine words from
the bench's random source for the idle slices' unused fields and the flush id. The AHB master draws from
the same source once a read, at ``ahb_hclk`` times, so the clock ratio decides where its draws fall in the
stream.

::

   seed 1, cycle 0:      rng state be84a4c0fc182abc (the zero start reaches it at cycle 1)
   0.9381 ns:            streams part at cycle 942 (id 136: op 10 in cluster 1 against op 9), meet in
                         cycles 946 to 1017, part again; counted window after cycle 2051 (seed 1), 2048 (seed 3)
                         stress traffic: 0 hold cycles (seeds 1, 2, ones), 28 (seed 3, zero start)
   1.0718 ns:            streams fall back into step at cycle 853, before the counters are cleared;
                         counted window after cycle 1876 with rng 9ad3e934f23dbebc in every run: 12 hold cycles

So the start state chooses one of two random samples of the traffic, and at 0.9381 ns one of them raises
no holdback. Once the streams agree (1.0718 ns after cycle 853), seed 1 and seed 3 give the same result,
global, local report, dispatch, flush and hold counts, and with the exact check below every run matched the
bench's count at both clocks, so no register that reset leaves unset reaches the holdback count. The bench's
clock start was not pinned, since the gate-level runs then exercise two samples of the traffic.

Fix
---

The bench's network model now registers each pool's holdback by the rule of the specification (six or
more live entries, the arrival included) and counts the cycles with holdback in any cluster. Every quiet
counter check compares ``COUNT_HOLD_CYCLES`` exactly with that count, where it allowed anything from 0
before. After its stress traffic, whose check stays, the AHB case fills each home's pool to ten live and
seven evicted entries with the directed deep-pool round and its full-pool check. From ten live entries at
most one is granted and one evicted a cycle, so each fill must give at least three hold cycles, and the
counter must rise by exactly the model's count. Every fill gave 20.

Results
-------

=========================================== ============== ==============
Run of ``test=ahb``                          1.0718 ns      0.9381 ns
=========================================== ============== ==============
RTL, zero start (sign-off bench)             pass, 92       pass, 108
RTL, seeds 1 and 2, all ones                 pass, 92       pass, 80
Gate level, every level, synthesized and     pass (18 of    pass (18 of
final, seeds 1, 2, 3 and all ones            18 each)       18 each)
Planted fault: no hold increment             fails          fails
Planted fault: counter sees ``hold[0]`` only fails          fails
=========================================== ============== ==============

The figures are the case's hold cycles. The old bench passed the second planted fault at 0.9381 ns (it
read 3). The ahb run grows from 5,412 to 6,193 cycles at 0.9381 ns, within its watchdog, and the nine
runs take 10.8 s together at 1.0718 ns, as before. The second stepping's bench patch applies unchanged,
and its ``ahb`` and ``machine_check`` runs pass on the ECO RTL. The top's mutant draw catches 29 of 30 and
20 of 20 (19 of 20 in run R5; the new catch is bit 8 of the hold counter stuck at 0), the cluster's 28 of
30 and 20 of 20 and the network's 26 of 30 and 16 of 20, each mutant's verdict as in run R5. The grade's
draws were left to the release's runs. The three ``gatesim`` rows of the grade leave the pending list.
