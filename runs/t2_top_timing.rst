t2: top after the RTL timing changes
====================================

Run from commit 557b2e9 with ``make dcb-place`` and ``make dcb-report`` on the
partition abstract of run p2 (the partition RTL did not change between the
two). Slow corner, ideal clocks, with scan flops, clock gates, 5% derate and
0.26 ns setup uncertainty. The flow repairs setup only after the clock tree,
so ``flow/report_repaired.tcl`` runs ``repair_design`` and ``repair_timing``
on a copy of the placed database to judge the placement::

    cells 28205, scan flops 3309
    before repair: worst slack max -3.83, tns max -480.26
    after repair:  worst slack max -0.01, tns max -0.01
    u_pair0/scan_in[1] (branch_pair)   5.83   5.84   -0.01 (VIOLATED)
    scan chains: 827 827 827 828
    check_floorplan dcb: clean

Cause and fix. In t1 the worst paths were the synchronized core reset and
``in_slot``, each one net from the south strip or the slot counter to all
four partitions across the 3.8 mm die, the phase decode in front of the
normalizer's shared multiplier, and the ranking's quality select across the
die. The top now keeps a copy of ``in_slot``, of the partition reset and of the
reference controls beside each partition, loaded one cycle earlier from the
central logic; I and Q are time-shared through the adder tree and the
normalizer; the normalizer's multiply is split into four parts; the ranking
fetches its quality one cycle ahead. The partition pin timing and the fixed
latency did not change, and the bench passes all twelve runs.

=================================== ========== ==========
figure                              t1         t2
=================================== ========== ==========
WNS as placed (ns)                  -14.76     -3.83
WNS after the repair trial (ns)     -7.03      -0.01
top cells placed                    28,966     28,205
top standard-cell area (um2)        not read   441,592
=================================== ========== ==========

The t1 figures were read with the older constraints, in which the reset pins
were timed through the test-mode bypass. The remaining miss is a partition
scan input at its 3.0 ns budget. Arrivals at some partition inputs exceed the
top's 3.0 ns share before repair (in0_valid and in1_valid up to 4.4 ns); the
budgets are derived again from the top once the clock tree is built. Not run:
clock tree, routing, hold repair, IR analysis.
