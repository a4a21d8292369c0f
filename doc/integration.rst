Meionite-IEX integration notes
==============================

Meionite-IEX is a hard block that you place once in each core, beside rename
and the reorder buffer. It contains four cluster partitions and one network
partition under a top level of its own, and you see only the top, ``iex``.
Rename drives it over the dispatch ports and reads its reports, the reorder
buffer takes its completions, and the SoC fabric reaches its configuration and
counters over AHB-Lite. The interface specification gives every port, rule and
register, and the specification gives the design behind them.

Release 1.7 (runs R8) laid out every level of all four products anew, from one
clean checkout, and ran the sign-off command with its release bars on each
level; runs R9 judged the grade's levels whole in the same checkout. Every
level ends in SIGNOFF PASS, and the project's own checks of all four products
passed on the same layouts. The top keeps its outline, pins and power grid,
and the network keeps its outline of 221.184 by 77.760 um in every product.
The figures below come from R8, and the grade's from R9, unless a row or
sentence names another run. Figures that rest on the register file's
typical-only model are estimates.

Some figures that a new layout can change were not measured again on release
1.7's layouts. They were measured on earlier layouts, so take them as a guide
to the present one only:

* Port budgets: the setup and hold slack of each group of ports and the
  block's part of the AHB-Lite HREADY loop, measured on the top's layout of
  run W1, from before release 1.0.
* Power: the landing pairs' distance of 0.34 to 0.40 um from each cluster's
  centre, and the sign-off command's IR check with a cluster centre between
  pairs (2.81% and 2.45%), measured on the grid of run G1, which release 1.3
  took.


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
(run R8), so you can time the block from its views. The kit has one RC corner,
so each level has one SPEF, which serves all three corners.

A partition's functional SDC holds the port delays that its layout was closed
against. Its budgets SDC, read after it, holds the budgets that its sign-off
and the top keep (specification, section Budgets for sign-off and hand-off).
Time a partition alone, for a change made to it alone, with both files in that
order. The top's flow holds its side of every budget by rule, and the project's
budget check times the top flat against each one. It passes all 57 groups
(run R8), and the least margin is 35.0 ps, at the ``scan_out`` outputs of
``u_cluster2``.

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

All 557 signal pins lie on their edges and layers (run R8). The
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
   * - ``clk``, mean arrival at the 409 port registers
     - 403.8 ps at SS, 304.1 ps at TT, 246.4 ps at FF
     - R8
   * - ``clk``, largest offset of a port register from that mean
     - 8.8 ps at SS, 11.4 ps at TT, 12.5 ps at FF
     - R8
   * - ``clk``, latest arrival at a flop of any level
     - 408.2 ps at SS, 246.7 ps at FF
     - R8, estimate
   * - ``clk``, skew from flop to flop across the levels
     - 41.6 ps at SS, 24.7 ps at FF
     - R8, estimate
   * - ``ahb_hclk``, mean arrival at its 45 port registers
     - 59.8 ps at SS, 44.0 ps at TT, 35.1 ps at FF
     - R8
   * - ``ahb_hclk``, largest offset of a port register from that mean
     - 4.5 ps at SS, 5.3 ps at TT, 5.8 ps at FF
     - R8
   * - Slew at the clock pins of the top's own flops
     - at most 43.9 ps at TT
     - R8

The limits are 595 ps of insertion and 100 ps of skew. The latest flop is a
register of the top's own logic, ``u_broadcast.bus_data[0]`` at SS and
``u_report.rpt_loc_tag[27]`` at FF (run R8). The project's flat timing runs at
SS and FF only, so the table gives no typical figure for a flop of any level.
The port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. Balance your tree so that your flops at the
other end of each port see the clock at that mean arrival, which means that
you drive the ``clk`` pin earlier than your own flops by the block's
insertion.


Port budgets
------------

Each budget is the time outside the block, counted from the mean clock arrival
at its registers. The block was timed with every input driven by
``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF, with 32 ps of setup
and 8 ps of hold uncertainty. Minimum delays are 0. Your signals into the block
must not change before the mean clock arrival, and the block's outputs do not
change before it either, so your registers may need no more hold than that.
On release 1.7's layout the worst slacks over the whole top are +121.7 ps of
setup at SS and +9.9 ps of hold at FF, and that worst hold path starts at a
dispatch input (``disp_src2_tag[15]``, run R8). The slacks of each group in
the table were measured on a layout of the top from before release 1.0 (run
W1), the worst of each group, and no later run broke its slacks down by port.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 14 12 28

   * - Ports
     - Clock
     - Outside
     - Setup slack, SS, run W1
     - Hold slack, FF, run W1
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
  specification, section Rename's obligations). The hold slack at the
  dispatch inputs (+9.9 ps at FF, run R8) is all that covers an early clock at
  rename's registers, so balance them to the block's mean arrival.
* Rename and the reorder buffer take ``disp_ready``, ``rpt_*`` and ``cmp_*``
  straight into registers. Rule 3 of rename's obligations counts one register
  on the report path and one cycle to re-steer.
* The fabric returns HREADYOUT to the slave's own ``ahb_hready`` within the
  same cycle through its multiplexer, which neither budget covers as one path.
  On the layout of run W1, from before release 1.0, the block's part of that
  loop took 284 ps out and 278 ps in at SS (from the slacks of
  ``ahb_hreadyout`` and ``ahb_hready``), which left about 1.9 ns of the 2.5 ns
  period for your multiplexer and wires.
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
reset (run R8).


Scan
----

The block has 28 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``, all on
the east edge. Each chain stays within one level and one clock domain. In
``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clocks shift at
10 ns (100 MHz). ``scan_mode`` also gives the tester ``rst_n`` and
``ahb_hresetn`` past their synchronizers. In ``func`` both are 0.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Chains
     - Level
     - Clock
     - Flops
   * - 0, 4, 8, 12
     - cluster 0 to 3, first chain
     - ``clk``
     - 959
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - cluster 0 to 3, other chains
     - ``clk``
     - 960
   * - 16, 17, 19, 21, 23
     - network
     - ``clk``
     - 972
   * - 18, 20, 22, 24
     - network
     - ``clk``
     - 973
   * - 25
     - top
     - ``clk``
     - 446
   * - 26
     - top
     - ``clk``
     - 445
   * - 27
     - top
     - ``ahb_hclk``
     - 56

The table gives the chain lengths of run R8. The longest chain takes 973 shift
cycles, 9.73 us at 10 ns. Every scan flop (``SDFHx1``) has only an inverting
output, so a chain of odd length returns its data inverted, and your pattern
tools must read the chains from the netlist. In the second stepping the third
chain of each cluster (chains 2, 6, 10 and 14) takes a spare flop and grows
from 960 to 961 flops, so those chains return their data inverted there and not
in the base. Every chain of both steppings shifts in the project's scan shift
simulation, through each partition and through the whole block (run R8). The
free spare flops (see Spare cells) are on no chain.


Spare cells
-----------

Every level carries groups of spare cells, so that a later change can be made
in metal alone. A group holds two inverters (``INVx2``), two NAND and two NOR
gates (``NAND2x1``, ``NOR2x1``), one ``AO22x1`` and one scan flop (``SDFHx1``),
with a tie-low cell (``TIELOx1``) that holds every input of the group at 0. The
kit has no two-input multiplexer, so ``AO22x1`` with one of the group's
inverters on the select serves as one. The number of groups is 1% of the
level's logic cells at placement, divided by the eight cells of a group and
rounded up.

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
     - Spares, share of logic cells
   * - Cluster (each)
     - 26
     - 52
     - 52
     - 52
     - 26
     - 26
     - 208, 1.0%
   * - Network
     - 72
     - 144
     - 144
     - 144
     - 72
     - 72
     - 576, 1.0%
   * - Top's own area
     - 8
     - 16
     - 16
     - 16
     - 8
     - 8
     - 64, 1.0%

The base block holds 1,472 spare cells in 184 groups (run R8). The grade's
and the derivative's clusters hold 27 groups each, and the grade's network 71,
because their netlists differ from the base's (run R8). The first half of
each level's groups, by number, lies over the logic that late changes touch:
in a cluster groups 0 to 12 (0 to 13 in the grade and the derivative) lie over
the issue select and the drivers of the register files' write enables and
addresses, beside the macros' pin edges. In the network groups 0 to 35 lie
over the pool heads and the grant, and at the top groups 0 to 3 over the
AHB-Lite slave and the report registers. The other half is spread by cell
density.
The hand-off's ``common/spare_cells.csv`` gives every group's place in its
level's own coordinates, its cells and its flop's clock net. The top places
the clusters as ``u_cluster0`` (N), ``u_cluster1`` (FN), ``u_cluster2`` (FS)
and ``u_cluster3`` (S), so their groups are mirrored accordingly. The cells
are named ``spare_NNN_KIND_I``, and each group's tie net ``spare_NNN_low``.

The spare flops are clocked from a leaf of their level's tree beside them, so
the tree already carries their load. Their D, SI and SE are tied low and QN is
free, and they are on no scan chain. The cells and their tie nets are marked
dont-touch in the databases, which repair and resizing respect. To use a
spare, take its inputs off the group's tie net, connect them and its output in
metal, and remove the dont-touch mark. A flop that a change uses stays off the
chains unless the change stitches it in.

The second stepping is made from the base cluster's spares in metal alone
(runs X1 and R8). It takes eleven spares of three groups, and every other
cell, filler cells included, stays as it is in the base:

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Group
     - Taken by the second stepping
     - Left for a later change
   * - 000
     - two NOR and the AO22
     - two INV, two NAND and the flop
   * - 019
     - one INV and the AO22
     - one INV, two NAND, two NOR and the flop
   * - 020
     - two INV, two NAND, the AO22 and the flop
     - two NOR

Each cluster of the second stepping therefore keeps 197 free spares (49 INV,
50 NAND, 50 NOR, 23 AO22 and 25 flops) in 25 groups with a free flop, and the
base keeps all 208. The network and the top's own area are the same in both
revisions and keep all of theirs. The spare-cell table gives each group's free
spares by kind and the spares taken (columns ``free_*`` and ``taken``, rows
``iex_cluster-eco``). Group 020 sits beside the ALU's result register and has
only its NOR gates left, so a later change there draws on the nearest groups,
024, 002, 021 and 019, whose centres lie 16.5 to 19.9 um from group 020's in
R8's layout.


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
     - R8
   * - Cluster
     - 0.7%
     - 0.35%
     - 0.32%
     - R8
   * - Network
     - 0.7%
     - 0.34%
     - 0.32%
     - R8

Both analyses hold every M9 stripe at the supply along its whole length. No
bump pitch or feed from your grid was analysed, so the figures hold only where
your grid keeps the stripes that close to the supply.

The top's figures come from the project's own IR check. It feeds each
partition pin shape with the current that the partition's own sign-off run, on
the same layout, writes through that shape, and judges the drop at every point
where a partition draws current, out along its M6 pin shapes to the
partition's own vias. A cluster draws 88% of its current through the six pin
shapes over its register files. The top's M7 landings cover each partition's
pin shapes from end to end at a pitch of at most 5.4 um, and M8 runs at 5.4 um,
so the worst points lie within a few um of a landing: 3.08 mV on VDD in
``u_cluster3`` and 2.91 mV on VSS in ``u_cluster0``, of which 0.7 to 0.9 mV
runs along the pin shape and 1.3 mV along M8 (run R8). The sign-off command's IR
check at the top, which draws each partition's whole power at one terminal at
its centre, reads 1.992% on VDD in ``u_cluster3`` and 1.582% on VSS in
``u_cluster1`` (run R8). On the grid of run G1, which release 1.3 took, a
landing pair stood 0.34 to 0.40 um from each cluster's centre, and with the
centre between pairs that check read 2.81% and 2.45%, over the top's 2.3%. A
change of the partition's width or of the landing pitch therefore calls for
that check again.

The grid's largest currents on this load are 1.14 mA through a landing (28
V6 cuts, 0.04 mA a cut), 2.27 mA through an M8-M9 via (196 cuts) and 1.62 mA
along an M8 stripe (1.01 mA per um of width) (run R8). The kit states no
current-density limits, so electromigration was not judged. Check these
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
     - 53.13 mW
     - 43.06 mW (6 x 7.18)
     - 22.07 mW
   * - Network
     - 24.15 mW
     - none
     - 24.15 mW
   * - Top's own logic
     - 4.95 mW
     - none
     - 4.95 mW
   * - Complex
     - 241.6 mW
     - 172.2 mW (24 macros)
     - 117.4 mW

The measured figure holds both the macro's Liberty power and the limits'
2 mW, which the specification set as a macro's whole share. The register
file's model is a typical-corner stand-in, so both macro figures are
estimates. Every figure in the table comes from the sign-off runs of release
1.7 (run R8). The second stepping adds 0.01 mW to the complex.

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
(``eco/masks/iex_cluster.png``).

Mask layers that differ from the base, with the number of differing shapes in
each (run R8). Every other layer, each one below M1 among them, is the same
in both revisions:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - GDS layer
     - Cluster
     - Top
   * - M2
     - 20/0
     - 117
     - 468
   * - V1
     - 21/0
     - 78
     - 312
   * - V2
     - 25/0
     - 215
     - 860
   * - M3
     - 30/0
     - 149
     - 596
   * - V3
     - 35/0
     - 124
     - 496
   * - M4
     - 40/0
     - 81
     - 324
   * - V4
     - 45/0
     - 70
     - 280
   * - M5
     - 50/0
     - 36
     - 144
   * - V5
     - 55/0
     - 20
     - 80
   * - M6
     - 60/0
     - 10
     - 40

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cluster
     - Base
     - Second stepping
     - Run
   * - Cells added, removed or moved on the routed base
     - none
     - none, 11 spare cells taken
     - R8
   * - Nets rerouted
     - none
     - 27
     - R8
   * - Flops in its third scan chain (``scan_in[2]``)
     - 960
     - 961
     - R8
   * - Setup slack at SS, hold slack at FF, at the sign-off budgets
     - +20.8 ps, +7.7 ps
     - +20.8 ps, +7.6 ps
     - R8
   * - Power on the workload
     - 53.13 mW
     - 53.13 mW
     - R8
   * - Sign-off of the cluster
     - SIGNOFF PASS
     - SIGNOFF PASS
     - R8

The top with the second stepping's cluster is built by ``make eco-route-iex``
on the same network and the same top logic as the base. Run R8 ran the
sign-off command on it as on the base top, and the hand-off's ``MANIFEST``
states for each level of each stepping which sign-off run passed on its files.
The behaviour differs only for an operation that reads an absent operand,
which rename never causes while it keeps its obligations. Only the
second stepping then completes that operation with ``cmp_exc`` = 0xF. The
interface specification, section Second stepping, gives what rename and the
reorder buffer must then do, and the notes Second-stepping ECO: machine check
on an absent operand describe the change. The second stepping of each earlier
release rests on that release's base layout. Release 1.6's stays buildable
from commit 4243d99, and release 1.1's from commit a20f79a.


Speed grade at 1066 MHz
-----------------------

The speed grade is the base revision built for a 1066 MHz core clock (period
938.1 ps), for cores whose memory controller runs LPDDR5X-8533. It has the
base's function cycle for cycle, its outline and its pins on the same layers,
at the same places and in the same order, so it drops into the base's slot of
your floorplan. The grade's flow keeps the base top's ports, pins, pin order
and outline, and the sign-off command's frozen check holds its top to them
(0 changes on release 1.7's layout, runs R9). Its views are in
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

The base's figures come from the sign-off runs of release 1.7 (runs R8) and
the grade's from those of runs R9, on release 1.7's layouts, with the flat
timing, Vt mix and own IR figures from the project's own checks on the same
layouts. The partitions are timed against their sign-off budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, 933 MHz
     - Grade, 1066 MHz
   * - Setup slack at SS: cluster, network, top
     - +20.8, +29.7, +121.7 ps
     - +9.6, +25.0, +112.9 ps
   * - Hold slack at FF: cluster, network, top
     - +7.7, +11.1, +9.9 ps
     - +8.2, +11.5, +9.8 ps
   * - Flat setup at SS, flat hold at SS and FF
     - +38.1, +7.3, +1.5 ps
     - +31.4, +19.8, +8.7 ps
   * - ``clk``, insertion and skew across the levels
     - 408.2 and 41.6 ps at SS, 246.7 and 24.7 ps at FF
     - 383.9 and 30.9 ps at SS, 238.1 and 21.0 ps at FF
   * - Power on the workload at TT: cluster, network, complex
     - 53.1, 24.1, 241.6 mW
     - 58.8, 26.7, 267.5 mW
   * - Leakage at TT: cluster, network, top's own cells
     - 0.804, 0.142, 0.036 mW
     - 0.813, 0.100, 0.026 mW
   * - SLVT share: cluster, network, top
     - 1.2%, 12.2%, 15.2%
     - 3.8%, 4.8%, 8.7%
   * - Static drop at the top, own check (VDD, VSS)
     - 0.44%, 0.42%
     - 0.48%, 0.46%
   * - Static drop at the top, sign-off command (VDD)
     - 1.992%
     - 2.204%
   * - Static drop in a cluster, in the network (worse rail)
     - 0.35%, 0.34%
     - 0.41%, 0.32%

The grade's cluster draws 10.7% more than the base's on the workload, three
quarters of it in the register files' Liberty power, and its network 10.4%
more. The grade's cluster leaks 0.008 mW more than the base's and its network
0.042 mW less, so leakage is not a reason to choose between the two. The
grade's top uses the released grid. The sign-off command's model of the
grade's top, which draws each partition's whole power at its centre, reads
2.204% on VDD and 1.752% on VSS, within the top's 2.3% by 0.096% on VDD
(runs R9; release 1.6's layout read 2.205%).

The testbench's AHB case passes at the grade's clock, in RTL and at gate
level from four start states, in the sign-off runs of every grade level
(runs R9). The grade's top keeps its side of all 57 budget groups
of the grade's partitions on release 1.7's layouts (runs R9).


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
against the base's 3,865, spare flops and the bank fields among them (run R8),
so its chains are longer, and your pattern tools read their lengths from the
netlist.

The gates are leaves of the cluster's own tree, and the cluster's flops keep
the base's insertion. The specification, section Low-power derivative, gives
the derivative's clock figures. On the workload a cluster of the derivative
draws 37.4 mW against the base's 53.1 mW, and the complex 178.8 mW against
241.6 mW (run R8).


Open items
----------

In release 1.7 every level of all four products ends in SIGNOFF PASS with
the release bars (runs R8, and runs R9 for the grade). These items stay
open:

* The sign-off command's IR check at the top passes by 0.308% on VDD at
  933 MHz (1.992% of 2.3%, run R8) and by 0.096% at 1066 MHz (2.204%, runs
  R9). Both rest on a
  landing pair standing close to each cluster's centre, where the check's
  model draws the cluster's power (see Power).
* The base's flat hold slack at FF is +1.5 ps (run R8), the thinnest timing
  margin of the release.
* The kit states no current-density limits, so electromigration was not
  judged. The grid's largest currents are given under Power.
* The register file has a typical-corner model only, so every timing figure
  that involves it is an estimate, and so are the macros' power figures.
* The interface checker sees no retirement, so it judges rule 7 by the
  completion of the producer and of every reader. A reallocation after those
  completions but before the register's next writer retires passes it. It
  does not judge rules 2 to 6 or 9.

The README lists these and the project's other open items.
