t8 and t9: the wider top and the split weighting multiplier
===========================================================

Run t7 showed that a 400 um east column lets most of the top route. The
die is now 1,980 x 3,919.86 um, with a 60 um west strip, and each run below
starts from the floorplan. Runs t8 and t8b took the RTL of commit ff77229,
runs t9a and t9 that of commit e09bbc5, in which the weighting multiplies a
byte of the weight at a time. Global routing ran 30 congestion passes in
t8 and t8b and 10 in t9a and t9.

===================== ========== ========== ========== ==========
figure                t8         t8b        t9a        t9
===================== ========== ========== ========== ==========
die width             1,980 um   2,080 um   1,980 um   1,980 um
weighting fence       120 rows   120 rows   120 rows   80 rows
placement density     0.55       0.55       0.45       0.55
setup after the tree  -3.23 ns   -1.97 ns   -1.42 ns   -0.74 ns
TNS after the tree    -226.1 ns  -41.2 ns   -42.5 ns   -35.7 ns
hold after the tree   +0.05 ns   +0.05 ns   +0.05 ns   -0.96 ns
Metal2 usage          77.24%     57.62%     65.72%     54.42%
total overflow        100,390    38,838     29,670     19,437
wire length           9.66 m     7.02 m     7.14 m     6.19 m
===================== ========== ========== ========== ==========

The 60 um west strip cleared the west edge in every run: no overflow is left
beside the input registers, where run t7 had about 10,000 over the
partitions' west edge. Taller weighting fences, and in t9a a lower density,
spread the multipliers. Their nets grew longer, repair after the tree added
more buffers and sizing, and the wire length grew by 0.8 to 3.5 m. In t8b the
router then moved overflow from the east column onto ``u_pair0``, where no
layer below TopMetal1 is free. At a density of 0.40 the placer diverged
(GPL-0305) once it inflated the fences for routing.

Run t9 keeps fences of 80 rows. What overflow is left (19,437) lies in the
east column, in the fences of ``g_weight[0]`` to ``g_weight[2]``, which are
filled to 44% to 47%. The fence of ``g_weight[3]``, filled to 38%, has none.
The worst setup path after the tree is still a weighting partial product
(``g_weight[3].u_pair_weight/factor[13]`` to ``high_partial[21]``): its cells
are the smallest of their kind, with up to 0.06 pF of wire each, and a hold
delay cell sits on the weight register's output.

In t9 hold repair after the tree stopped with -0.96 ns in the register bridge
(``u_reg_bridge``), where the ``axi_clk`` and ``core_clk`` paths meet. Its
hold buffers broke setup on the same paths, so they were taken out again. The
root buffers of ``axi_clk`` had matched the mean arrival of the two clocks to
0.028 ns.

Detailed routing and sign-off of run t9
---------------------------------------

The detailed router's first pass over the global route of t9 took 71 minutes
on eight threads and left 137,954 violations. A second pass (seven threads,
44 minutes) ended with 159,144::

    Viol/Layer      Metal2  Metal3  Metal4  Metal5  TopMetal1
    Metal Spacing    10819     866    3039    2738       1609
    Short            41545   23968   20302   14946       4955

Of the markers in its report, 96% lie in the east column, and most of those
level with the weighting fences of ``g_weight[0]`` to ``g_weight[2]``
(y = 1,500 to 1,750, 2,250 to 2,500 and 3,000 to 3,500 um), where global
routing had left its overflow. The west strip, the channels and the
partitions' edges hold about 850. The router found an access point for every
pin, the partitions' pins included. Fill, the final report and the GDS
followed, and the top's views were written, one corner a session.

``signoff run signoff/dcb.toml --record`` then ran on the layout.
It ended in SIGNOFF FAIL with 16 checks passed, among them bench, equiv,
mutants (28 of 30), coverage, gatesim, crossings, levels, grid, macros and
the goals. Static IR drop was 1.99 mV on VDD and 2.47 mV on VSS, and power
204.5 mW for the die. Eight checks failed only because pending rows written
for run t6 no longer matched a failure (parasitics, corners, sdc,
constrained, exceptions, power, ir, record); those rows were removed. Open
are routing (16,427 violations), drc (18,167 markers of 18 rules, 12,837 of
them Metal2 spacing), lvs (759 shorts, one of them between VDD and VSS),
antenna (487 nets), slack, clocks and electrical. A second run on the same
layout with the stale rows removed ended in SIGNOFF OPEN, with 24 checks
passed and the record within 2% of the first run's figures. The verdict
lines of both runs are in ``runs/reports/t9_dcb_signoff.txt``.

The checks that the congested routing fails are listed in
``signoff/pending`` with their figures. The sign-off timing reflects the
detours and shorts of the unfinished routing: setup misses by 9.57 ns at the
slow corner in the weighting partial products (1.92 ns at the typical
corner), where the tree left -0.74 ns at placement parasitics, and hold by
1.24 ns on the weighting's partial-product adder, whose ``first`` register is
behind a clock gate. The core-clock registers at the top's ports are spread
by 1.14 ns against 0.5 ns.

The weighting fences are the cause that is left. The next pass has to lower
the routing demand there, for example with fewer wires between the
partitions and the weighting (every pair's ``held_i`` and ``held_q`` also
run to the reference select), a wider column level with the fences, or
the multipliers placed with timing-driven placement so that their nets stay
short.
