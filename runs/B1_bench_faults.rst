Stress and resets runs (run B1)
===============================

Two of the testbench's runs failed on the RTL of commit fb4ecf1, and both pointed at the RTL.

The stress run stopped in cycle 1669 with a global report of tag 60 whose new producer had not
completed. Tag 60 was evicted and reported local in cycle 1661 (P), rename reallocated it in 1662, and
the allocation took effect in 1664, inside the old entry's revival window, which ends in P+4. A consumer
of the new producer crossed in 1663, its demand took effect in 1665 and matched the old evicted entry
by tag, so the pool revived it and broadcast the old value. The pool refused a revival only when the
allocation fell in the window's last cycle. Each slot now compares the allocations a cycle ahead and
drops an unrevived evicted entry of the reallocated tag, and a demand in the same cycle revives nothing
(review table, row D6).

The resets run failed in three ways at the AHB-Lite slave: a transfer in the first cycle after
``ahb_hresetn`` rose got ERROR, HREADYOUT rose one edge after the third edge of an AHB reset, and a write
whose address phase ended on the edge where the reset fell reached the core with write data that the
master never drove, which cleared CONTROL.COUNTER_ENABLE. The slave now holds a transfer taken while its
synchronized reset still lags and serves it afterwards, drives HREADYOUT high while that reset is high,
and lets a write wait three edges before it raises its request (row D7).

=========================== ================ ================
run (plusargs)              fb4ecf1          fdbe470
=========================== ================ ================
test=workload               pass             pass
test=stress                 fail, cycle 1669 pass
test=directed               pass             pass
test=resets, random start   fail, cycle 1446 pass
test=ahb                    pass             pass
test=random, seeds 1 to 4   pass             pass
=========================== ================ ================

With the stress and resets runs passing, gate-level simulation and coverage pass at the partitions'
whole sign-off runs, and the cluster's mutant draws pass. The network's and the top's draws do not
(signoff/pending).

The workload with 3% of its operations demanding a value in flight gives 3.989 results a cycle, because
a demanded entry waits beside four undemanded ones and the holdback counts it. That follows the
specification, section Result pools and holdback, and is not a fault.

One case of the reallocation rule is reasoned about only and not tested: an entry revived by a consumer
that a flush kills, whose tag rename reallocates before the revived entry is granted.
