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

The design is not signed off. The partition signs off; the top does not.

The partition has been taken from RTL to GDS and signed off on run p7, and
again on run p8 against budgets derived per interface from the routed top
(see the specification's top-to-partition budgets): `signoff run
signoff/branch_pair.toml --record` ends in SIGNOFF PASS on p8, which is now
the partition that the top is built against. Rebuilt from the committed files with an empty build folder (run p9, commit e9241ec), it signs off again with setup +0.249 ns and hold +0.023 ns. The flow does not repeat a database exactly from one machine to the next: a second rebuild (p10) failed sign-off on one SRAM output (64.66 fF against 64 fF at the slow corner), so the partition's flow now ends with a repair on the routed database (`flow/eco_repair.tcl`, ahead of the fill), and with it the rebuild signs off (run p11, setup +0.173 ns, hold +0.026 ns). The top has been
taken to GDS once, on run t9, with a congested route: its sign-off,
`signoff run signoff/dcb.toml`, ends in SIGNOFF OPEN with routing, antenna,
drc, lvs, slack, clocks and electrical open, each listed with its figure in
[signoff/pending](signoff/pending). The top's flow has since changed (runs
t10a to t20): the weighting fences leave a lane for passing traffic and are
80 rows tall, the register file sits in the east column, the power grid's
via stacks are narrower, the clock is distributed by the project's own
trunk, multipliers are Booth-encoded, and global routing must end without
overflow, at the top's own layer adjustments, before detailed routing
starts. Global routing now converges (runs t17, t18 and t20), but no
detailed route of the top has finished yet, so no newer top layout
exists. The RTL was frozen at commit ff77229; one
change has followed, with its reason, at commit e09bbc5 (see the
specification's RTL freeze). Figures below come from the runs in
[runs/runs.csv](runs/runs.csv), each described in `runs/`. Timing from
sign-off is with extracted parasitics at the slow (1.08 V, 125 C), typical
and fast corners, in all four modes, with propagated clocks, 5% derates and
0.26 ns setup uncertainty.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 8.680 ns in every mode and corner | setup +0.173 ns, hold +0.026 ns (p8: +0.260 and +0.022) | p11 |
| core clock, top | 8.680 ns in every mode and corner | setup -9.57 ns, hold -1.24 ns at the slow corner on the unfinished routing (t9); setup -0.27 ns, hold +0.027 ns after repair at global-route parasitics (t18), not signed off | t9, t18 |
| fixed latency | at most 32 cycles, equal for every branch | 27 cycles on every branch | bench |
| output interval | one sample every 4 cycles | 4 cycles | bench |
| memory BIST | under 40,000 cycles | 5,148 cycles in the bench; 5,142 cycles from the start write to DONE on the routed netlists, all 20 macros passing | bench, t9 |
| SRAM paths | at least 0.2 ns setup slack | macro to flop +0.94 ns, flop to macro +5.51 ns; clock pin to capture flops within 0.05 ns | p7 |
| partition size | 17,000 cells (first estimate), `TAPS` 4 to 6; planned size now the measured one | 35,634 cells after synthesis, 33,786 logic cells (39,853 placed) with `TAPS` = 4, the smallest | p7 |
| top size | 12,000 cells (estimate) | 25,627 cells after synthesis, 577,630 um² of cells after routing (t9); 25,535 after synthesis with Booth multipliers (t18) | t9, t18 |
| partition utilization | 52% at the start | 52.0% of the rows (52.8% of the placeable area with 10 um halos); partition die 1,519.68 x 929.88 um | p7 |
| die | from 52% partition utilization | 1,980 x 3,919.86 um (7.76 mm²) | t9 |
| channels between partitions | at most 40 um | 20 um | t9 |
| scan chains | 3 per partition, 4 at the top, within 10% | 1,095 x 3; 843, 843, 843, 844; all 16 shifted in simulation on the routed netlists | p7, t9 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.06% (0.70 mV); top 0.17% on VDD (1.99 mV) and 0.21% on VSS (2.47 mV) | p7, t9 |
| power | none set | partition 41.4 mW at the typical corner; die 204.5 mW with each partition at its own 41.4 mW | p7, t9 |
| mutants caught | 26 of 30 and 14 of 20 | top 29 and 19; partition 26 and 17 | `make function` on commit 97daa2f |
| line and branch coverage | 90% | top 99.5% and 99.2%; partition 100% and 100% | t9, p7 |
| DRC, LVS | clean | partition clean; top 759 LVS shorts and 18,167 DRC markers, 12,837 of them Metal2 spacing | p7, t9 |

Open items, each listed in [signoff/pending](signoff/pending) where the
sign-off command judges it:

* The top does not route yet. In t9 global routing kept 19,437 of overflow
  in the weighting fences, hidden by the top's own layer adjustments, and
  the detailed router left 16,427 violations by sign-off's count, 759 LVS
  shorts and 18,167 DRC markers. Every LVS short, the one between VDD and
  VSS at a BIST start gate included, is a signal short of that routing; the
  power grid alone extracts as two clean nets. At the partition's layer
  adjustments global routing then did not converge in five runs (t10a to
  t13). With the register file moved out of the north strip, where it drew
  about 430 status bits across the northern fence, and the top's own
  adjustments (0.25 on Metal2 and Metal3, 0.05 above) set ahead of global
  routing, it converges (t17, t18, t20; run record "Runs t14 to t21").
  Detailed routing at those adjustments converges slowly: t18 had 37,301,
  28,928, 27,520, 14,994, 13,760 and 13,311 violations after its first six passes, mostly
  Metal2 shorts in the fullest weighting fence (62%), and had not finished
  when this was written. Keeping repeaters that only pass a fence out of it
  (run t22a) filled the fences evenly (at most 53.6% against 57.7% after the
  tree, t22b) but cost 2.2 ns of setup after the tree and 0.5 ns after repair
  at global routing (-0.614 against -0.096 ns), so it is not used. t22b and
  t23e stopped in antenna repair after global routing, on diodes that stood
  in a fence without being its members; the repair is now followed by the
  fences' own legalization, and t23e and t25 end global routing with no
  antenna violation. Less Metal2 in the fences (t23a to t23d) kept global
  routing from converging, and fences moved apart (t25) cost 0.75 ns of
  setup and a third more first-pass violations. t23e, on the committed
  configuration, had 35,651, 26,528, 24,854, 12,227, 10,715 and 9,772
  violations after its first six passes, and had not finished when this was
  written. 9,606 of the last 9,772 lie in `weight_1`, in its corners, which
  the legalizer packs to 90% and more while global placement had spread the
  fence evenly (18% to 56% per ninth); legalizing the fences' members where
  global placement put them is the next fix (run record "Runs p10, t23 to
  t25", design review D10).
* The weighting's multipliers and pair sums set the top's setup. With
  Booth-encoded multipliers, sizing-only repair after rebuffer chains are
  removed, and fences of 80 rows, setup after repair at global routing is
  -0.27 ns on 2 endpoints (t18), against -1.25 ns with fences of 120 rows
  (t17). Timing-driven placement is not used: it overflowed the route (t16)
  and once spread `u_update` (t17b).
* With the clock trunk the port registers spread by 0.18 to 0.35 ns (limit
  0.5) and the worst register clock slew is 86 to 137 ps at the slow
  corner, at placement parasitics (t14d to t18); on t9's routing they were
  1.14 ns and 465 ps (typical). Every clock gate has its own tap and pad
  chain, so two registers of one weighting fence share only 0.75 ns of
  their 4.6 ns of clock, and the 5% derate costs them about 0.4 ns. Two
  runs (t14c, t20) showed 0.65 ns of clock slew at a `g_slot` register, not
  yet traced.
* Flat timing across both levels was last run on extracted parasitics on
  t9, where it missed paths into the partitions by 2.35 ns (the flat-timing
  script then reported the first path group instead of the worst, and has
  been corrected). On the placed t18, with placement parasitics and ideal
  clocks (an estimate), paths into the partitions had +1.48 ns and paths out
  of them -0.03 ns of setup in the functional mode at the slow corner.
* The partition is at about twice its estimated size (35,634 cells after
  synthesis against 17,000) and the top at about twice (25,627 against
  12,000). `TAPS` is at its smallest. The planned size in the specification
  is now the measured one.
* Mutants: the top catches 29 of 30; the partition 26 of 30. Every survivor
  is traced, and those left are argued equivalent in the verification
  document's Mutation section; none has a formal proof.
* `make pin-order` compares the committed tables with the final DEFs. The
  top's table comes from the placed DEF of t13, since no newer top is routed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
KLayout, GNU make and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`. Nothing
else is installed.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: tables, `signoff run --only lock,design,bench,mutants` and `--only coverage` at both levels, the partition through placement with its checks, the floorplan check's fault, and `signoff run --early` at both levels |
| `make all` | the same as `make signoff` |
| `make handoff` | GDS, LEF, Liberty per corner (one corner a session), netlist, SPEF, the SDC of each mode and a manifest of each level in `build/handoff`, from the final databases without running the flow; a level's views are written again only when the content of their inputs changes |
| `make signoff` | both levels to GDS, their views, `signoff run` on the partition and then the top, and the netlist simulations and reports; it fails if any of them fails |
| `make pin-order` | the pin order tables of both levels from their final DEFs, compared with the committed ones |
| `make netlist-sim` | scan shift through all 16 chains, the four-state reset simulation and memory BIST on the final netlists, each with its bad-input run |
| `make reports` | flat timing across both levels, the SRAM path report, utilization, channels and hold cells per macro band |
| `make place` | the partition through placement, with the checks on constraints, macros, supplies and the floorplan |
| `make images`, `make images-routed` | the layout pictures in `doc/images` |

`make ci` took 675 s on a clean clone of commit 5fa6fc9 with an empty HOME,
on a machine busy with other runs. Results go to `build/`. The repository holds the RTL (`rtl/`), the reference
model (`model/`), the testbenches (`tb/`), the SRAM and cell models that the
simulations read (`tests/cases/`), constraints by mode (`constraints/`),
the flow's configuration and hooks (`flow/`), the sign-off configuration
(`signoff/`), the run records (`runs/`) and the documents (`doc/`).
