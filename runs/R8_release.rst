Runs R8: release 1.7
====================

A clean clone of commit 5e51c64 built every level of all four products at 8 threads (base, second stepping
and derivative in 17 minutes, the grade after them) and ran the sign-off command with its release bars and
the project's own checks: ``make signoff SIGNOFF_ARGS="--release -j 5" SIGNOFF_JOBS=3 THREADS=8`` for the
base, the second stepping and the derivative, and, started 45 minutes later beside it to fit the session,
``make signoff GRADE=1066 SIGNOFF_ARGS="--release -j 3" SIGNOFF_JOBS=2 THREADS=8``. The figures that the
record check compares with were recorded on the same layouts before the run (run X1). The clone's
synthesized netlists and final DEFs of every level equal those of the work folder that run X1 recorded,
byte for byte.

The clone stood where no lock folder lay beside it, so the first partition runs report the lock check as not
applicable; a link made during the run let the later runs compare it, and ``signoff lock`` passed in the
work folder at the release commit (16 locked files, none changed).

Verdicts
--------

::

   SIGNOFF PASS iex_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS iex_network: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS iex_cluster-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS iex_cluster-lp: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS iex: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS iex-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS iex-lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: all 16 checks passed on final data                      (base)
   own-checks: all 17 checks passed on final data                      (second stepping)
   own-checks: all 14 checks passed on final data                      (derivative)
   signoff: no run failed (each gives its verdict), and every product passed their own checks
   SIGNOFF PASS iex_cluster-1066: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iex_network-1066: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   iex-1066: run with the release bars still going when the session closed (see below)

The base, second stepping and derivative run took 3 hours 11 minutes (10:52 to 14:03 UTC), far longer than
release 1.6's 77 minutes, since the grade's runs shared the machine from 11:37 on. The derivative's cluster
now fills 54.0% of its core at placement, inside the band of 52% +/- 2 at its edge, so its own checks pass
14 of 14 (release 1.6: 54.03%, a listed miss). The tops' structure check lists 31 unread inputs (HTRANS bit
0 and HWDATA bits 31 to 2) and finds bits 1 and 0 of HWDATA read.

Figures
-------

=================================== ================ ================ ================ ================
Figure                              Base             Second stepping  Grade            Derivative
=================================== ================ ================ ================ ================
Cluster setup / hold, sign-off      +20.8 / +7.7 ps  +20.8 / +7.6 ps  +9.6 / +8.2 ps   +55.1 / +7.0 ps
Network setup / hold                +29.7 / +11.1 ps the base's       +25.0 / +11.5 ps the base's
Top setup / hold                    +121.7 / +9.9 ps +121.7 / +9.9 ps +112.9 / +9.8 ps +159.7 / +9.9 ps
Power on the workload, complex      241.6 mW         241.6 mW         not measured     178.9 mW
Power on the workload, cluster      53.1 mW          53.1 mW          58.8 mW          37.4 mW
Power on the workload, network      24.1 mW          the base's       26.7 mW          the base's
Static IR, top, the command's model 1.992%           1.992%           not measured     1.403%
Static IR, cluster                  0.349%           0.349%           0.409%           0.392%
Static IR, network                  0.339%           the base's       0.317%           the base's
Mutants, cluster all / control      28/30, 20/20     29/30, 20/20     27/30, 20/20     26/30, 20/20
Mutants, network all / control      26/30, 16/20     the base's       26/30, 16/20     the base's
Mutants, top all / control          29/30, 20/20     29/30, 20/20     not run          29/30, 20/20
Flat setup, SS                      +38.1 ps         +38.1 ps         not run          +38.1 ps
Flat hold, SS / FF                  +7.3 / +1.5 ps   +7.5 / +1.8 ps   not run          +9.4 / +2.3 ps
Insertion / skew across levels, SS  408.2 / 41.6 ps  408.2 / 41.6 ps  not run          408.2 / 41.3 ps
Latest flop, cluster / network, SS  142.2 / 183.2 ps 142.2 ps         not run          145.7 ps
Utilization at placement, cluster   52.8%            52.8%            not run          54.0%
SLVT share, cluster / network / top 1.2 / 12.2 /     1.2 / - / 15.2%  not run          1.1 / - / 15.2%
                                    15.2%
Own IR, top, VDD / VSS              0.44% / 0.42%    0.44% / 0.42%    not run          0.39% / 0.34%
Port budgets, the top's side        57 of 57         57 of 57         not run          57 of 57
=================================== ================ ================ ================ ================

The flat hold at FF of the base, +1.5 ps (release 1.6: +2.2 ps), is the thinnest figure of the release; the
network's SLVT share rose from 5.5% to 12.2% with its new layout.

The grade's top shows run X1's partial figures in the table; the grade's own checks did not run in runs R8.
Runs R9 gives the grade's whole figures.

Grade's top
-----------

``make signoff GRADE=1066`` started the grade's top when its network passed (13:38 UTC). When the session
closed, its run with the release bars had passed 26 checks (lock, design, size, structure, frozen, placement, equivalence, rtl, LVS, bench, parasitics,
electrical, slack, corners, grid, crossings, power, routing, clocks, constrained, exceptions, sdc, macros,
coverage, IR and the gate-level runs) and had not yet given its mutant, DRC,
fault, goal, level and record checks, so the grade's top and the grade's own
checks have no result in runs R8. Run X1's partial run of the same layout passed its layout and timing
checks (setup +112.9 ps, hold +9.8 ps).

Runs R9 then judged the grade whole in the same clone, on the same layouts, and ran its own checks: all
three levels end in SIGNOFF PASS with the release bars and the own checks pass 17 of 17 (``runs/R9_grade_release.rst``).

Hand-off
--------

``make handoff`` (5 minutes, after the 933 MHz products' runs) copied 131 files of ten levels and wrote the
manifest at commit 5e51c64. It marks nine levels signed off and the grade's top NOT signed off, since that
top's run had not ended. ``doc/spare_cells.csv`` is its spare-cell table.
Runs R9 wrote it again after the grade's top had passed, and it then marks all ten levels signed off.

CI
--

A clean clone of commit 5e51c64 with an empty HOME ran ``.ci/run`` beside the grade's top run. When the
session closed it had passed its first 15 of 29 steps (tools, bench with coverage and mutants in 682 s,
the cluster's synthesis and placement with their checks and failing cases, the landing rule of the grid,
the cluster's equivalence, the own checks' planted faults, the interface bench, checker and revivals, and
the pool proof); the rest had not run.
