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

## Release 1.1

Release 1.1 is commit a20f79a. Every level of both revisions was built from a clean clone of that
commit and judged whole by the sign-off command with its release bars (`make signoff
SIGNOFF_ARGS="--release -j 5" SIGNOFF_JOBS=3`), followed by the project's own checks on the same
layouts: runs R2, recorded in `runs/R2_release.rst`. The figures that the record check compares with
(`runs/signoff.csv`) come from run W2, `make signoff` with `--record` at commit a605c2f on layouts whose
final DEFs equal R2's bit for bit, and every R2 run's record check passed against them. `make handoff`
collects the views of both revisions with a manifest, the interface checker and the table of spare
cells. A clean clone of commit a20f79a passed CI (`.ci/run`, 19 steps, none failed).

| Level | Base | Second stepping |
|---|---|---|
| `iex_cluster` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks) |
| `iex_network` | SIGNOFF PASS (29 checks) | the base network |
| `iex` | SIGNOFF FAIL on `ir` alone (30 checks pass) | SIGNOFF FAIL on `ir` alone (29 checks pass) |

The tops fail the release bars on one item, the IR check, whose model of a hardened partition is a
'tool:' row in `signoff/pending` (see below). Without the release bars the base top ends in SIGNOFF OPEN
on that row alone (30 checks pass, run W2 on the same layouts), and so does the second stepping's top
(run W2). Every other check of every level passes, among them the tops' check of their levels and each
level's planted faults.

### What changed from release 1.0

- Spare cells at every level for changes in metal: 110 groups of two inverters, two NAND and two NOR
  gates, a multiplexer (`AO22x1`) and a scan flop, with a tie-low cell, about 1% of each level's cells,
  half over the logic that late changes touch and half by cell density (run S2). They are kept from
  repair and resizing, the flops are clocked from a leaf beside them and left off the scan chains. The
  integration notes, section Spare cells, give their counts, places and use.
- The route stage mends hold misses that only extraction shows, with a buffer before each failing pin
  and an incremental route: the network took two after the spares went in (-7.4 ps to +3.7 ps, run S2).
- The second stepping's ECO script ran again on the new cluster, within its bounds (`make eco-bounds`,
  8 cells of at most 200), and its frozen table names the two kept items that it changes.
- The own IR check of the top feeds each partition pin shape with the current that the partition's own
  sign-off run writes through it, and judges the drop out along the pin shapes (run I2). It reads
  1.76% and 1.88%, against 0.32% and 0.46% with the even spread of release 1.0, which it prints beside.
- Power figures say what they count, and the complex is given with each macro as the sign-off command
  measures it and at 2 mW alone.
- The bench's rename keeps interface rules 7 and 8 in every run, and an interface checker on the
  `disp_`, `rpt_` and `cmp_` ports runs in every bench run, ships with the hand-off and fails a bench that
  breaks rule 7 (run B4).
- The bound on the result pools is proved on the RTL: no arrival is written above slot 16 (run F1).
- Release 1.0's figures stay in `runs/R1_release.rst` and the run table, with commit 60bd9b9.

## Targets and results

Figures come from runs R2 at commit a20f79a (sign-off command and own checks on the same layouts),
except where another run is named. Register-file timing and power rest on a typical-only model, so those
figures are estimates.

| Target | Limit | Base | Second stepping | Run |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0718 ns | cluster +104.2 ps, network +17.4 ps, top +123.5 ps | cluster +97.4 ps, top +123.5 ps | R2 (sign-off) |
| Hold at SS and FF | 0 ps | cluster +7.2 ps, network +3.9 ps, top +9.5 ps | cluster +7.2 ps, top +9.5 ps | R2 (sign-off) |
| Flat setup and hold, all levels | 0 ps | setup +34.0 ps at SS, hold +22.1 ps at SS and +4.6 ps at FF | setup +34.0 ps, hold +22.5 ps and +4.6 ps | R2 (own flat timing) |
| Clock insertion, across levels | 595 ps | 388.3 ps at SS, 240.9 ps at FF | as the base | R2 (own flat timing) |
| Clock skew, flop to flop across levels | 100 ps | 33.0 ps at SS, 27.4 ps at FF | as the base | R2 (own flat timing) |
| Partition insertion, pin to flop | 280 ps | latest flop: cluster 140.3 ps, network 188.5 ps at SS | cluster 140.4 ps | R2 (own partition clock check) |
| Results per cycle, global per cycle | 4, 2 | 4.000, 2.000 | 4.000, 2.000 | R2 (workload run of the testbench) |
| Die area (goals) | cluster 9,430 to 10,010, network 16,680 to 17,720, top at most 78,740 um2 | 9,719, 17,199, 76,449 um2 | the same outlines | R2 (sign-off goals) |
| Die aspect (3:2) | 1.49 to 1.51 | 338.688 x 225.720 um, 1.5005 | the same | R2 |
| Utilization at placement | cluster 52% +/- 2, network 50% +/- 2 | 52.8% (54.3% routed), 51.1% (53.2% routed), spares included | cluster the same | R2 (own floorplan check) |
| Spare cells | about 1% | 208 a cluster, 568 in the network, 64 at the top: 1,464 in 110 groups | the same, none used | S2, R2 |
| Top channels | 12 um | 11.34 um and 8.66 um | the same | R2 (own floorplan check) |
| SLVT share | 32% | cluster 0.9%, network 5.5%, top 4.6% | the same | R2 (own Vt check) |
| Router violations, DRC, LVS | none | none at every level | none | R2 (sign-off) |
| Power on the workload, as measured | | cluster 53.2 mW (macros 43.1 mW), network 23.6 mW, complex 241.5 mW | cluster 53.2 mW, complex 241.5 mW | R2 (sign-off) |
| Power with each macro at 2 mW alone | | cluster 22.2 mW, complex 117.2 mW | the same | R2 (from the sign-off figures) |
| Static IR drop, partitions | 1% | cluster 0.40%, network 0.26% | cluster 0.40% | R2 (sign-off) |
| Static IR drop, top | 2% | 1.76% VDD, 1.88% VSS with each pin shape's own current (0.87% and 0.90% at the top's landings) | 1.76% and 1.88% | R2 (own IR check) |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | cluster 27 of 30 and 20 of 20, network 26 of 30 and 16 of 20, top 29 of 30 and 19 of 20 | cluster 28 of 30 and 20 of 20, top 29 of 30 and 19 of 20 | R2 (sign-off) |
| Second stepping, cells added or moved | 200 | | 8 (6 added, 2 rebuilt), frozen check passes | R2 (`make eco-bounds`, sign-off) |

The power figures are the sign-off command's, on the testbench's workload at TT, and each IR figure
carries that load. For each register-file macro the command takes the macro's own Liberty power on the
workload (5.18 mW) and adds the 2 mW that the limits give it, 7.18 mW a macro and 43.1 mW of a
cluster's 53.2 mW. The second row counts each macro at the 2 mW alone, for the core's power budget.

## What is closed and what is open

Closed:

- Every testbench run passes on the RTL and on the netlists at every level, coverage passes, and the
  mutant draws pass at every level. The bench's rename keeps interface rules 7 and 8 in every run, and
  the interface checker in every run fails a reallocation or reuse that breaks them (seen failing on a
  bench that breaks rule 7, `make test-interface-checker`).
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
- The second stepping is applied by its scripted ECO on the routed cluster with spares, within its bounds.
- The hand-off views of both revisions, with the top's own LEF and Liberty, the interface checker and the
  spare-cell table, come from `make handoff`.

Open:

- The sign-off command's IR check at the top (`signoff/pending`, rows `iex:ir` and `iex-eco:ir`, reason
  starting with 'tool:'). It draws each hardened partition's whole power at one terminal at the
  instance's centre, so over 80% of a partition's current enters through the 22 of its 165 pin
  landings on that column. The evidence of run I1 was read again on the release 1.1 top (run R2) and
  holds: one terminal row a partition, 82% to 87% of its current through those landings, 4.65% on VDD
  and 4.70% on VSS. A cluster in fact draws 87% of its current through the six pin shapes over its
  register files. The project's own IR check (`make own-ir-feed`, part of `make signoff`), fed with each
  pin shape's current from the partition's own run, stands in and reads 1.76% and 1.88% against 2%; it
  fails above 2% on either net. With the release bars the tops therefore end in SIGNOFF FAIL on this row
  alone, and in SIGNOFF OPEN without them.
- The register file has only a typical-corner model, so every timing and power figure that involves it is
  an estimate.
- The interface checker sees no retirement on the ports, so it judges rule 7 by the completion of the
  producer and of every reader; a reallocation after those completions but before the register's next
  writer retires passes it. It does not judge rules 2 to 6 or 9. The random runs revive no evicted entry,
  so the revival wait of the bench's rename is exercised by the stress and directed runs alone.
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
| `make handoff` | the views for chip integration of both revisions in `build/handoff/<revision>/<level>/`: GDS, LEF, Liberty at slow, typical and fast, final netlist, SPEF, database, DEF and SDC per mode, listed with their SHA-256, the commit and the sign-off run that passed on them in `build/handoff/MANIFEST`, and in `common/` the interface checker and the spare-cell table |
| `make own-checks`, `make own-checks-eco` | scan shift, reset from X, flat timing, partition clock, floorplan targets, Vt mix and IR of the top |
| `make eco-rtl`, `make eco-bounds` | the second stepping's patched RTL, and its ECO held to its bounds |
| `make interface-bench`, `make test-interface-checker` | the directed bench with the interface checker, and the checker failing a bench whose rename breaks rule 7 |
| `make pool-bound`, `make test-pool-bound` | the proof of the bound on the result pools, and the same proof failing one slot lower |
| `make layout-pictures`, `make mask-picture` | the pictures in `doc/images` (generated files) |
| `make model` | the Murphi models of the result-distribution rules (outside CI) |

The second stepping shares the network's build, so `eco/iex_network` in the hand-off is a link to
`base/iex_network`. The kit has one RC corner, so each level has one SPEF, which serves all three
Liberty corners. The SDC files source a helper of the sign-off installation that sets each port budget
from the mean clock arrival at the registers; the integration notes give the budgets without it.

`build/` is a link to a folder outside the checkout; make it by hand (`ln -s /var/cache/NAME build`)
or let make create a plain folder.
