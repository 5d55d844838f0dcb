Runs t41, p17 and t42: one sizing round in the final stage, and make signoff from an empty build folder
=======================================================================================================

Cause
-----

On the rebuild of run t40 the top's final stage, run without a sizing
round, ended at -0.142 ns and t40's sign-off failed on that miss (run
record "Runs p16 and t40"). A probe of the stage with one sizing round,
at six threads, ended at +0.003 ns, and commit ffc4d40 made one round the
default. Two runs followed at commit d2e7628 (the layout's inputs are the
same at 123b68a, which adds the flat-timing verdict and changes no file
that the flow reads):

- t41: t40's saved input of the final stage (``6_1_fill.odb``) given to the
  final stage of d2e7628 at eight threads, streamed and signed off, to see
  ahead of the clean build whether the default signs off;
- p17 and t42: ``make signoff NUM_CORES=8`` in the project's checkout with
  ``build/`` empty at the start (a link to an empty folder), which builds
  both levels from synthesis to GDS, writes the views, runs the
  partition's sign-off, then the top's, then ``make -k netlist-sim
  reports``.

Run t41
-------

In a clone of d2e7628 whose build folder was t40's, ``make do-6_report``
of the flow at eight threads (29 minutes), then ``do-gds`` and ``signoff
run signoff/dcb.toml``. The stage's own lines:

================================================== ========== =========
point                                              setup (ns) hold (ns)
================================================== ========== =========
input (``6_1_fill.odb``, after the ECO stage)      -0.935     +0.051
after the first pass (53 buffers for far loads and -0.407     +0.042
weak drivers; no pin left over a limit)
sizing round 0, before routing (22 cells)          +0.195     +0.042
sizing round 0, routed and extracted, kept         -0.244     +0.042
useful skew: 7 delay cells on the clock pins of    +0.003     +0.042
u_reg_bridge/core_rdata registers, routed and
extracted
================================================== ========== =========

These equal the six-thread probe's figures of run record "Runs p16 and
t40" to the last digit. The worst path after the step runs from
``u_axi_slave/req_write`` (axi_clk at 4.304 ns) through the register
file's read multiplexer to ``u_reg_bridge/core_rdata[8]`` (core_clk at
3.918 ns): +0.003 ns.

Sign-off (``runs/reports/t41_dcb_signoff.txt``): SIGNOFF PASS, 30 checks,
drc (all decks, 2,853 s) and lvs among them; setup +0.003 ns and hold
+0.042 ns (fast corner), clock slew 80 ps, IR drop 0.25%, 556,516 um² of
cells. The partition's report that its levels check read was p16's PASS.
The clone had no lock beside it, so the lock check did not apply to this
run alone.

Why the two clocks lose 0.39 ns at the bridge
---------------------------------------------

A probe on t41's final database with the flow's extraction, slow corner
(design review D29): axi_clk reaches u_axi_slave's 87 registers at 4.080
to 4.112 ns (late latency) and core_clk reaches u_reg_bridge's 84 at
4.117 to 4.418 ns. The worst path's 4.304 and 3.918 ns are those
latencies under the SDC's 5% late and early derates; the clocks enter at
two ports and share no path, so nothing of the derate is given back. The
matching of the two clocks' means works; the loss is derate on 4.1 ns of
unshared latency. The data path, 7.7 ns, still has a ``sg13g2_nor2_1``
and a ``sg13g2_nand3_1`` with 0.67 and 0.72 ns of slew on it.

Runs p17 and t42: ``make signoff`` from an empty build folder
--------------------------------------------------------------

``make signoff NUM_CORES=8`` at d2e7628 in the project's checkout, with
``build/`` a link to an empty folder, started at 06:02. It ran its steps in
order, without any step run by hand or again:

============================================== =============== ===============================
step                                           ended           time
============================================== =============== ===============================
partition p17, synthesis to GDS                06:43           41 min (detailed routing 18
                                                               min, its fill and ECO stage
                                                               13 min)
top t42, synthesis to GDS                      08:47           2 h 4 min (detailed routing 45
                                                               min, ECO stage 48 min, final
                                                               stage 23 min)
views of both levels (``make handoff``)        08:49
``signoff run signoff/branch_pair.toml``       09:10           drc 1,270 s
``signoff run signoff/dcb.toml``               09:54           drc 2,634 s
``make -k netlist-sim reports``                (below)
============================================== =============== ===============================

Wall times were longer than on t40 since run t41's sign-off shared the
machine until 07:29.

Partition p17 (``runs/reports/p17_branch_pair_signoff.txt``): SIGNOFF PASS,
30 checks: setup +0.215 ns, hold +0.067 ns, 596,840 um² of cells, 40,260
placed cells, 41.5 mW, IR drop 0.06%. Its database equals p16's up to
placement (the same checksums) and differs from the clock-tree stage on,
with the same log lines there; it ends with one timing-repair buffer fewer
(4,677 against 4,678). So the partition's flow does not repeat exactly at a
fixed thread count on this machine; the top did not notice.

Top t42, in the flow's own lines: global route with no overflow (``Total
2128839 435053 20.44% 0 / 0 / 0``); core_clk at 305 port registers from
3.825 to 4.171 ns (spread 0.346 ns), worst clock slew at a register 0.087
ns; detailed routing with 0 violations, its database the same as t40's
(checksum ffd5bfeccf975f2e56cb); the ECO stage -1.670, -1.917, -0.935 ns,
hold +0.051 ns, as t40; the final stage -0.407, -0.244 (sizing round 0),
+0.003 ns (useful skew), hold +0.042 ns, as t41. Its final DEF is the same
file as t41's.

Top sign-off (``runs/reports/t42_dcb_signoff.txt``): SIGNOFF PASS, 31
checks, lock, levels (p17's report read) and record among them, drc with
all decks and lvs too: setup +0.003 ns (func, capture and bist, slow
corner), hold +0.042 ns (fast corner), 36,806 timed endpoints, 556,516 um²
of cells, 199.6 mW with each partition at its own figure, IR drop 0.25%
(3.04 mV), clock slew 80 ps, port skew 0.289 ns.

The project's own checks on t42 and p17
---------------------------------------

``make -k netlist-sim reports``, the last step of the same ``make
signoff``, on the two levels' sign-off netlists and parasitics
(``runs/reports/t42_netlist_sim_and_reports.txt``); that step read the
flat-timing verdict of commit 123b68a, which the layout's stages do not
read:

- scan shift passes through all 16 chains (4,096 shift cycles), the
  four-state reset simulation passes, memory BIST passes all 20 macros in
  5,142 cycles from the start write to DONE with the fail bits read over
  AXI4-Lite, and each bad input fails for its expected reason;
- flat timing across both levels meets setup and hold in all four modes at
  all three corners (setup +0.003 ns at the slow corner in func, capture
  and bist; hold +0.042 ns at the fast corner), and its verdict passes;
- every SRAM path keeps at least 0.2 ns (the least, u_dl0_odd's read data,
  +0.968 ns), and each macro's capture flops lie within 0.05 ns of its
  clock pin;
- the floorplan report is clean at both levels (partition utilization
  52.8% against 52.0% at the start of placement); 803 delay cells and 18
  hold buffers in the partition.

``make signoff`` ended with status 0. The routed pictures in
``doc/images`` are of p17 and t42 (``make images-routed``).

Not done
--------

- No ``signoff run --release`` on p17 and t42, so release 1.0 (p14, t38)
  stays the released layout; ``runs/signoff.csv``, which the record check
  compares against, still holds the release's figures, and t42's lie
  within its 2%.
- The top meets setup by 0.003 ns. The two causes found (D28: rerouting a
  sizing round undoes it; D29: derate on the two unshared clock trees at
  the bridge) are not fixed.
- Why p17 differs from p16 from the clock-tree stage on is not traced
  (design review D30).
