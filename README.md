# Hollyhock-DCB

Hollyhock-DCB is an eight-branch antenna diversity combiner for the ground
receiver of a helicopter video downlink, in IHP SG13G2 at 115.2 MHz. It takes
eight complex sample streams from the digital down-converters, aligns each in
time and carrier phase to the best branch, weights the best K by maximal-ratio
combining and sends one normalized stream with a symbol-start tag to the
1,024-point OFDM FFT. The top level `dcb` holds four copies of the hardened
partition `branch_pair`, each serving two branches with four 512x32 delay-line
SRAMs and one 256x48 correlator-history SRAM, so the block has 20 SRAM macros,
memory BIST and full scan.

<img src="doc/images/dcb_routed.png" width="200" alt="routed top level"> <img src="doc/images/branch_pair_routed.png" width="400" alt="routed partition">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the testbench in
[doc/verification.rst](doc/verification.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

A clean clone of commit ead51aa, built as a new user would (`build/` linked
to an empty folder, `make signoff NUM_CORES=8`) on another machine of the
same kind, did not repeat run t42, and make ended with status 2. Its
partition signed off with other figures (SIGNOFF PASS, 30 checks, setup
+0.196 ns, hold +0.067 ns, 596,750 um² of cells, against +0.215 ns, +0.067
ns and 596,840 um² in p17). The top's clock tree and routed database
differed from t42's, and its ECO stage read -1.596 ns on the routed
database and, after repair, stopped with `eco: scan_in[0] has no cell
driver`, with seven pins over their limits (`input331/A` on the net of the
`scan_in[0]` port among them). That build made no top GDS, views or top
sign-off, so the sign-off below is not yet a property of the repository.

The causes have been traced since (run record "Runs p18, p19 and t43 to
t46", design review D31 to D37), and release 1.1 is not cut yet:

* The partition's clock tree depended on memory addresses (the SRAM clock
  leaves sorted their flops by handle). Fixed; two builds at commit 33c916f
  in checkouts at different paths (p18 and t43, p19 and t44) gave equal
  databases at every stage of both levels through the top's detailed
  route, and equal partition DEF and GDS (the GDS without its dates).
  The top's final DEF and GDS were equal too (t43, t44). p18 signed off
  (SIGNOFF PASS, 30 checks, setup +0.232 ns, hold +0.066 ns,
  `runs/reports/p18_branch_pair_signoff.txt`); t43's sign-off gave no
  verdict, since the run was stopped before its end.
* Port buffers now stand at their ports and the ECO procedures buffer a
  port-driven net; the top's scan chains run from their ports and back.
* The register bridge's crossing from `axi_clk` runs from register to
  register, and the register file registers its read data from its own copy
  of the address (reviewed twice; AXI top accesses now answer at the second
  `axi_clk` edge). On t43 the final stage reached +0.151 ns of setup on
  the flow's extraction with no delay cell on any register's clock pin
  (t42 needed seven on the bridge's).
* Routing cost the top about 1.8 ns against its estimate (t43). Fitted to
  the top's own
  extraction, the estimate brought the first routed extraction from -1.873
  to -1.464 ns (TNS -85.2 to -9.8 ns, run t45). With it, the estimate
  itself shows the misses that extraction showed before: the present RTL
  reads -0.787 ns after repair at global routing (run t46, worst in
  `u_rank`), and its routed extraction reads -0.773 ns, within 0.05 ns of
  its estimate. No ECO or final stage has run on it.
* The clock trunk nets that every ECO routing opened are now kept whole
  (shown on a probe of the first ECO round, not yet in a full build).

Earlier, both levels were signed off from one `make signoff NUM_CORES=8` with the
build folder empty at the start (commit d2e7628; run record "Runs t41, p17
and t42"): the partition `branch_pair` of run p17 and the top `dcb` of run
t42, each SIGNOFF PASS, and the project's own checks on their netlists
pass. Release 1.0 ([doc/release.rst](doc/release.rst), runs p14 and t38,
signed off at commit 88b43dd with `--release` too) stays the released
layout; no `--release` run was made on p17 and t42.

* Partition, run p17: SIGNOFF PASS (30 checks; setup +0.215 ns, hold
  +0.067 ns) (`runs/reports/p17_branch_pair_signoff.txt`).
* Top, run t42: SIGNOFF PASS (31 checks, lock, levels, drc with all decks
  and lvs included; setup +0.003 ns, hold +0.042 ns)
  (`runs/reports/t42_dcb_signoff.txt`). [signoff/pending](signoff/pending)
  is empty. The setup margin is thin: the worst paths cross from the AXI
  clock to the core clock at the register bridge, where about 0.4 ns goes
  to the derates on two unshared clock trees (design review D29).
* The project's own checks on those netlists pass, as the last step of the
  same make: scan shift through all 16 chains, the four-state reset
  simulation, memory BIST over all 20 macros (5,142 cycles), flat timing
  across both levels in every mode and corner (setup +0.003 ns, hold
  +0.042 ns), the SRAM path report (at least +0.968 ns) and the
  utilization, channel and hold-cell report
  (`runs/reports/t42_netlist_sim_and_reports.txt`).
* Release 1.0: partition p14 SIGNOFF PASS (setup +0.272 ns, hold +0.065
  ns) and top t38 SIGNOFF PASS (31 checks; setup +0.080 ns, hold
  +0.010 ns), both also `--release` SIGNOFF PASS
  (`runs/reports/p14_branch_pair_signoff_88b43dd.txt`,
  `p14_branch_pair_release_88b43dd.txt`, `t38_dcb_signoff.txt`,
  `t38_dcb_release.txt`, `t38_netlist_sim_and_reports_88b43dd.txt`).
* Rebuilds before t42 did not sign off the top: the second rebuild of
  88b43dd reached no GDS (design review D26), and the third (run t40, at
  commit 42834d7, without a sizing round in its final stage) missed setup
  by 0.142 ns (`runs/reports/t40_dcb_signoff.txt`, D27, D28). The same
  saved input given to the final stage of d2e7628 (run t41) signed off
  with the figures of t42.

The run records "Runs t41, p17 and t42", "Release 1.0" and "Runs t35 to t38 and p14" give the causes
and figures. Figures below come from the runs in [runs/runs.csv](runs/runs.csv), each
described in `runs/`. Timing from sign-off is with extracted parasitics at
the slow (1.08 V, 125 C), typical and fast corners, in all four modes, with
propagated clocks, 5% derates and 0.26 ns setup uncertainty.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 8.680 ns in every mode and corner | setup +0.215 ns, hold +0.067 ns (p17); setup +0.272 ns, hold +0.065 ns (p14, release 1.0) | p17, p14 |
| core clock, top | 8.680 ns in every mode and corner | setup +0.003 ns, hold +0.042 ns (t42, one `make signoff` from an empty build folder); setup +0.080 ns, hold +0.010 ns, also flat (t38, release 1.0) | t42, t38 |
| fixed latency | at most 32 cycles, equal for every branch | 27 cycles on every branch | bench |
| output interval | one sample every 4 cycles | 4 cycles | bench |
| memory BIST | under 40,000 cycles | 5,148 cycles in the bench; 5,142 cycles from the start write to DONE on the routed netlists, all 20 macros passing | bench, t42 (d2e7628), t38 (88b43dd) |
| SRAM paths | at least 0.2 ns setup slack | macro to flop +0.968 ns, flop to macro +5.561 ns; clock pin to capture flops within 0.05 ns (p17); +0.945 and +5.450 ns (p14) | p17, p14 |
| partition size | 17,000 cells (first estimate), `TAPS` 4 to 6; planned size now the measured one | 35,634 cells after synthesis, 33,786 logic cells (39,853 placed; 40,261 in p14) with `TAPS` = 4, the smallest | p7, p14 |
| top size | 12,000 cells (estimate) | 25,531 cells after synthesis, 556,516 um² of cells after routing and the ECO stages (t42); 553,990 um² (t38) | t42, t38 |
| partition utilization | 52% at the start | 52.0% of the rows (52.8% of the placeable area with 10 um halos); partition die 1,519.68 x 929.88 um | p7 |
| die | from 52% partition utilization | 1,980 x 3,919.86 um (7.76 mm²) | t35 |
| channels between partitions | at most 40 um | 36 um | t35 |
| scan chains | 3 per partition, 4 at the top, within 10% | 1,095 x 3; 843, 843, 843, 844; all 16 shifted in simulation on the routed netlists | p14, t38; all 16 shifted on t42 and p17 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.06%; top 0.25% (3.04 mV) (p17, t42); 0.06% and 0.30% (p14, t38) | p17, t42, p14, t38 |
| power | none set | partition 41.5 mW at the typical corner; die 199.6 mW with each partition at its own figure | p17, t42 (the same in p14, t38) |
| mutants caught | 26 of 30 and 14 of 20 | top 29 and 19; partition 26 and 17 | `make function` on commit 97daa2f |
| line and branch coverage | 90% | top 99.5% and 99.2%; partition 100% and 100% | t9, p7 |
| DRC, LVS | clean | clean at both levels (no marker in any deck; lvs passes) | p17, t42; p14, t38 (also in the release runs) |

Open items:

* Release 1.1 is not cut: no build of the present commit has run to GDS
  and sign-off, and the two builds that repeat each other (p18/t43 and
  p19/t44, commit 33c916f) predate the register file's own address copy,
  the top's new estimate and the trunk fix.
* Against the kit's own standard-cell views (revision 0.1.4), which neither
  the flow nor sign-off reads (they read the flow platform's, 0.1.3), flat
  timing on the release (t38 and p14) misses setup by 0.160 ns on 12
  endpoints at the slow corner and hold by 0.034 ns on 63 at the fast corner
  (`runs/reports/t38_flat_timing_kit_views.txt`); on t35 and p13 it missed
  setup by 0.268 ns on 50 endpoints, inside the partitions too
  (`u_cordic/scale[4]` -0.16 ns), with hold met
  (`runs/reports/t35_flat_timing_kit_views.txt`, design review D24). The
  two sets' timing tables lie within 14.7 ps of each other, but 392 of 412
  input capacitance ranges widened by up to 65% (`make liberty-compare`,
  `runs/reports/liberty_views_summary.txt`, D35), which loads every net more
  for setup and less for hold. No closure against those views was tried. That difference of views was the
  untraced gap between flat timing and each level alone (D23).
* The top's closure still rests on its ECO and final stages. With the
  top's own estimate and the register file's own address copy the routed
  top reads within 0.05 ns of its estimate (t46: -0.816 ns estimated,
  -0.773 ns extracted, design review D36), but about 0.77 ns short, in the
  ranking unit's running sum (`u_rank/run_q`), which repair at global
  routing does not close. The capacitance ranges of the
  kit's later views (D35) are not closed against either.
* The chain table of the test description still shows the chains of t42;
  it is to be written again from the release build.
* The partition is at about twice its estimated size (35,634 cells after
  synthesis against 17,000) and the top at about twice (25,531 against
  12,000). `TAPS` is at its smallest.
* Mutants: the top catches 29 of 30; the partition 26 of 30. Every survivor
  is traced, and those left are argued equivalent in the verification
  document's Mutation section; none has a formal proof.

`make pin-order` passes on the final DEFs of p14 and t38 (release 1.0), as on p13 and t35: the committed
tables (written from p11 and t27) equal what the generator writes from them.

## Release

Release 1.0 ([doc/release.rst](doc/release.rst)) is the layout of runs p14
(`branch_pair`) and t38 (`dcb`), signed off at commit 88b43dd, with both
levels' `signoff run --release` ending in SIGNOFF PASS. It is recorded in
the commit that adds doc/release.rst, which changes documents and run
records only. Its views are written by `make handoff` from those layouts
(doc/integration.rst, Views). Open with it: the items above.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
KLayout, GNU make and Python 3 (with NumPy for `make layer-rc`), with the IHP SG13G2 kit in `$PDK_ROOT`. Nothing
else is installed.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: tables, `signoff run --only lock,design,bench,mutants` and `--only coverage` at both levels, the AXI access times of the interface description on the RTL and their fault, the bench's first-slot resets with six interpolator taps, the partition through placement with its checks, the floorplan check's fault, `signoff run --early` at both levels, and the faults of the flat-timing verdict and of the Liberty comparison |
| `make all` | the same as `make signoff` |
| `make handoff` | GDS, LEF, two Liberty sets per corner (functional, and merged with `test_mode` and `scan_en` free, which the top's flow and sign-off read from the partition), each timed on its corner's extraction formed as sign-off forms it, one corner a session; netlist, SPEF, the SDC of each mode and a manifest of each level in `build/handoff`, from the final databases without running the flow; a level's views are written again only when the content of their inputs changes |
| `make signoff` | both levels to GDS, their views, `signoff run` on the partition and then the top, and the netlist simulations and reports; it fails if any of them fails |
| `make pin-order` | the pin order tables of both levels from their final DEFs, compared with the committed ones |
| `make netlist-sim` | scan shift through all 16 chains, the four-state reset simulation and memory BIST on the final netlists, each with its bad-input run |
| `make reports` | flat timing across both levels (fails on any setup or hold miss, failing endpoint or missing session), the SRAM path report, utilization, channels and hold cells per macro band, the `scan_en` network of both levels in the shift mode at the slow and fast corners (latest arrival at the scan enables, the clock gates' test enables and the partitions' `scan_en` pins, worst setup and hold from the pin; fails on a missing pin, path or check, or a negative slack); `make -f mk/reports.mk flat-timing-kit` times flat with the kit's own standard-cell views instead |
| `make liberty-compare` | cell timing and pin capacitance of the flow's standard-cell views against the kit's, per corner, in `build/reports/liberty` (`scripts/compare_liberty.py`) |
| `make place` | the partition through placement, with the checks on constraints, macros, supplies and the floorplan |
| `make images`, `make images-routed` | the layout pictures in `doc/images` |
| `make first-slot` | the top bench's core resets with the first branch valid in each phase of a slot, built with `TAPS` = 6 (`tests/cases/first_slot/run.sh`) |
| `make layer-rc` | the top's estimate of wire resistance and capacitance per layer (`flow/dcb/layer_rc_fit.tcl`), fitted to the extraction of the top's own routed database; `LAYER_RC_RUN` names the run in its header |

`.ci/run` (`make ci`) took about 20 minutes on a clean clone of commit
49d6c86 with an empty HOME, on a machine busy with three layout runs, and
passed 10 of 10. Results go to `build/`. The repository holds the RTL (`rtl/`), the reference
model (`model/`), the testbenches (`tb/`), the SRAM and cell models that the
simulations read (`tests/cases/`), constraints by mode (`constraints/`),
the flow's configuration and hooks (`flow/`), the sign-off configuration
(`signoff/`), the run records (`runs/`) and the documents (`doc/`).
