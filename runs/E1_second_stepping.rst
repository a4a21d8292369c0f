Second stepping on the routed cluster (run E1)
==============================================

The second stepping machine-checks an operation whose operand's live-value entry says the register is
absent. The RTL patch adds one flop in the read stage and gates the destination and the exception code at
the result register's inputs. The layout ECO applies it to the routed cluster of run C6 as a scripted
stage.

The first try used the tap nets named from the synthesized netlist, and equivalence with the patched RTL
failed at ``cmp_exc[0]`` in frame 10: repair had removed two of the named gates and inverted a third. The
script now finds each tap by its function over nearby nets, and it stops where none computes it (seen on
a deliberately wrong expectation). With that, the ECO netlist is equivalent to the patched RTL with
``scan_en`` held at 0, and the scan shift check passes on all four chains.

============================== =========== ===========
figure                         base (C6)   second (E1)
============================== =========== ===========
setup at SS, sign-off          +102.2 ps   +100.1 ps
hold at FF, sign-off           +8.0 ps     +8.0 ps
cells added                    .           4
cells rebuilt                  .           2
cells moved                    .           0
nets routed again              .           21
router violations              0           0
============================== =========== ===========

The new flop joins clock leaf ``clknet_leaf_27_clk`` and the chain of its nearest neighbour, which grows
from 959 to 960 flops. The sign-off command's frozen check passes with the new flop excepted from the
clock tree and the two rebuilt gates from placement, and its logic, timing and layout groups pass. Power
and IR drop were not judged, because the second stepping's testbench patch no longer applies to the
current bench, and the deck checks (DRC, LVS) and the function checks were not run on E1.
