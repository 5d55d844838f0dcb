p4 and t3: partition resized to 52%
===================================

Both runs are from commit 91423be.

The timing-closed RTL starts placement at 495,899 um2 of standard cells (run
p2), 54.6% of the 232 rows sized for the first synthesis. The core keeps its
1,500 um width and grows by eight full-width rows in the central band to 240
rows (907.20 um), which puts the start of placement at 52.0% of 953,794 um2.
The top's die grows by four times 30.24 um to 1,740 x 3,919.86 um; the
partitions, strips and pins follow by query.

Partition (``make place``, ``flow/report_placed.tcl`` and
``flow/report_repaired.tcl``)::

    cells 37828, scan flops 3285
    worst slack max -0.09
    tns max -0.19
    after the repair trial: worst slack max 0.03, tns max 0.00
    macro to flop: g_lane[0].u_delay/capture_odd[30]  +1.09 ns
    flop to macro: u_dl0_even/u_macro/A_BIST_DIN[0]   +5.67 ns
    utilization 0.549 of 953794 um2 in rows (placed)
    check_floorplan branch_pair: clean

Top on the p4 abstract::

    cells 28244, scan flops 3309
    worst slack max -3.84
    tns max -490.09
    after the repair trial: worst slack max -0.04, tns max -0.04
    u_pair0/rst_n (branch_pair)   1.89   1.93   -0.04 (VIOLATED)
    scan chains: 827 827 827 828
    check_floorplan dcb: clean

============================== ========== ==========
figure                         p3 / t2    p4 / t3
============================== ========== ==========
rows of the partition          232        240
start of placement             54.6%      52.0%
partition WNS as placed (ns)   -0.05      -0.09
partition WNS after trial (ns) +0.04      +0.03
top WNS after trial (ns)       -0.01      -0.04
top die (um)                   1,740 x    1,740 x
                               3,799      3,919.86
============================== ========== ==========

The remaining top miss is the partition reset pin at its budget. Not run:
clock tree, routing, hold repair, IR analysis.
