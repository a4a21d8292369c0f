# Meionite-IEX

Meionite-IEX is the integer execution complex of an out-of-order core: four clusters, each with a
32-entry issue queue, a 64-bit ALU and branch pipe and its own copy of the 128-entry physical register
file in six 128x64 register-file macros, joined by a network partition that grants two global result
buses a cycle. It is built in ASAP7 at 933 MHz as the top `iex` with the hardened partitions
`iex_cluster` (placed four times) and `iex_network`. Two revisions are handed over: the base design and
the second stepping, in which an operation that reads an operand its cluster lacks completes with a
machine check (`eco/README.rst`).

![Routed top level](doc/images/iex_routed.png)

The specification, the interface, the integration notes and the review table are in `doc/`. The run
table and the records of the runs that decided something are in `runs/`.

## Release 1.0

Release 1.0 is commit 60bd9b9. Every level of both revisions was built from a clean clone of that
commit and judged whole by the sign-off command with its release bars (`make signoff
SIGNOFF_ARGS="--release -j 5" SIGNOFF_JOBS=3`), followed by the project's own checks on the same layouts:
runs R1, recorded in `runs/R1_release.rst`. A run with the release bars does not record, so
`runs/signoff.csv` holds the figures of the recording runs on the same layouts, and every R1 run's
record check compared its figures with them and passed. `make handoff` collects the views of both
revisions with a manifest.

| Level | Base | Second stepping |
|---|---|---|
| `iex_cluster` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks) |
| `iex_network` | SIGNOFF PASS (29 checks) | the base network |
| `iex` | SIGNOFF FAIL on `ir` alone (30 checks pass) | SIGNOFF FAIL on `ir` alone (29 checks pass) |

The tops fail the release bars on one item, the IR check, whose model of a hardened partition is a
'tool:' row in `signoff/pending` (see below). Without the release bars the base top ends in SIGNOFF OPEN
on that row alone (30 checks pass, run R1). Every other check of every level passes, among them the
tops' check of their levels.

## Targets and results

Figures come from runs R1 at commit 60bd9b9 (sign-off command and own checks on the same layouts),
except where another run is named. Register-file timing rests on a typical-only model, so timing
figures are estimates.

| Target | Limit | Base | Second stepping | Run |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0718 ns | cluster +102.2 ps, network +27.3 ps, top +134.0 ps | cluster +100.2 ps, top +134.1 ps | R1 (sign-off) |
| Hold at SS and FF | 0 ps | cluster +8.0 ps, network +2.7 ps, top +11.5 ps | cluster +8.0 ps, top +11.5 ps | R1 (sign-off) |
| Flat setup and hold, all levels | 0 ps | setup +36.9 ps at SS, hold +20.2 ps at SS and +8.1 ps at FF | as the base | R1 (own flat timing) |
| Clock insertion, across levels | 595 ps | 358.3 ps at SS, 222.5 ps at FF | as the base | R1 (own flat timing) |
| Clock skew, flop to flop across levels | 100 ps | 19.3 ps at SS, 20.2 ps at FF | as the base | R1 (own flat timing) |
| Partition insertion, pin to flop | 280 ps | latest flop: cluster 138.9 ps, network 181.0 ps at SS | cluster as the base | R1 (own partition clock check) |
| Results per cycle, global per cycle | 4, 2 | 4.000, 2.000 | 4.000, 2.000 | R1 (workload run of the testbench) |
| Die area (goals) | cluster 9,430 to 10,010, network 16,680 to 17,720, top at most 78,740 um2 | 9,719, 17,199, 76,449 um2 | the same outlines | R1 (sign-off goals) |
| Die aspect (3:2) | 1.49 to 1.51 | 338.688 x 225.720 um, 1.5005 | the same | R1 |
| Utilization at placement | cluster 52% +/- 2, network 50% +/- 2 | 52.6% (53.7% routed), 50.7% (52.7% routed) | cluster the same | R1 (own floorplan check) |
| Top channels | 12 um | 11.34 um and 8.66 um | the same | R1 (own floorplan check) |
| SLVT share | 32% | cluster 1.0%, network 8.3%, top 4.7% | the same | R1 (own Vt check) |
| Router violations, DRC, LVS | none | none at every level | none | R1 (sign-off) |
| Power on the workload | | cluster 53.1 mW, network 23.6 mW, whole complex 241.0 mW | cluster 53.1 mW, complex 241.0 mW | R1 (sign-off) |
| Static IR drop, partitions | 1% | pass at both partitions | pass | R1 (sign-off) |
| Static IR drop, top | 2% | 0.32% VDD, 0.46% VSS with each partition's current over its pin landings | as the base | R1 (own IR check) |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | cluster 27 of 30 and 20 of 20, network 26 of 30 and 16 of 20, top 29 of 30 and 19 of 20 | cluster 28 of 30 and 20 of 20, top 29 of 30 and 19 of 20 | R1 (sign-off) |
| Second stepping, cells added or moved | 200 | | 8 (6 added, 2 rebuilt), frozen check passes | E2 |

## What is closed and what is open

Closed:

- Every testbench run passes on the RTL and on the netlists at every level, coverage passes, and the
  mutant draws pass at every level: the network's directed run fills each pool to its deepest reachable
  slot and covers the reallocation of a revived tag (review table, row D6).
- The cluster, the network and the second stepping's cluster end in SIGNOFF PASS with the release bars.
- Every level is routed to GDS with no router violations, DRC and LVS pass, and flat timing across the
  hierarchy, clock insertion and skew, the own IR check, the scan shift simulation and the reset-from-X
  simulation pass on the released layouts. Each own check has a planted fault in the sign-off
  configuration that the command shows failing.
- The second stepping is applied by a scripted ECO on the routed cluster within its bounds (`make
  eco-bounds`), and every field of a machine-check completion is defined (interface, section Second
  stepping).
- The hand-off views of both revisions, with the top's own LEF and Liberty, come from `make handoff`.

Open:

- The sign-off command's IR check at the top (`signoff/pending`, rows `iex:ir` and `iex-eco:ir`, reason
  starting with 'tool:'). It draws each hardened partition's whole power at one terminal at the
  instance's centre, so over 80% of a partition's current enters through the 22 of its 165 pin
  landings on that column (run I1), and it reads 4.6% on VDD and 4.7% on VSS. The project's own IR check
  (`make own-ir-feed`, part of `make signoff`), which spreads each partition's current over its landings,
  stands in and reads 0.32% and 0.46% against 2%; it fails above 2% on either net. With the release bars
  the tops therefore end in SIGNOFF FAIL on this row alone, and in SIGNOFF OPEN without them.
- Rename must wait for the global report of a tag that a consumer in another cluster named before the
  revival window closed (interface, rule 7). The bench's rename in the random runs does not hold back
  such reallocations itself; the directed run covers the case.
- The register file has only a typical-corner model, so every timing figure that involves it is an
  estimate.

## RTL freeze

The RTL was frozen from commit fdbe470. Since then it changed once, for row D8 of the review table (the
AHB-Lite slave's held state at power-up, found by the reset-from-X simulation of the top's netlist),
which touches the top's own logic only. The outlines that the utilization targets give became goals of
the locked limits.

| Level | Die (um) | Core (um) | Utilization, placed and routed |
|---|---|---|---|
| `iex_cluster` | 160.704 x 60.480 | 158.544 x 58.860 | 52.6%, 53.7% |
| `iex_network` | 221.184 x 77.760 | 219.024 x 75.600 | 50.7%, 52.7% |
| `iex` | 338.688 x 225.720 (aspect 1.5005) | the die, with rows between the partitions | 75% of the core with the partitions |

## Building

You need the installed sign-off command `signoff`, the open tools of the machine (OpenROAD, Yosys,
KLayout, Verilator) and the team's synthesis, layout, simulation and equivalence tools; `tools/README.rst`
names them, their versions and which one runs each step. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the CI steps: lock, design, bench, coverage and mutant checks, the cluster through placement with its checks, equivalence, early sign-off of every level |
| `make synth` | synthesis of every level |
| `make route` | every level from synthesis to GDS, with the partitions' views |
| `make views`, `make eco-views` | every level of the base or the second stepping to GDS, with the top's own LEF and Liberty |
| `make signoff` | every level of both revisions to GDS, the sign-off command on `iex_cluster`, `iex_network`, `iex`, `iex_cluster_eco` and `iex_eco` (`SIGNOFF_ARGS`, `SIGNOFF_JOBS`), then the own checks of each revision |
| `make handoff` | the views for chip integration of both revisions in `build/handoff/<revision>/<level>/`: GDS, LEF, Liberty at slow, typical and fast, final netlist, SPEF, database, DEF and SDC per mode, listed with their SHA-256, the commit and the sign-off run that passed on them in `build/handoff/MANIFEST` |
| `make own-checks`, `make own-checks-eco` | scan shift, reset from X, flat timing, partition clock, floorplan targets, Vt mix and IR of the top |
| `make eco-rtl`, `make eco-bounds` | the second stepping's patched RTL, and its ECO held to its bounds |
| `make layout-pictures` | the pictures in `doc/images` (generated files) |
| `make model` | the Murphi models of the result-distribution rules (outside CI) |

The second stepping shares the network's build, so `eco/iex_network` in the hand-off is a link to
`base/iex_network`. The kit has one RC corner, so each level has one SPEF, which serves all three
Liberty corners. The SDC files source a helper of the sign-off installation that sets each port budget
from the mean clock arrival at the registers; the integration notes give the budgets without it.

`build/` is a link to a folder outside the checkout; make it by hand (`ln -s /var/cache/NAME build`)
or let make create a plain folder.
