Meionite-IEX integration notes
==============================

Meionite-IEX is a hard block that you place once in each core, beside rename
and the reorder buffer. It contains four cluster partitions and one network
partition under a top level of its own, and you see only the top, ``iex``.
Rename drives it over the dispatch ports and reads its reports, the reorder
buffer takes its completions, and the SoC fabric reaches its configuration and
counters over AHB-Lite. The interface specification gives every port, rule and
register, and the specification gives the design behind them.


Views
-----

``make route`` builds every level in order, the two partitions first and then
the top, which reads the partitions' views. Everything lands in the build
folder of each level.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - Level
     - Where
   * - GDS
     - top, merged with both partitions
     - ``build/iex/final.gds``
   * - Netlist
     - each level
     - ``build/LEVEL/final.v``, where LEVEL is ``iex``, ``iex_cluster`` or
       ``iex_network``
   * - SPEF
     - each level
     - ``build/LEVEL/final.spef``
   * - LEF
     - each partition
     - ``build/LEVEL/LEVEL.lef``
   * - Liberty
     - each partition, at the slow, typical and fast corners
     - ``build/LEVEL/LEVEL_slow.lib``, ``LEVEL_typical.lib``,
       ``LEVEL_fast.lib``
   * - SDC
     - top, functional and shift modes
     - ``constraints/iex_func.sdc`` and ``constraints/iex_shift.sdc``

make does not yet write a LEF or Liberty view of the top, so you read the top
from its netlist, its SPEF and the partitions' views until it does.

The register-file macro has no layout in the kit, so the GDS holds it as an
empty cell that you fill with the memory's own layout. Its only Liberty model is
typical, and every figure that rests on it is an estimate. Both SDC files read
the common environment beside them and a helper of the sign-off installation
that sets each port budget from the mean clock arrival at the registers.


Outline and pins
----------------

The block is a rectangle of 338.688 by 225.72 um (3:2). Its signals route up to
M7, and M8 and M9 carry its power stripes.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Edge
     - Pins
     - Layers
   * - west, across the middle band
     - ``disp_*`` from rename, ``rpt_*`` to rename
     - M4 and M6
   * - west, at the north corner
     - ``clk``, ``rst_n``
     - M4 and M6
   * - north
     - ``cmp_*`` to the reorder buffer
     - M7
   * - south
     - ``ahb_*``, ``ahb_hclk``, ``ahb_hresetn``
     - M7
   * - east, across the middle band
     - ``scan_*``
     - M4 and M6
   * - whole die
     - ``VDD``, ``VSS``
     - M9 stripes

The specification, section Floorplan, gives the exact places of the partitions
and the band.


Clock
-----

``clk`` enters on the west edge at the north corner, and ``ahb_hclk`` on the
south edge. The two clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (run T8, sign-off run W1)
     - Value
   * - ``clk`` insertion, mean at the top's registers
     - 360.5 ps at SS, 220.6 ps at FF
   * - ``clk`` latency, from the sign-off
     - 367.6 ps
   * - ``clk`` skew, from the sign-off
     - 17.7 ps
   * - ``clk`` spread of the port registers, from the sign-off
     - 9.0 ps
   * - ``ahb_hclk`` insertion, mean at its registers
     - 56.1 ps at SS, 32.1 ps at FF

The port budgets in the interface specification count from the mean clock
arrival at the block's registers, not from the clock pin. Balance your tree so
that your flops on the other end of each port see the clock at that mean
arrival, which means that you drive the ``clk`` pin earlier than your own flops
by the block's insertion. The specification, sections Clocking and Timing
budgets, gives the limits and the drive and load that the block was timed
with.


Resets
------

``rst_n`` resets the core domain and ``ahb_hresetn`` the AHB-Lite side. Both
are active low and may rise and fall at any time, since each enters a two-flop
synchronizer inside the block. The constraints bound each to one period of its
clock from the pin to that first flop and check no hold on it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Requirement
   * - ``rst_n``
     - Low for at least 16 ``clk`` cycles, with both clocks running. Rename
       shares this reset.
   * - ``ahb_hresetn``
     - Low for at least 8 ``ahb_hclk`` cycles, with both clocks running.

Either reset may come alone, and the interface specification, section Resets,
gives what the ports do then. After ``rst_n`` rises the block clears its
register files before it takes the first micro-op, and ``disp_ready`` shows
when it is ready.


Scan
----

The block has 28 chains on ``scan_in[27:0]`` and ``scan_out[27:0]``. Chain 27
shifts on ``ahb_hclk`` and all others on ``clk``. The interface specification,
section Clocks, resets and scan, maps the chains to the levels, and the
specification, section Scan, gives their lengths.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional periods
   * - ``shift``
     - 1
     - 1
     - both at 10 ns (100 MHz)

In ``shift`` the tester drives both resets directly, since ``scan_mode`` takes
them past their synchronizers. Every scan flop has only an inverting output, so
a chain inverts its data at every flop, and your pattern tools must read the
chains from the netlist.


Power
-----

``VDD`` and ``VSS`` are the M9 stripes that run over the whole die, and your
grid feeds them with bumps on M9. The block's top level may drop 2% of the
supply on each rail, and its static IR figure counts on a bump of each rail
every 50 um on M9. If your bumps are sparser, that figure no longer holds. The
specification, section Power grid, gives the stripes and the share of each
partition.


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

Two revisions of the block ship. The base design and the second stepping
differ only in the cluster partition, by one ECO that raises a machine check
when an operation reads an operand that its cluster lacks. The ports, pins,
macros, outline and clock tree are the same in both, and so is every register,
including ``IEX_ID``. ``make eco-rtl`` and ``make eco-synth`` build the patched
cluster RTL and its netlist, and the notes Second-stepping ECO: machine check
on an absent operand, section Layout ECO, describe the change to the routed
cluster.

Nothing at the ports tells the two apart except that behaviour. Only the second
stepping completes an operation with ``cmp_exc`` = 0xF, and only when rename
has broken its obligations. The interface specification, section Second
stepping, gives what rename and the reorder buffer must then do. Keep track of
the stepping in your own records of the part.


Open items
----------

What is still open on the block is listed in the README.
