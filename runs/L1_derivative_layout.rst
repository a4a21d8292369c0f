Run L1: layout of the low-power derivative
==========================================

The derivative's cluster, synthesized with ``IEX_LOW_POWER`` (``make VARIANT=lp``), was laid out three
times, and the base's routed top was timed again with the last of them (``make lp-views``). The flow
scripts of the last attempt are those of commit 7e438b6. The attempts were judged by the flow's
reports, by the sign-off checks named below and by probes of the paths that the clock gates touch, at SS
for setup and at FF for hold. The released base cluster (release 1.5's layout) was probed the same way,
so that both stand side by side. Power was not measured in this run.

Attempts
--------

Attempt 1
   Gates attached at the leaf level, with the outline computed from the derivative's own area as the
   base's floorplan does. The die came out 164.160 um wide against the base's 160.704 um, and the pin
   placer put the pins elsewhere than in the base. The derivative must keep the base's outline and pins,
   so the floorplan now takes the outline from the base (``LAYOUT_OUTLINE``) and copies the pins from
   the base cluster's routed DEF (``LAYOUT_PINS_FROM``). The derivative's LEF then equals the base's.

Attempt 2
   Gates one level above the leaves, on the trunk, to give the macros' clocks back the time that a
   gate takes beyond a leaf buffer. The macro clock pins came to 173.5 ps against a flop mean of
   154.6 ps (+19 ps), but every flop moved: the mean insertion rose from about 133 ps to 154.6 ps at SS
   and 96.6 ps at FF. The trunk net carried the gates' wires, so the root net's slew was slow and the
   level-2 buffers took 70 ps instead of 49. Sign-off with the budgets then failed on setup by 22.8 ps
   at 26 endpoints, worst from ``bus_tag[13]`` into an issue-queue bank field. That path is the
   insertion bank's compare against next cycle's buses, fanned out to all 32 entries. The layout had
   been closed against the functional SDC alone, whose bus inputs leave more room inside than the
   budgets. The frozen and clock checks passed, with a port skew of 10.5 ps against at most 53.6 ps.

Attempt 3
   Gates back at the leaf level, each hung on the input net of the leaf buffer nearest its macro's pins,
   and the layout closed to the budgets SDC as well as the functional SDC. This is the layout kept.

From the clock stage's log of attempt 3::

   clock: 12 clock gates in front of blocks taken off clk
   clock: u_regfile_bus0_a.u_read_gate.u_gate from clknet_3_0__f_clk, whose nearest leaf lies 6.5 um away
   clock: u_regfile_local_a.u_write_gate.u_gate from clknet_3_0__f_clk, whose nearest leaf lies 10.6 um away

and from the project's own clock check of the partition::

   flat: clock clk in iex_cluster: 3994 flops, 126.7 to 142.4 ps
   flat: clock clk at 6 clock pins of macros: 179.2 to 187.8 ps

The flops' mean insertion is 132.3 ps at SS and 77.0 ps at FF, against the base's 133.6 ps at SS. The
macros are clocked about 45 to 55 ps after that mean. The cluster holds 3,994 flops against the base's
3,865, with the bank fields. The route reports +62.4 ps of setup and +7.9 ps of hold on the functional
SDC.

Probed margins
--------------

================================================ ================== ================== ==================
Path                                             Base (release 1.5) Attempt 2          Attempt 3
================================================ ================== ================== ==================
Setup at SS, read address                        +132.9 ps                             +116.8 ps
Setup at SS, read enable                         +536.7 ps                             +81.8 ps
Setup at SS, macro write pins                    +119.7 ps                             +158.6 ps
Setup at SS, gate enables                                                              +89.1 ps
Setup at SS, from the macro's read data          +620.3 ps                             +574.6 ps
Hold at FF, read address                         +14.2 ps                              +39.8 ps
Hold at FF, read enable                          +53.5 ps                              +35.9 ps
Hold at FF, macro write pins                     +19.2 ps                              +23.0 ps
Hold at FF, gate enables                                                               +103.9 ps
Mean flop insertion, SS / FF                     133.6 ps at SS     154.6 / 96.6 ps    132.3 / 77.0 ps
Sign-off setup / hold, cluster with budgets                         -22.8 ps setup     +69.1 / +7.6 ps
================================================ ================== ================== ==================

Attempt 3's worst read-address path starts at the ``hold`` input. The read enable has far less room
than in the base, since it now comes from the bank fields of the granted entry instead of the queue's
request, but it stays above the cluster's worst path (+69.1 ps in sign-off). The macro's late clock costs the read data 45.7 ps of its
large margin and gives the read address, write pins and hold at FF more room.

``signoff run signoff/iex_cluster_lp.toml --only clocks,slack,frozen,electrical`` on attempt 3 passes
every check it ran, with +69.1 ps of setup and +7.6 ps of hold.

The top with the derivative's cluster
-------------------------------------

The base's routed top was timed again with attempt 3's cluster inside, on the derivative's views. From
its log::

   clock: extracted at ss, partition flops 384.0 to 405.0 ps (spread 21.0), mean 397.2 ps, +11.2 ps from the top's

================================================ ================== ==================
Figure                                           Base (runs R6)     Derivative
================================================ ================== ==================
Top on the views, setup / hold                                      +130.7 / +10.2 ps
Flat setup at SS                                 +34.0 ps           +34.0 ps
Flat hold at SS / FF                             +19.5 / +2.2 ps    +17.1 / +2.2 ps
Flat ``clk`` insertion / skew at SS              396.6 / 29.0 ps    396.6 / 29.5 ps
================================================ ================== ==================

The flat timing is the project's own (``own-flat-timing``). At FF the 24 macro clock pins are clocked
at 245.4 to 262.0 ps against the flops' 228 to 244 ps, and hold at FF stays at the base's +2.2 ps, so
the base top's layout serves unchanged with the derivative's cluster inside.

What failed or went unchecked
-----------------------------

* Attempt 1's outline and pins and attempt 2's setup failure, as above. Neither layout is kept.
* Power was not measured. The derivative's power on the workload comes from the sign-off command in
  run L2.
* The sign-off of attempt 3 ran the clock, slack, frozen and electrical checks alone. The bench,
  equivalence, mutants, the power grid, DRC and LVS were not run here.
* The project's own floorplan check of the cluster fails on the placed utilization, 54.0% against the
  base's 52% target, by 0.03 points, since the outline is the base's. The miss is listed.
