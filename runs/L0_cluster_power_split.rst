Run L0: where the base cluster's power goes
============================================

The low-power derivative gates the register files' clocks and may gate the issue queue's insertion-only
registers. Before any of that is built, the base cluster's power on the workload was split by instance
into five parts, so that each planned change can be held against the power it can reach. The figures are
those of the cluster's sign-off run in release 1.5 (run R6, commit 1ca5602, SIGNOFF PASS). Its power check
reports::

   power  total  53.22 mW on the run test=workload, mode func, corner TT
   power  annotated  100 % (at least 95), of 102028 pins

The split is made by ``scripts/power_split.py`` from that run's own files. It reads the per-instance power
(``power/instances.tsv``), the pin activity that the check annotated (``activity/activity.tcl``), the
Liberty files that the check read (listed in ``power/power.tcl``), the routed netlist
(``layout/final.v``) and the macro adder of the limits file. With BUILD the release's build folder::

   scripts/power_split.py BUILD/signoff/iex_cluster --limits signoff/iex_cluster.limits.toml \
       --group 'insertion=^u_issue_queue\.entry_(op|src1_tag|src2_tag|use_imm|dst_valid|dst_tag|rob|imm|pred_taken)\[' \
       --csv split.csv

It runs in about 6 seconds with the Python standard library alone. Lines from its output::

   power_split: clock tree of 130 cells (0 clock gates) and 3877 clock pins, as grouped by the sign-off
     3865 register clock pins, 3865 of them clocked every cycle, 1.151 uW each on average
     1004 registers' estimates cut to their internal power, by 1.5% at most
     group insertion: 2208 registers, clock pins 2.573 mW (4.8%), clocked in 1.000 of cycles
   power_split: parts add up to the sign-off's 53.22 mW

The split
---------

============================================= ========= ======= ============== ===========
Part                                          Power     Share   Of it leakage  Instances
============================================= ========= ======= ============== ===========
Register-file clock pins (``rclk``, ``wclk``) 30.110 mW 56.6%   0              6 macros
Rest of the register files, with the adder    12.967 mW 24.4%   0.773 mW       6 macros
Register clock pins (estimate)                4.450 mW  8.4%    0              3865
Clock tree                                    1.824 mW  3.4%    0.000 mW       130
Logic                                         3.871 mW  7.3%    0.031 mW       18692
Total                                         53.222 mW 100%    0.804 mW
============================================= ========= ======= ============== ===========

The total equals the run's ``power_mw`` (53.2224 mW) to 0.1 uW, and the script fails when the gap exceeds
0.01 mW. The run's own groups agree where they overlap: the clock tree equals its ``clock_power_mw``
(1.824 mW), and the two macro parts add up to its ``macro_power_mw`` (43.077 mW).

Each part is made as follows:

* Register-file clock pins. Each macro's ``rclk`` and ``wclk`` carry 1.345 pJ at every rise and every fall
  in the Liberty of ``fakeregfile_128x64``, at any slew. Times each pin's toggle rate in the annotated
  activity (1.8655 per ns, so every cycle) this gives 2.509 mW a pin and 5.018 mW a macro. The timer
  reports the same figure for each pin.
* Rest of the register files. Each macro's remaining power (up to 0.011 mW of internal power on its
  other inputs, up to 0.055 mW switching on its read data, and 0.129 mW leakage) plus the limits' 2.0 mW
  a macro. The adder alone is 12.0 mW of this part. All of it rests on the typical-only macro model, so
  these figures are estimates.
* Register clock pins. The power check does not report the clock pin apart from a register's other
  internal power, so it is estimated from the Liberty (see below).
* Clock tree. The cells reached from the ``clk`` port through buffers, inverters and clock gates, found
  in the netlist by the cells' Liberty functions: one root buffer, five trunk buffers, 118 leaf buffers
  and the six macro leaf buffers ``clkbuf_block_*`` (0.185 mW of the part). The base has no clock gates.
  The script checks that this set equals the clock group that the sign-off's power check lists in
  ``power/clocks.log``, and it is the same 130 cells.
* Logic. Every other cell, with the registers' internal power beyond their clock pins, their output
  switching and their leakage, the hold and repair buffers, and the tie cells.

Register clock pins
-------------------

The estimate is made per register. The ``CLK`` pin of ``SDFHx1_ASAP7_75t_L`` has 28 internal power
tables in the TT Liberty, for VDD and VSS under 14 conditions on D, SE, SI and QN. For each table, the
mean of its rise and fall energy is taken at a 30 ps clock slew, and it is weighted by the probability of
its condition, computed from those pins' duties in the annotated activity with the pins taken as
independent. The sum, times the pin's toggle rate in the activity, is the pin's power. This follows how
the timer weighs conditional input power. The energy comes to about 0.62 fJ an edge, or 1.151 uW a
register on average. The slews at the registers' clock pins in the run's TT timing report lie between 22
and 34 ps. At 20 ps the part would be 4.387 mW and at 40 ps 4.472 mW (within 1.5% either way). Where the
estimate exceeds a register's whole internal power, it is cut to that power. This happens on quiet
registers, whose internal power is almost all clock pin, and whose actual slew is below 30 ps: 1004
registers at 30 ps, each by 1.5% at most.

As a cross-check, OpenROAD's timer was run by hand in a scratch folder on the same database, parasitics,
Liberty and activity, with its power debug messages on, and the internal power it gives each ``CLK`` pin
was summed. It gives 4.4505 mW for the 3865 pins, against 4.4505 mW from the estimate. The largest gap on
one pin is 1.4%, from its actual slew. The 2208 insertion-only registers give 2.573 mW in both.

What each change can take
-------------------------

The rates come from the same activity, which covers the whole workload run of 4053 cycles (reset, the
reset sweep, warm-up, the 3000-cycle steady window and the tail with mispredictions). The bench reports
``FIGURE results_per_cycle 4.000`` for the complex in the steady window, so one issue a cluster a cycle
there. Over the whole run, the macros' shared read enable (``ren_in``) is high in 86.3% of the cycles
and the operand stage's valid register in 86.0%, so a cluster issues 0.86 operations a cycle. The
operand stage's immediate flag is high in 45.7% of the time, so about 54% of the issued operations read
operand B from a macro.

=============================================== =========== ============================ =================
Change                                          Reachable   Runs after the change         Can take
=============================================== =========== ============================ =================
Gate each read clock by the operation's bank    15.055 mW   1.33 of 6 read clocks         11.72 mW (22.0%)
Gate each write clock by its write enable       15.055 mW   4.40 of 6 write clocks        4.02 mW (7.6%)
Gate the insertion-only issue-queue registers   2.573 mW    1 entry of 32 in 2.8% of      2.50 mW (4.7%)
                                                            cycles
=============================================== =========== ============================ =================

The reachable column is the present clock-pin power of the registers or macro pins that a change gates.
The last column is what stops, with no allowance for the gates themselves.

* Read clocks. An issue clocks the read port A macro of its operand A's bank and, without an immediate,
  the port B macro of its operand B's bank. On the workload this is 0.86 x (1 + 0.54) = 1.33 of the six
  read clocks a cycle, so 4.67 stop and 11.72 mW goes. At full rate with both operands in registers, two
  run and four stop, which is 10.04 mW (18.9%), the figure that the derivative's goal was drawn from.
  Reads that the bypass later supersedes still clock their macro and are counted.
* Write clocks. The local macros' write enable (``local_write``, result writes and the reset sweep) is
  high in 88.7% of the cycles, bus 0's (``bus_valid_q[0]``, broadcasts from the other clusters) in 45.8%
  and bus 1's in 85.3%. The write clocks then stop in 11.3%, 54.2% and 14.7% of the cycles, which is
  0.565, 2.718 and 0.737 mW for the two macros of each kind. Bus 0 gives most because a cluster does not
  write its own broadcast, and this cluster is the home of about half of bus 0's traffic (the
  ``bus_valid[0]`` input is high in 88.6% of the cycles). These rates belong to the one
  cluster whose activity the power check annotated.
* Insertion-only registers. An entry's operation, both source tags, immediate flag, immediate,
  destination valid and tag, reorder-buffer identifier and prediction are loaded only at insertion:
  69 registers an entry, 2208 in all. Dispatch inserts 0.89 operations a cycle (``disp_valid_q``), so an
  entry's gate opens in about 2.8% of the cycles and its registers' clock pins keep about 0.07 mW of the
  2.573 mW. The valid, ready and bank fields, the live-value table and the age matrix (496 registers,
  0.585 mW) are not in this figure.

Together the three changes can take about 18.2 mW, which would bring the cluster from 53.2 mW to about
35 mW on the workload. The derivative's goal is at most 46 mW.

What was not counted or checked
-------------------------------

* The gates' own power. The 12 macro clock gates (``ICGx*_ASAP7_75t_*``) take the place of the six
  ``clkbuf_block_*`` buffers (0.185 mW). One ``ICGx1`` clock pin draws about 0.4 uW at a full-rate clock
  by the Liberty, but its output pin and the enable logic were not estimated. The 32 gates for the issue
  queue are left out in the same way.
* The change in the clock tree. The leaf buffers would drive gates in place of the gated registers' clock
  pins, and the tree will be rebuilt around the gates.
* The logic that the changes add or remove, such as the bank bits in the issue queue and payload, or the
  enable multiplexers of the insertion-only registers, which a gate would make redundant.
* The derivative itself. No sign-off run of ``iex_cluster-lp`` existed. The script's clock tracing was
  tried on a routed netlist of the derivative from a working build, and it found the 12 gates
  (``u_regfile_*.u_read_gate`` and ``u_write_gate``) in the tree with each macro clock pin behind one.
  On the derivative, the script takes each macro pin's and each register clock pin's toggle rate from that
  run's annotated activity, which the power check writes for every pin, so gated clocks are counted at
  the rate they run. Where a clock pin has no rate in the activity, the script fails and names the pin.
* Glitch power. As the power check notes, its activity comes from a simulation without cell delays.

The script was seen to fail (exit 1) on bad inputs, in a scratch copy of the run folder:

* ``instances.tsv`` cut off after 2,000,000 bytes, in the middle of a line::

     power_split: FAIL: bad/power/instances.tsv:31194: last line has no end, so the file is cut short

* ``instances.tsv`` missing::

     power_split: FAIL: bad/power/instances.tsv: no such file

* ``instances.tsv`` cut after 20000 whole lines::

     power_split: FAIL: instances without power: _19462_, _19463_, _19464_, _19465_, _19466_

While it was written, it also stopped on a Liberty string continued over several lines (the
``statetable`` of the ``ICGx*`` cells), which it now reads.
