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

Figures come from the partitions' runs C6 and N1 (commit d7ea239) and the top's run T6 (commit 176fd79),
as `runs/` records. Register-file timing rests on a typical-only model, so timing figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0718 ns | cluster +102 ps, network +23.8 ps, top +79.4 ps | C6, N1, T6 (sign-off) |
| Hold at SS and FF | 0 ps | cluster +8.0 ps, network +9.4 ps, top +9.9 ps | C6, N1, T6 (sign-off) |
| Flat setup and hold, all levels | 0 ps | setup +45.7 ps at SS, hold +15.7 ps at SS and +8.1 ps at FF | T6 (own flat timing) |
| Clock insertion, across levels | 595 ps | 357.9 ps at SS, 218.8 ps at FF | T6 (own flat timing) |
| Clock skew, flop to flop across levels | 100 ps | 17.2 ps at SS | T6 (own flat timing) |
| Partition insertion, pin to flop | 280 ps | cluster 133.6 ps, network 149.4 ps at SS | C6, N1 |
| Results per cycle, global per cycle | 4, 2 | 4.000, 2.000 | workload run of the testbench |
| Die aspect (3:2) | 1.49 to 1.51 | 338.688 x 225.720 um, 1.500 | T6 |
| Cluster utilization | 52% | 52.4% placed, 54% routed | P1, C6 |
| Network utilization | 50% | 49.9% placed, 53% routed | N1 |
| Top channels | 12 um | 11.34 um and 8.66 um | T6 |
| SLVT share | 32% | cluster 1.0%, network 2.5%, top 5.8% | C6, P1, T5 |
| Router violations, DRC, LVS | none | none at every level | C6, N1, T6 |
| Second stepping, cells added or moved | 200 | 6 (4 added, 2 rebuilt), setup +100.1 ps, hold +8.0 ps | ECO run on C6 |
| Static IR drop, top and partitions | 2% and 1% | not measured | |

## What is closed and what is open

Closed: every level is routed to GDS with no router violations. A whole sign-off run on the cluster
passes 23 checks and fails only those that the two bench runs below hold back. On the cluster (C6) and the network
(N1) the sign-off command's timing, layout, logic and deck checks pass; on the top (T6) its timing,
layout, logic, DRC and LVS checks pass. Flat timing across the hierarchy passes at SS and FF in both
modes. The second stepping is applied by a scripted ECO on the routed cluster and its logic, timing,
layout and frozen checks pass.

Open (each stands in `signoff/pending`):

- Two of the testbench's seven runs fail. In stress a global report arrives for a tag that the testbench
  has already reallocated, and the cause (testbench or network) is not found. In resets the AHB-Lite
  slave answers ERROR to a transfer in the first cycle after `ahb_hresetn` rises, where the interface
  wants it held and served, and raises HREADYOUT one edge late in the reset. Until both pass, gate-level simulation,
  coverage and mutants fail at every level, and CI leaves mutants out. Power and IR drop are judged on
  the workload run, which passes: the cluster's whole run measured 53.1 mW and passed its IR limit.
- The second stepping's testbench patch no longer applies to the current bench, so its power and IR
  are not judged.
- No level has had a whole `signoff run` that ends in SIGNOFF PASS, and `runs/signoff.csv` is not
  recorded yet. The design is not signed off.

## Building

You need the installed sign-off command `signoff`, the open tools of the machine (OpenROAD, Yosys,
KLayout, Verilator) and the team's synthesis, layout, simulation and equivalence tools; `tools/README.rst`
names them, their versions and which one runs each step. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the CI steps: lock, design and bench checks, the cluster through placement with its checks, equivalence, early sign-off of every level |
| `make synth` | synthesis of every level |
| `make route` | every level from synthesis to GDS, with the partitions' views |
| `make handoff` | the views for chip integration: GDS, LEF, Liberty per corner, netlists, SPEF, SDC |
| `make signoff` | every level to GDS, the sign-off command on each level, and the project's own checks |
| `make own-checks` | scan shift, reset from X, flat timing, floorplan targets and Vt mix |
| `make eco-rtl` | applies the second stepping's patch to a copy of the RTL |
| `make model` | the Murphi models of the result-distribution rules (outside CI) |

`build/` is a link to a folder outside the checkout; make it by hand (`ln -s /var/cache/NAME build`)
or let make create a plain folder.
