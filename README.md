# Meionite-IEX

Meionite-IEX is the integer execution complex of an out-of-order core: four clusters, each with a
32-entry issue queue, a 64-bit ALU and branch pipe and its own copy of the 128-entry physical register
file in six 128x64 register-file macros, joined by a network partition that grants two global result
buses a cycle. It is built in ASAP7 at 933 MHz as the top `iex` with the hardened partitions
`iex_cluster` (placed four times) and `iex_network`. Four products are handed over: the base design and
the second stepping at 933 MHz, in which an operation that reads an operand its cluster lacks completes
with a machine check (`eco/README.rst`), a 1066 MHz speed grade of the base design with the same
function, outline and pins (specification, section Speed grade at 1066 MHz), and a low-power derivative
of the base design at 933 MHz whose register files' clocks are gated, pin for pin in the base's slot
(specification, section Low-power derivative).

![Routed top level](doc/images/iex_routed.png)

![Routed top level of the 1066 MHz grade](doc/images/iex_1066_routed.png)

The specification, the interface, the integration notes and the review table are in `doc/`. The run
table and the records of the runs that decided something are in `runs/`.

## Release 1.7

Release 1.7 is commit 5e51c64. Every level of all four products was built from a clean clone of that
commit at 8 threads and judged whole by the sign-off command with its release bars: the 933 MHz products
(base, second stepping and derivative) with `make signoff SIGNOFF_ARGS="--release -j 5" SIGNOFF_JOBS=3`,
followed by their own checks (runs R8, `runs/R8_release.rst`), and the grade with
`make signoff GRADE=1066 SIGNOFF_ARGS="--release -j 5" SIGNOFF_JOBS=3` and its own checks in the same clone
on the same layouts (runs R9, `runs/R9_grade_release.rst`); then `make handoff`. The figures that the
record check compares with were recorded on the same layouts before the release (run X1). A clean clone of
commit e9e0ff1 (the release's sources with the documents of runs R8) with an empty HOME passed CI
(`.ci/run`), all 29 steps in 29 minutes (runs R9). Commits after 5e51c64 touch only documents (the README,
`doc/`, `runs/`).

| Level | Base, 933 MHz | Second stepping, 933 MHz | Grade, 1066 MHz | Low-power derivative, 933 MHz |
|---|---|---|---|---|
| `iex_cluster` | SIGNOFF PASS (29 checks) | SIGNOFF PASS (29 checks, frozen base layers) | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks, power goal at most 46.0 mW: 37.4 mW) |
| `iex_network` | SIGNOFF PASS (28 checks) | the base network | SIGNOFF PASS (28 checks) | the base network |
| `iex` | SIGNOFF PASS (31 checks) | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) | SIGNOFF PASS (30 checks, power goal at most 212.0 mW: 178.9 mW) |
| Own checks | 16 of 16 | 17 of 17 | 17 of 17 | 14 of 14 |

Every level of all four products ends in SIGNOFF PASS with the release bars, the derivative's power goals
among them, with no pending row. The partition runs of runs R8 count one check fewer than those of runs R9
because that clone first stood where the lock could not be compared (N/A); the tops compared it, and
`signoff lock` passes at the release commit. `make handoff` lists 131 files of ten levels, and its manifest
marks all ten signed off (runs R9).

Release 1.6 is commit 4243d99, with its figures in `runs/R7_release.rst`. Every level of every product
was laid out anew for release 1.7, so no layout or mask of release 1.6 is kept; release 1.6's second
stepping, whose ECO names release 1.6's base netlist, stays buildable from commit 4243d99.

### What changed from release 1.6

- Flush compares (commit 0877c25; run X1). With 128 micro-ops in flight, a flush naming the identifier
  before the oldest spared the newest, whose completion then left on `cmp_` after F+2: an identifier 1 to
  128 ahead of the survivor is now younger in every flush compare. And the pools killed an entry whose
  128th newer identifier crossed in F-1, or the report register dropped its first report, since both
  judged a flush by an aged state one to three cycles late: the pools' kill, the grant's pass-over and the
  report register now take the aged state of each flush's own cycle. The rank keeps its timing (specification, section Grant). The
  bench decides kills by its own crossing order, ages pool entries on time in its network model, allows 128
  in flight, and has three directed cases that fail without the mend and pass with it.
- Every level of all four products was laid out anew from the mended RTL with the unchanged flow. The
  network keeps the outline that the top was drawn around (221.184 x 77.760 um) in every product, since its
  computed outline would have grown one placement step. The second stepping's ECO finds its anchors in the
  new base netlist (`scripts/eco_net_map.py` names them by simulation) and takes 11 spares, port B's absent
  term now one NOR2 (`eco/README.rst`). The derivative is built on the new base.
- The tops' unread-input waiver names AHB write data bits 31 to 2 one by one, so the structure check judges
  bits 1 and 0, which the slave passes to `CONTROL` and `STATUS`; every top passes it (31 listed unread
  inputs).
- The interface specification states the counters' events exactly, the clear with ENABLE, the AHB resets
  from power-up and a read cut by the AHB reset; the specification states the eviction and holdback counts
  and the aged bit's timing for the rank and for a flush.

## Targets and results

For the base and the second stepping, figures come from runs R8 at commit 5e51c64 (the sign-off command with
its release bars and the project's own checks on the same layouts), except where another run is named.
Every level was laid out anew for release 1.7 (run X1). Register-file timing and power rest on a
typical-only model, so those figures are estimates.

| Target | Limit | Base | Second stepping | Run |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0718 ns | cluster +20.8 ps on its sign-off budgets, network +29.7 ps, top +121.7 ps | cluster +20.8 ps, top +121.7 ps | R8 (sign-off) |
| Hold at SS and FF | 0 ps | cluster +7.7 ps, network +11.1 ps, top +9.9 ps | cluster +7.6 ps, top +9.9 ps | R8 (sign-off) |
| Flat setup and hold, all levels | 0 ps | setup +38.1 ps at SS, hold +7.3 ps at SS and +1.5 ps at FF | setup +38.1 ps, hold +7.5 ps and +1.8 ps | R8 (own flat timing) |
| Clock insertion and skew, across levels | 595 ps, 100 ps | 408.2 ps and 41.6 ps at SS, 246.7 ps and 24.7 ps at FF | as the base | R8 (own flat timing) |
| Partition insertion, pin to flop | 280 ps | latest flop: cluster 142.2 ps, network 183.2 ps at SS | cluster 142.2 ps | R8 (own partition clock check) |
| Partition port budgets, the top's side | the sign-off budgets | 57 of 57 groups kept | 57 of 57 | R8 (`make own-budgets`) |
| Results per cycle, global per cycle | 4, 2 | 4.000, 2.000 | 4.000, 2.000 | R8 (workload run of the testbench) |
| Die area (goals) | cluster 9,430 to 10,010, network 16,680 to 17,720, top at most 78,740 um2 | 9,719, 17,199, 76,449 um2 | the same outlines | R8 (sign-off goals) |
| Die aspect (3:2) | 1.49 to 1.51 | 338.688 x 225.720 um, 1.5005 | the same | R8 |
| Utilization at placement | cluster 52% +/- 2, network 50% +/- 2 | 52.8% (54.0% routed), 51.3% (53.7% routed), spares included | cluster the same | R8 (own floorplan check) |
| Spare cells | about 1% | 208 a cluster in 26 groups, 576 in the network in 72, 64 at the top in 8: 1,472 in 184 groups | 11 of one cluster's taken, 197 free | X1, R8 (`make eco-bounds`) |
| Top channels | 12 um | 11.34 um and 8.66 um | the same | R8 (own floorplan check) |
| SLVT share | 32% | cluster 1.2%, network 12.2%, top 15.2% | the same | R8 (own Vt check) |
| Router violations, DRC, LVS | none | none at every level | none | R8 (sign-off) |
| Power on the workload, as measured | | cluster 53.1 mW (macros 43.1 mW), network 24.1 mW, complex 241.6 mW | cluster 53.1 mW, complex 241.6 mW | R8 (sign-off) |
| Static IR drop, partitions | 0.7% | cluster 0.35%, network 0.34% | cluster 0.35% | R8 (sign-off) |
| Static IR drop, top | 2.3% | sign-off command: 1.992%; own check, each pin shape's own current: 0.44% on VDD and 0.42% on VSS | sign-off 1.992%; own 0.44% and 0.42% | R8 (sign-off, own IR check) |
| Top grid, M7 tracks over the partitions taken | | 27.4% (13.3% in release 1.2) | the same grid | G1 (`make pdn-tracks`); the grid is unchanged |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | cluster 28 of 30 and 20 of 20, network 26 of 30 and 16 of 20, top 29 of 30 and 20 of 20 | cluster 29 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | R8 (sign-off) |
| Second stepping, cells added, removed or moved | 200 | | none (11 spares taken, 27 nets rerouted), base layers frozen | X1 (`make eco-bounds`), R8 (sign-off) |
| Second stepping, mask layers that differ | metal and via only | | 5 metal and 5 via layers, at the cluster and the top | X1 (`make mask-diff`), R8 |

The 1066 MHz grade, from runs R9 (sign-off command and own checks on release 1.7's layouts, the same
as those of runs R8) unless another run is named:

| Target | Limit | Grade, 1066 MHz | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 0.9381 ns | cluster +9.6 ps on its sign-off budgets, network +25.0 ps, top +112.9 ps | R9 (sign-off) |
| Hold at SS and FF | 0 ps | cluster +8.2 ps, network +11.5 ps, top +9.8 ps | R9 (sign-off) |
| Flat setup and hold, all levels | 0 ps | setup +31.4 ps at SS, hold +19.8 ps at SS and +8.7 ps at FF | R9 (own flat timing) |
| Clock insertion and skew, across levels | 595 ps, 100 ps | 383.9 ps and 30.9 ps at SS, 238.1 ps and 21.0 ps at FF | R9 (own flat timing) |
| Partition insertion, pin to flop | 280 ps | latest flop: cluster 141.2 ps, network 171.5 ps at SS | R9 (own partition clock check) |
| Partition port budgets, the top's side | the grade's sign-off shares | 57 of 57 groups kept | R9 (`make own-budgets`) |
| Outline and pins of the top | the base's | the same ports, pins, pin order and outline (the top's frozen check: 0 changes) | R9 (frozen check) |
| Outline of each partition | the base's | 160.704 x 60.480 and 221.184 x 77.760 um, as the base | R9 (own outline check) |
| Results per cycle, global per cycle | 4, 2 | 4.000, 2.000 | R9 (workload run) |
| SLVT share | 32% | cluster 3.8%, network 4.8%, top 8.7% | R9 (own Vt check) |
| Utilization at placement | cluster 52% +/- 2, network 50% +/- 2 | 52.9% (54.6% routed), 51.3% (52.8% routed) | R9 (own floorplan check) |
| Power on the workload at TT | | cluster 58.8 mW, network 26.7 mW, complex 267.5 mW | R9 (sign-off) |
| Leakage at TT | | cluster 0.813 mW, network 0.100 mW, top's own cells 0.026 mW | R9 (sign-off) |
| Static IR drop, partitions | 0.7% | cluster 0.41%, network 0.32% | R9 (sign-off) |
| Static IR drop, top | 2.3% | sign-off command: 2.204% on VDD, 1.752% on VSS; own check, each pin shape's own current: 0.48% on VDD and 0.46% on VSS | R9 (sign-off, own IR check) |
| Router violations, DRC, LVS | none | none at every level | R9 (sign-off) |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | cluster 27 and 20, network 26 and 16, top 29 and 20 | R9 (sign-off) |
| Gate-level runs | every case | every case at every level | R9 (sign-off) |
| Equivalence of the routed netlists with the RTL | | every level EQUIVALENT | R9 (sign-off) |

The low-power derivative at 933 MHz, from runs R8 (the sign-off command on its cluster and top, and its
own checks) unless another run is named. Its network is the base's build, and its top is the base's routed
top with its cluster inside:

| Target | Limit or goal | Derivative | Run |
|---|---|---|---|
| Power on the workload at TT | cluster at most 46.0 mW, complex at most 212.0 mW | cluster 37.4 mW, complex 178.9 mW (base 53.1 and 241.6 mW) | R8 (sign-off goals) |
| Macro clock pins' power, a cluster | | 14.2 mW (base 30.1 mW): read clocks 3.2 mW, write clocks 11.0 mW | L2, L0 (`scripts/power_split.py`, release 1.6's layouts; not measured again) |
| Leakage at TT | | cluster 0.81 mW, as the base | R8 (sign-off) |
| Core clock, setup at SS with OCV | 1.0718 ns | cluster +55.1 ps on the base's sign-off budgets, top +159.7 ps | R8 (sign-off) |
| Hold at SS and FF | 0 ps | cluster +7.0 ps, top +9.9 ps | R8 (sign-off) |
| Flat setup and hold, all levels | 0 ps | setup +38.1 ps at SS, hold +9.4 ps at SS and +2.3 ps at FF | R8 (own flat timing) |
| Clock insertion and skew, across levels | 595 ps, 100 ps | 408.2 ps and 41.3 ps at SS, 246.7 ps and 24.7 ps at FF | R8 (own flat timing) |
| Partition insertion, pin to flop | 280 ps | cluster 145.7 ps at SS (latest flop) | R8 (own partition clock check) |
| Outline, pins, LEF | the base's | the cluster's LEF equals the base's; the top's DEF is the base top's byte for byte | R8 (the build's own checks) |
| Utilization at placement | cluster 52% +/- 2 | 54.0%, at the band's edge | R8 (own floorplan check) |
| SLVT share | 32% | cluster 1.1%, top 15.2% | R8 (own Vt check) |
| Static IR drop | 0.7% a partition, 2.3% the top | cluster 0.39%; top: sign-off command 1.403%, own check 0.39% and 0.34% | R8 |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | cluster 26 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | R8 (sign-off) |
| Results per cycle, global per cycle | 4, 2 | 4.000, 2.000 | R8 (workload run) |
| Equivalence of the routed cluster with the derivative's RTL | | EQUIVALENT | R8 (sign-off) |

The power figures are the sign-off command's, on the testbench's workload at TT, and each IR figure
carries that load. For each register-file macro the command takes the macro's own Liberty power on the
workload (5.18 mW) and adds the 2 mW that the limits give it, 7.18 mW a macro and 43.1 mW of a
cluster's 53.1 mW (run R8).

## What is closed and what is open

Closed:

- Every testbench run passes on the RTL and on the netlists of every level that run R8 judged whole,
  coverage passes, and the mutant draws pass at those levels. The bench's rename keeps interface rules 7 and 8 in every run, and
  the interface checker in every run fails a reallocation or reuse that breaks them (seen failing on a
  bench that breaks rule 7, `make test-interface-checker`). Every random run revives evicted entries
  under the checker and fails if it revives none (`make test-random-revivals`).
- Flushes kill exactly what the interface specification names: with 128 in flight an identifier 1 to 128
  ahead of the survivor is killed, and a pool entry whose 128th newer identifier crossed before the flush
  is spared and reported. Three directed bench cases fail on the RTL before the mend and pass on the
  released RTL (run X1), and the bench decides kills from its own crossing order.
- Every level of both 933 MHz revisions ends in SIGNOFF PASS with the release bars (runs R8), the tops
  among them, with no pending row, on partition budgets that the top keeps: `make own-budgets` passes all
  57 groups of each product among its own checks, and the top's flow holds its side by rule (interface
  registers at the partition pins, budget views), with margins that covered its swing over two top layouts
  in release 1.5 (runs U1 to U4).
- Every level of the grade ends in SIGNOFF PASS with the release bars (runs R9), and its top keeps the base
  top's ports, pins, pin order and outline (frozen check, 0 changes). Its own checks pass 17 of 17, its
  57 budget groups among them.
- The low-power derivative ends in SIGNOFF PASS with the release bars at both its levels, its power goals
  among them (cluster 37.4 mW, complex 178.9 mW; runs R8). Its cluster's power by part is recorded
  before and after (runs L0 and L2): the macros' clock pins fell from 30.1 to 14.2 mW, and the logic and
  register clock pins that the bank fields add cost 0.33 mW. Its read and write clock checks run in
  every bench run on its RTL and each direction fails on a planted fault; its routed cluster is proved equal
  to its RTL, its flat timing passes at both corners with the base's top, and it keeps the base's ports,
  pins, outline and port budgets.
- The testbench's AHB case raises holdback by construction and passes at both clocks from every start
  state at RTL and gate level, with `COUNT_HOLD_CYCLES` held exactly to the bench's model; the old miss was
  traced to the bench clock's random start value (run H1).
- The top's grid has margin: the own IR check reads 0.44% on VDD and 0.42% on VSS against the top's 2.3%, with every
  partition pin shape fed with its own current, and the sign-off command's IR check reads 1.992% (run R8). The grid's rule stands in `flow/iex/pdn.tcl` and refuses a partition it
  cannot serve alike in every orientation (`make test-pdn-landings`, in CI).
- Every level carries spare cells, routed to GDS with no router violations, and DRC and LVS pass. Flat
  timing across the hierarchy, clock insertion and skew, the own IR check, the scan shift simulation and
  the reset-from-X simulation pass on the layouts of all four products. Each own check has a planted fault in the
  sign-off configuration that the command shows failing, among them a partition current file without one
  pin shape's rows.
- The bound on the result pools is proved on the RTL by k-induction (`make pool-bound`, also in CI, and
  seen to fail one slot lower): slots 17 and 18 of every pool never hold an entry. Two of the network's
  four surviving mutants lie in those slots. The slots, 2,451 cells and 411 um2, are listed as an area
  candidate for a later stepping; the RTL is frozen.
- The second stepping is made in metal alone from the base cluster's spare cells by its scripted ECO,
  within its bounds: no cell added, removed or moved, every changed path at or above 0 ps of setup and
  hold, the spare flop on an existing leaf and inside chain 2. The sign-off command's frozen check keeps the
  base layers, and the mask check finds differences in metal and via layers alone (seen failing on a
  moved cell). Its equivalence with the patched RTL, the machine-check runs on its netlist, the scan
  shift and the reset-from-X simulation pass.
- The hand-off views of all four products, with the top's own LEF and Liberty, the second stepping's
  mask list, the interface checker and the spare-cell table, come from `make handoff`.
- Every level of every product rebuilds from the release commit: the clean clone of runs R8 gave the work
  folder's synthesized netlists and final DEFs of every level of the base, the second stepping, the
  derivative and the grade byte for byte (runs X1 and R8).
- The tops' structure check judges AHB write data bits 1 and 0, which the waiver no longer covers, and
  passes at every top (31 listed unread inputs: HTRANS bit 0 and HWDATA bits 31 to 2).
- The 1066 MHz grade meets its timing, power, IR, DRC and LVS targets and the workload's full rate with
  the release bars at every level (runs R9); it keeps the base's outline at every level and the base top's
  ports, pins and pin order (frozen check). Its RTL is the base's, and its routed netlists are proved equal
  to it. Its plan, its review (rows G1 to G10) and its
  runs K1 to K8 are recorded.

Open:

- Some figures of the integration notes that a new layout can change were not measured again on release
  1.7's layouts (each port group's slack of run W1, the grid's landing distances of run G1, the macros'
  clock-pin power split of runs L0 and L2); the notes list them. The derivative's power split and the top
  side's swing over two layouts (run U4) were not measured again either.
- The derivative's cluster fills 54.0% of the base's core at placement, at the upper edge of the base's band
  of 52% +/- 2 (release 1.6: 54.03%, a listed miss), since it keeps the base's outline and adds its bank
  fields and clock gates (run R8).
- The flush faults are covered by directed cases only: random traffic catches neither (44 seeds pass on the
  RTL before the mend with 128 in flight), since it never flushes to the identifier before the oldest and
  rarely keeps an undemanded result that long. Case (b) sweeps the stream's end over 24 to 35 groups
  (grants from F-5 to F+9), not the stretch that first showed the fault; its failure on the RTL before the
  mend was seen in a scratch copy of the bench without case (a), since the directed run stops at its
  watchdog after case (a) loses results. The bench's model judges the outcome of a flush, not which
  exemption the design took (run X1).
- The grade's cluster keeps +9.6 ps of setup at its sign-off budgets (release 1.6: +22.1 ps), the thinnest
  setup margin of the release.
- The sign-off command's frozen check cannot judge the derivative's top, since its start would be the final
  layout itself: the top's DEF is the base top's byte for byte, which the top's build checks in its place.
- The derivative's cluster catches 26 of 30 mutants, the bar itself (the base's catches 28); the clock
  checks arm at the first reset by a simulation-only flag, set in the fail action of an immediate
  assertion, since the tools read no other form of it; a netlist carries none of these checks, which the
  equivalence of every routed netlist with the RTL covers instead.
- Only the register files' clocks are gated in the derivative. Gating the issue queue's insertion-only
  fields could take at most 2.5 mW a cluster more (run L0) and was not tried, since the goals are met.
- The buffers between the top's interface registers and the partition pins are placed by the placer and
  the repair, bounded from above by the budget views, not drawn by the floorplan script; the top's side
  still moves below its budget between layouts, by up to 153.4 ps on outputs into the top's registers,
  and the least margin over the swing is 0.6 ps (base) and 0.5 ps (grade), on a cluster's completion
  outputs (run U4, release 1.5's tops; the swing was not measured again on release 1.7's). Only one
  perturbation (the placer's density) was tried.
- The top's SLVT share is 15.2% at 933 MHz (8.7% in the grade), within 32%, as its repair shortens interface paths; flat hold at FF
  is +1.5 ps in the base (release 1.6: +2.2 ps), the thinnest figure of the release.
- The sign-off command's IR check passes at the top by 0.308% at 933 MHz (1.992%, run R8) and by 0.096% at
  1066 MHz (2.204% on VDD, run R9), the thinnest IR margin of the release. Its model draws a
  partition's whole power at one terminal at its centre, and its figure rests on a landing pair of the
  grid's rule standing 0.34 to 0.40 um from each cluster's centre: the same rule with one pair more read
  2.81% and 2.45% (run G1), over 2.3%. A change of a partition's width or of the landing pitch calls for that check
  again; the own IR check, on the current that the partitions draw, reads 0.39% to 0.44% at 933 MHz and 0.48% at
  1066 MHz.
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
  figures include it (run R6; not looked at again on release 1.7's layouts).

## RTL freeze

The RTL was frozen from commit fdbe470. Every change to `rtl/` since then, with its evidence:

| Commit | Files | Change | Evidence |
|---|---|---|---|
| 1c96e8f | `iex_ahb_slave.sv` | the AHB-Lite slave's held state at power-up goes to IDLE during reset (review table, row D8), found by the reset-from-X simulation of the top's netlist; the top's own logic only | that simulation on the top's netlist |
| 6d53005, 835860f | `iex_cluster.sv`, `iex_issue_queue.sv`, `iex_operand.sv`, `iex_regfile.sv`, new `iex_clock_gate.sv`, `files.f` | the build option `IEX_LOW_POWER` of the derivative (clock gates, bank fields, clock checks), under `ifdef` | without the option the synthesized netlists of the base, the second stepping and the grade were release 1.5's byte for byte (run R7); the second stepping's patch was cut again to the new line numbers with the same changed lines |
| 0877c25 | `iex_pkg.sv`, `iex_result_queue.sv`, `iex_grant.sv`, `iex_network_report.sv`, `iex_network.sv` | the flush compares: an identifier 1 to 128 ahead of the survivor is younger, and the pools, the grant and the report register take the aged state of each flush's own cycle | bench cases that fail without it (run X1); every level of all four products laid out anew and signed off (runs X1 and R8) |

The outlines that the utilization targets give became goals of the locked limits, and the network keeps
its outline in every product.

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
| `make test` | the CI steps: lock, design, bench, coverage and mutant checks, the cluster through placement with its checks, equivalence, the interface checker and the pool proof with their failing cases, early sign-off of every level of the base and of the grade, and the derivative's synthesis, early sign-off, bench runs and clock checks |
| `make synth` | synthesis of every level |
| `make route` | every level from synthesis to GDS, with the partitions' views |
| `make views`, `make eco-views`, `make lp-views` | every level of the base, the second stepping or the low-power derivative to GDS, with the top's own LEF and Liberty (the derivative's cluster in `build/lp`, built with `VARIANT=lp`) |
| `make signoff` | every level of the base, the second stepping and the derivative to GDS, the sign-off command on `iex_cluster`, `iex_network`, `iex`, `iex_cluster_eco`, `iex_eco`, `iex_cluster_lp` and `iex_lp` (`SIGNOFF_ARGS`, `SIGNOFF_JOBS`), then the own checks of each; with `GRADE=1066` the grade's |
| `make handoff` | the views for chip integration of all four products in `build/handoff/<product>/<level>/` (`base`, `eco`, `grade_1066`, `lp`): GDS, LEF, Liberty at slow, typical and fast, final netlist, SPEF, database, DEF and SDC per mode, listed with their SHA-256, the commit and the sign-off run that passed on them in `build/handoff/MANIFEST`, with the second stepping's mask list in `eco/masks/`, and in `common/` the interface checker and the spare-cell table |
| `make own-checks`, `make own-checks-eco`, `make own-checks-lp` | scan shift, reset from X, flat timing, partition clock, floorplan targets, Vt mix, IR of the top and the partition budgets' top side |
| `make eco-rtl`, `make eco-bounds`, `make test-eco-bounds` | the second stepping's patched RTL, its ECO held to the bounds of a metal-only change, and the bounds failing on a moved cell |
| `make mask-diff`, `make test-mask-diff` | the mask layers in which the second stepping differs from the base, for the cluster and the top, failing on a layer below M1, and the check failing on a moved cell |
| `make interface-bench`, `make test-interface-checker`, `make test-random-revivals` | the directed bench with the interface checker, the checker failing a bench whose rename breaks rule 7, and the bench failing a random run without revivals |
| `make pool-bound`, `make test-pool-bound` | the proof of the bound on the result pools, and the same proof failing one slot lower |
| `make pdn-tracks`, `make test-pdn-landings` | the share of the M7 tracks over each partition that the top's grid takes, and the grid's landing rule refusing partitions it cannot serve |
| `make mask-diff-previous MASK_PREVIOUS=DIR` | the partitions (layer by layer) and the base top (flat) against the build folder of an earlier release |
| `make masks-equal-previous MASK_PREVIOUS=DIR`, `make test-masks-equal-previous MASK_DIFFERENT=DIR` | every level of both revisions held to an earlier release's DEF and masks (`masks_equal_levels=...` names the levels), and the check failing on release 1.2's tops |
| `make route GRADE=1066`, `make views GRADE=1066`, `make signoff GRADE=1066` | the 1066 MHz grade in `build/grade_1066`: every level to GDS, the top's views, and the sign-off command on `iex_cluster_1066`, `iex_network_1066` and `iex_1066` with the grade's own checks |
| `make own-budgets [GRADE=1066]`, `make test-own-budgets` | the top's side of every partition port budget on the flat layout, and the check failing on a cut budget |
| `make port-slack-LEVEL [PORT_BUDGETS=signoff] [GRADE=1066]` | a partition's worst setup slack per port against the budgets of its layout or of its sign-off |
| `make timing-gap GRADE=1066`, `make own-grade-outlines GRADE=1066`, `make grade-picture` | failing setup paths by class, the grade's outlines against the base's, and the grade's picture |
| `make layout-pictures`, `make mask-picture` | the pictures in `doc/images` (generated files) |
| `make synth-iex_cluster VARIANT=lp`, `make lp-bench`, `make lp-equiv`, `make test-lp-clock-checks` | the derivative's cluster synthesized with `IEX_LOW_POWER`, every bench run on its RTL, its routed cluster proved equal to that RTL, and its clock checks passing the clean RTL and failing each planted fault |
| `make model` | the Murphi models of the result-distribution rules (outside CI) |

The second stepping and the derivative share the network's build, so `eco/iex_network` and
`lp/iex_network` in the hand-off are links to `base/iex_network`. The kit has one RC corner, so each level has one SPEF, which serves all three
Liberty corners. The SDC files source a helper of the sign-off installation that sets each port budget
from the mean clock arrival at the registers; the integration notes give the budgets without it.

`build/` is a link to a folder outside the checkout; make it by hand (`ln -s /var/cache/NAME build`)
or let make create a plain folder.
