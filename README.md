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

<img src="doc/images/dcb_placed.png" width="200" alt="placed top level">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the testbench in
[doc/verification.rst](doc/verification.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

The design is specified, written at full size and placed at both levels. It
is not routed and not signed off. Figures below come from the runs named in
[runs/runs.csv](runs/runs.csv) at commit 91423be; the bench figures from
`signoff run --only bench` and the mutation figures from `signoff run --only
mutants` at commit 557b2e9, whose RTL and bench are the same. Timing is at
the slow corner (1.08 V, 125 C) with ideal clocks, scan flops, clock gates, 5% derate and 0.26 ns setup
uncertainty, from placement only.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 8.680 ns at the slow corner | partition WNS -0.09 ns as placed, +0.03 ns after a setup-repair trial; top -3.84 ns as placed, -0.04 ns after the trial | p4, t3 |
| fixed latency | at most 32 cycles, equal for every branch | 27 cycles on every branch | bench |
| output interval | one sample every 4 cycles | 4 cycles | bench |
| memory BIST | under 40,000 cycles | 5,148 cycles | bench |
| SRAM paths | at least 0.2 ns setup slack | macro to flop +1.09 ns, flop to macro +5.67 ns (before the clock tree) | p4 |
| partition size | 17,000 cells (estimate), `TAPS` 4 to 6 | 37,828 cells placed with `TAPS` = 4, the smallest | p4 |
| top size | 12,000 cells (estimate) | 28,244 cells placed | t3 |
| partition utilization | 52% at the start | 52.0% (core 1,500 x 907.20 um, die 1,740 x 3,919.86 um) | p4, t3 |
| channels between partitions | at most 40 um | 20 um | t3 |
| scan chains | 3 per partition, 4 at the top, within 10% | 1,095 x 3; 827, 827, 827, 828 | p4, t3 |
| mutants caught | 26 of 30 and 14 of 20 | top 27 and 19; partition 24 and 17 | signoff |
| line and branch coverage | 90% | 98.1% and 96.3% (commit ee43d83) | signoff |
| static IR drop | 1.0% partition, 2.0% top | not run | |
| hold, routing, DRC, LVS, sign-off | SIGNOFF PASS at both levels | not run | |

Open items, each listed in [signoff/pending](signoff/pending) where the
sign-off command judges it:

* The partition is at about twice its estimated size, and the top at more
  than twice. `TAPS` is at its smallest. The sizes are reported as they are.
* The die outline (1,740 x 3,919.86 um) follows from 52% partition
  utilization on today's RTL; it is measured again at RTL freeze.
* Six mutants of the partition survive the bench (24 of 30 against 26); each
  was traced and changes no port or register, as
  [doc/verification.rst](doc/verification.rst) explains.
* Clock trees, hold repair with the planned delay cells at the SRAM inputs,
  routing, GDS, the hand-off views, flat timing, IR drop and the full
  sign-off have not been run. Gate-level, scan shift, four-state and netlist
  BIST simulations wait for the routed netlists.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
KLayout, GNU make and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`. Nothing
else is installed.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: tables, `signoff run --only lock,design,bench,mutants` at both levels, the partition through placement with its checks, the floorplan check's fault, and `signoff run --early` at both levels |
| `make place` | the partition through placement, with the checks on constraints, macros, supplies and the floorplan |
| `make branch_pair-abstract` | the partition's LEF and one Liberty view per corner |
| `make dcb-place` | the top through placement on the partition's abstract |
| `make images` | the layout pictures in `doc/images` |

Results go to `build/`. The repository holds the RTL (`rtl/`), the reference
model (`model/`), the testbench (`tb/`), constraints by mode (`constraints/`),
the flow's configuration and hooks (`flow/`), the sign-off configuration
(`signoff/`), the run records (`runs/`) and the documents (`doc/`).
