Run t48: the AXI slave's take rule laid out
============================================

What was built
--------------

The AXI slave took a request on its own ready, which the synchronized AXI
reset clears, while the pins show copies that ``axi_aresetn`` clears at
once. After a pulse that no edge saw, with a write waiting before it, the
own ready rose for that write and met a new request that the master showed
after the pulse, with the pins' ready low. The bench's new ``axi_reset``
cases failed with 3 errors on that RTL (commit 9073628): LOOP of branch 3
read 0x74 where the write had been withdrawn in a second reset, and a read
of CTRL waiting beside a write returned the write's value before the write
was accepted. The slave now takes a request only where the valids were also
high at the edge before and the AXI reset's early output is high (commit
16ee2c2, design review E16). The partition's RTL did not change.

The top was built with ``make dcb-final NUM_CORES=8`` from an empty top
build folder on p22's views. The checkout was new, so the partition's
results were given new dates in their old order first, and the flow found
them up to date; its views were kept (``make handoff``: inputs unchanged).
The stages ran once each, with no hook changed and no stage rerun.

Top
---

============================== ========== ========= =========
step                           setup (ns) TNS (ns)  hold (ns)
============================== ========== ========= =========
after the tree                 -0.18      -1.16     -0.07
global routing, after repair   -0.186
routed database                -0.511     -5.767    -0.020
after ECO round 0              -1.045     -8.331    +0.045
after ECO round 1              -0.907     -2.838    +0.023
after ECO round 2              -0.814     -2.973    +0.050
final stage                    +0.071     0         +0.050
============================== ========== ========= =========

The routed figures are on sign-off's extraction as the flow scales it, the
earlier ones on the flow's estimates. Global routing overflowed nowhere, and
its antenna repair placed 674 diodes in three rounds. Detailed routing ended with no violation in 49
minutes, the ECO stage took 39 and the final stage 14.

After the ECO stage the worst path ran from ``u_regfile/word[0]`` through
the register file's read multiplexer to ``u_regfile/rdata[3]``, with small
gates on long wires::

    u_regfile/_2004_/Y (sg13g2_nand2_2)  0.354 pF  slew 1.731  delay 1.355
    u_regfile/_2013_/Y (sg13g2_nand3_1)  0.125 pF  slew 1.723  delay 1.469
    u_regfile/_2014_/Y (sg13g2_nor2_2)   0.154 pF  slew 1.181  delay 1.456
    slack -0.814 ns

The final stage's first pass put a buffer beside each of 25 small drivers of
over 60 fF on failing paths, these three among them, and timing was met
without a sizing round (+0.071 ns setup, +0.050 ns hold). No register clock
pin was over 0.18 ns of slew. The ECO rounds' own pass over small drivers had
listed none in rounds 0 and 2 and 13 others in round 1.

t48's sign-off passed (SIGNOFF PASS, 30 checks, with drc and lvs,
``--record``): setup +0.072 ns (``u_reg_bridge/state[1]`` to
``u_regfile/rdata[9]``, func, slow) and hold +0.042 ns (``br4_valid`` to
``u_input_strip/valid[4]``, fast), 570,683 um² of cells, 25,691 cells after
synthesis, static IR drop 0.29% (3.47 mV), 201.7 mW, 40,889 timed
endpoints and ten exceptions (``runs/reports/t48_dcb_signoff.txt``). The
crossings check passed 9 of 9 items, equivalence 6 of 6, and mutants 28 of
30 and 19 of 20, with the survivors of t47.

=================== ========== ========== ============ ========== =========
run                 setup (ns) hold (ns)  cells (um²)  IR drop    power
=================== ========== ========== ============ ========== =========
t47                 +0.047     +0.051     557,355      0.25%      199.4 mW
t48                 +0.072     +0.042     570,683      0.29%      201.7 mW
=================== ========== ========== ============ ========== =========

The project's own checks on the two netlists (``make -k netlist-sim
reports``) passed: scan shift through all 16 chains (1,095 flops in each
partition chain, 856 in each top chain), the four-state reset simulation,
memory BIST over all 20 macros (5,146 core cycles), flat timing in all four
modes and three corners (setup +0.024 ns inside the partition, hold
+0.042 ns), every SRAM path above 0.2 ns (+0.991 ns at the least), the
``scan_en`` report and the floorplan report
(``runs/reports/t48_netlist_sim_and_reports.txt``). ``make handoff`` wrote
the top's 14 views and kept the partition's.

Partition
---------

The partition's layout is p22's. Its sign-off ran again on commit 04e8a21,
since its bench is the top's: SIGNOFF PASS, 29 checks, with the figures of
p22 (setup +0.024 ns, hold +0.055 ns)
(``runs/reports/p22_branch_pair_signoff_04e8a21.txt``).
