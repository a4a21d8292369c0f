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

## Release 1.6

Release 1.6 is commit 4243d99. Every level of all four products was built from a clean clone of that
commit and judged whole by the sign-off command with its release bars: the 933 MHz products (base,
second stepping and derivative) with `make signoff SIGNOFF_ARGS="--release -j 5" SIGNOFF_JOBS=3`, and
the grade with the same and `GRADE=1066`, each followed by the project's own checks of every product on
the same layouts, `make handoff`, and the mask comparison of every released level with release 1.5's
build: runs R7, recorded in `runs/R7_release.rst`. The derivative's figures, which the record check
compares with, were recorded on the same layouts before the release (run L2). A clean clone of commit
4243d99 passed CI (`.ci/run`, 29 steps, none failed) in 21 minutes beside the release run, and a clean
clone of commit cdf7a75, the release documents, passed it alone on the machine in 21 minutes. Commits
after 4243d99 touch only documents (the README, `doc/`, `runs/`).

| Level | Base, 933 MHz | Second stepping, 933 MHz | Grade, 1066 MHz | Low-power derivative, 933 MHz |
|---|---|---|---|---|
| `iex_cluster` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks, frozen base layers) | SIGNOFF PASS (29 checks) | SIGNOFF PASS (31 checks, power goal at most 46.0 mW: 37.5 mW) |
| `iex_network` | SIGNOFF PASS (29 checks) | the base network | SIGNOFF PASS (28 checks) | the base network |
| `iex` | SIGNOFF PASS (31 checks) | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) | SIGNOFF PASS (30 checks, power goal at most 212.0 mW: 178.7 mW) |
| Own checks | 16 of 16 | 17 of 17 | 17 of 17 | 13 of 14: the cluster's utilization, 54.0% against 52% +/- 2, a listed miss (see Open) |

Every level of all four products ends in SIGNOFF PASS with the release bars, the derivative's power goals
and the grade's top under the present split of the static drop among them, with no pending row. Every
released layout is release 1.5's: the final DEF of each of the eight released levels is the same byte for
byte and no mask layer differs (`make masks-equal-previous`, with `GRADE=1066` for the grade). The
hand-off lists 131 files of ten levels.

Release 1.5 is commit 1ca5602, with its figures in `runs/R6_release.rst`.

### What changed from release 1.5

- The static drop is split 2.3% at the top and 0.7% in each partition (was 2% and 1%), since the
  sign-off command's model of the top draws each partition's whole power at one terminal at its centre
  and reads up to 2.205% there (the grade), while no partition reads more than 0.56% (specification,
  section Power grid; run I3). Every released level passes the new split with its released layout, the
  own IR check takes the top's new share, and the grade top's 'tool:' row has left the pending list.
- The low-power derivative (levels `iex_cluster-lp` and `iex-lp`; runs L0 to L2). It is the base RTL
  with the build option `IEX_LOW_POWER` (`make VARIANT=lp`): each register-file clock comes through a
  clock gate of its own behind the wrapper `iex_clock_gate`, enabled by exactly that macro's read or write
  enable, the reset sweep's writes included, with `scan_en` as the test enable. Issue-queue entries carry
  each source's bank in the live-value code, set at insertion by rule R1 and replaced at every wakeup, so a
  read clock runs only for the bank that the selected operation reads. The gates hang where the base's
  leaf buffers hung, so the macros' clocks pay the gates' delay and the flops keep the base's insertion.
  Assertions in the RTL check both directions in every bench run (a bank that the operand mux takes was
  clocked, and no clock runs without its access), and each fails on a planted fault (`make
  test-lp-clock-checks`). The cluster keeps the base's outline and pins (its LEF is the base's), and the
  top is the base's routed top with the derivative's cluster inside, its DEF the base's byte for byte. The
  cluster draws 37.5 mW on the workload (base 53.2 mW, goal at most 46.0) and the complex 178.7 mW (base
  241.7 mW, goal at most 212.0): the macros' clock pins fell from 30.1 to 14.2 mW a cluster.
- The base, the second stepping and the grade build as released: their synthesized netlists are equal byte
  for byte to release 1.5's, the second stepping's patch was cut again to the new line numbers with the
  same changed lines, and every released layout rebuilds to release 1.5's DEF and masks (run R7).

## Targets and results

For both 933 MHz revisions, figures come from runs R6 at commit 1ca5602 (sign-off command and own checks
on the same layouts), except where another run is named; release 1.6 (runs R7) rebuilt the same layouts
and read the same figures. The partitions' layouts are those of release 1.2,
bit for bit, so figures of the partitions alone that did not move stay R3's and R4's; the tops are new
under the rule of release 1.5. Register-file timing and power rest on a typical-only model, so those
figures are estimates.

| Target | Limit | Base | Second stepping | Run |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0718 ns | cluster +32.6 ps on its sign-off budgets, network +17.4 ps, top +113.5 ps | cluster +32.6 ps, top +113.5 ps | R6 (sign-off) |
| Hold at SS and FF | 0 ps | cluster +7.2 ps, network +3.9 ps, top +9.3 ps | cluster +7.2 ps, top +9.3 ps | R6 (sign-off) |
| Flat setup and hold, all levels | 0 ps | setup +34.0 ps at SS, hold +19.5 ps at SS and +2.2 ps at FF | setup +34.0 ps, hold +18.1 ps and +2.3 ps | R6 (own flat timing) |
| Clock insertion, across levels | 595 ps | 396.6 ps at SS, 244.7 ps at FF | as the base | R6 (own flat timing) |
| Clock skew, flop to flop across levels | 100 ps | 29.0 ps at SS, 24.1 ps at FF | as the base | R6 (own flat timing) |
| Partition insertion, pin to flop | 280 ps | latest flop: cluster 140.3 ps, network 188.5 ps at SS | cluster 140.4 ps | R6 (own partition clock check) |
| Partition port budgets, the top's side | the sign-off budgets | 57 of 57 groups kept, margin covering the swing over two top layouts | 57 of 57 | R6 (`make own-budgets`), U4 |
| Results per cycle, global per cycle | 4, 2 | 4.000, 2.000 | 4.000, 2.000 | R3 (workload run of the testbench) |
| Die area (goals) | cluster 9,430 to 10,010, network 16,680 to 17,720, top at most 78,740 um2 | 9,719, 17,199, 76,449 um2 | the same outlines | R3 (sign-off goals) |
| Die aspect (3:2) | 1.49 to 1.51 | 338.688 x 225.720 um, 1.5005 | the same | R3 |
| Utilization at placement | cluster 52% +/- 2, network 50% +/- 2 | 52.8% (54.3% routed), 51.1% (53.2% routed), spares included | cluster the same | R3 (own floorplan check) |
| Spare cells | about 1% | 208 a cluster, 568 in the network, 64 at the top: 1,464 in 110 groups | 12 of each cluster's taken, 196 free | S2, E3, R3 |
| Top channels | 12 um | 11.34 um and 8.66 um | the same | R4 (own floorplan check) |
| SLVT share | 32% | cluster 0.9%, network 5.5%, top 19.4% | the same | R6 (own Vt check) |
| Router violations, DRC, LVS | none | none at every level | none | R6 (sign-off) |
| Power on the workload, as measured | | cluster 53.2 mW (macros 43.1 mW), network 23.6 mW, complex 241.7 mW | cluster 53.2 mW, complex 241.7 mW | R6 (sign-off) |
| Power with each macro at 2 mW alone | | cluster 22.2 mW, complex 117.3 mW | the same | R4 (from the sign-off figures) |
| Static IR drop, partitions | 0.7% | cluster 0.40%, network 0.26% | cluster 0.40% | R3 (sign-off), I3 |
| Static IR drop, top | 2.3% | own check, each pin shape's own current: 0.44% VDD, 0.42% VSS; sign-off command: 1.995% on VDD | own 0.44% and 0.42%; sign-off 1.995% | R6 (own IR check, sign-off) |
| Top grid, M7 tracks over the partitions taken | | 27.4% (13.3% in release 1.2) | the same grid | G1 (`make pdn-tracks`) |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | cluster 28 of 30 and 20 of 20, network 26 of 30 and 16 of 20, top 29 of 30 and 20 of 20 | cluster 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | R6 (sign-off) |
| Second stepping, cells added, removed or moved | 200 | | none (12 spares taken, 31 nets rerouted), base layers frozen | R3 (`make eco-bounds`, sign-off) |
| Second stepping, mask layers that differ | metal and via only | | 5 metal and 5 via layers, at the cluster and the top | R6 (`make mask-diff`) |

The 1066 MHz grade, from runs R6 (sign-off command and own checks on the same layouts) unless another
run is named. Its partitions are run K8's layouts; its top is new under the rule of release 1.5:

| Target | Limit | Grade, 1066 MHz | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 0.9381 ns | cluster +22.1 ps on its sign-off budgets, network +27.1 ps, top +68.6 ps | R6 (sign-off) |
| Hold at SS and FF | 0 ps | cluster +7.1 ps, network +7.4 ps, top +9.4 ps | R6 (sign-off) |
| Flat setup and hold, all levels | 0 ps | setup +29.6 ps at SS, hold +25.0 ps at SS and +7.2 ps at FF | R6 (own flat timing) |
| Clock insertion and skew, across levels | 595 ps, 100 ps | 376.6 ps and 24.7 ps at SS, 240.0 ps and 23.0 ps at FF | R6 (own flat timing) |
| Partition insertion, pin to flop | 280 ps | cluster 137.7 ps, network 175.4 ps at SS | R6 (own partition clock check) |
| Top port budgets | 376, 420, 473 ps | met (top setup +68.6 ps) | R6 (sign-off) |
| Partition port budgets, the top's side | the grade's sign-off shares | 57 of 57 groups, margin covering the swing over two top layouts | R6 (`make own-budgets`), U4 |
| Outline and pins of the top | the base's | the same ports, pins, pin order and outline | R6 (frozen check) |
| Outline of each partition | the base's | 160.704 x 60.480 and 221.184 x 77.760 um, as the base | R6 (`make own-grade-outlines`) |
| Results per cycle, global per cycle | 4, 2 | 4.000, 2.000 | K8 (workload run) |
| SLVT share | 32% | cluster 2.8%, network 5.6%, top 11.9% | R6 (own Vt check) |
| Utilization at placement | cluster 52% +/- 2, network 50% +/- 2 | 52.9%, 51.1% | K8 (own floorplan check) |
| Power on the workload at TT | | cluster 58.8 mW, network 26.4 mW, complex 267.5 mW (+10.7%) | R6 (sign-off) |
| Leakage at TT | | cluster 0.809 mW (+0.005), network 0.104 mW (as the base) | K8 (sign-off) |
| Static IR drop, partitions | 0.7% | cluster 0.42%, network 0.56% (cause in run K9) | R6 (sign-off), I3 |
| Static IR drop, top | 2.3% | own check 0.48% VDD, 0.46% VSS; sign-off command 2.205% on VDD, 1.752% on VSS | R6, I3 |
| Router violations, DRC, LVS | none | none at every level | R6 (sign-off) |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | cluster 27 and 20, network 26 and 17, top 29 and 20 | R6 (sign-off) |
| Gate-level runs | every case | every case, the AHB case from all four start states | R6 (sign-off), H1 |
| Equivalence of the routed netlists with the RTL | | every level EQUIVALENT | R6 (sign-off), K8 (`make equiv-LEVEL GRADE=1066 NETLIST=...`, partitions) |

The low-power derivative at 933 MHz, from runs L2 (the sign-off command on its cluster and top, and its
own checks) unless another run is named. Its network is the base's build, and its top is the base's routed
top with its cluster inside:

| Target | Limit or goal | Derivative | Run |
|---|---|---|---|
| Power on the workload at TT | cluster at most 46.0 mW, complex at most 212.0 mW | cluster 37.5 mW, complex 178.7 mW (base 53.2 and 241.7 mW) | L2 (sign-off goals) |
| Macro clock pins' power, a cluster | | 14.2 mW (base 30.1 mW): read clocks 3.2 mW, write clocks 11.0 mW | L2, L0 (`scripts/power_split.py`) |
| Leakage at TT | | cluster 0.81 mW, as the base | L2 (sign-off) |
| Core clock, setup at SS with OCV | 1.0718 ns | cluster +69.1 ps on the base's sign-off budgets, top +148.4 ps | L2 (sign-off) |
| Hold at SS and FF | 0 ps | cluster +7.6 ps, top +9.3 ps | L2 (sign-off) |
| Flat setup and hold, all levels | 0 ps | setup +34.0 ps at SS, hold +17.1 ps at SS and +2.2 ps at FF | L1 (own flat timing) |
| Clock insertion and skew, across levels | 595 ps, 100 ps | 396.6 ps and 29.5 ps at SS | L1 (own flat timing) |
| Partition insertion, pin to flop | 280 ps | cluster 142.4 ps at SS (latest flop); mean 132.3 ps, base 133.6 ps | L1 (own partition clock check) |
| Register-file gates | gating checks, hold at FF | enables +89.1 ps of setup at SS and +103.9 ps of hold at FF; macros clocked about 50 ps after the registers' mean | L1 (probe), L2 (sign-off slack) |
| Outline, pins, LEF | the base's | the cluster's LEF equals the base's; the top's DEF is the base top's byte for byte | L1, L2 |
| Utilization at placement | cluster 52% +/- 2 | 54.0% (listed miss, see Open) | L2 (own floorplan check) |
| SLVT share | 32% | cluster 0.6%, top 19.4% | L2 (own Vt check) |
| Static IR drop | 0.7% a partition, 2.3% the top | cluster 0.35%; top: sign-off command 1.40% VDD, 1.12% VSS, own check 0.39% and 0.34% | L2 |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | cluster 26 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | L2 (sign-off) |
| Results per cycle, global per cycle | 4, 2 | 4.000, 2.000 | L2 (workload run) |
| Equivalence of the routed cluster with the derivative's RTL | | EQUIVALENT | L2 (sign-off), `make lp-equiv` |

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
- Every level of both 933 MHz revisions ends in SIGNOFF PASS with the release bars (runs R6 and R7), the tops among
  them, with no pending row of their own, on partition budgets that the top keeps: `make own-budgets`
  passes all 57 groups of each product among its own checks, and the top's flow holds its side by rule
  (interface registers at the partition pins, budget views), with margins that cover its swing over two top
  layouts (runs U1 to U4). The released partitions hold their sign-off budgets with their release 1.4
  layouts.
- Every level of the grade ends in SIGNOFF PASS with the release bars under the present split of the static
  drop (runs R7); its top's 2.205% on the sign-off command's IR model is within the top's 2.3% (run I3),
  and the pending list is empty.
- The low-power derivative ends in SIGNOFF PASS with the release bars at both its levels, its power goals
  among them (cluster 37.5 mW, complex 178.7 mW; runs L2 and R7). Its cluster's power by part is recorded
  before and after (runs L0 and L2): the macros' clock pins fell from 30.1 to 14.2 mW, and the logic and
  register clock pins that the bank fields add cost 0.33 mW. Its read and write clock checks run in
  every bench run on its RTL and each direction fails on a planted fault; its routed cluster is proved equal
  to its RTL, its flat timing passes at both corners with the base's top, and it keeps the base's ports,
  pins, outline and port budgets.
- The testbench's AHB case raises holdback by construction and passes at both clocks from every start
  state at RTL and gate level, with `COUNT_HOLD_CYCLES` held exactly to the bench's model; the old miss was
  traced to the bench clock's random start value (run H1).
- The top's grid has margin: the own IR check reads 0.44% and 0.42% against the top's 2.3%, with every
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
- The hand-off views of all four products, with the top's own LEF and Liberty, the second stepping's
  mask list, the interface checker and the spare-cell table, come from `make handoff`.
- Every level of the base, the second stepping and the grade rebuilds from the release commit to release
  1.5's layout, tops included: every final DEF equal byte for byte and no mask layer different (`make
  masks-equal-previous`, runs R7). Their synthesized netlists are release 1.5's byte for byte with the
  derivative's build option in the RTL.
- The 1066 MHz grade meets its timing at every level (sign-off and flat), its clock, floorplan, Vt,
  power, partition IR, DRC and LVS targets, the workload's full rate, and keeps the base's outline at
  every level and the base top's ports, pins and pin order (frozen check). No RTL changed for it, and its
  routed netlists of every level are proved equal to the RTL. Its plan, its review (rows G1 to G10) and
  its runs K1 to K8 are recorded.

Open:

- The derivative's cluster fills 54.0% of the base's core at placement, 0.03 points over the base's band of
  52% +/- 2, since it keeps the base's outline and adds its bank fields and clock gates; its own floorplan
  check fails on this alone and stays in its own checks as a listed miss (runs L2 and R7). It routed with
  no router violation.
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
  outputs (run U4). Only one perturbation (the placer's density) was tried.
- The top's SLVT share rose to 19.4% (base) and 11.9% (grade), within 32%, as its repair now shortens
  interface paths; flat hold at FF is +2.2 ps in the base, the thinnest figure of the release.
- The grade's network draws 0.56% of static drop, within its 0.7%, from the current of one crowded grid cell
  (run K9); no change was made.
- The sign-off command's IR check passes at the top by 0.305% on VDD at 933 MHz (1.995%) and by 0.095% at
  1066 MHz (2.205%). Its model draws a
  partition's whole power at one terminal at its centre, and its figure rests on a landing pair of the
  grid's rule standing 0.34 to 0.40 um from each cluster's centre: the same rule with one pair more read
  2.81% and 2.45% (run G1), over 2.3%. A change of a partition's width or of the landing pitch calls for that check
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
  figures include it. Across the levels the latest is a register of the top (`u_broadcast.bus_data[74]`, run R6).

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
