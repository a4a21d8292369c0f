Network routing (run N1)
========================

The network placed at -145 ps of setup with ideal clocks (run P1), on the demand-matching paths from the
dispatch inputs and on the head choice, and placement alone runs no timing repair. The clock tree and the
repair after it took it to +23.6 ps, global routing found no overflow, and detailed routing finished with
no markers.

=================== =========== ========= ===== =======================
stage               setup ps    hold ps   DRC   area um2 (utilization)
=================== =========== ========= ===== =======================
placement (P1)      -149.7      .         .     7,918 (49.9%)
after clock tree    +23.6       .         .     .
routed, extracted   +19.4       +8.7      0     8,435 (53%)
=================== =========== ========= ===== =======================

The clock insertion from the clock pin is 149.4 ps at SS, 112.2 ps at TT and 91.8 ps at FF, within the
partition's 280 ps. The hold margin of the repair after routing is 14 ps, because extraction cost the
input paths about 6 ps against the estimate.
