Partition feed points in the sign-off IR check (run I1)
=======================================================

The sign-off command's IR check was run alone on the routed top of run T8 (commit 58fd05d, the layouts
that run W1 signed off), with its results in its own folder. ``scripts/ir_partition_nodes.py`` then
read the check's own ``VDD.voltage.csv``, ``VSS.voltage.csv``, ``VDD.current.csv`` and
``VSS.current.csv``::

   signoff run signoff/iex.toml --only ir --out OUT
   python3 scripts/ir_partition_nodes.py OUT/ir --net VDD --net VSS \
     --partition u_cluster0=160.704,60.480 ... --partition u_network=221.184,77.760

The check reads 4.63% on VDD and 4.69% on VSS, against the top's 2%::

   fail drop/VSS: 4.6914 % (at most 2), 32.8 mV at u_cluster2 (84.672, 34.047)

Where the current enters
------------------------

The voltage file holds exactly one terminal row for each partition, placed at the instance's centre. Each
partition's power (53.1 mW for a cluster, 23.6 mW for the network) is drawn at that point. Every M6
supply stripe of the partition's pins is tied to it at the centre's x, so the current enters the top's
grid over one node per stripe (11 for a cluster, 14 for the network) and leaves the stripe by the
M6-M7 landings nearest to that column. Lines from the script's output::

   ir-nodes: VDD: u_cluster3: one terminal row, M1 at (254.040, 33.663), 32.4 mV (4.63%)
   ir-nodes: VDD: u_cluster3: 165 landings on 11 pin rows carry 75.8 mA; the 22 within 11 um of
             x = 254.040 carry 82% (largest 4.02 mA, mean of the rest 0.098 mA)
   ir-nodes: VDD: u_network: 294 landings on 14 pin rows carry 33.8 mA; the 28 within 11 um of
             x = 169.344 carry 83% (largest 2.05 mA, mean of the rest 0.022 mA)
   ir-nodes: VDD: worst node u_cluster3 on M1 at (254.040, 33.663), 32.4 mV (4.63%)
   ir-nodes: VSS: u_cluster2: 165 landings on 11 pin rows carry 75.8 mA; the 22 within 11 um of
             x = 84.672 carry 86% (largest 4.16 mA, mean of the rest 0.076 mA)
   ir-nodes: VSS: worst node u_cluster2 on M1 at (84.672, 34.047), 32.8 mV (4.69%)

Along one stripe of ``u_cluster3`` the landing currents fall from 4.02 and 2.29 mA beside the centre to
0.72 and 0.27 mA one strap pitch out, and below 0.06 mA further away. In the partition the cells draw
their current all over its area through its own grid, so the landings share it. The worst node of each
net is a partition's terminal row itself.

Decision
--------

The current is not spread over the partition's pin landings. Over 80% of each partition's current
enters through the 22 (or 28) landings on the centre column, so the 4.6% stands for a load that no
partition draws, and the row ``iex:ir`` stays open as a tool row with this evidence. The project's own
check (``make own-ir-feed``), which spreads each partition's current evenly over its landings, reads 0.32% on VDD and 0.46% on VSS (run T8), runs in ``make signoff`` and fails above
2% on either net.
