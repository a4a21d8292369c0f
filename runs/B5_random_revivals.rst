Random runs that revive evicted entries (run B5)
================================================

Until this run the random runs revived no evicted entry, so rename's wait for the global report of a
revived tag (interface rule 7), and the interface checker's judgement of it, were exercised by the
stress and directed runs alone. The random workload's long dependence chains keep the reorder buffer
full, so the pools rarely evict, and its consumers never read a value whose entry had just left its
home's table.

Each of the six phases of a random run now holds one revival burst of 30 to 60 cycles at a random point
(commit 54bddd7). The burst drains the reorder buffer first, then sends one group at a time at full rate
with the workload's operations: about four undemanded results a cycle against two buses, so the pools
evict. A share of its operations (10% to 40%, drawn for each phase) are consumers in a cluster other than
the value's home, of a completed result that has no global report yet, no earlier consumer outside its
home and at most a local report from the current cycle. Half of them are branches that check the value,
half write the cluster's sink register. Steering stays as it was, so rules 3, 5 and 7 hold.

The interface checker counts the revived entries that it sees reported global and the reallocations of
their tags that rule 7 judged, and the rename model counts the tags that waited. After the final drain a
random run fails with ``random: no evicted entry was revived`` if either count is zero. The plusarg
``+no_revival_bursts`` leaves the bursts out: ``make test-random-revivals`` (in CI) runs seed 1 so and
passes only if the bench fails with that message, which it did (``BENCH FAIL 1 errors``). Seeds 1 to 4
all fail without the bursts. A run with the bursts but no consumers was not usable as the failing case,
because plain random traffic revived two or three entries by chance.

Revived entries seen by the checker (the rename model's count was the same in every run):

====== ========= ==========
Seed   Simulator Verilator
====== ========= ==========
1      72        49
2      65        58
3      72        88
4      48        59
5-40   34 to 96  not run
====== ========= ==========

The two simulators draw different traffic from one seed, as before this change. The Verilator runs took
0.5 to 1.0 s each and 3,083 to 3,592 cycles (3,008 to 3,362 before); the longest of 40 simulator seeds
took 4,213 cycles against the watchdog's 7,000.

Coverage and mutant draws of the sign-off command (``--only lock,design,bench,coverage,mutants``, one run
a level):

=================== =========================== ============== =============
Level               Coverage (lines, branches)  Mutants before Mutants after
=================== =========================== ============== =============
``iex``             863/866, 242/245, unchanged 29/30, 19/20   29/30, 19/20
``iex_cluster``     279/279, 98/98, unchanged   27/30, 20/20   28/30, 20/20
``iex_network``     343/343, 68/68, unchanged   26/30, 16/20   26/30, 16/20
``iex_cluster-eco`` 278/278, 98/98              28/30, 20/20   28/30, 20/20
=================== =========================== ============== =============

The second stepping's testbench patch still applies without offsets, and its bench passed its 14 items
with ``machine_check``.

Not covered
-----------

* The sign-off command's coverage build counts lines only, and Verilator 5.046 ignores covergroups and
  records a ``cover property`` only with ``--coverage-user``, so the command's coverage does not see the
  revival cover points. The end-of-run check is what holds every random run to reviving entries.
* Revival stays statistical: it follows each burst's timing, not a forced case. Revivals whose consumer a
  flush kills are few, 0 to 9 tags a run waited for the global report.
