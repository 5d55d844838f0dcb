Runs p25 and t51: the split peak search
=======================================

Cause
-----

The partition's peak search changed (plan, Peak search and report; design
review H1 to H6): a main search over slots 0 to 1,023 and a tail search over
the last 128 slots, with head and tail verdicts, settled at slot 19 of the
next window. Synthesis gave 36,967 cells and 878,831 um² with the SRAMs,
against 35,413 cells and 854,176 um² for p24's RTL; ``u_peak`` holds
70,704 um². The partition's pins and its abstract are unchanged (the LEF
written from p25 equals p24's), so the top kept its layout.

Partition
---------

Run p25 was ``make branch_pair-final NUM_CORES=8`` from an empty build
folder. Global routing overflowed nowhere and its repair ended at -0.239 ns
on the estimate. Detailed routing ended with no violation in 17 minutes and
its antenna repair added four diodes. On the extraction the routed database
read -0.560 ns setup and -0.009 ns hold, the worst path ending on a small
driver of a long wire::

    u_correlator/_10111_/Y (sg13g2_xnor2_1)  95.2 fF  slew 1.235  delay 0.982
    u_correlator/product1[30]$_DFF_PN0_/D
    slack -0.560 ns (slow)

The ECO stage (``flow/eco_repair.tcl``) then stopped at the first move of
``repair_timing``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_correlator/_07431_/Y' and net 'u_correlator/_02114_' at grid
    (313200, 601200): found route to 1 pins, expected 3

Scratch sessions on the routed database showed the error with the
extraction loaded whatever the repair did: without pin swaps, with only
sizing and buffering, with a global route made again from cleared guides,
with the layer adjustments at zero, and with the net set dont_touch (the
next such net, ``u_correlator/_02170_``, stopped it). Without global routes
the resizer crashed in the global router (signal 11 in ``addDirtyNet``).
With no extraction loaded and the global route's estimate in its place,
repair ran through. The ECO stage now repairs on that estimate and leaves
long wires and pins near their limits to its own passes on the extraction,
which buffer beside the drivers and need no resizer (up to three rounds).
A first form of that change lost the diodes' 100 um reach, and its passes
placed 1,299 to 1,913 diodes until legalization failed (DPL-0017); the
reach is set again before repair.

================================================= ========== =========
step (p25)                                        setup (ns) hold (ns)
================================================= ========== =========
global routing, after repair (estimate)           -0.239
routed database (extraction)                      -0.560     -0.009
ECO stage, global route's estimate                -0.026     +0.049
after repair and routing (extraction)             -0.558
after 13 buffers beside small drivers             +0.041     +0.039
sign-off                                          +0.041     +0.039
================================================= ========== =========

The small drivers of the last pass lay in ``u_correlator`` (the product
path above) and ``u_cordic`` (fanout buffers of the rotation operands). The
ECO stage took 14 minutes.

Top
---

Run t51 is t50's top database with the final stage (``do-6_report``) run
again on p25's views, and the GDS streamed again with p25's. A ``make
dcb-final`` started the top's flow again from its floorplan, since the
partition's views are newer than its stage files, and was stopped at
global placement; the final stage reads the filled database of t49, which
that run did not reach. The final stage repeated t50's passes:

============================== ========== ========= =========
step (t51)                     setup (ns) TNS (ns)  hold (ns)
============================== ========== ========= =========
filled database of t49         -1.383     -4.854    +0.042
after pass 0 (25 buffers)      +0.057               +0.042
final stage                    +0.061     0         +0.042
flat timing with p25           +0.041               +0.035
============================== ========== ========= =========

Its three clock pin buffers lie 5.7, 9.0 and 3.8 um from their registers.
The stage took 19 minutes.

Results
-------

p25's sign-off passed (SIGNOFF PASS, 29 checks, ``--record``): setup
+0.041 ns, hold +0.039 ns, 630,958 um² of cells, 36,962 cells after
synthesis, 41.4 mW, static IR drop 0.06% (0.77 mV), coverage 100% of 876
lines and 408 branches, mutants 27 of 30 and 17 of 20
(``runs/reports/p25_branch_pair_signoff.txt``). The strict antenna check
found no item on p25's GDS, and on t51's no item over 1.1 times its limit,
with the register input of t49 standing at 201.9 (12 items)
(``runs/reports/p25_t51_antenna.txt``).

t51's sign-off (``-j 8 --record``) passed all 26 checks that had finished
when this record was written, slack, clocks, electrical, gatesim, mutants
(28 of 30 and 19 of 20), coverage and ir (0.27%, 3.20 mV) among them; drc
was then still running and lvs, levels and goals had not started
(``runs/reports/t51_dcb_signoff_partial.txt``).

``make -k netlist-sim reports`` on p25 and t51: scan shift through all 16
chains (1,166, 1,166 and 1,167 flops in each partition, 856 at the top),
the four-state reset simulation, memory BIST over all 20 macros (5,146
cycles), flat timing in four modes and three corners (setup +0.041 ns, hold
+0.035 ns at the fast corner), SRAM paths at least +0.951 ns and the
``scan_en`` network pass. The floorplan report fails on the partition::

    utilization 55.3% against 52.0%, 54.5% of the rows
    FAIL utilization 55.3% is more than 1 point from 52.0%

which stands in signoff/pending (``floorplan-report``); the top's floorplan
report and the hold bands, run by hand after that stop, pass
(``runs/reports/t51_netlist_sim_and_reports.txt``).

Not done: the present commit was not built by one ``make signoff``; the
top's stages before the final one are t49's, built on p24's views, whose
abstract equals p25's and whose timing views differ.
