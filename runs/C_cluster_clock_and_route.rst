Cluster clock tree and routing (runs C1 to C6)
==============================================

The cluster was taken from placement (run P1, setup -16 ps with ideal clocks) to a routed and extracted
layout. Each run below changed one thing that the previous one showed.

===== ============================================ ========= ======== ====== ==================
run   change                                       setup ps  hold ps  DRC    result
===== ============================================ ========= ======== ====== ==================
C1    macro clock pins on the nearest leaf net     -32       -74      .      rejected
C2    a buffer ahead of each macro                 +41       +8       .      2,450 hold buffers
C3    one leaf buffer beside each macro            +76       +8       .      slow macro clocks
C4    macros flipped to face the rows              +57       +8       545    router markers
C5    M5 blocked over the macros                   +97.5     +5.4     0      27 ports unbuffered
C6    port buffers at placement                    +94.5     +8.1     0      kept
===== ============================================ ========= ======== ====== ==================

In C1 the six register-file clock pins (25 fF each) reached 225 ps against the flops' 137 ps, which is
103 ps of skew and 74 ps of hold violation. In C2 the tree builder buffered again behind the added
buffers, the macros were clocked at 165 ps and hold repair needed 2,450 buffers. C3 gave each macro one
leaf buffer at the level of the register leaves, but the clock pins stood at the die edge, 32 um from the
nearest row, with 129 ps of slew. Flipping the macros (C4) put their pins next to the rows, and then the
router left 545 markers at three of the six pin edges: vias dropped from the M5 straps onto the macro
pins put M4 within spacing of the macro's own M4 supply stripes, 48 nm behind the pin edge. Blocking M5
over the macros after the power grid (C5) cleared them all. The sign-off timing run on C5 then failed
electrical on 27 ports that met logic without a buffer, which buffer_ports at placement (C6) mended.

The sign-off command's timing and layout groups on C6 read setup +102 ps at SS and hold +8.0 ps at FF,
clock insertion 133.6 ps at SS, 97.7 ps at TT and 77.5 ps at FF from the clock pin, 9.4 ps of skew and
38 ps of clock slew at TT. Power and IR drop were not judged, because the workload's testbench run did not
pass at that time. Core utilization after routing is 54% against the 52% of the floorplan, most of the
growth being 1,010 hold buffers ahead of the register-file inputs, which need 50 ps of hold. The
register files' timing rests on their typical-only model, so these figures are estimates.
