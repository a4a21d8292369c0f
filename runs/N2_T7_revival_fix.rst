Network and top after the revival fix (runs N2 and T7)
=====================================================

The network grew by 2,134 cells to 52,131 for the allocation compare in each of its 76 pool slots, and
placed at 51% against 48% before. Timing repair after routing then split the port net of
``res_tag[10]`` and left the port driving a gate beside its input buffer, which sign-off's electrical
check failed. The flow now marks every signal port's net don't-touch after the port buffers go in.

The top's stages had recorded the partitions' views only at the floorplan, so new network views left
its placement and routing in place. The views now enter every stage's input record, and the top was
placed, clocked and routed again.

============================== ========== ========= ====== ===================
run                            setup ps   hold ps   DRC    area um2 (util.)
============================== ========== ========= ====== ===================
N1, before (sign-off)          +23.8      +9.4      0      8,435 (53%)
N2, ports split (sign-off)     +19.0      +8.6      0      8,743 (53%)
N2, port nets kept (sign-off)  +27.3      +2.7      0      8,733 (53%)
T6, before (sign-off)          +79.4      +9.9      0      .
T7, routed and extracted       +152.7     +10.6     0      57,213 (75% of core)
============================== ========== ========= ====== ===================

The network's hold slack fell to +2.7 ps at FF, on the input ports (``res_data[132]`` to its input
register), because hold repair may no longer add delay on the port net itself. It passes sign-off. The
project's flat timing across the hierarchy reads +36.9 ps of setup at SS and +8.1 ps of hold at FF in
both modes, clock insertion 367.8 ps at SS and 230.2 ps at FF against 595 ps, and 19.4 ps of flop-to-flop
skew against 100 ps, so the port paths hold with margin in place.
