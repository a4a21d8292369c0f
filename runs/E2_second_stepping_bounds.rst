Second stepping: defined machine-check completion and the ECO's bounds (run E2)
================================================================================

The first patch (run E1) dropped the destination at the result register, but a dependent issued in the
next cycle still took the undefined result over the execute-stage bypass, whose compare reads
``exec_dst_valid``, and the completion's taken and mispredict bits were computed from the absent
operand. The second stepping's bench found the first (the first local dependent) and the missing gates
(a BGEU on an absent operand). The patch now clears ``exec_dst_valid`` at its input on an absent read,
ahead of the bypass compare, and gates ``result_taken`` and ``result_mispredict`` low. The old gate on
``result_dst_valid`` is gone, since that register follows ``exec_dst_valid``.

The layout ECO was applied again to the routed base cluster, and ``make eco-bounds`` compares the two
databases (lines from its output)::

   eco_bounds: pass: cells added 6, removed 0, resized or rebuilt 2, moved 0: 8 of at most 200
   eco_bounds: pass: 6 macros unchanged
   eco_bounds: pass: 374 pins unchanged
   eco_bounds: pass: clock tree: 106 cells and 107 nets unchanged
   eco_bounds: pass: u_operand.exec_absent$_DFF_P_ on clock leaf clknet_leaf_27_clk, which clocked 43 flops before
   eco_bounds: pass: u_operand.exec_absent$_DFF_P_ in chain scan_in[0] -> scan_out[0]: 960 flops, 959 before (at most 1000)
   eco_bounds: all 21 bounds met

``make test-eco-bounds`` moves 201 more cells by one site and sees the check fail on that bound alone.

Slack at SS of the paths through the changed logic, from the router's extraction (the sign-off command's
timing check is the judge of the whole block):

============================ ============ ============
path ends at                 base (ps)    ECO (ps)
============================ ============ ============
live-value table reads       122.5        115.3 (worst of four)
``exec_absent`` (new)        .            429.6
``exec_dst_valid``           930.3        430.0
``result_exc[0]``, ``[2]``   101.0        90.9
``result_exc[1]``, ``[3]``   767.1        747.8
``result_taken``             227.3        204.0
``result_mispredict``        144.2        120.1
``result_dst_valid``         843.9        843.9
============================ ============ ============

The second stepping's bench runs 13 tests, among them ``machine_check``: the completion's fields, local
dependents at distances 1, 2, 3 and 5 on both ports, a remote dependent held until the flush, the tag
reallocated at F+3 and read in all four clusters, three absent reads in consecutive cycles, and a flush
that kills the operation 1 to 7 cycles after it issues. The project's scan shift check passes on all
four chains of the ECO cluster, and the equivalence checker proves the ECO netlist equal to the patched
RTL. The sign-off figures of the ECO cluster and of the top built on it are in the release runs (run R1).
