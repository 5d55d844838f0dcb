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

The design is not signed off. The partition signs off; the top misses setup
by 0.090 ns at the slow corner on 3 endpoints, and passes everything else
that sign-off judged on it.

The partition signs off on run p13: `signoff run signoff/branch_pair.toml`
ends in SIGNOFF PASS with setup +0.204 ns and hold +0.067 ns, and so does its
release run (`runs/reports/p13_branch_pair_signoff.txt`,
`p13_branch_pair_release.txt`). Its flow ends with a repair on the routed
database (`flow/eco_repair.tcl`, ahead of the fill), which now also repairs
hold on the extraction to 0.07 ns, because timed flat with the top the
partition's hold read 0.032 ns worse than alone (design review D16). The RTL
was frozen at commit ff77229; one change has followed, with its reason, at
commit e09bbc5 (see the specification's RTL freeze).

The top is run t33: t29's routed database (an ECO stage in three rounds on
the extraction, specification "Wire estimate and closure at the top") with a
last ECO stage on the routed and filled database (`flow/dcb/eco_final.tcl`),
which on the extraction puts a buffer beside each driver over a limit and
beside each small driver of a long net on a failing path, and routes the
partitions' clock tap nets again without the trunk's rule. That took setup
from -0.824 to -0.090 ns and removed the two slew pins and the three shorts
at `u_pair0`'s clock pin that t29 had (design review D13, D14, D15).
`signoff run signoff/dcb.toml --record` on t33 ends in SIGNOFF OPEN: every
check but slack passes, the drc decks and lvs included, and the only open
item in [signoff/pending](signoff/pending) is setup
(`runs/reports/t33_dcb_signoff_record.txt`). Runs t30 and t31 tried a fit
of the estimate to the top's own wires, repeaters at their drivers and a
pessimistic estimate in the ECO stage: the routed top came 0.68 ns closer
before the ECO, but their ECO stages did not reach a result (design review
D18 to D21), and those changes are not in the flow. The run record "Runs p13
and t30" gives the causes. Figures below come from the runs in
[runs/runs.csv](runs/runs.csv), each described in `runs/`. Timing from
sign-off is with extracted parasitics at the slow (1.08 V, 125 C), typical
and fast corners, in all four modes, with propagated clocks, 5% derates and
0.26 ns setup uncertainty.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 8.680 ns in every mode and corner | setup +0.204 ns, hold +0.067 ns | p13 |
| core clock, top | 8.680 ns in every mode and corner | setup -0.090 ns at the slow corner on 3 endpoints after the final ECO stage (t33), -0.824 ns (t29), -1.534 ns (t27); hold +0.051 ns, met in every mode and corner | t33, t29, t27 |
| fixed latency | at most 32 cycles, equal for every branch | 27 cycles on every branch | bench |
| output interval | one sample every 4 cycles | 4 cycles | bench |
| memory BIST | under 40,000 cycles | 5,148 cycles in the bench; 5,142 cycles from the start write to DONE on the routed netlists, all 20 macros passing | bench, t33 |
| SRAM paths | at least 0.2 ns setup slack | macro to flop +0.929 ns, flop to macro +5.486 ns; clock pin to capture flops within 0.05 ns | p13 |
| partition size | 17,000 cells (first estimate), `TAPS` 4 to 6; planned size now the measured one | 35,634 cells after synthesis, 33,786 logic cells (39,853 placed) with `TAPS` = 4, the smallest | p7 |
| top size | 12,000 cells (estimate) | 25,531 cells after synthesis, 552,380 um² of cells after routing and the ECO stages | t33 |
| partition utilization | 52% at the start | 52.0% of the rows (52.8% of the placeable area with 10 um halos); partition die 1,519.68 x 929.88 um | p7 |
| die | from 52% partition utilization | 1,980 x 3,919.86 um (7.76 mm²) | t33 |
| channels between partitions | at most 40 um | 36 um | t33 |
| scan chains | 3 per partition, 4 at the top, within 10% | 1,095 x 3; 843, 843, 843, 844; all 16 shifted in simulation on the routed netlists | p13, t33 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.06% (VSS 0.70 mV); top 0.25% on VDD (3.02 mV) and 0.22% on VSS (2.69 mV) | p13, t33 |
| power | none set | partition 41.5 mW at the typical corner; die 199.5 mW with each partition at its own figure | p13, t33 |
| mutants caught | 26 of 30 and 14 of 20 | top 29 and 19; partition 26 and 17 | `make function` on commit 97daa2f |
| line and branch coverage | 90% | top 99.5% and 99.2%; partition 100% and 100% | t9, p7 |
| DRC, LVS | clean | clean at both levels (no marker in any deck; lvs passes) | p13, t33 |

Open items, each listed in [signoff/pending](signoff/pending) where the
sign-off command judges it:

* Setup at the top: -0.090 ns at the slow corner in the func, capture and
  bist modes on run t33 (3 endpoints, -0.140 ns in all): register reads from
  the AXI side through the register file's read multiplexer and a chain of
  eight repeaters over about 2 mm into `u_reg_bridge`. A second pass of the
  final ECO stage read -0.099 ns (t34). The flow's estimate before routing
  still meets setup that extraction then misses (design review D11, D18):
  the ECO stages close most of that gap on the routed database.
* Flat timing across both levels (`make reports`) on t33 and p13 meets hold
  everywhere (+0.020 ns at the fast corner; -0.010 ns on t29 and p12) and
  misses setup at the slow corner by 0.269 ns on 65 endpoints, most in the
  top and eight inside the partitions (`u_cordic/scale[4]` -0.16 ns,
  `u_correlator/product0[31]` -0.15 ns in each), where the partition alone
  keeps +0.204 ns; the cause of that difference is not traced
  (`runs/reports/t33_flat_timing.txt`).
* The router's incremental passes drop pin connections of clock trunk nets
  (19 and 20 nets in each ECO routing, design review D12); both ECO stages
  find them in the extraction and route them again, and t33 has none. Why
  the router drops them is not traced.
* The partition is at about twice its estimated size (35,634 cells after
  synthesis against 17,000) and the top at about twice (25,627 against
  12,000). `TAPS` is at its smallest. The planned size in the specification
  is now the measured one.
* Mutants: the top catches 29 of 30; the partition 26 of 30. Every survivor
  is traced, and those left are argued equivalent in the verification
  document's Mutation section; none has a formal proof.
* Release 1.0 is not made: the top is not signed off.

`make pin-order` passes on the final DEFs of p13 and t33: the committed
tables (written from p11 and t27) equal what the generator writes from them.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
KLayout, GNU make and Python 3 (with NumPy for `make layer-rc`), with the IHP SG13G2 kit in `$PDK_ROOT`. Nothing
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
| `make layer-rc` | the top's estimate of wire resistance and capacitance per layer (`flow/dcb/layer_rc_fit.tcl`), fitted to the extraction of the routed partition; `LAYER_RC_RUN` names the run in its header |

`make ci` took 599 s on a clean clone of commit ec24c72 with an empty HOME,
on a machine busy with other runs. Results go to `build/`. The repository holds the RTL (`rtl/`), the reference
model (`model/`), the testbenches (`tb/`), the SRAM and cell models that the
simulations read (`tests/cases/`), constraints by mode (`constraints/`),
the flow's configuration and hooks (`flow/`), the sign-off configuration
(`signoff/`), the run records (`runs/`) and the documents (`doc/`).
