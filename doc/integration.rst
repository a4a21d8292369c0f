Meionite-IEX integration notes
==============================

Meionite-IEX is a hard block that you place once in each core, beside rename
and the reorder buffer. It contains four cluster partitions and one network
partition under a top level of its own, and you see only the top, ``iex``.
Rename drives it over the dispatch ports and reads its reports, the reorder
buffer takes its completions, and the SoC fabric reaches its configuration and
counters over AHB-Lite. The interface specification gives every port, rule and
register, and the specification gives the design behind them.

The figures below name the run that made them. Run R4 (release 1.3) built
every level of both steppings from one clean checkout, ran the sign-off
command on each level and then the project's own checks on the same layouts.
The partitions' layouts are those of release 1.2 (run R3) bit for bit, and the
top is new on a new power grid (run G1), so the partitions' figures of R3
stand and the top's come from R4. Release 1.5 (runs R6) keeps every partition's
layout and lays out the top again, with the same ports, pins and outline, under
a rule that holds its side of every partition budget; the top's timing, clock
and power figures that it changed are R6's and say so. Release 1.6 (runs R7)
rebuilds every released layout unchanged, so its figures equal R6's, and adds
the low-power derivative, whose figures come from runs L1 and L2. Where none of
these runs measured a figure, the older run that did is named. Figures that rest on the
register file's typical-only model are estimates.


Views
-----

``make handoff`` builds every level of both steppings to GDS, writes the top's
own views and collects what you take in ``build/handoff``, with one folder for
each stepping and level, ``build/handoff/<stepping>/<level>/``. The steppings
are ``base`` and ``eco`` (the second stepping), and the levels ``iex``,
``iex_cluster`` and ``iex_network``. Both steppings rest on the same network
build, so ``eco/iex_network`` is a link to ``base/iex_network``. Each level's
folder holds the following files, named after the level (here ``iex``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``iex.gds``
     - the layout, for the top merged with its partitions
   * - ``iex.lef``
     - outline, pins and blockages
   * - ``iex_slow.lib``, ``iex_typical.lib``, ``iex_fast.lib``
     - the timing views at the slow, typical and fast corners
   * - ``iex.v``, ``iex.spef``
     - the final netlist and its parasitics, extracted after routing
   * - ``iex.odb``, ``iex.def``
     - the routed layout database and its DEF
   * - ``iex_func.sdc``, ``iex_shift.sdc``, ``iex_common.sdc``
     - the constraints of both modes and their common environment
   * - ``iex_cluster_budgets.sdc``, ``iex_network_budgets.sdc``
     - a partition's port budgets, read after its functional SDC

``build/handoff/MANIFEST`` lists every file with its SHA-256 hash and gives
the commit that the files were built from, whether the working tree was clean,
and for each level the sign-off run that passed on exactly these files, or
that none did. Check the copies with ``sha256sum -c MANIFEST`` from that
folder. Your integration reads the top's own LEF and Liberty of the stepping
that you build (``base/iex`` or ``eco/iex``).

The top's Liberty views carry timing arcs, 1,050 timing groups in each corner
(run R4), so you can time the block from its views. The kit has one RC corner,
so each level has one SPEF, which serves all three corners.

A partition's functional SDC holds the port delays that its layout was closed
against. Its budgets SDC, read after it, holds the budgets that its sign-off
and the top keep (specification, section Budgets for sign-off and hand-off).
Time a partition alone, for a change made to it alone, with both files in that
order. The top's flow holds its side of every budget by rule, and the project's
budget check times the top flat against each one (release 1.5, runs R6).

The register-file macro has no layout in the kit, so the GDS holds it as an
empty cell that you fill with the memory's own layout. The SDC files read a
script of the sign-off installation that refers each port budget to the
register whose clock arrival lies nearest the mean. Without that installation,
count each budget from the mean arrival given under Clock.


Outline and pins
----------------

The block is a rectangle of 338.688 by 225.72 um (aspect 1.5005, 76,449 um2).
Its signals route up to M7, and M8 and M9 carry its power stripes.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Edge
     - Pins
     - Layers
   * - west, across the middle band
     - ``disp_*`` from rename, ``rpt_*`` to rename
     - M4 and M6
   * - west, within 8 um of the north corner
     - ``clk``, ``rst_n``
     - M4 and M6
   * - north, middle three fifths
     - ``cmp_*`` to the reorder buffer
     - M7
   * - south, middle three fifths
     - ``ahb_*``, ``ahb_hclk``, ``ahb_hresetn``
     - M7
   * - east, across the middle band
     - ``scan_*``
     - M4 and M6
   * - whole die
     - ``VDD``, ``VSS``
     - M9 stripes

All 557 signal pins lie on their edges and layers (runs R3 and R4). The
specification, section Floorplan, gives the exact places of the partitions and
the band.


Clock
-----

``clk`` enters on the west edge at the north corner, and ``ahb_hclk`` on the
south edge. The two clocks are asynchronous to each other. A trunk takes
``clk`` down the west margin to the band and along it to the middle of the die,
where one branch feeds the five partition clock pins and the other the top's
own registers. The tree is balanced on the arrival at the flops of every level.

.. list-table::
   :header-rows: 1
   :widths: 46 38 16

   * - Figure
     - Value
     - Run
   * - ``clk``, mean arrival at the top's registers
     - 387.8 ps at SS, 234.3 ps at FF
     - R4
   * - ``clk``, mean arrival at the 408 port registers
     - 367.6 ps at SS, 277.8 ps at TT, 226.6 ps at FF
     - W1
   * - ``clk``, largest offset of a port register from that mean
     - 9.0 ps at SS, 7.4 ps at TT, 6.2 ps at FF
     - W1
   * - ``clk``, latest arrival at a flop of any level
     - 396.6 ps at SS, 244.7 ps at FF
     - R6, estimate
   * - ``clk``, skew from flop to flop across the levels
     - 29.0 ps at SS, 24.1 ps at FF
     - R6, estimate
   * - ``ahb_hclk``, arrival at its registers
     - 68.0 to 69.6 ps at SS, 37.9 to 42.4 ps at FF
     - R4
   * - Slew at the top's clock pins
     - at most 28.9 ps at TT
     - W1

The limits are 595 ps of insertion and 100 ps of skew. The latest flop at SS
is a register of the top's own logic (``u_broadcast.bus_data[77]``, run R4);
within the network it is a spare flop (``spare_052_flop_0``), which drives
nothing. No run measured the
typical corner at the top's own registers. The port budgets count from the
mean clock arrival at the block's registers, not from the clock pin. Balance
your tree so that your flops at the other end of each port see the clock at
that mean arrival, which means that you drive the ``clk`` pin earlier than your
own flops by the block's insertion.


Port budgets
------------

Each budget is the time outside the block, counted from the mean clock arrival
at its registers. The block was timed with every input driven by
``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF, with 32 ps of setup
and 8 ps of hold uncertainty. Minimum delays are 0. Your signals into the block
must not change before the mean clock arrival, and the block's outputs do not
change before it either, so your registers may need no more hold than that. The
slacks are the block's own margin at sign-off (run W1), the worst of each
group. Runs R4 and R6 did not break their slacks down by port. The worst over the
whole top in release 1.5 are +113.5 ps of setup and +9.3 ps of hold (run R6).

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 14 12 28

   * - Ports
     - Clock
     - Outside
     - Setup slack, SS
     - Hold slack, FF
     - Your side
   * - ``disp_*`` inputs
     - ``clk``
     - 430 ps
     - 290.7 ps
     - 7.3 ps
     - rename's register and wire
   * - ``disp_ready``
     - ``clk``
     - 480 ps
     - 401.2 ps
     - 62.0 ps
     - wire and setup of a register in rename
   * - ``rpt_*``
     - ``clk``
     - 480 ps
     - 360.3 ps
     - 46.2 ps
     - wire and setup of rename's report register
   * - ``cmp_*``
     - ``clk``
     - 540 ps
     - 377.0 ps
     - 39.3 ps
     - wire and setup of the reorder buffer's register
   * - ``ahb_*`` inputs
     - ``ahb_hclk``
     - 1.1 ns
     - 1,017.1 ps
     - 14.4 ps
     - the fabric's register, multiplexers and wire
   * - ``ahb_*`` outputs
     - ``ahb_hclk``
     - 1.1 ns
     - 1,083.8 ps
     - 40.2 ps
     - the fabric's multiplexers, wire and setup
   * - ``scan_*`` in ``shift``
     - both
     - 3 ns of 10 ns
     - 6,450.9 ps
     - 32.5 ps
     - the tester

The budgets assume the following of the units around the block.

* Rename launches every dispatch signal from a register and gives
  ``disp_valid`` no logic path from ``disp_ready`` (rule 2 of the interface
  specification, section Rename's obligations). The hold slack of 7.3 ps at the
  dispatch inputs is all that covers an early clock at rename's registers, so
  balance them to the block's mean arrival.
* Rename and the reorder buffer take ``disp_ready``, ``rpt_*`` and ``cmp_*``
  straight into registers. Rule 3 of rename's obligations counts one register
  on the report path and one cycle to re-steer.
* The fabric returns HREADYOUT to the slave's own ``ahb_hready`` within the
  same cycle through its multiplexer, which neither budget covers as one path.
  At sign-off the block's part of that loop took 284 ps out and 278 ps in at SS
  (run W1, from the slacks of ``ahb_hreadyout`` and ``ahb_hready``), which
  leaves about 1.9 ns of the 2.5 ns period for your multiplexer and wires.
* The fabric waits for HREADYOUT. The data phase lasts up to 12 ``ahb_hclk``
  cycles while the core is out of reset.

``rst_n`` and ``ahb_hresetn`` are bounded to one period of their clock from the
pin to the first synchronizer flop, with no hold check.


Resets
------

``rst_n`` resets the core domain and ``ahb_hresetn`` the AHB-Lite side. Both
are active low and may fall and rise at any time, since each enters a two-flop
synchronizer inside the block. Both clocks must run during either reset.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``rst_n``
     - 16 ``clk`` cycles
     - five edges to reach the flops, and the AHB side's request dropped
       before the core leaves reset (about 12.3 cycles)
   * - ``ahb_hresetn``
     - 8 ``ahb_hclk`` cycles
     - three edges to reach the slave, and the request's fall and the
       acknowledge's fall through the handshake (about 7.3 cycles)

The specification, section Reset, derives both lengths. A core reset goes as
follows, counted in ``clk`` edges.

#. ``rst_n`` falls. ``disp_ready`` is low after the fifth edge, and the valid
   bits of ``cmp_`` and ``rpt_`` are low within seven. Rename shares this
   reset and offers nothing meanwhile.
#. ``rst_n`` rises. The core leaves reset after the fifth edge, and each
   cluster then writes zero into all 128 words of its local register files,
   one a cycle.
#. ``disp_ready`` rises after the 134th edge, or the 135th when the
   synchronizer resolves late, and every tag then reads zero.
   ``STATUS.SWEEP_DONE`` shows the same over AHB-Lite.

AHB-Lite transfers get ERROR while the core is in reset and for the first two
``ahb_hclk`` edges after ``rst_n`` rises, and are served from the eighth edge
on. The AHB reset alone leaves the core running and its registers as they were.
The interface specification, section Resets, gives what every port does in
both cases. With both resets held for their minimum lengths from an unknown
state, no control output of the RTL or of the top's netlist is unknown after
reset (runs R3 and R4).


Scan
----

The block has 28 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``, all on
the east edge. Each chain stays within one level and one clock domain. In
``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clocks shift at
10 ns (100 MHz). ``scan_mode`` also gives the tester ``rst_n`` and
``ahb_hresetn`` past their synchronizers. In ``func`` both are 0.

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 14 30

   * - Chains
     - Level
     - Clock
     - Flops
     - Layout
   * - 0, 4, 8, 12
     - cluster 0 to 3, first chain
     - ``clk``
     - 959
     - R3
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - cluster 0 to 3, other chains
     - ``clk``
     - 960
     - R3
   * - 16, 17, 19, 21, 23
     - network
     - ``clk``
     - 972
     - R3
   * - 18, 20, 22, 24
     - network
     - ``clk``
     - 973
     - R3
   * - 25
     - top
     - ``clk``
     - 445
     - R4
   * - 26
     - top
     - ``clk``
     - 446
     - R4
   * - 27
     - top
     - ``ahb_hclk``
     - 56
     - R4

The longest chain takes 973 shift cycles, 9.73 us at 10 ns. Every scan flop
(``SDFHx1``) has only an inverting output, so a chain of odd length returns
its data inverted, and your pattern tools must read the chains from the
netlist. The AHB-side chain grew from 53 to 56 flops when the AHB reset fix
(design review, row D8) added three. In the second stepping the second chain of
each cluster (chains 1, 5, 9 and 13) takes a spare flop and grows from 960 to
961 flops, so those chains return their data inverted there and not in the
base. Every chain of both steppings shifts in the project's scan shift
simulation, through each partition and through the whole block (runs R3 and R4). The
free spare flops (see Spare cells) are on no chain.


Spare cells
-----------

Every level carries groups of spare cells, so that a later change can be made
in metal alone. A group holds two inverters (``INVx2``), two NAND and two NOR
gates (``NAND2x1``, ``NOR2x1``), one ``AO22x1`` and one scan flop (``SDFHx1``),
with a tie-low cell (``TIELOx1``) that holds every input of the group at 0. The
kit has no two-input multiplexer, so ``AO22x1`` with one of the group's
inverters on the select serves as one. The groups give about 1% of each level's
cells at placement.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 10 10 24

   * - Level
     - Groups
     - INV
     - NAND
     - NOR
     - MUX
     - Flop
     - Spares, share of cells
   * - Cluster (each)
     - 26
     - 52
     - 52
     - 52
     - 26
     - 26
     - 208, 1.0%
   * - Network
     - 71
     - 142
     - 142
     - 142
     - 71
     - 71
     - 568, 1.0%
   * - Top's own area
     - 8
     - 16
     - 16
     - 16
     - 8
     - 8
     - 64, 1.1%

The block holds 1,464 spare cells in 110 groups (runs S2 and R3). The first half of
each level's groups, by number, lies over the logic that late changes touch:
in a cluster groups 0 to 12 over the issue select and the drivers of the
register files' write enables and addresses, beside the macros' pin edges; in
the network groups 0 to 35 over the pool heads and the grant; at the top groups
0 to 3 over the AHB-Lite slave and the report registers. The other half is
spread by cell density. The hand-off's ``common/spare_cells.csv``, also kept
as ``doc/spare_cells.csv``, gives every group's place in its level's own
coordinates, its cells and its flop's clock net. The top places the clusters as ``u_cluster0`` (N), ``u_cluster1`` (FN),
``u_cluster2`` (FS) and ``u_cluster3`` (S), so their groups are mirrored
accordingly. The
cells are named ``spare_NNN_KIND_I``, and each group's tie net
``spare_NNN_low``.

The spare flops are clocked from a leaf of their level's tree beside them, so
the tree already carries their load. Their D, SI and SE are tied low and QN is
free, and they are on no scan chain. The cells and their tie nets are marked
dont-touch in the databases, which repair and resizing respect. To use a
spare, take its inputs off the group's tie net, connect them and its output in
metal, and remove the dont-touch mark. A flop that a change uses stays off the
chains unless the change stitches it in.

The second stepping is made from the cluster's spares in metal alone (run
E3). It takes twelve spares of five groups, and every other cell, filler cells
included, stays as it is in the base:

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Group
     - Taken by the second stepping
     - Left for a later change
   * - 011
     - one INV
     - one INV, two NAND, two NOR, the AO22 and the flop
   * - 014
     - one NOR
     - two INV, two NAND, one NOR, the AO22 and the flop
   * - 015
     - one INV, one NAND and the AO22
     - one INV, one NAND, two NOR and the flop
   * - 019
     - the AO22
     - two INV, two NAND, two NOR and the flop
   * - 020
     - two INV, two NAND, the AO22 and the flop
     - two NOR

Each cluster of the second stepping therefore keeps 196 free spares (48 INV,
49 NAND, 51 NOR, 23 AO22 and 25 flops) in 25 groups with a free flop, and the
base keeps all 208. The network and the top's own area are the same in both
revisions and keep all of theirs. The spare-cell table gives each group's free
spares by kind and the spares taken (columns ``free_*`` and ``taken``, rows
``iex_cluster-eco``). Group 020 sits beside the ALU's result register and has
only its NOR gates left, so a later change there draws on groups 011, 021 and
023, 10 to 24 um away.


Power
-----

``VDD`` and ``VSS`` are M9 stripes 1.6 um wide that run the full height of the
die, 16 of each net at a pitch of 21.6 um, with the two nets 1.0 um apart. They
are the block's only supply pins, and your grid connects to each of them.

The static drop is limited to 3% of the supply on each rail, counted from
these stripes. The top takes 2.3% of it and each partition 0.7%, since the
drops of the levels add. The top's larger share follows the sign-off command's
model of the top, which draws each partition's power at its centre (see
below). The drop of your own grid up to the stripes comes on top of the 3%,
so the core's grid must leave the block that share.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 14 14

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Top, from the stripes to where the partitions draw current
     - 2.3%
     - 0.44%
     - 0.42%
     - G1
   * - Cluster
     - 0.7%
     - 0.40%
     - 0.37%
     - R3
   * - Network
     - 0.7%
     - 0.25%
     - 0.26%
     - R3

Both analyses hold every M9 stripe at the supply along its whole length. No
bump pitch or feed from your grid was analysed, so the figures hold only where
your grid keeps the stripes that close to the supply.

The top's figures come from the project's own IR check. It feeds each
partition pin shape with the current that the partition's own sign-off run, on
the same layout, writes through that shape, and judges the drop at every point
where a partition draws current, out along its M6 pin shapes to the
partition's own vias. A cluster draws 87% of its current through the six pin
shapes over its register files. The top's M7 landings cover each partition's
pin shapes from end to end at a pitch of at most 5.4 um, and M8 runs at 5.4 um,
so the worst points lie within a few um of a landing: 3.08 mV on VDD in
``u_cluster3`` and 2.91 mV on VSS in ``u_cluster0``, of which about 1 mV runs
along the pin shape and 1 mV along M8 (run G1). The sign-off command's IR
check at the top, which draws each partition's whole power at one terminal at
its centre, reads 1.995% on VDD and 1.585% on VSS (runs W4 and R4). A landing
pair stands 0.34 to 0.40 um from each cluster's centre. With the centre
between pairs that check read 2.81% and 2.45% (run G1), over the top's 2.3%,
so a change of the partition's width or of the landing pitch calls for that
check again.

The grid's largest currents on this load are 1.14 mA through a landing (28
V6 cuts, 0.04 mA a cut), 2.3 mA through an M8-M9 via (196 cuts) and 1.6 mA
along an M8 stripe (1.0 mA per um of width) (run G1). The kit states no
current-density limits, so electromigration was not judged; check these
currents against your process's limits.

The power figures are the sign-off command's, on the testbench's workload at
TT, and every IR figure above carries that load. For each register-file macro
the command takes the macro's own Liberty power on the workload, 5.18 mW, and
adds the 2 mW that the specification's limits give each macro, 7.18 mW in
all. For the core's power budget the complex is given both ways:

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - Level
     - Measured
     - Of which macros
     - Each macro at 2 mW alone
   * - Cluster, each
     - 53.22 mW
     - 43.08 mW (6 x 7.18)
     - 22.15 mW
   * - Network
     - 23.59 mW
     - none
     - 23.59 mW
   * - Top's own logic
     - 5.11 mW
     - none
     - 5.11 mW
   * - Complex
     - 241.6 mW
     - 172.3 mW (24 macros)
     - 117.3 mW

The measured figure holds both the macro's Liberty power and the limits'
2 mW, which the specification set as a macro's whole share. The register
file's model is a typical-corner stand-in, so both macro figures are
estimates. The partitions' figures come from the sign-off runs of release 1.2
(run R3), the top's and the complex's from those of release 1.3 (run R4); the
second stepping adds 0.01 mW.

AHB-Lite
--------

The slave takes 32-bit word transfers at a 12-bit byte address on its own
clock. It passes each transfer to the core domain by a handshake, so it holds
HREADYOUT low for several ``ahb_hclk`` cycles on every access, and it answers
with ERROR while the core is in reset, for an address outside the map and for
any size but a word. The interface specification, section AHB-Lite slave,
gives the register map and the timing.


Rename and the reorder buffer
-----------------------------

The complex works correctly only when rename keeps the rules in the interface
specification, section Rename's obligations. They cover program order across
the four links, the common ready bit, re-steering against reports, ready
sources, steering, copies between clusters, the reuse of tags and the wait
after a flush. The reorder buffer takes one completion for every operation that
no flush kills, in the slot of its cluster, with the exception codes of the
interface specification, section Completions.


Steppings
---------

Two revisions of the block ship. They differ only in the cluster partition, by
one ECO that raises a machine check when an operation reads an operand that
its cluster lacks. Ports, pins, macros, outline and clock tree are the same in
both, and so is every register, ``IEX_ID`` included, so software cannot tell
them apart. Keep track of the stepping in your own records of the part.

The second stepping is a change in metal alone: it is built from the base
cluster's spare cells, with every cell and filler cell in place, so its masks
differ from the base's in metal and via layers only. Wafers of the base can be
held before the first metal layer until the second stepping is chosen. The
hand-off lists the layers that differ, with the count of differing shapes in
each, for the cluster and for the top (``eco/masks/iex_cluster.csv`` and
``eco/masks/iex.csv``), and a picture of the changed wiring over the cluster
(``eco/masks/iex_cluster.png``):

Mask layers that differ from the base, with the number of differing shapes in
each (runs R3 and R4). Every other layer, each one below M1 among them, is the same in
both revisions:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - GDS layer
     - Cluster
     - Top
   * - M2
     - 20/0
     - 149
     - 596
   * - V1
     - 21/0
     - 124
     - 496
   * - V2
     - 25/0
     - 233
     - 932
   * - M3
     - 30/0
     - 152
     - 608
   * - V3
     - 35/0
     - 119
     - 476
   * - M4
     - 40/0
     - 77
     - 308
   * - V4
     - 45/0
     - 72
     - 288
   * - M5
     - 50/0
     - 34
     - 136
   * - V5
     - 55/0
     - 18
     - 72
   * - M6
     - 60/0
     - 8
     - 32

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cluster
     - Base
     - Second stepping
     - Run
   * - Cells added, removed or moved on the routed base
     - none
     - none; 12 spare cells taken
     - R3
   * - Nets rerouted
     - none
     - 31
     - R3
   * - Flops in its second scan chain
     - 960
     - 961
     - R3
   * - Setup slack at SS, hold slack at FF
     - +104.2 ps, +7.2 ps
     - +66.2 ps, +7.2 ps
     - R3
   * - Power on the workload
     - 53.22 mW
     - 53.23 mW
     - R3
   * - Sign-off of the cluster
     - SIGNOFF PASS
     - SIGNOFF PASS
     - R3

The top with the second stepping's cluster is built by ``make eco-route-iex``
on the same network and the same top logic as the base. Runs R3 and R4 ran the
sign-off command on it as on the base top, and the hand-off's ``MANIFEST``
states for each level of each stepping which sign-off run passed on its files.
The behaviour differs only for an operation that reads an absent
operand, which rename never causes while it keeps its obligations. Only the
second stepping then completes that operation with ``cmp_exc`` = 0xF. The
interface specification, section Second stepping, gives what rename and the
reorder buffer must then do, and the notes Second-stepping ECO: machine check
on an absent operand describe the change. Release 1.1's second stepping added
six cells to the cluster and changed its base layers; it stays buildable from
commit a20f79a.


Speed grade at 1066 MHz
-----------------------

The speed grade is the base revision built for a 1066 MHz core clock (period
938.1 ps), for cores whose memory controller runs LPDDR5X-8533. It has the
base's function cycle for cycle, its outline and its pins on the same layers,
at the same places and in the same order, so it drops into the base's slot of
your floorplan. The sign-off command's frozen check holds its top to the base
top's ports, pins, pin order and outline (run K8). Its views are in
``build/handoff/grade_1066/<level>/``, named as the base's, with its own
functional SDC under the base's name.

Only the clock and the port budgets change at the pins. ``ahb_hclk``, scan
shift, the drivers and loads, the supplies and their stripes are the base's.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Ports
     - Base
     - Grade
     - Your side at 1066 MHz
   * - ``disp_*`` inputs
     - 430 ps
     - 376 ps
     - rename's register and wire
   * - ``disp_ready``, ``rpt_*``
     - 480 ps
     - 420 ps
     - wire and setup of rename's registers
   * - ``cmp_*``
     - 540 ps
     - 473 ps
     - wire and setup of the reorder buffer's register

These budgets keep the base budgets' share of the period. They assume that
rename and the reorder buffer close at 1066 MHz with the same share, so
confirm them against your own timing before you take the grade.

The figures of both come from the whole sign-off of release 1.5 and its own
checks on the same layouts (runs R6). The partitions are release 1.4's
layouts, timed against their sign-off budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, 933 MHz
     - Grade, 1066 MHz
   * - Setup slack at SS: cluster, network, top
     - +32.6, +17.4, +113.5 ps
     - +22.1, +27.1, +68.6 ps
   * - Hold slack: cluster, network, top
     - +7.2, +3.9, +9.3 ps
     - +7.1, +7.4, +9.4 ps
   * - Flat setup at SS, flat hold at SS and FF
     - +34.0, +19.5, +2.2 ps
     - +29.6, +25.0, +7.2 ps
   * - ``clk``, insertion and skew across the levels
     - 396.6 and 29.0 ps at SS, 244.7 and 24.1 ps at FF
     - 376.6 and 24.7 ps at SS, 240.0 and 23.0 ps at FF
   * - Power on the workload at TT: cluster, network, complex
     - 53.2, 23.6, 241.7 mW
     - 58.8, 26.4, 267.5 mW
   * - Leakage at TT: cluster, network, top's own cells
     - 0.804, 0.105, 0.041 mW
     - 0.809, 0.104, 0.028 mW
   * - SLVT share: cluster, network, top
     - 0.9%, 5.5%, 19.4%
     - 2.8%, 5.6%, 11.9%
   * - Static drop at the top, own check (VDD, VSS)
     - 0.44%, 0.42%
     - 0.48%, 0.46%
   * - Static drop at the top, sign-off command (VDD)
     - 1.995%
     - 2.205%
   * - Static drop in a cluster, in the network
     - 0.40%, 0.26%
     - 0.42%, 0.56%

Power grows with the clock, by 10.7% for the complex, almost all of it in
the register files' Liberty power. The grade's SLVT cells add 0.005 mW of
leakage to each cluster and none to the network, whose share is the base's,
so leakage is not a reason to choose between the two. The grade's top uses
the released grid. On the grade's load the own IR check reads 0.48% of the
top's 2.3%, and the sign-off command's model, which draws each partition's
whole power at its centre, reads 2.205% on VDD and 1.752% on VSS (run R6).
That model put the grade's top over the top's former share of 2%, and it is
within the present 2.3% (run I3).

In release 1.5 the testbench's AHB case raises holdback by construction and
passes at both clocks from every start state (run H1), and the grade's
partitions hold budgets that the top keeps in every group (runs U4 and R6).


Low-power derivative
--------------------

The low-power derivative is the base revision at 933 MHz with the clocks of
the clusters' register files gated. For your integration nothing differs at
the ports, the pins, the outline, the port budgets or the interface of the
timing views, and its function at every port is the base's, cycle for cycle.
It drops into the base's slot of your floorplan. The derivative's cluster
keeps the base cluster's outline and pins, and its abstract equals the
base's. The top is the base's routed top with that cluster inside, timed
again on the derivative's views.

Its views are in ``build/handoff/lp/<level>/``, named as the base's, for the
levels ``iex`` and ``iex_cluster``. The network is the base's build, so
``lp/iex_network`` is a link to ``base/iex_network``. Your integration reads
``lp/iex``. The ``MANIFEST`` states which sign-off run passed on each level's
files.

In each cluster the twelve register-file clocks run through clock gates whose
test enable is ``scan_en``. Every gated clock therefore runs in ``shift``, and
the chains keep the base's ports and clocks. A cluster holds 3,994 flops
against the base's 3,865, the bank fields among them (run L1), so its chains
are longer, and your pattern tools read their lengths from the netlist.

The gates are leaves of the cluster's own tree, and the cluster's flops keep
the base's insertion. The specification, section Low-power derivative, gives
the derivative's clock figures, and its results give the power on the
workload.


Open items
----------

In release 1.6 (runs R7) every level of all four products ends in SIGNOFF
PASS with the release bars. These items stay open:

* The sign-off command's IR check at the top passes by 0.095% on VDD at
  1066 MHz (2.205% of 2.3%) and by 0.305% at 933 MHz (1.995%), and both
  figures rest on a landing pair standing 0.34 to 0.40 um from each
  cluster's centre, where its model draws the cluster's power (see Power).

* The kit states no current-density limits, so electromigration was not
  judged; the grid's largest currents are given under Power.
* The register file has a typical-corner model only, so every timing figure
  that involves it is an estimate, and so are the macros' power figures.
* The interface checker sees no retirement, so it judges rule 7 by the
  completion of the producer and of every reader. A reallocation after those
  completions but before the register's next writer retires passes it. It
  does not judge rules 2 to 6 or 9.

* For the 1066 MHz grade: its top has had no whole sign-off run since the
  split moved to 2.3% and 0.7%. Its release run failed on the IR check alone,
  whose figures are within the present shares (run I3).

The README lists these and the project's other open items.
