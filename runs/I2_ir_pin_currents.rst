Partition pin currents in the project's IR check (run I2)
==========================================================

The project's own IR check of the top (``make own-ir-feed``) now loads the top's grid with the current that
each partition's own sign-off run writes through each of its pin shapes. Each partition's run writes
``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, with one row for every segment of its grid. The rows
that join a point on a pin shape (M6, the pins' highest layer) to a point off it carry the shape's current
into the partition. Each such row's current is mapped through the instance's placement and orientation
and enters the shape at its own point. From there it flows along the shape to the top's landings. The
even spread of each partition's whole current over its landings, the check's former load, is printed
beside the result for comparison. The check still fails above 2% on either net.

Before it reads a current file, the check makes sure that the run judged the partition's layout that the
top places. The SHA-256 of the partition's ``final.def`` must be among the inputs in the run's
``report.json``. The current is not scaled. The total read equals the run's power over 0.7 V to within
0.01%, and the check prints both.

Method
------

The layouts are those of the release runs R1 (commit 60bd9b9), with the cluster's and the network's
sign-off folders of the same runs (both PASS). Everything ran on a copy of them, with 2 threads::

   make own-ir-feed BUILD=COPY OWN_DIR=COPY/own_checks THREADS=2
   make test-own-ir-feed BUILD=COPY OWN_DIR=COPY/own_checks THREADS=2

Lines from the check's output::

   ir_feed: iex_cluster: run COPY/signoff/iex_cluster (PASS) judged build/iex_cluster/final.def, the same as
            COPY/iex_cluster/final.def
   ir_feed: iex_cluster: VDD: 75.83 mA through 11 pin shapes on M6, in 408 rows of 203186 (2717 along the
            shapes, 0 on M6 off them)
   ir_feed: iex_cluster: the run's 53.08 mW is 75.83 mA at 0.7 V, and the current read differs by VDD +0.00%,
            VSS +0.00%; nothing is scaled

Where the partitions draw their current
---------------------------------------

=========== ===== ========= ======================= ==================== ===========
Partition   Net   Current   Busiest pin shape        Busiest half         Even share
=========== ===== ========= ======================= ==================== ===========
iex_cluster VDD   75.83 mA  6 of 11, 14.7%           6 of 11, 87.1%       9.1%
iex_cluster VSS   75.83 mA  1 of 11, 15.0%           6 of 11, 87.2%       9.1%
iex_network VDD   33.75 mA  6 of 14, 9.4%            7 of 14, 59.8%       7.1%
iex_network VSS   33.75 mA  1 of 14, 9.6%            7 of 14, 60.2%       7.1%
=========== ===== ========= ======================= ==================== ===========

The cluster's six register-file macros stand in its upper half (y from 25.9 to 59.5 um in its own
coordinates), and its run gives them 43.1 of its 53.1 mW, so the six pin shapes over them carry 87% of its
current. Along those shapes, each macro draws through four M5-M6 vias in one place, about 1.7 mA a shape. The
largest landing of a cluster then carries 1.70 to 1.89 mA, against 0.46 mA with the even spread.

Results
-------

On the layouts of release 1.0, with the drop judged where the partitions draw current (see the next
section), at the top's landings, and with the even spread of the former check:

======== ========================== ======================== ======================
Net      Judged, pin shapes incl.   At the top's landings     Even spread
======== ========================== ======================== ======================
VDD      12.30 mV, 1.76%            6.06 mV, 0.87%            2.23 mV, 0.32%
VSS      13.14 mV, 1.88%            6.28 mV, 0.90%            3.24 mV, 0.46%
======== ========================== ======================== ======================

The worst landings lie beside the register file at the end of a cluster (``u_regfile_bus0_a`` in the
mirrored ``u_cluster1``, ``u_regfile_bus0_b`` in ``u_cluster0``), and the worst points 6 um beyond them
on the same pin shapes. The even spread figures are those of the release (run R1), since the current
read differs from the powers used then by under 0.4%. The network stays below 0.2% on both nets. The
figures of the release 1.1 layouts are in run R2.

Drop along the pin shapes
-------------------------

The partitions' runs hold every pin shape at the supply, and the top's landings are where the top's grid
ends, so the drop along a pin shape from the top's landings out to the partition's own vias falls in
neither level's figure. The first version of the check printed it beside the judged figure::

   ir_feed: note: VDD: along the partitions' pin shapes, out to their own vias, the drop reaches 12.30 mV
            (1.76%) at (332.62, 202.86) um on M6 of u_cluster1
   ir_feed: note: VSS: along the partitions' pin shapes, out to their own vias, the drop reaches 13.14 mV
            (1.88%) at (162.52, 202.47) um on M6 of u_cluster0

The register files at the ends of a cluster reach about 6 um past the top's outermost M7 landing on each
pin shape, and their 1.7 mA runs along the 0.288 um wide M6 shape (1.3 ohm/um) to that landing. This adds
6.2 mV on VDD and 6.9 mV on VSS to the drop at that landing. The specification's split gives the top 2%
up to the partition pins and each partition 1% below them, where the partition's run starts from pin
shapes held at the supply. The shapes' own drop is therefore counted with the top: the check now judges
the worst drop at any point where a partition draws current, along its pin shapes included, and prints
the drop at the top's landings and the even spread beside it::

   ir_feed: pass: VDD: worst drop 12.30 mV (1.76% of 0.7 V) at (332.62, 202.86) um on M6 of u_cluster1,
            along the pin shapes included, budget 2.0%; at the top's landings 6.06 mV (0.87%) at
            (326.62, 202.86) um on M6 of u_cluster1; spread evenly 2.23 mV (0.32%) at (251.02, 192.06) um
   ir_feed: pass: VSS: worst drop 13.14 mV (1.88% of 0.7 V) at (162.52, 202.47) um on M6 of u_cluster0,
            along the pin shapes included, budget 2.0%; at the top's landings 6.28 mV (0.90%) ...

Both pass, with 0.12% of the top's 2% left on VSS. With the cluster's own 0.33% the rail's drop comes to
about 2.2% of its 3%.

Faults
------

The test of the check (``make test-own-ir-feed``) takes the rows of VDD pin shape 6 out of a copy of the
cluster's ``VDD.current.csv``, which the check must refuse (exit 2) naming that shape::

   drop_pin_rows: 290 rows on VDD pin shape 6 of 11 (M6 1.08 28.833 159.624 29.121) taken out of
                  COPY/signoff/iex_cluster/ir/VDD.current.csv, written to
                  COPY/own_checks/test/ir_feed/pin_rows/ir/VDD.current.csv
   ir_feed: FAIL: iex_cluster: COPY/own_checks/test/ir_feed/pin_rows/ir/VDD.current.csv has no row on VDD
            pin shape 6 of 11 (M6 1.08 28.833 159.624 29.121), which its LEF has
   test: ir_feed failed the thinned grid, refused the cut one and the missing pin shape, as it must

The sign-off configuration of the top plants the same fault as ``missing_pin_row`` in
``build/signoff/iex_cluster/ir/VDD.current.csv``, beside ``thinned_grid_vias``. Both were planted in a
second copy and ``make own-ir-feed`` was run on it. The clean copy passes, the missing pin shape ends in
the refusal above (exit 2), and the thinned grid fails at 9.39% on VDD and 8.91% on VSS.

The check was also seen to refuse, once each, a missing ``VSS.current.csv``, a line with a field that is
not a number, a file cut off in the middle of a line, a file that holds its header alone, a current file
that cannot be read, a run folder without ``report.json`` and a run whose report does not list the given
layout's DEF.

What was not checked
--------------------

* The second stepping. The copy holds neither the ECO's layouts nor the run ``iex_cluster-eco``. With the
  cluster's layout folder that ``make own-checks-eco`` passes, ``make -n own-ir-feed`` shows the cluster's
  currents read from ``build/signoff/iex_cluster-eco`` and its layout from
  ``build/eco/iex_cluster/final.def``.
* The sign-off command's fault runs. The two faults were planted by hand, as described above.
* A pin shape that lost some of its rows but not all. It draws less current, and the check does not
  refuse it. The run's power is printed beside the current read, but not judged.
* The current files give the size of each row's current, not its direction. Every row from a pin shape
  is taken to carry current into the partition. This holds while the run holds all the shapes of a net at
  one potential, as it did here (the rows along the shapes carry under 1 pA in all).
* As before, the top's own cells draw no current and the M9 straps are held at the supply over their
  length.
