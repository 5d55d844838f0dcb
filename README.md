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

The present design, with the split peak search of the partition (plan, Peak
search and report), is laid out as partition p25 and top t51, signed off by
`signoff run` at both levels and checked with the project's own scripts
(run record "Runs p25 and t51: the split peak search"):

* Partition, run p25: SIGNOFF PASS (29 checks; setup +0.041 ns, hold
  +0.039 ns) (`runs/reports/p25_branch_pair_signoff.txt`).
* Top, run t51: `signoff run` with `--record` passed every check that had
  finished when this was written (26 of them, slack, clocks, electrical,
  gatesim, mutants, coverage, ir and power among them; the flow's final
  stage read setup +0.061 ns and hold +0.042 ns); drc, lvs and the checks
  that follow them were still running, so t51 is not yet signed off
  (`runs/reports/t51_dcb_signoff_partial.txt`).
* [signoff/pending](signoff/pending) holds two `tool:` rows, one a level,
  for sign-off's antenna check: it runs `check_antennas` on the routed
  database, which knows a partition and an SRAM only by their LEF, and
  passes (signoff 1.6d notes that nothing fails under the rows, and its
  check is unchanged). The project's strict check of each level's GDS
  (`make antenna`) stands in for it and passes on p25 (no item) and t51
  (no item over 1.1 times its limit, one register input at 201.9 against
  200) (`runs/reports/p25_t51_antenna.txt`).
* The project's own checks on those netlists: scan shift through all 16
  chains, the four-state reset simulation, memory BIST over all 20 macros
  (5,146 cycles), flat timing across both levels in every mode and corner
  (setup +0.041 ns, hold +0.035 ns), the SRAM path report (at least
  +0.951 ns) and the `scan_en` network report pass; the floorplan report
  fails on the partition's utilization, 55.3% against 52.0% at the start of
  placement, which stands in signoff/pending
  (`runs/reports/t51_netlist_sim_and_reports.txt`).

The partition p25 is one `make branch_pair-final` from an empty build
folder; its ECO stage ran three times on the same routed database while it
was mended (run record). Its abstract equals p24's, so the top t51 is t50's
database with the final stage run again on p25's views, and the top's
stages before the final one are those of t49, built on p24's views. No
single `make signoff` of the present commit has run.

Release 1.0 ([doc/release.rst](doc/release.rst), runs p14 and t38, signed
off at commit 88b43dd with `--release` too) stays the released layout. No
`--release` run was made on p25 and t51, and the strict antenna check was
not run on the release.

Figures below come from the runs in [runs/runs.csv](runs/runs.csv), each
described in `runs/`. Timing from sign-off is with extracted parasitics at
the slow (1.08 V, 125 C), typical and fast corners, in all four modes, with
propagated clocks, 5% derates and 0.26 ns setup uncertainty.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 8.680 ns in every mode and corner | setup +0.041 ns, hold +0.039 ns (p25); setup +0.272 ns, hold +0.065 ns (p14, release 1.0) | p25, p14 |
| core clock, top | 8.680 ns in every mode and corner | flat +0.041 ns and +0.035 ns, flow's final stage +0.061 ns and +0.042 ns, sign-off's slack check passed (t51); setup +0.059 ns, hold +0.033 ns (t50); setup +0.080 ns, hold +0.010 ns, also flat (t38, release 1.0) | t51, t50, t38 |
| fixed latency | at most 32 cycles, equal for every branch | 27 cycles on every branch | bench |
| output interval | one sample every 4 cycles | 4 cycles | bench |
| memory BIST | under 40,000 cycles | 5,145 to 5,158 cycles in the bench, DONE at the edge that the test description gives; 5,146 cycles from the start write to DONE on the routed netlists, all 20 macros passing | bench, t51 |
| SRAM paths | at least 0.2 ns setup slack | macro to flop +0.951 ns, flop to macro +5.051 ns; clock pin to capture flops within 0.07 ns (p25); +0.945 and +5.450 ns (p14) | p25, p14 |
| partition size | 17,000 cells (first estimate), `TAPS` 4 to 6; planned size now the measured one | 36,962 cells after synthesis (35,408 before the split peak search, 33,568 logic cells and 40,111 placed in p22) with `TAPS` = 4, the smallest | p25, p22 |
| top size | 12,000 cells (estimate) | 25,691 cells after synthesis, 571,162 um² of cells after routing and the ECO stages (t50); 553,990 um² (t38) | t50, t38 |
| partition utilization | 52% at the start | 52.0% of the rows (52.8% of the placeable area with 10 um halos); partition die 1,519.68 x 929.88 um | p7 |
| die | from 52% partition utilization | 1,980 x 3,919.86 um (7.76 mm²) | t35 |
| channels between partitions | at most 40 um | 36 um | t35 |
| scan chains | 3 per partition, 4 at the top, within 10% | 1,166, 1,166 and 1,167 in each partition (p25); 856 x 4 at the top (t51; 843, 843, 843, 844 in t38); all 16 shifted in simulation on the routed netlists | p25, t51 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.06% (0.77 mV) (p25); top 0.27% (3.20 mV) (t51); 0.06% and 0.30% (p14, t38) | p25, t51, p14, t38 |
| power | none set | partition 41.4 mW at the typical corner (p25); die 201.8 mW with each partition at its own figure (t50) | p25, t50 |
| mutants caught | 26 of 30 and 14 of 20 | top 28 and 19; partition 27 and 17 | sign-off of p25 and t51 |
| line and branch coverage | 90% | top 99.5% and 99.2% (1,756 of 1,764, 764 of 770); partition 100% and 100% | sign-off of p25 and t51, and `--only coverage` on the top |
| DRC, LVS | clean | clean at both levels (no marker in any deck; lvs passes) on p25 and t50; t51's drc and lvs not finished | p25, t50; p14, t38 (also in the release runs) |
| antennas | the technology LEF's limits | no item over 1.1 times its limit in the strict check of both levels' GDS; 201.9 standing against 200 at the top | p25, t51 |

Open items:

* Release 1.1 is not cut: p25 and t51 were not built by one `make signoff`
  (Status), no second build of the present commit has shown that it
  repeats, and no `--release` run was made on them.
* Against the kit's own standard-cell views (revision 0.1.4), which neither
  the flow nor sign-off reads (they read the flow platform's, 0.1.3), flat
  timing on the release (t38 and p14) misses setup by 0.160 ns on 12
  endpoints at the slow corner and hold by 0.034 ns on 63 at the fast corner
  (`runs/reports/t38_flat_timing_kit_views.txt`). The two sets' timing
  tables lie within 14.7 ps of each other, but 392 of 412 input capacitance
  ranges widened by up to 65% (`make liberty-compare`,
  `runs/reports/liberty_views_summary.txt`, design review D35). No closure
  against those views was tried, and p25 and t51 were not timed with them.
* The margins are thin: setup +0.041 ns and hold +0.039 ns in the
  partition, setup +0.061 ns and hold +0.042 ns at the top on the flow's
  extraction (t51), and +0.035 ns of hold in flat timing.
* The partition's ECO stage repairs on the global route's estimate, because
  `repair_timing` stopped with RSZ-0074 on p25's routed database whenever
  the extraction was loaded (run record of p25 and t51); the extraction
  then judges only the buffers beside small drivers and near-limit pins.
* Weaknesses of the split peak search, found in its review and left as they
  are (design review H4, H5): a tail counts as owned when the 20 slots after
  its window are held for BIST or out of step, and branches on opposite
  sides of a window edge report different symbols in one window, so ranking
  and weights compare symbols of different prefix energy. No run places a
  boundary between slots 20 and 47 of a window, where the window angles
  and the phase jobs share the CORDIC.
* Sign-off's antenna check stands open in signoff/pending (Status); one
  top register input stands between the limit and 1.1 times it in the
  strict check.
* The partition starts placement at 55.3% utilization against the 52% of
  the requirements (signoff/pending, floorplan-report). The split peak
  search added about 1,550 cells, and the die, which stands at the goal's
  largest area, was not grown.
* t51's sign-off had not finished drc and lvs when this was written
  (Status).
* The chain lengths of the test description are p25's and t51's; its chain
  order and positions are those of earlier runs.
* Weaknesses found and left as they are (design review E7, E14, E15, E17): a
  tagged window within 64 slots of a first lock or a change of D can hold
  that boundary's transients; with q the sum of the magnitudes of Sr and
  Si, P can settle a few samples after the true symbol end; the flow's
  extraction takes a tenth of the LEF's resistance for vias that the LEF
  does not define, where sign-off takes the LEF's; if `axi_aresetn` falls
  so close before an `axi_clk` edge that the master's dropped valids reach
  the pins after it, a request whose ready was high is taken at that edge
  (the interface requires the valids low by then). The take rule's term on
  the early reset output, for a first synchronizer stage that settles late,
  is argued in the plan and not simulated.
* The partition is at about twice its estimated size (36,962 cells after
  synthesis against 17,000) and the top at about twice (25,691 against
  12,000). `TAPS` is at its smallest.
* Mutants: the top catches 28 of 30 and 19 of 20 in control, the partition
  27 of 30 and 17 of 20. Every survivor is traced in the verification
  document's Mutation section; all but one are argued to change no port or
  register, none with a formal proof. The one in the split peak search
  (the fall rule's constant 1,024 read as 1,025) can show only on a branch
  that carries noise alone and has no test.
* The bench's `tag_jump`, `ofdm_edge` and `ofdm_restart` runs repeat the
  same few lines that reset the core when traffic already runs.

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
KLayout (with its Python module for `make antenna`), GNU make and Python 3 (with NumPy for `make layer-rc`), with the IHP SG13G2 kit in `$PDK_ROOT`. Nothing
else is installed.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: tables, `signoff run --only lock,design,bench,mutants` and `--only coverage` at both levels, the AXI access times of the interface description on the RTL and their fault, the bench's first-slot resets with six interpolator taps, two RTL faults that the bench must catch (`make rtl-faults`), the partition through placement with its checks, the floorplan check's fault, `signoff run --early` at both levels, and the faults of the flat-timing verdict, of the Liberty comparison and of the strict antenna check |
| `make all` | the same as `make signoff` |
| `make handoff` | GDS, LEF, two Liberty sets per corner (functional, and merged with `test_mode` and `scan_en` free, which the top's flow and sign-off read from the partition), each timed on its corner's extraction formed as sign-off forms it, one corner a session; netlist, SPEF, the SDC of each mode and a manifest of each level in `build/handoff`, from the final databases without running the flow; a level's views are written again only when the content of their inputs changes |
| `make signoff` | both levels to GDS, their views, `signoff run` on the partition and then the top, and the netlist simulations, reports and strict antenna check; it fails if any of them fails |
| `make antenna` | the strict antenna check of each level's GDS (`scripts/antenna_check.py`): the kit's antenna deck, read so that a driver or diode protects a gate only from the metal that joins it, over the whole GDS with the SRAMs and partitions; it stands in for sign-off's antenna check (the top takes over half an hour) |
| `make rtl-faults` | the register file's STATUS clear and the BIST controller's hold count, each faulted in a copy of the RTL, must fail the bench's `valid_slip` and `bist_stuck` runs, and the RTL as it is must pass them (`tests/cases/rtl_faults/run.sh`) |
| `make pin-order` | the pin order tables of both levels from their final DEFs, compared with the committed ones |
| `make netlist-sim` | scan shift through all 16 chains, the four-state reset simulation and memory BIST on the final netlists, each with its bad-input run |
| `make reports` | flat timing across both levels (fails on any setup or hold miss, failing endpoint or missing session), the SRAM path report, utilization, channels and hold cells per macro band, the `scan_en` network of both levels in the shift mode at the slow and fast corners (latest arrival at the scan enables, the clock gates' test enables and the partitions' `scan_en` pins, worst setup and hold from the pin; fails on a missing pin, path or check, or a negative slack); `make -f mk/reports.mk flat-timing-kit` times flat with the kit's own standard-cell views instead |
| `make liberty-compare` | cell timing and pin capacitance of the flow's standard-cell views against the kit's, per corner, in `build/reports/liberty` (`scripts/compare_liberty.py`) |
| `make place` | the partition through placement, with the checks on constraints, macros, supplies and the floorplan |
| `make images`, `make images-routed` | the layout pictures in `doc/images` |
| `make first-slot` | the top bench's core resets with the first branch valid in each phase of a slot, built with `TAPS` = 6 (`tests/cases/first_slot/run.sh`) |
| `make layer-rc` | the top's estimate of wire resistance and capacitance per layer (`flow/dcb/layer_rc_fit.tcl`), fitted to the extraction of the top's own routed database; `LAYER_RC_RUN` names the run in its header |

`.ci/run` (`make ci`) took about 28 minutes on a clean clone of commit
515feb1 with an empty HOME, while other runs loaded the machine, and passed
13 of 13. Results go to `build/`. The repository holds the RTL (`rtl/`), the reference
model (`model/`), the testbenches (`tb/`), the SRAM and cell models that the
simulations read (`tests/cases/`), constraints by mode (`constraints/`),
the flow's configuration and hooks (`flow/`), the sign-off configuration
(`signoff/`), the run records (`runs/`) and the documents (`doc/`).
