# Meionite-IEX

Meionite-IEX is the integer execution complex of an out-of-order core: four clusters, each with a
32-entry issue queue, a 64-bit ALU and branch pipe and its own copy of the 128-entry physical register
file in six 128x64 register-file macros, joined by a network partition that grants two global result
buses a cycle. It is built in ASAP7 at 933 MHz as the top `iex` with the hardened partitions
`iex_cluster` (placed four times) and `iex_network`.

![Routed top level](doc/images/iex_placed.png)

The specification, the interface, the integration notes and the review table are in `doc/`. The run
table and the records of the runs that decided something are in `runs/`.

## Targets and results

Figures come from the cluster's run C6 (layout of commit d7ea239), the network's run N2 (commit be997c0)
and the top's run T8 (commit 07dce08), and from the whole sign-off runs W1 at commits 07dce08 and
23bbdf8, as `runs/` records.
Register-file timing rests on a typical-only model, so timing figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0718 ns | cluster +102.2 ps, network +27.3 ps, top +139.0 ps | W1 (sign-off) |
| Hold at SS and FF | 0 ps | cluster +8.0 ps, network +2.7 ps, top +7.3 ps | W1 (sign-off) |
| Flat setup and hold, all levels | 0 ps | setup +36.9 ps at SS, hold +22.9 ps at SS and +6.8 ps at FF | T8 (own flat timing) |
| Clock insertion, across levels | 595 ps | 370.0 ps at SS, 231.2 ps at FF | T8 (own flat timing) |
| Clock skew, flop to flop across levels | 100 ps | 19.8 ps at FF, 18.5 ps at SS | T8 (own flat timing) |
| Partition insertion, pin to flop | 280 ps | latest flop: cluster 138.9 ps, network 181.0 ps at SS | C6, N2 (own partition clock check) |
| Results per cycle, global per cycle | 4, 2 | 4.000, 2.000 | workload run of the testbench |
| Die aspect (3:2) | 1.49 to 1.51 | 338.688 x 225.720 um, 1.500 | T8 |
| Cluster utilization | 52% +/- 2 | 52.4% placed, 54% routed | P1, C6 |
| Network utilization | 50% +/- 2 | 50.7% placed, 53% routed | N2 |
| Top channels | 12 um | 11.34 um and 8.66 um | T8 |
| SLVT share | 32% | cluster 1.0%, network 2.5%, top 5.8% | C6, P1, T5 |
| Router violations, DRC, LVS | none | none at every level | C6, N2, T8 |
| Power on the workload | | cluster 53.1 mW, network 23.7 mW, whole complex 241.0 mW | W1 (sign-off) |
| Static IR drop, partitions | 1% | pass at both partitions | W1 (sign-off) |
| Static IR drop, top | 2% | 0.32% VDD, 0.46% VSS with each partition's current over its pin landings | T8 (own IR check) |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | cluster passes; network 16 of 30 and 10 of 20; top 23 of 30 (control passes) | W1 (sign-off) |
| Second stepping, cells added or moved | 200 | 6 (4 added, 2 rebuilt), setup +100.1 ps, hold +8.0 ps | E1 |

## What is closed and what is open

Closed:

- Every testbench run passes on the RTL and on the netlists, and coverage passes at every level.
- The cluster's whole sign-off run ends in SIGNOFF PASS.
- Every level is routed to GDS with no router violations, DRC and LVS pass, and flat timing across
  the hierarchy passes at SS and FF in both modes.
- The second stepping is applied by a scripted ECO on the routed cluster. Its whole sign-off run ends
  in SIGNOFF PASS, and the top's GDS with the ECO cluster is built by `make eco-route-iex`.
- RTL freeze is declared (see below).

Open (each stands in `signoff/pending`):

- The testbench does not yet catch enough mutants in the network (16 of 30, 26 needed) and over the
  whole design (23 of 30). The survivors sit in pool slots 10 to 18, which no run fills, and in the
  pools' age order. A directed case that fills a pool to 13 slots is not finished. The network's and
  the top's sign-off runs are therefore SIGNOFF OPEN, not PASS.
- Items not in `signoff/pending`: one reallocation case is reasoned about only: an entry revived by a consumer that a flush then kills,
  whose tag rename could reallocate before the entry is granted (review table, row D6).
- The sign-off command's IR check loads each hardened partition at a single node of the top's grid
  and reads 4.6% of drop (run T8) where the partition's own pins spread its current. The project's own IR
  check stands in for it at the top (`make own-ir-feed`).
- The top's check of its levels stays open while the network's run is OPEN.
- The design is not signed off: the cluster and the second stepping reach SIGNOFF PASS, the network and
  the top SIGNOFF OPEN.

## RTL freeze

The RTL is frozen from commit fdbe470, the last change to `rtl/`. From here on an RTL change needs a reason from a report, a
review or a failing test. The outlines that the utilization targets give are as follows.

| Level | Die (um) | Core (um) | Utilization, placed and routed |
|---|---|---|---|
| `iex_cluster` | 160.704 x 60.480 | 158.544 x 58.860 | 52.4%, 54% |
| `iex_network` | 221.184 x 77.760 | 219.024 x 75.600 | 50.7%, 53% |
| `iex` | 338.688 x 225.720 (aspect 1.500) | the die, with rows between the partitions | 75% of the core with the partitions |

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
| `make handoff` | the views for chip integration: GDS, LEF, Liberty per corner, netlists, SPEF, SDC |
| `make signoff` | every level to GDS, the sign-off command on each level, and the project's own checks |
| `make own-checks` | scan shift, reset from X, flat timing, floorplan targets and Vt mix |
| `make eco-rtl` | applies the second stepping's patch to a copy of the RTL |
| `make model` | the Murphi models of the result-distribution rules (outside CI) |

`build/` is a link to a folder outside the checkout; make it by hand (`ln -s /var/cache/NAME build`)
or let make create a plain folder.
