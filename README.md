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

## Release 1.3

Release 1.3 is commit 592a3d5. Every level of both revisions was built from a clean clone of that
commit and judged whole by the sign-off command with its release bars (`make signoff
SIGNOFF_ARGS="--release -j 5" SIGNOFF_JOBS=3`), followed by the project's own checks on the same
layouts: runs R4, recorded in `runs/R4_release.rst`. The figures that the record check compares with
(`runs/signoff.csv`) come from run W4, `make signoff` with `--record` at commit 48775a5 on the same
layouts, and every R4 run's record check passed against them. `make handoff` collects the views of both
revisions with a manifest, the second stepping's mask list, the interface checker and the table of spare
cells, and `make mask-diff-previous` compares the layouts with release 1.2's. A clean clone of commit
592a3d5 passed CI (`.ci/run`, 21 steps, none failed, in 16 minutes beside the release run). Commits after
592a3d5 touch only documents: the README, `doc/`, `runs/` and `tools/README.rst`.

| Level | Base | Second stepping |
|---|---|---|
| `iex_cluster` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks, frozen base layers) |
| `iex_network` | SIGNOFF PASS (29 checks) | the base network |
| `iex` | SIGNOFF PASS (31 checks) | SIGNOFF PASS (30 checks) |

Every level of both revisions ends in SIGNOFF PASS with the release bars, and no row stands in
`signoff/pending`. Release 1.2 is commit 8462de6, with its figures in `runs/R3_release.rst`.

### What changed from release 1.2

- The top's power grid has margin (run G1). Its M7 landings now cover every partition's M6 pin shapes
  from end to end, wholly on the shapes at both ends and evenly between at the largest pitch of at most
  5.4 um (31 pairs on a cluster, 42 on the network, one rule for every instance), and M8 runs at 5.4 um
  instead of 10.8. Release 1.2's landings stepped 10.8 um from each instance's edge, so the register
  files at one end of a cluster drew about 1.7 mA a pin shape some 6 um beyond the last landing, and
  half of the worst drop ran along the partition's pin shapes. The own IR check, on the same load, falls
  from 1.76% and 1.88% to 0.44% and 0.42% against the top's 2%; the table of where the drop is spent,
  before and after, is in the run's record. The partitions' layouts and the second stepping's cluster
  are those of release 1.2, bit for bit in their DEFs and equal layer by layer in their GDS.
- The sign-off command's IR check now passes at the top, 1.995% on VDD and 1.585% on VSS (was 4.65%
  and 4.70%), and the 'tool:' rows `iex:ir` and `iex-eco:ir` are gone; both tops end in SIGNOFF PASS
  with the release bars (runs R4). Its figure rests on where the landings fall against its one terminal at a partition's centre:
  a landing pair of the new rule stands 0.34 to 0.40 um from a cluster's centre, and the same rule with
  one pair more, which leaves the centre between pairs, read 2.81% and 2.45% (run G1). The margin on VDD
  is 0.005%.
- The grid takes 27.4% of the M7 tracks over the partitions (13.3% before, `make pdn-tracks`). The top
  routes with no overflow and no router violation, and uses 3.5% of M7; flat setup stays at +34.0 ps,
  flat hold is +18.0 ps at SS and +5.8 ps at FF, and clock insertion and skew are 395.4 and 36.9 ps at
  SS (run G1).
- The top was laid out again on the new grid, so its own cells were placed and routed again. Against
  release 1.2's base top it differs in the top's own area in the base layers that its cells draw (gate,
  gate cut, active, local interconnect, V0, the Vt and SDT layers), in M1 to M8 and in V1 to V8, and over
  the partitions in M7, M8 and V6 to V8; the well, fin and select layers and M9 do not differ, and the
  partitions' GDS are equal layer by layer (`make mask-diff-previous`, flat for the top; table and
  picture in run R4). Between the two revisions of 1.3 the mask list stays M2 to M6 and V1 to V5, with
  the same shape counts as in 1.2.
- The own IR check prints where the worst drop of each end of each partition is spent along the
  current's path, and the largest current in each via layer and wire layer.
- Release 1.2's figures stay in `runs/R3_release.rst` and the run table, with commit 8462de6.

## Targets and results

Figures come from runs R4 at commit 592a3d5 (sign-off command and own checks on the same layouts),
except where another run is named. Run W4 gave the same figures on the same layouts. The partitions'
layouts are those of release 1.2, bit for bit, so their figures are R3's again; the tops are new on the
new grid. Register-file timing and power rest on
a typical-only model, so those figures are estimates.

| Target | Limit | Base | Second stepping | Run |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0718 ns | cluster +104.2 ps, network +17.4 ps, top +121.7 ps | cluster +66.2 ps, top +121.7 ps | R4 (sign-off) |
| Hold at SS and FF | 0 ps | cluster +7.2 ps, network +3.9 ps, top +11.9 ps | cluster +7.2 ps, top +11.9 ps | R4 (sign-off) |
| Flat setup and hold, all levels | 0 ps | setup +34.0 ps at SS, hold +18.0 ps at SS and +5.8 ps at FF | setup +34.0 ps, hold +18.0 ps and +5.5 ps | R4 (own flat timing) |
| Clock insertion, across levels | 595 ps | 395.4 ps at SS, 240.6 ps at FF | as the base | R4 (own flat timing) |
| Clock skew, flop to flop across levels | 100 ps | 36.9 ps at SS, 25.5 ps at FF | 36.8 ps and 25.5 ps | R4 (own flat timing) |
| Partition insertion, pin to flop | 280 ps | latest flop: cluster 140.3 ps, network 188.5 ps at SS | cluster 140.4 ps | R4 (own partition clock check) |
| Results per cycle, global per cycle | 4, 2 | 4.000, 2.000 | 4.000, 2.000 | R3 (workload run of the testbench) |
| Die area (goals) | cluster 9,430 to 10,010, network 16,680 to 17,720, top at most 78,740 um2 | 9,719, 17,199, 76,449 um2 | the same outlines | R3 (sign-off goals) |
| Die aspect (3:2) | 1.49 to 1.51 | 338.688 x 225.720 um, 1.5005 | the same | R3 |
| Utilization at placement | cluster 52% +/- 2, network 50% +/- 2 | 52.8% (54.3% routed), 51.1% (53.2% routed), spares included | cluster the same | R3 (own floorplan check) |
| Spare cells | about 1% | 208 a cluster, 568 in the network, 64 at the top: 1,464 in 110 groups | 12 of each cluster's taken, 196 free | S2, E3, R3 |
| Top channels | 12 um | 11.34 um and 8.66 um | the same | R4 (own floorplan check) |
| SLVT share | 32% | cluster 0.9%, network 5.5%, top 4.3% | the same | R4 (own Vt check) |
| Router violations, DRC, LVS | none | none at every level | none | R4 (sign-off) |
| Power on the workload, as measured | | cluster 53.2 mW (macros 43.1 mW), network 23.6 mW, complex 241.6 mW | cluster 53.2 mW, complex 241.6 mW | R4 (sign-off) |
| Power with each macro at 2 mW alone | | cluster 22.2 mW, complex 117.3 mW | the same | R4 (from the sign-off figures) |
| Static IR drop, partitions | 1% | cluster 0.40%, network 0.26% | cluster 0.40% | R3 (sign-off) |
| Static IR drop, top | 2% | own check, each pin shape's own current: 0.44% VDD, 0.42% VSS; sign-off command: 1.995% and 1.585% | own 0.44% and 0.42%; sign-off 1.995% and 1.585% | R4 (own IR check, sign-off) |
| Top grid, M7 tracks over the partitions taken | | 27.4% (13.3% in release 1.2) | the same grid | G1 (`make pdn-tracks`) |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | cluster 28 of 30 and 20 of 20, network 26 of 30 and 16 of 20, top 29 of 30 and 19 of 20 | cluster 28 of 30 and 20 of 20, top 29 of 30 and 19 of 20 | R4 (sign-off) |
| Second stepping, cells added, removed or moved | 200 | | none (12 spares taken, 31 nets rerouted), base layers frozen | R3 (`make eco-bounds`, sign-off) |
| Second stepping, mask layers that differ | metal and via only | | M2 to M6, V1 to V5 | R4 (`make mask-diff`) |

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
- Every level of both revisions ends in SIGNOFF PASS with the release bars (runs R4), the tops among
  them, with no pending row.
- The top's grid has margin: the own IR check reads 0.44% and 0.42% against the top's 2%, with every
  partition pin shape fed with its own current, and the sign-off command's IR check reads 1.995% and
  1.585% (runs G1 and R4). The grid's rule stands in `flow/iex/pdn.tcl` and refuses a partition it
  cannot serve alike in every orientation (`make test-pdn-landings`, in CI).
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

- The sign-off command's IR check passes at the top by 0.005% on VDD (1.995%). Its model draws a
  partition's whole power at one terminal at its centre, and its figure rests on a landing pair of the
  grid's rule standing 0.34 to 0.40 um from each cluster's centre: the same rule with one pair more read
  2.81% and 2.45% (run G1). A change of a partition's width or of the landing pitch calls for that check
  again; the own IR check, on the current that the partitions draw, reads 0.44% to 0.46% either way.
- Electromigration is not judged: the kit states no current-density limits (no DCCURRENTDENSITY in its
  LEFs, none in the design rule manual's text). The largest currents of the new grid on the real load
  are 1.14 mA through a V6 landing of 28 cuts (0.04 mA a cut), 1.12 mA through an M7-M8 via of 147
  cuts, 2.28 mA through an M8-M9 via of 196 cuts, and 1.62 mA along an M8 strap (1.0 mA per um of
  width) (run G1).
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
- The latest flop at SS within the network is a spare flop, which drives nothing; the network's clock
  figures include it. Across the levels the latest is now a register of the top (run R4).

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
| `make pdn-tracks`, `make test-pdn-landings` | the share of the M7 tracks over each partition that the top's grid takes, and the grid's landing rule refusing partitions it cannot serve |
| `make mask-diff-previous MASK_PREVIOUS=DIR` | the partitions (layer by layer) and the base top (flat) against the build folder of an earlier release |
| `make layout-pictures`, `make mask-picture` | the pictures in `doc/images` (generated files) |
| `make model` | the Murphi models of the result-distribution rules (outside CI) |

The second stepping shares the network's build, so `eco/iex_network` in the hand-off is a link to
`base/iex_network`. The kit has one RC corner, so each level has one SPEF, which serves all three
Liberty corners. The SDC files source a helper of the sign-off installation that sets each port budget
from the mean clock arrival at the registers; the integration notes give the budgets without it.

`build/` is a link to a folder outside the checkout; make it by hand (`ln -s /var/cache/NAME build`)
or let make create a plain folder.
