Hollyhock-DCB release 1.0
=========================

Release 1.0 is the layout of both levels that ``make signoff NUM_CORES=8``
built from a clean clone of the repository: the partition ``branch_pair`` of
run p14 and the top ``dcb`` of run t38, signed off at commit 88b43dd. The
commit that records the release is the one that adds this document; it
differs from 88b43dd in documents and run records only.

How it was made
---------------

The clone started at commit 0e5a471 with an empty build folder, and took
commit 3f9cf17 while the partition was being routed, before its fill stage;
the files that the stages before it read are the same at both commits. The
partition ran from synthesis to GDS (p14). The top ran from synthesis on
p14's views (t36). Its final stage was run again twice from its saved input,
the filled database, each time after a change to that stage alone: three
sizing rounds (t37, stopped by the stage on a capacitance limit), then two
(t38, commit 571068c). Run record "Runs t35 to t38 and p14" gives the
figures of each.

At commit 88b43dd, which streams a level's GDS only when its inputs change
(design review D25), ``make signoff NUM_CORES=8`` ran again in the same
clone. It found every stage up to date, streamed both GDS files once more,
kept the views, signed off the partition and then the top, and ran the
netlist simulations and reports. Both ``--release`` runs followed, one at a
time (run record "Release 1.0").

Verdicts
--------

============ ======================================== =============== ==================================================
level        command                                  verdict         report
============ ======================================== =============== ==================================================
branch_pair  ``signoff run signoff/branch_pair.toml`` SIGNOFF PASS    ``runs/reports/p14_branch_pair_signoff_88b43dd.txt``
branch_pair  the same with ``--release``              SIGNOFF PASS    ``runs/reports/p14_branch_pair_release_88b43dd.txt``
dcb          ``signoff run signoff/dcb.toml``         SIGNOFF PASS    ``runs/reports/t38_dcb_signoff.txt``
dcb          the same with ``--release``              SIGNOFF PASS    ``runs/reports/t38_dcb_release.txt``
============ ======================================== =============== ==================================================

Sign-off figures (slow corner for setup, every mode and corner for hold):

============ ============ ============ ============== ===============
level        setup        hold         cell area      cells after
                                                      synthesis
============ ============ ============ ============== ===============
branch_pair  +0.272 ns    +0.065 ns    596,776 um²    35,634
dcb          +0.080 ns    +0.010 ns    553,990 um²    25,531
============ ============ ============ ============== ===============

The project's own checks on the final netlists, run by the same ``make
signoff``, pass: scan shift through all 16 chains, the four-state reset
simulation, memory BIST over all 20 macros in 5,142 cycles with the fail
bits read over AXI4-Lite, each with its bad input failing; flat timing
across both levels in every mode and corner (setup +0.080 ns, hold +0.010
ns); the SRAM path report (worst +0.945 ns); and the utilization, channel
and hold-cell report (``runs/reports/t38_netlist_sim_and_reports_88b43dd.txt``).

What it contains
----------------

``make handoff`` writes the views of both levels into ``build/handoff``:
GDS, LEF abstract, Liberty for the slow, typical and fast corners (each
written in a session of its own), the final netlist, SPEF and the SDC of
each mode, with a manifest of checksums (Hollyhock-DCB integration notes,
Views). The RTL is that of commit e09bbc5, the RTL freeze with the one
change after it (Hollyhock-DCB specification, RTL freeze). Layouts,
netlists and views are build results and are not in the repository; ``make
signoff`` rebuilds them.

What is open
------------

- Against the kit's own standard-cell views (revision 0.1.4), which neither
  the flow nor sign-off reads, flat timing of this release misses setup by
  0.160 ns on 12 endpoints at the slow corner and hold by 0.034 ns on 63
  endpoints at the fast corner (``runs/reports/t38_flat_timing_kit_views.txt``,
  design review D24). The release is signed off against the flow platform's
  views (revision 0.1.3).
- The flow does not repeat its clock tree exactly: a second build of the
  partition from synthesis at commit 88b43dd placed every cell as p14 did
  and built a different clock tree (it signs off too, run p15), and on it
  the top's detailed routing
  stopped on an antenna diode that it could not legalise in the north
  strip's fence (design review D26; run record "Release 1.0"). ``make
  signoff`` from a clean checkout is therefore not shown to repeat this
  release; the release is the layout that was signed off. A later commit
  (f1a92d9) removes that fence before detailed routing; it is not part of
  the release and was not signed off.
- The router's incremental passes drop pins of clock trunk nets; the ECO
  stages find them in the extraction and route them again (D12).
- The number of sizing rounds in the top's final stage (two) is fixed from
  one rebuild; a third made t37 worse.
- Both levels are about twice their first cell estimates (35,634 cells
  against 17,000, and 25,531 against 12,000) with ``TAPS`` at its smallest.
- Mutants: the top catches 29 of 30 and the partition 26 of 30; the
  survivors are argued equivalent without a formal proof (Hollyhock-DCB
  verification, Mutation).
- No ATPG patterns or fault coverage exist, and capture is not simulated.
