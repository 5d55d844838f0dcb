Runs p20 to p22 and t47: the AXI reset, symbol tag and first-slot fixes laid out
================================================================================

What was built
--------------

The change set holds the AXI port's reset (the readies and response valids
fall with ``axi_aresetn``, a request is taken only with valid and ready high
together), the symbol tag placed 1,024 slots before each boundary, the
partition's phase counter that waits for its first ``in_slot``, the shift
mode that leaves ``scan_en`` free and the timing views written from each
corner's extraction. Both levels were laid out once from an empty build
folder at eight threads.

Partition
---------

Run p20 (commit b0fdefc) was stopped in its ECO stage, because the RTL
changed again: the lane load lost its redundant ``started`` gate
(commit fd202d2), whose stuck-at-1 mutant had survived.

Run p21 built fd202d2 with ``make branch_pair-final NUM_CORES=8`` from an
empty folder. The ECO stage (``flow/eco_repair.tcl``) repaired hold and the
electrical limits only, and the partition came out of it short of setup on
sign-off's extraction::

    fail setup/func/slow_1p08V_125C: -0.16973 ns (at least 0),
      u_interpolator/coef_op[8]$_DFF_PN0_/Q to u_interpolator/product[26]$_DFF_PN0_/D;
      7 of 7109 endpoints miss, by 0.6388 ns in all

The ECO stage now also repairs setup on the same extraction, to a margin of
0.05 ns (``repair_timing -setup``, no gate cloning, no buffer removal,
commit 7fa00fb). Run p22 is p21's routed database with that stage: nine cells sized up took the
worst path from -0.156 to +0.054 ns before rerouting, and the stage ended at
+0.024 ns setup and +0.055 ns hold.

=================== ========== ========= ========= ===========================
run                 setup (ns) TNS (ns)  hold (ns) sign-off
=================== ========== ========= ========= ===========================
p21, flow's final   -0.170     -0.639    +0.055    slack failed (stopped before drc)
p22, flow's final   +0.024     0         +0.055    SIGNOFF PASS, 29 checks
=================== ========== ========= ========= ===========================

p22's sign-off: setup +0.024 ns and hold +0.055 ns, 597,221 um² of cells,
35,408 cells after synthesis, 41.5 mW at the typical corner, 45,635 timed
endpoints (the scan enables are now timed in the shift mode) and seven
exceptions. Its figures are in ``runs/signoff.csv`` (``--record``) and the
report in ``runs/reports/p22_branch_pair_signoff.txt``.

Top
---

Run t47 built the top on p21's views (``make dcb-final NUM_CORES=8``).
Global routing stopped twice in the antenna repair:

* The repair placed ``ANTENNA_30`` beside ``u_axi_slave/_225_``, a gate in
  the north strip's exclusive fence, and its own legalization failed
  (``DPL-0036``), as the detailed router's repair had in D26. The hook
  released the repair's cells, and the incremental route after it ended
  with ``GRT-0116`` (overflow).
* With the fence released ahead of the repair (as before detailed routing),
  the repair ended without violations, using 353 jumpers on 231 nets and 120
  diodes, but the incremental route after it ended with ``GRT-0116`` again.
* With diodes only (``-diode_only``), the repair used 739 diodes and the
  stage passed. Repair at global routing brought setup from -1.287 to
  -0.328 ns, worst at ``u_regfile/rdata`` and ``u_update/pend_weight``.

Detailed routing ended with no violation. The top's ECO and final stages
then ran on p22's views, which were written once the partition's ECO had
ended (the first attempt at the ECO stage found no partition view, since the
views were being written, and stopped at once; the top's earlier results
were given new dates so that the flow did not rebuild them from synthesis).
The figures are on sign-off's extraction as the flow scales it:

============================== ========== ========= =========
step                           setup (ns) TNS (ns)  hold (ns)
============================== ========== ========= =========
routed database                -0.692     -5.822    -0.003
after ECO round 0              -0.846     -10.428
after ECO round 1              -0.228     -0.776    +0.050
after ECO round 2              -0.154     -0.194    +0.050
final stage, sizing not needed +0.051     0         +0.051
final stage with clock buffers +0.047     0         +0.051
============================== ========== ========= =========

The first sign-off of t47 failed its clocks check on two register clock
pins::

    fail slew/func/typ_1p20V_25C: 190.76 ps (at most 150),
      g_weight[2].u_pair_weight/held_i[20]$_DFF_PN0_/CLK; 2 of 3426 pins over

The tree had clustered that register with five registers of ``g_weight[1]``
and one of ``g_reset[1]`` on one leaf (``clknet_1_0_1_clock_tap_channel_2_east_net``),
spread over 790 um, with the register 590 um from the leaf's buffer. The
final stage now puts a buffer beside each register clock pin over 0.18 ns of
slew at the slow corner, then repairs hold: six buffers on that leaf and one
hold buffer.

With them t47's sign-off passed (SIGNOFF PASS, 30 checks, with drc and lvs,
``--record``): setup +0.047 ns and hold +0.051 ns, 557,355 um² of cells,
25,735 cells after synthesis, static IR drop 0.25% (2.95 mV), 199.4 mW,
40,814 timed endpoints and ten exceptions (``runs/reports/t47_dcb_signoff.txt``).
The crossings check passed with the AXI port's new synchronizer (9 of 9
items).

The project's own checks on the two netlists (``make -k netlist-sim
reports``) passed: scan shift through all 16 chains, the four-state reset
simulation, memory BIST over all 20 macros (5,146 core cycles from the start
write to DONE), flat timing in all four modes and three corners (worst setup
+0.024 ns inside the partition, hold +0.051 ns), every SRAM path above
0.2 ns (macro to flop +0.991 ns at the least) and the floorplan report
(``runs/reports/t47_netlist_sim_and_reports.txt``). The ``scan_en`` report
first printed no arrival at any load (its arrival properties read -inf
before the timing was updated) and still passed. It now updates the timing
first and fails on a load without an arrival; it failed so on p22's
partition before the update was added, and passes on both levels after it
(test description, Test modes).


How this build differs from one make
------------------------------------

``make signoff`` from an empty folder builds the partition with the present
ECO stage and the top on that partition's views. Here the top's stages up
to detailed routing used p21's views, and its ECO and final stages p22's;
p21 and p22 share everything up to detailed routing, and the ECO stage
changed no port path. The top's global routing was run three times (with
the two hook changes above), and its final stage twice. No run of the
present commit from an empty folder has been made.
