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

## Release 1.2

Release 1.2 is commit 8462de6. Every level of both revisions was built from a clean clone of that
commit and judged whole by the sign-off command with its release bars (`make signoff
SIGNOFF_ARGS="--release -j 5" SIGNOFF_JOBS=3`), followed by the project's own checks on the same
layouts: runs R3, recorded in `runs/R3_release.rst`. The figures that the record check compares with
(`runs/signoff.csv`) come from run W3, `make signoff` with `--record` at commit 94d8593 on the same
layouts, and every R3 run's record check passed against them. `make handoff` collects the views of both
revisions with a manifest, the second stepping's mask list, the interface checker and the table of spare
cells. A clean clone of commit 8462de6 passed CI (`.ci/run`, 20 steps, none failed, in 16 minutes beside
the release run). Commits after 8462de6 touch only the README, `doc/` and `runs/`.

| Level | Base | Second stepping |
|---|---|---|
| `iex_cluster` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks, frozen base layers) |
| `iex_network` | SIGNOFF PASS (29 checks) | the base network |
| `iex` | SIGNOFF FAIL on `ir` alone (30 checks pass) | SIGNOFF FAIL on `ir` alone (29 checks pass) |

The tops fail the release bars on one item, the IR check, whose model of a hardened partition is a
'tool:' row in `signoff/pending` (see below). Without the release bars both tops end in SIGNOFF OPEN on
that row alone (run W3 on the same layouts). Every other check of every level passes, among them the
tops' check of their levels and each level's planted faults.

### What changed from release 1.1

- The second stepping is now a change in metal only (run E3). Its layout ECO takes twelve of the base
  cluster's spare cells (four inverters, three NAND and one NOR gate, three `AO22` and one scan flop, from
  five groups chosen by their distance to the taps and loads), rewires them and the register inputs, and
  routes the 29 touched nets with every cell and filler cell in place. The spare flop keeps its clock
  leaf and joins chain 1 of each cluster (960 to 961 flops). No cell is added, removed, moved or resized,
  and the sign-off configuration's frozen table keeps the base layers, placement, ports, pins, pin order,
  outline and clock tree with no exception. Every changed path meets setup at SS and hold at SS and FF;
  the cluster's setup slack falls from +97.4 ps (release 1.1's stepping) to +66.2 ps, on exception bits
  0 and 2.
- A mask-layer check (`make mask-diff`) XORs the second stepping's GDS with the base's, layer by layer,
  for the cluster and the top, and fails on any layer below M1. The cluster and the top differ in M2 to
  M6 and V1 to V5 alone, so wafers of the base can be held before metal. The check fails release 1.1's
  stepping on eight base layers and a copy with one cell moved on twelve. The list and a picture of the
  changed wiring go into the hand-off with the second stepping's views.

  ![The second stepping's changed wiring over the cluster, metal in blue and vias in green](doc/images/eco_masks.png)

- The spare-cell table gives each group's free spares and the spares taken, and the integration notes,
  section Spare cells, say what remains for a later change in either revision.
- Every random run of the testbench now revives evicted entries under the interface checker (48 to 88 a
  run for seeds 1 to 4), and a random run that revives none fails (run B5). Mutants of the cluster rose
  from 27 to 28 of 30.
- The GDS merge no longer draws every standard cell of the top once for each GDS that it reads; the
  masks are the same.
- The second stepping's own checks now include its equivalence with the patched RTL, its bounds and the
  mask check, with the failing cases of the last two.
- Release 1.1's figures stay in `runs/R2_release.rst` and the run table, with commit a20f79a, and its
  base-layer stepping stays buildable from that commit.

## Targets and results

Figures come from runs R3 at commit 8462de6 (sign-off command and own checks on the same layouts),
except where another run is named. The base's layouts are those of release 1.1, bit for bit, so its
figures are R2's again. Register-file timing and power rest on a typical-only model, so those
figures are estimates.

| Target | Limit | Base | Second stepping | Run |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0718 ns | cluster +104.2 ps, network +17.4 ps, top +123.5 ps | cluster +66.2 ps, top +123.5 ps | R3 (sign-off) |
| Hold at SS and FF | 0 ps | cluster +7.2 ps, network +3.9 ps, top +9.5 ps | cluster +7.2 ps, top +9.5 ps | R3 (sign-off) |
| Flat setup and hold, all levels | 0 ps | setup +34.0 ps at SS, hold +22.1 ps at SS and +4.6 ps at FF | setup +34.0 ps, hold +22.3 ps and +4.5 ps | R3 (own flat timing) |
| Clock insertion, across levels | 595 ps | 388.3 ps at SS, 240.9 ps at FF | as the base | R3 (own flat timing) |
| Clock skew, flop to flop across levels | 100 ps | 33.0 ps at SS, 27.4 ps at FF | as the base | R3 (own flat timing) |
| Partition insertion, pin to flop | 280 ps | latest flop: cluster 140.3 ps, network 188.5 ps at SS | cluster 140.4 ps | R3 (own partition clock check) |
| Results per cycle, global per cycle | 4, 2 | 4.000, 2.000 | 4.000, 2.000 | R3 (workload run of the testbench) |
| Die area (goals) | cluster 9,430 to 10,010, network 16,680 to 17,720, top at most 78,740 um2 | 9,719, 17,199, 76,449 um2 | the same outlines | R3 (sign-off goals) |
| Die aspect (3:2) | 1.49 to 1.51 | 338.688 x 225.720 um, 1.5005 | the same | R3 |
| Utilization at placement | cluster 52% +/- 2, network 50% +/- 2 | 52.8% (54.3% routed), 51.1% (53.2% routed), spares included | cluster the same | R3 (own floorplan check) |
| Spare cells | about 1% | 208 a cluster, 568 in the network, 64 at the top: 1,464 in 110 groups | 12 of each cluster's taken, 196 free | S2, E3, R3 |
| Top channels | 12 um | 11.34 um and 8.66 um | the same | R3 (own floorplan check) |
| SLVT share | 32% | cluster 0.9%, network 5.5%, top 4.6% | the same | R3 (own Vt check) |
| Router violations, DRC, LVS | none | none at every level | none | R3 (sign-off) |
| Power on the workload, as measured | | cluster 53.2 mW (macros 43.1 mW), network 23.6 mW, complex 241.5 mW | cluster 53.2 mW, complex 241.5 mW | R3 (sign-off) |
| Power with each macro at 2 mW alone | | cluster 22.2 mW, complex 117.2 mW | the same | R3 (from the sign-off figures) |
| Static IR drop, partitions | 1% | cluster 0.40%, network 0.26% | cluster 0.40% | R3 (sign-off) |
| Static IR drop, top | 2% | 1.76% VDD, 1.88% VSS with each pin shape's own current (0.87% and 0.90% at the top's landings) | 1.76% and 1.88% | R3 (own IR check) |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | cluster 28 of 30 and 20 of 20, network 26 of 30 and 16 of 20, top 29 of 30 and 19 of 20 | cluster 28 of 30 and 20 of 20, top 29 of 30 and 19 of 20 | R3 (sign-off) |
| Second stepping, cells added, removed or moved | 200 | | none (12 spares taken, 31 nets rerouted), base layers frozen | R3 (`make eco-bounds`, sign-off) |
| Second stepping, mask layers that differ | metal and via only | | M2 to M6, V1 to V5 | R3 (`make mask-diff`) |

The power figures are the sign-off command's, on the testbench's workload at TT, and each IR figure
carries that load. For each register-file macro the command takes the macro's own Liberty power on the
workload (5.18 mW) and adds the 2 mW that the limits give it, 7.18 mW a macro and 43.1 mW of a
cluster's 53.2 mW. The second row counts each macro at the 2 mW alone, for the core's power budget.

## What is closed and what is open

Closed:

- Every testbench run passes on the RTL and on the netlists at every level, coverage passes, and the
  mutant draws pass at every level. The bench's rename keeps interface rules 7 and 8 in every run, and
  the interface checker in every run fails a reallocation or reuse that breaks them (seen failing on a
  bench that breaks rule 7, `make test-interface-checker`). Every random run revives evicted entries
  under the checker and fails if it revives none (`make test-random-revivals`).
- The cluster, the network and the second stepping's cluster end in SIGNOFF PASS with the release bars.
- Every level carries spare cells, routed to GDS with no router violations, and DRC and LVS pass. Flat
  timing across the hierarchy, clock insertion and skew, the own IR check, the scan shift simulation and
  the reset-from-X simulation pass on the released layouts. Each own check has a planted fault in the
  sign-off configuration that the command shows failing, among them a partition current file without one
  pin shape's rows.
- The bound on the result pools is proved on the RTL by k-induction (`make pool-bound`, also in CI, and
  seen to fail one slot lower): slots 17 and 18 of every pool never hold an entry. Two of the network's
  four surviving mutants lie in those slots. The slots, 2,451 cells and 411 um2, are listed as an area
  candidate for a later stepping; the RTL is frozen.
- The second stepping is made in metal alone from the base cluster's spare cells by its scripted ECO,
  within its bounds: no cell added, removed or moved, every changed path at or above 0 ps of setup and
  hold, the spare flop on its own leaf and inside chain 1. The sign-off command's frozen check keeps the
  base layers, and the mask check finds differences in metal and via layers alone (seen failing on a
  moved cell). Its equivalence with the patched RTL, the machine-check runs on its netlist, the scan
  shift and the reset-from-X simulation pass.
- The hand-off views of both revisions, with the top's own LEF and Liberty, the second stepping's mask
  list, the interface checker and the spare-cell table, come from `make handoff`.

Open:

- The sign-off command's IR check at the top (`signoff/pending`, rows `iex:ir` and `iex-eco:ir`, reason
  starting with 'tool:'). It draws each hardened partition's whole power at one terminal at the
  instance's centre, so over 80% of a partition's current enters through the 22 of its 165 pin
  landings on that column. The evidence of run I1 was read again on the release 1.1 top (run R2) and
  holds, and so it does on the release 1.2 tops, the second stepping's with its new cluster (run W3):
  one terminal row a partition, 82% to 87% of its current through those landings, 4.65% on VDD and
  4.70% on VSS. A cluster in fact draws 87% of its current through the six pin shapes over its
  register files. The project's own IR check (`make own-ir-feed`, part of `make signoff`), fed with each
  pin shape's current from the partition's own run, stands in and reads 1.76% and 1.88% against 2%; it
  fails above 2% on either net. With the release bars the tops therefore end in SIGNOFF FAIL on this row
  alone, and in SIGNOFF OPEN without them.
- The register file has only a typical-corner model, so every timing and power figure that involves it is
  an estimate.
- The interface checker sees no retirement on the ports, so it judges rule 7 by the completion of the
  producer and of every reader; a reallocation after those completions but before the register's next
  writer retires passes it. It does not judge rules 2 to 6 or 9.
- The revival cover points are not seen by the sign-off command's coverage, which counts lines and
  branches in Verilator, where covergroups are ignored and a `cover property` needs another option. The
  end-of-run check of each random run holds them instead. Revival in the random runs follows each burst's
  timing, not a forced case, and few revived entries have a consumer that a flush kills (0 to 9 a run).
- The mask check compares the two layouts cell by cell first and XORs flat only where cells differ. Where
  every standard cell differs (as between the old and the new GDS merge of the top) it marks the whole
  top and ran out of time (stopped at 100 CPU minutes); its `--flat` mode serves there.
- The pool proof is in two parts (the network under the cluster's holdback, and the cluster's holdback);
  the wiring between them in the top was read, not proved. With identifiers out of program order, which
  rule 1 forbids, a pool can stay without a head; this was seen in a proof trace and not studied further.
- The latest flop at SS, in the network and across the levels, is a spare flop of the network, which
  drives nothing; the clock figures above include it.

## RTL freeze

The RTL was frozen from commit fdbe470. Since then it changed once, for row D8 of the review table (the
AHB-Lite slave's held state at power-up, found by the reset-from-X simulation of the top's netlist),
which touches the top's own logic only. The outlines that the utilization targets give became goals of
the locked limits.

| Level | Die (um) | Core (um) | Utilization, placed and routed |
|---|---|---|---|
| `iex_cluster` | 160.704 x 60.480 | 158.544 x 58.860 | 52.8%, 54.3% (spares included) |
| `iex_network` | 221.184 x 77.760 | 219.024 x 75.600 | 51.1%, 53.2% (spares included) |
| `iex` | 338.688 x 225.720 (aspect 1.5005) | the die, with rows between the partitions | 75% of the core with the partitions |

## Building

You need the installed sign-off command `signoff`, the open tools of the machine (OpenROAD, Yosys,
KLayout, Verilator) and the team's synthesis, layout, simulation and equivalence tools; `tools/README.rst`
names them, their versions and which one runs each step. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the CI steps: lock, design, bench, coverage and mutant checks, the cluster through placement with its checks, equivalence, the interface checker and the pool proof with their failing cases, early sign-off of every level |
| `make synth` | synthesis of every level |
| `make route` | every level from synthesis to GDS, with the partitions' views |
| `make views`, `make eco-views` | every level of the base or the second stepping to GDS, with the top's own LEF and Liberty |
| `make signoff` | every level of both revisions to GDS, the sign-off command on `iex_cluster`, `iex_network`, `iex`, `iex_cluster_eco` and `iex_eco` (`SIGNOFF_ARGS`, `SIGNOFF_JOBS`), then the own checks of each revision |
| `make handoff` | the views for chip integration of both revisions in `build/handoff/<revision>/<level>/`: GDS, LEF, Liberty at slow, typical and fast, final netlist, SPEF, database, DEF and SDC per mode, listed with their SHA-256, the commit and the sign-off run that passed on them in `build/handoff/MANIFEST`, with the second stepping's mask list in `eco/masks/`, and in `common/` the interface checker and the spare-cell table |
| `make own-checks`, `make own-checks-eco` | scan shift, reset from X, flat timing, partition clock, floorplan targets, Vt mix and IR of the top |
| `make eco-rtl`, `make eco-bounds`, `make test-eco-bounds` | the second stepping's patched RTL, its ECO held to the bounds of a metal-only change, and the bounds failing on a moved cell |
| `make mask-diff`, `make test-mask-diff` | the mask layers in which the second stepping differs from the base, for the cluster and the top, failing on a layer below M1, and the check failing on a moved cell |
| `make interface-bench`, `make test-interface-checker`, `make test-random-revivals` | the directed bench with the interface checker, the checker failing a bench whose rename breaks rule 7, and the bench failing a random run without revivals |
| `make pool-bound`, `make test-pool-bound` | the proof of the bound on the result pools, and the same proof failing one slot lower |
| `make layout-pictures`, `make mask-picture` | the pictures in `doc/images` (generated files) |
| `make model` | the Murphi models of the result-distribution rules (outside CI) |

The second stepping shares the network's build, so `eco/iex_network` in the hand-off is a link to
`base/iex_network`. The kit has one RC corner, so each level has one SPEF, which serves all three
Liberty corners. The SDC files source a helper of the sign-off installation that sets each port budget
from the mean clock arrival at the registers; the integration notes give the budgets without it.

`build/` is a link to a folder outside the checkout; make it by hand (`ln -s /var/cache/NAME build`)
or let make create a plain folder.
