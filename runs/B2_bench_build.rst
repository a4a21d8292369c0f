Testbench build time and the top's mutant draw (run B2)
=======================================================

Cause
-----

The new steering-error sweep, the AHB write-data case, the issue-queue fill and the aged-head tie took
the bench's build from 484 s to 878 s, measured side by side with the sign-off command's own Verilator
and compiler lines (Verilator took about 30 s of each, the C++ compiler the rest). Verilator inlines every
task into the process that calls it, and with ``--timing`` it compiles a process that waits into a single
C++ coroutine. The one initial block that selected and ran every test became one function of 319,000
lines (267,000 before the new cases) with 14,200 locals and 1,161 suspension points, and the compiler's
time on it grows much faster than its length.

Fix
---

Each test now runs in an initial block of its own that waits for the test selection, and the directed
test runs in five initial blocks chained by a part counter. The largest coroutine is the AHB register test
at 78,000 lines.

======================================= ========== ========== ==========
Bench                                   Verilator  C++         Largest coroutine (lines)
======================================= ========== ========== ==========
before the new cases (commit 8060517)   32 s       484 s      267,436
with the new cases, one process         33 s       878 s      319,149
with the new cases, one process a test  20 s       136 s      77,963
======================================= ========== ========== ==========

All nine bench runs pass, each in about one second of simulation.

Mutants
-------

The sign-off command's mutant check on the top at commit 58fd05d took 474 s (bench build included)::

   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The survivor of the draw over all modules is the age order of pool 1 (``new_older`` of
``iex_result_queue``), which the network's deep-pool cases address. The row for the top's mutants is
removed from the pending list.
