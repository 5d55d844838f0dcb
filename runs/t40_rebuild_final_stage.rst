Runs p16 and t40: a rebuild from an empty build folder, and the top's final stage
===================================================================================

Cause
-----

The second rebuild of release 1.0 (p15, t39; run record "Release 1.0")
reached no GDS: after the north strip's fence was removed before detailed
routing (commit f1a92d9), its top's final stage ended at -0.101 ns and
stopped on three pins over their limits. This machine started with an
empty build folder, so both levels were built again from committed files.

Runs
----

All at eight threads, in the project's checkout with ``build/`` empty at
the start:

1. ``make branch_pair-final NUM_CORES=8`` at commit b0c12d7 built the
   partition (p16) in 30 minutes.
2. ``make signoff NUM_CORES=8`` at commit f59c5be wrote the partition's
   views and built the top (t40) from synthesis to the saved input of its
   final stage. The files that those stages read are the same at every
   later commit of this record, except ``flow/eco_procs.tcl``, to which
   later commits add procedures that only the final stage calls, and
   ``flow/dcb/config.mk``, whose later changes set only the final stage's
   variables.
3. The final stage changed while it ran and was run again from that input
   (below); the last version ran as ``make dcb-final NUM_CORES=8`` at
   42834d7, which also streamed the top's GDS.
4. ``make handoff``, then ``signoff run signoff/dcb.toml``; the partition's
   ``signoff run signoff/branch_pair.toml`` had run before it, and ``make -k
   netlist-sim reports`` ran beside the top's sign-off once its netlist and
   parasitics were written. That is the order of ``make signoff``, with the
   steps overlapped to save time.

The partition's inputs are the same at every commit of this record.

Partition p16: SIGNOFF PASS, 30 checks (``signoff run
signoff/branch_pair.toml``, run beside the top's flow): setup +0.216 ns,
hold +0.067 ns, 596,860 um² of cells, 42,280 timed endpoints; within
0.001 ns and 20 um² of p15, the second rebuild's partition.

Top t40, in the flow's own log lines:

=========================================== ===================================================
stage                                       result
=========================================== ===================================================
global route                                no overflow (``Total 2128839 435053 20.44% 0 / 0 / 0``)
clock tree (``report_clocks``, placement)   core_clk at 305 port registers from 3.825 to
                                            4.171 ns, spread 0.346 ns; worst clock slew at a
                                            register 0.087 ns
detailed route (36 min 50 s)                0 violations; one net over the antenna rule
                                            after the router's last repair round (the ECO
                                            stage's repair then cleared it)
ECO stage, rounds 0 to 2 (2,944 s)          -1.670, -1.917, -0.935 ns worst setup on the
                                            extraction; hold +0.051 ns
=========================================== ===================================================

These are the second rebuild's figures (t39) to the last digit: given the
same partition (p15 and p16 agree), the top repeats.

The final stage, in five versions
---------------------------------

The top's final stage (``flow/dcb/eco_final.tcl``) was changed four times
while t40 was built. Each version ran from the same saved input,
``6_1_fill.odb``, with ``make`` at eight threads.

1. Commit f5a476d: sizing rounds judged by their routed result, up to four,
   then passes that buffer nets still over a limit halfway to their far
   loads. Its log, worst setup slack on the extraction (slow corner):

   ============================================ ============ ==========================
   point                                        setup        pins over a limit
   ============================================ ============ ==========================
   after the buffer pass                        -0.417 ns    --
   sizing round 0, before / after routing       +0.200 /     --
                                                -0.235 ns
   sizing round 1, before / after routing       -0.104 /     3, as in t39: the scan
                                                -0.101 ns    input of chain 12 and an
                                                             antenna diode at 2.520 ns
                                                             against 2.507, and
                                                             ``held_q[3]`` at 604.7 of
                                                             600 fF
   sizing round 2, before routing               -0.091 ns
   ============================================ ============ ==========================

   It was stopped there: each routing pass took 12 to 15 minutes, and up to
   four rounds and three limit passes would have run past the time that
   was left for sign-off.

2. Commit 8995ccb added useful skew (below); its run, in a copy of the
   build, was stopped after ten minutes for the same reason.

3. Commit 54a4be0 buffers the nets over a limit halfway to their far loads
   already in the first pass, and sizes in at most two rounds. Its first
   pass left ``u_valid_check/_538_``, an ``sg13g2_nor3_2``, at 4.47 ns of
   slew (limit 2.507) on the half of its 1.55 mm wire up to the new buffer;
   it was stopped.

4. Commit 11b5650 gives a small driver (strength 1 or 2) a buffer beside it
   as well. After its first pass no pin was over a limit, and setup read
   -0.407 ns. Sizing round 0 read +0.195 ns before routing and -0.244 ns
   after, and was kept; round 1 read -0.121 ns before routing and -0.315 ns
   after, and was taken back (-0.276 ns after its cells got their former
   masters and were routed again). The stage then stopped on its own
   script after 53 minutes: ``can't read "::env(HOLD_SLACK_MARGIN)": no such
   variable``; the flow does not set that variable in the final stage.

5. Commit 42834d7 reads the useful-skew step's hold margin from a variable
   of its own and runs no sizing round. This version ran to its end in
   922 s. After its first pass setup read -0.407 ns, as in version 4. The
   useful-skew step gave five of ``u_reg_bridge``'s ``core_rdata``
   registers a delay cell on their clock pin (``[11]``, ``[13]``, ``[14]``
   and ``[17]`` an ``sg13g2_dlygate4sd2_1``, ``[16]`` an
   ``sg13g2_dlygate4sd1_1``) and refused ``u_rank/operand[18]`` (0.050 ns
   short; an ``sg13g2_buf_1`` would have left 0.037 ns of hold). Hold
   stopped ``[13]`` and ``[14]`` at the second delay cell: the third would
   have left -0.076 and +0.039 ns of hold, and the second left them at
   -0.149 and -0.106 ns of setup on the stage's estimate. Routed and
   extracted, the stage ended at setup -0.142 ns (``core_rdata[13]``, its
   clock now at 4.183 ns), total -0.267 ns, hold +0.042 ns, with no pin over
   a limit, and the flow streamed the GDS of run t40.

A probe of the same stage with one sizing round
-----------------------------------------------

The stage at 42834d7 with ``DCB_ECO_SIZE_ROUNDS=1`` on make's command
line, from the same saved input in a copy of the build, at six threads
(the flow's other runs here use eight): after the first pass -0.407 ns,
after sizing round 0 -0.244 ns (as in version 4), then useful skew on seven
of ``u_reg_bridge``'s ``core_rdata`` registers, where ``[13]`` and ``[14]``
again stopped at the second delay cell on hold; routed and extracted it
ended at setup +0.003 ns, hold +0.042 ns, with no pin over a limit, in
1,978 s. Commit ffc4d40 makes one round the flow's default. That layout
was not streamed or signed off, and a run at eight threads need not repeat
it.

Sign-off and the project's checks of t40
----------------------------------------

``signoff run signoff/dcb.toml`` at 42834d7
(``runs/reports/t40_dcb_signoff.txt``): SIGNOFF FAIL, 28 checks passed,
drc (all decks, 3,147 s) and lvs among them; three failed:

- slack: setup -0.142 ns on 3 of 7,438 endpoints at the slow corner in the
  func, capture and bist modes, from ``u_axi_slave/req_write`` to
  ``u_reg_bridge/core_rdata[13]``; the flow's extraction had read the same
  figure. Hold +0.042 ns.
- levels: "branch_pair: no run of its own has judged this GDS", and record:
  power 33.585 mW against the recorded 199.53 mW (and the setup figure).
  The top's run was started at 04:48, four minutes before the partition's
  own run under ``build/signoff`` wrote its report (PASS, the same GDS,
  streamed at 00:42 and not again), so the top's run read no partition run
  and counted no partition power. ``make signoff`` runs the partition
  first; this session overlapped them to save time, and had no time to run
  the top again.

``make -k netlist-sim reports`` on t40's and p16's sign-off netlists and
parasitics: scan shift passes through all 16 chains, the four-state reset
simulation passes, memory BIST passes all 20 macros in 5,142 cycles, and
each bad input fails (``runs/reports/t40_netlist_sim_and_reports.txt``).
Flat timing across both levels misses setup at the slow corner by the same
0.142 ns in the func, capture and bist modes (3 endpoints each) and meets
setup and hold everywhere else (hold +0.042 ns at the fast corner). Every
SRAM path keeps at least 0.2 ns; 804 delay cells and 18 hold buffers in the
partition. The make ended with status 0: the flat timing report states a
miss but does not fail on it.

The worst paths, read from the stage's own reports (``eco_final: before
sizing round N, worst setup path``):

- All start at ``u_axi_slave/req_write`` (axi_clk, clock arrival 4.304 ns)
  and end at ``u_reg_bridge/core_rdata[*]`` (core_clk, 3.916 ns): 0.39 ns
  of the period goes to the two clocks' skew at these registers, which the
  ECO stage's matching of axi_clk to core_clk (by the means of the two
  units) leaves.
- Routing the resized cells' nets again cost 0.435 ns in round 0 of
  version 1: the net of ``rebuffer3898`` (an ``sg13g2_buf_16`` at the AXI
  slave) to ``u_regfile/fanout2159`` grew from 422 to 587 fF, and its stage
  from 0.376 to 0.805 ns.
- The scan input of chain 12 is buffered at the south edge (1511.9, 5.5 um)
  and its first flop, ``u_axi_slave/req_wdata[13]``, lies at the north edge
  (1171.5, 3898.6 um): 3.9 mm. The ECO stage put three buffers in a row
  beside the driver, one a round, and the slew at the far end stayed over
  the limit. ``held_q[3]`` of a weighting unit runs 2.1 mm to
  ``u_ref_select``.

The useful-skew step gives each register at the end of a setup miss a
delay cell on its clock pin, the smallest of ``sg13g2_buf_1`` and the three
``sg13g2_dlygate4sd*_1`` that brings its path to +0.05 ns, where its hold
keeps 0.05 ns and the paths that it launches keep 0.05 ns; it is kept only
if the routed slack rises. Tried on t40's routed database with placement
parasitics (not in the stage): four of five failing registers took an
``sg13g2_buf_1`` and reached +0.057 to +0.074 ns, one was refused on hold
(0.027 ns left), and taking the cells out restored the slacks.

Not done
--------

- The scan input of chain 12 still reaches its first flop over 3.9 mm; the
  chains are stitched by location, not from their ports (design review
  D27).
- Why routing a resized cell's nets again lengthens other long nets by a
  third is not traced (design review D28).
