p3: partition at the landing commit
===================================

Run from commit 557b2e9 with ``make place`` and ``make branch_pair-report``.
The partition RTL is that of p2; the flow now holds test_mode at its
functional value. The figures equal p2's::

    cells 37823, scan flops 3285
    worst slack max -0.05
    tns max -0.06
    after the repair trial: worst slack max 0.04, tns max 0.00
    macro to flop: g_lane[1].u_delay/capture_odd[31]  +1.08 ns
    flop to macro: u_dl1_even/u_macro/A_MEN           +5.73 ns
    utilization 0.577 of 908434 um2 in rows (placed)
    scan chains: 1095 1095 1095
