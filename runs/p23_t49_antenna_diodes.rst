Runs p23, p24 and t49: antenna diodes at the partition's inputs and SRAMs
=========================================================================

Cause
-----

The kit's antenna rule counts a gate as protected only from the metal layer
on which a driver or a diode joins it. On the top's GDS of commit 4a65cd0
the net ``reg_addr[0]`` of ``u_pair0`` reached a cumulative ratio of 1,360
on Metal4 against 200. Neither the flow's antenna repair nor sign-off's
antenna check saw it, since both know the partition at the top only as its
abstract, which carries no antenna values, and an SRAM only as its LEF. The
top already had a diode beside each partition input pin, but the top's
wire can join that pin, and the diode with it, above the metal that carries
the partition's wire to its gates.

The partition now places a diode before global routing beside every input
port, every gate that an input port drives and every SRAM input pin
(``flow/branch_pair/antennas.tcl``), and its ECO stage places one again
beside any gate that repair puts on such a net (plan, Antenna protection).
``make antenna`` reads each level's GDS with the kit's antenna deck changed
so that a driver or diode protects only from the metal that joins it. It
stands in for sign-off's antenna check, and two ``tool:`` rows in
signoff/pending say why.

Partition
---------

Run p23 was ``make branch_pair-final NUM_CORES=8`` from an empty build
folder. A target got no diode where one of its net lay within 10 um, so
1,126 went in, and legalization moved 661 of them more than 10 um from
their targets, most 35 to 55 um along the SRAMs' crowded pin edges (one
88 um). The strict check
passed on p23's GDS with no item, but sign-off's timing missed setup by
0.012 ns on one endpoint::

    u_interpolator/_14486_/Y (sg13g2_xnor2_1)  78.4 fF  slew 1.024  delay 0.853
    u_interpolator/product[26]$_DFF_PN0_/D
    slack -0.012 ns (bist, slow)

The ECO stage's setup repair had left that small driver on its long net.
Run p24 started again from p23's clock tree, with a diode for every target
(1,159, every one within 100 um after legalization) and the ECO stage
extended: where setup is still under its 0.05 ns margin after the ECO
routing, each small driver of over 60 fF on a path within 0.05 ns of a miss
gets a buffer beside it, and its nets are routed again.

========================================= ========== =========
step (p24)                                setup (ns) hold (ns)
========================================= ========== =========
global routing, after repair              -0.017
ECO stage, before (extraction)            -0.289     +0.018
after repair and routing                  -0.090
after 9 buffers beside small drivers      +0.066     +0.054
sign-off                                  +0.066     +0.054
========================================= ========== =========

Global routing overflowed nowhere, and its antenna repair added 25 diodes.
Detailed routing ended with no violation in 27 minutes, the ECO stage took
11. p24's sign-off passed (SIGNOFF PASS, 29 checks, ``--record``): setup
+0.066 ns, hold +0.054 ns, 603,437 um² of cells, 41.5 mW, mutants and
coverage as before (``runs/reports/p24_branch_pair_signoff.txt``).

The strict check on p24's GDS found no item over 1.1 times its limit and 8
standing: one ``sg13g2_buf_1`` inside the partition (``fanout3227``, net
``net3227``) at a ratio of 200.2 against 200 from Metal4 up, counted on its
two gate polygons at four levels. The flow's antenna check reads that net
under the limit.

=================== ========== ========== ============ =========================
run                 setup (ns) hold (ns)  cells (um²)  strict antenna check
=================== ========== ========== ============ =========================
p22                 +0.024     +0.055     597,221      not run
p23                 -0.012     +0.061     not signed   no item
p24                 +0.066     +0.054     603,437      8 standing (200.2)
=================== ========== ========== ============ =========================

Top
---

Run t49 was ``make dcb-final NUM_CORES=8`` from an empty top build folder on
p24's views, with no top hook changed. Before global routing the top placed
2,026 diodes beside the partition pins and the gates that partitions drive,
as before, and global routing's antenna repair added 853 more. Its stages
ran once each:

============================== ========== ========= =========
step                           setup (ns) TNS (ns)  hold (ns)
============================== ========== ========= =========
global routing, after repair   -0.619
routed database                -0.860     -16.630   -0.018
after ECO round 0              -1.832     -15.765   +0.043
after ECO round 1              -1.465     -7.782    +0.045
after ECO round 2              -1.383     -4.854    +0.042
final stage                    +0.059     0         +0.042
============================== ========== ========= =========

Global routing overflowed nowhere. Detailed routing took 43 minutes, the ECO
stage 45 and the final stage 22. After the ECO rounds the worst path was
t48's, the register file's read multiplexer::

    u_regfile/_2004_/Y (sg13g2_nand2_2)  397.6 fF  slew 1.942  delay 1.504
    u_regfile/_2013_/Y (sg13g2_nand3_1)  146.9 fF  slew 2.002  delay 1.708
    u_regfile/_2014_/Y (sg13g2_nor2_2)   147.6 fF  slew 1.189  delay 1.503
    slack -1.383 ns

and the final stage's buffers beside 22 small drivers took setup to
+0.057 ns. Its clock pin step then buffered three register clock pins over
0.18 ns of slew, but the buffer of ``g_slot[0].u_pair_slot/stray[1]`` was
put on the clock pin, which lies in the partitions' column, and the
placement hook moved it 1,524 um east, to the column beside the partitions.
Sign-off's clocks check failed on that register (0.201 ns at the typical
corner against 0.150 ns, in all four modes); every other check that ran
before the run was stopped passed, slack among them. The strict antenna
check on t49's GDS found no item over 1.1 times its limit and 20 standing:
p24's buffer and one register input at the top
(``g_weight[1].u_pair_weight/held_i[20]``, 201.9 from Metal2 up).

The final stage now starts a clock pin buffer on its register's own place,
which the hook leaves alone, and prints each buffer's distance from its
register. Run t50 is t49's database with the final stage run again.

In t50 the stage repeated t49's up to that step (22 buffers, +0.057 ns),
and the three clock pin buffers landed 5.7, 9.0 and 3.8 um from their
registers. The stage ended at +0.059 ns setup and +0.033 ns hold on the
flow's extraction, in 19 minutes.

t50's sign-off passed (SIGNOFF PASS, 30 checks, with drc and lvs,
``--record``): setup +0.059 ns (func, slow) and hold +0.033 ns (fast),
571,162 um² of cells, 25,691 cells after synthesis, static IR drop 0.31%
(3.69 mV), 201.8 mW, mutants 28 of 30 and 19 of 20 with t48's survivors, and
coverage 99.5% of lines and 99.2% of branches
(``runs/reports/t50_dcb_signoff.txt``). The strict antenna check on t50's
GDS gave t49's result, no item over 1.1 times its limit and 20 standing
(``runs/reports/p24_t50_antenna.txt``). ``make -k netlist-sim reports``
passed on p24 and t50: scan shift through all 16 chains (1,095 flops in
each partition chain, 856 in each top chain), the four-state reset
simulation, memory BIST over all 20 macros (5,146 core cycles), flat timing
in all four modes and three corners (setup +0.059 ns, hold +0.033 ns at the
fast corner), SRAM paths at least +0.988 ns, the ``scan_en`` network and the
floorplan report (``runs/reports/t50_netlist_sim_and_reports.txt``).

=================== ========== ========== ============ ========== =========
run                 setup (ns) hold (ns)  cells (um²)  IR drop    power
=================== ========== ========== ============ ========== =========
t48                 +0.072     +0.042     570,683      0.29%      201.7 mW
t50                 +0.059     +0.033     571,162      0.31%      201.8 mW
=================== ========== ========== ============ ========== =========

Not run: a second build of either level, and ``--release``. The partition's
layout is p24, one build from p23's clock tree; the top's is t50, one build
from synthesis with its final stage run again.
