Run K9: static drop of the grade's network
==========================================

The sign-off's static IR check reads 0.56% of the supply on the grade's network (run K8, the layout released in run R5) against 0.26% on the base network (run R5). The grade's power rose by 12% only, so the cause was looked for in the layout, from the sign-off command's IR and power outputs of both runs and the final DEFs (no new layout was made). The report lines are::

   K8  drop/VSS  0.56043 % (at most 1), 3.92 mV at rebuffer293 (58.158, 42.12)
   K8  drop/VDD  0.47214 % (at most 1), 3.31 mV at clkbuf_4_7__f_clk (150.282, 63.45)
   R5  drop/VSS  0.262 % (at most 1), 1.83 mV at rebuffer6717 (84.186, 53.46)
   R5  drop/VDD  0.24686 % (at most 1), 1.73 mV at rebuffer6699 (46.71, 38.07)

The power grid is not the cause. The special nets of the two DEFs are identical, and each holds 41 M5 straps per net at a 5.4 um pitch, a V2 to V4 stack at every crossing of an M2 rail with an M5 strap (5781 on VSS, 5740 on VDD) and an M5 to M6 via at every crossing of M5 and M6. The partition has no macros and no placement blockages, so no rail is cut. The worst cell is not misplaced either. rebuffer293 (BUFx5_ASAP7_75t_SL, 5.8 uA) is placed in row 152, and its VSS rail at y = 42.12 um reaches the via stacks at x = 55.38 um and 60.78 um, 2.8 um and 2.6 um away. The M5 strap then runs 2.7 um to the VSS M6 straps at y = 39.39 um and 44.79 um. This is the centre of a 5.4 x 5.4 um grid cell, the farthest point from the straps, and every grid cell has one. About 2.4 mV of the drop is already present at the two via stacks and about 1.5 mV lies along the rail.

The drop follows the current drawn inside that grid cell. In run K8, the timing repair placed 91 buffers (343 uA) in the grid cell at x 55.38 to 60.78 um and y 39.39 to 44.79 um, 64 of them in the fan-out trees of the dispatch inputs (disp_uop). The same grid cell holds the clock buffers clkbuf_2_0_0_clk (BUFx12f, 28.4 uA) and clkbuf_leaf_69_clk (18.6 uA). It draws 441 uA, against 143 uA at the same place in run R5 and 238 uA in run R5's busiest grid cell. The rail segment beside rebuffer293 carries 101 uA, and clkbuf_2_0_0_clk sits on it, one cell away. The grid responds alike in both layouts. Fitted over all grid cells, the worst drop grows by 9.3 uV per uA of grid-cell current in run R5 and 9.6 uV per uA in run K8, and the fit on run R5 alone predicts 4.10 mV for run K8's worst grid cell, where 3.92 mV was measured. A second, smaller effect is seen at the leaf level. The clkbuf_4_*_f_clk buffers (BUFx12f) draw 45 to 50 uA in run K8, against 30 to 35 uA in run R5, because they switch 14% faster and drive more loads (clkbuf_4_7__f_clk drives 28 in place of 22). Where one lies near a grid-cell centre, it alone gives about 3 mV (clkbuf_4_7__f_clk, 3.31 mV on VDD).

============================================================  ===========  ===========
Figure                                                        R5 (base)    K8 (grade)
============================================================  ===========  ===========
Power (mW)                                                    23.59        26.44
Worst drop, VSS / VDD (mV)                                    1.83 / 1.73  3.92 / 3.31
Cells with current over 2 mV, either net                      0            155
Cells with current over 1.5 mV, either net                    146          426
Grid cells (5.4 x 5.4 um) holding a cell over 2 mV            0            12
Highest grid-cell current (uA)                                238          441
Highest rail-segment current between via stacks (uA)          54           101
Largest cell current (uA)                                     34.8         49.7
============================================================  ===========  ===========

The drop is the current of a dense cluster and not a defect of placement or grid, and it passes the check's 1% bar by a factor of 1.8, so nothing is changed. Of the 155 cells over 2 mV, 67 lie in the one grid cell and 39 in its west neighbour. If more margin is wanted for the grade, M5 straps at a 2.7 um pitch would halve the rail length to a via stack for every cell, at the cost of twice the M5 strap tracks and V2 to V4 stacks. It would be verified by the sign-off's IR check on the grade and by a count of cells over 2 mV from its voltage files. That change and its effect were not run. The counts above use the per-instance power of the sign-off's power check divided by 0.7 V, and the grid-cell fit was not checked on a third layout.

Release 1.5 keeps the grade's network layout of run K8, so this cause and these figures stand for it.
