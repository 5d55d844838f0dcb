Release 1.0: runs p14 and t38 signed off, and a second rebuild
==============================================================

Cause
-----

Run t38's sign-off (run record "Runs t35 to t38 and p14") ended lvs in
ERROR for ``branch_pair``: "nothing shows that this macro is clean". The
make that ran the top's final stage again had also run the partition's
``finish`` target, which streamed the partition's GDS again after p14's
sign-off. The flow's rule for the merged GDS depends on ``check-klayout``,
a target that is no file, so every call of ``finish`` streams the GDS
anew; the new file has new dates and is not the one that sign-off judged
(design review D25).

Fix
---

Commit 88b43dd: ``make branch_pair-final`` and ``dcb-final`` run the flow to
its report (``6_report.log`` and ``6_final.sdc``) and stream a level's GDS
only when the checksum of its final DEF and of the GDS files that the stream
merges (the platform's cells, the SRAMs, and at the top the partition's GDS)
differs from the stamp ``gds_inputs.sha256`` that the last stream wrote.

Runs
----

In the clean clone of the earlier rebuild (p14, t38), at commit 88b43dd,
with ``NUM_CORES=8``, one run after the other:

======================== ======================================================== ============================================
verdict                  report                                                   run
======================== ======================================================== ============================================
--                       the make's log (not committed)                           ``make signoff``: both levels' flows up to
                                                                                  date, both GDS streamed once (no stamp yet),
                                                                                  views kept (inputs unchanged)
SIGNOFF PASS (30 checks) ``runs/reports/p14_branch_pair_signoff_88b43dd.txt``     its ``signoff run signoff/branch_pair.toml``
SIGNOFF PASS (31 checks) ``runs/reports/t38_dcb_signoff.txt``                     its ``signoff run signoff/dcb.toml``
all pass                 ``runs/reports/t38_netlist_sim_and_reports_88b43dd.txt`` its ``make -k netlist-sim reports``
SIGNOFF PASS             ``runs/reports/p14_branch_pair_release_88b43dd.txt``     ``signoff run signoff/branch_pair.toml
                                                                                  --release``
SIGNOFF PASS             ``runs/reports/t38_dcb_release.txt``                     ``signoff run signoff/dcb.toml --release``
no stream                the make's output: "the DEF and the merged GDS files are ``make dcb-final`` once more
                         unchanged, so it is not streamed again" at both levels;
                         both GDS files' checksums unchanged
======================== ======================================================== ============================================

The partition's release run ran beside the top's plain sign-off, and the
top's release run after it, beside the netlist simulations and reports; no
two drc runs of the top overlapped (two at once had exceeded the machine's
memory, run record "Runs t35 to t38 and p14"). The guard's own fault was
run in the second clone: with a wrong stamp, ``make branch_pair-final`` streamed the partition's GDS
again and wrote the right stamp.

Sign-off figures:

================================ ============== ==============
figure (sign-off)                p14            t38
================================ ============== ==============
setup, slow corner               +0.272 ns      +0.080 ns
hold, every mode and corner      +0.065 ns      +0.010 ns
cell area                        596,776 um²    553,990 um²
wire length                      1.705 m        3.249 m
power, typical corner            41.5 mW        199.6 mW
timed endpoints                  42,280         36,810
drc (all decks), lvs             pass           pass
================================ ============== ==============

The project's own checks on the netlists and extractions of that sign-off:
all 16 chains shift (1,095 x 12 in the partitions; 843, 843, 843 and 844 at
the top), the four-state reset simulation passes, BIST passes all 20 macros
in 5,142 cycles, and each bad input fails. Flat timing across both levels
meets setup and hold in every mode and corner: setup +0.080 ns (slow corner),
hold +0.010 ns (fast corner); into the
partitions setup +1.019 ns and hold +0.068 ns, out of them +0.207 ns and
+0.369 ns. Every SRAM path keeps at least 0.2 ns (worst +0.945 ns, macro to
flop). Partition utilization 52.8%; 796 delay cells and 18 hold buffers in
the partition.

The top's hold at sign-off, +0.010 ns, is smaller than t35's +0.049 ns; it
is met, and flat timing reads the same figure.

A second rebuild at 88b43dd
---------------------------

``make dcb-final NUM_CORES=8`` ran in a second fresh clone of 88b43dd, to
see whether the flow repeats the layout. It does not:

- The partition's placement (``3_place.odb``) was identical, byte for byte,
  to p14's; the clock tree was not (average sink wire 108.37 um against
  108.26 um in the tree builder's log, 39,915.8 against 39,885.6 um of
  legalization displacement after it), and every later database differs.
  Its sign-off ended in SIGNOFF PASS, 30 checks, with setup +0.215 ns, hold
  +0.067 ns and 596,840 um² of cells (run p15,
  ``runs/reports/p15_branch_pair_signoff.txt``).
- The top ran from synthesis on that partition's views, and its detailed
  routing stopped after 25 minutes in the flow's second round of antenna
  repair::

      [INFO DPL-0034] Detailed placement failed on the following 1 instances:
      [INFO DPL-0035]  ANTENNA_594
      [ERROR DPL-0036] Detailed placement failed.
      Error: detail_route.tcl, 71 DPL-0036

  A probe that ran the same stage on the saved global route with the error
  caught (same eight threads) repeated the failure and read the database:
  ``ANTENNA_594`` protects ``u_valid_check/step_count[28]``, whose net runs
  from the east column to the scan input of ``u_bist_ctrl/address[4]`` in the
  north strip, at (1,198.56, 3,855.60) um. The diode belongs to no group and
  lies inside the north strip's exclusive fence, which spans the core's
  width above ``u_pair0``; the nearest rows outside the fence are in the east
  column, 382 um (796 sites) east, beyond the legaliser's reach of 500 sites.
  The ECO stages join their new cells to a fence (``flow/join_fences.tcl``),
  but the antenna repair inside the router's stage places its diodes itself
  and has no hook before it (design review D26).

A release therefore stands for the layout that was signed off, not for
whatever a rebuild gives.

Two probes ran the same stage on the same global route (eight threads),
each with a hook before detailed routing that is not in the flow:

============================================ ================================================
hook before detailed routing                 result
============================================ ================================================
none (the flow)                              DPL-0036 on ``ANTENNA_594`` in the second
                                             antenna repair round, as in the rebuild
north strip's fence set to inclusive         the same DPL-0036 on the same diode: the
                                             legaliser keeps a cell of no group out of
                                             any fence, whatever its type
north strip's fence and group removed, as    the stage ran to its end: the second round
the weighting fences are at the first        inserted 74 diodes and legalised them, five
legalization (its 1,487 cells stay where     rounds in all, detailed routing ended with 0
they are)                                    violations, and one net still had an antenna
                                             violation after the last round
============================================ ================================================

The flow then went on from the third probe's routed database in the second
clone (``make dcb-final``). The worst setup slack on the flow's extraction
(slow corner), against t36 to t38's on the first rebuild:

============================================ ============== ==============
flow's extraction, slow corner               first rebuild  second rebuild
============================================ ============== ==============
before the ECO stage's round 0               -2.311 ns      -1.670 ns
after its three rounds                       -0.619 ns      -0.935 ns
final stage, sizing round 0, before routing  +0.062 ns      +0.200 ns
final stage, sizing round 0, after routing   -0.041 ns      -0.235 ns
sizing round 1, before routing               +0.150 ns      -0.104 ns
sizing round 1, after routing                +0.080 ns      -0.101 ns
============================================ ============== ==============

Hold stayed at +0.042 ns or more. The second rebuild's final stage ended
at -0.101 ns and then stopped, as it does by design, on pins over their
limits::

    Error: final_report.tcl, 5 eco_final: limits still broken at {u_axi_slave/req_wdata[13]$_DFF_PN0_/SCD} ANTENNA_6/A {g_weight[0].u_pair_weight/held_q[3]$_DFF_PN0_/Q}

It reached no GDS and no sign-off. Its clock tree and routes differ from the first rebuild's, and
the same two sizing rounds do not close it; the stage's rounds are fixed
from one rebuild (README, open items).

Not done
--------

- The fix for D26 is not in the flow, and the second rebuild's top did not
  reach GDS or sign-off.
- With the kit's own standard-cell views (D24), ``make -f mk/reports.mk
  flat-timing-kit`` on p14 and t38 misses setup by 0.160 ns (12 endpoints,
  slow corner) and hold by 0.034 ns (63 endpoints, fast corner; the paths
  into and out of the partitions keep +0.012 ns and more)
  (``runs/reports/t38_flat_timing_kit_views.txt``). Nothing was done about
  it.
