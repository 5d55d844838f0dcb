Runs p18, p19 and t43 to t46: builds that repeat, and the top's estimate
========================================================================

Cause
-----

A clean build of commit ead51aa on another machine did not repeat runs p17
and t42 (README, Status). Its stage checksums, which the flow prints at the
end of each stage's log (sha1 of the stage's database, first 20 digits),
agreed with p17's and t42's up to placement at both levels. The partition
first differed after its clock tree (``4_1_cts``), and the top after its
resizer (``3_4_place_resized``), the first stage that reads the partition's
timing views.

Two runs of the partition's clock-tree stage on p17's placement, started
at the same time in two checkouts at eight threads, gave two databases
(``1ecec259...`` and ``4a9604fe...``); runs at one thread gave two more. A
probe that wrote a checksum of the database after each step of the stage
found the first difference after the SRAM clock leaves
(``flow/macro_clock_leaves.tcl``): it sorted each macro's capture flops
with ``lsort -unique`` on their handles, whose text is a memory address, so
the order in which the flops were moved to the leaf net followed the
allocator, and the tree builder followed that order. The flops are now
sorted by name (commit 9c620d0). Four runs of the stage after the fix, in
two checkouts at four and eight threads, gave one database
(``eb532f84...``). No other script of the flow sorts handles.

Two builds at one commit
------------------------

Commit 33c916f holds that fix, the port buffers beside their ports
(6247790), the scan chains from port to port (dad52c6) and the register
bridge's copy of the request (33c916f). It was built twice from empty build
folders at the same time, at eight threads each, in checkouts at different
paths (``/var/cache/hollyhock/r1/main`` and
``/var/cache/hollyhock/r22/chk/main``): ``make signoff NUM_CORES=8`` in the
first (p18, t43) and ``make dcb-final NUM_CORES=8`` in the second (p19,
t44). The stage checksums:

===================== ======================== ======================== ========================
stage                 other machine, ead51aa   p18 and t43 (33c916f)    p19 and t44
===================== ======================== ======================== ========================
partition 1_synth     24d5cded8ddbf5c82731     24d5cded8ddbf5c82731     equal
partition 3_5_place   34b2792b0a2a88badd8a     34b2792b0a2a88badd8a     equal
partition 4_1_cts     7e17faa7ef20dc976a60     eb532f84b5999dd320d2     equal
partition 5_1_grt     ffce4e9957d58f147560     599d65647490f3298d65     equal
partition 5_2_route   12952190625556ba44cf     5f069529fddcf6657d7b     equal
partition 5_3         ed78794a7dc55f470c2e     6daae527ab7ca5dc60ba     equal
top 1_synth           66a96a0c6550d1becdaa     0abbdfe349ba71ba0879     equal
top 3_3_place_gp      12a8f0998e34d9635af5     e6bbf17846d701fcee2b     equal
top 3_4_place_resized 10d9d8ddc5fcf870f427     c5eb5329da37ea97677d     equal
top 3_5_place_dp      63efd210b8f5f2c9a36c     944bfc8d8c6031a66427     equal
top 4_1_cts           fb9847a1d263ae1b2eed     315dfe2911ae01cb756b     equal
top 5_1_grt           b3e3e8e83bcca5c0acfb     2886adcc488bffb4ebc1     ce7bd5f95f583d87564b
top 5_2_route         c3713152862983f8f558     6653c1317e447616d4e5     equal
===================== ======================== ======================== ========================

The top's and the partition's synthesis differ from ead51aa's by the
change of the RTL; every other stage of the partition equals that of two
probe builds at the same flow (f1A and f1B, from p17's placement). The
partition's final DEF is equal in both builds
(``6ea0227992b481ea46f0ca52fb29ba70``), and so is its GDS once the dates
of the library and its cells are left out (``81433d7af9320fcbcef1``, the
checksum of ``scripts/handoff.py``); the stream writes the time of writing
into each GDS. The top's global-route databases differ by 20 bytes, with
equal DEF and equal guides written from both, and the detailed route that
reads them is equal again. The top's final DEF is equal in both builds
(``f9b72a114cffa59d80b9b19d0775da63``) and so is its GDS without dates
(``46320a8527f626660583``), so both levels repeat from synthesis to GDS.
Both builds reached the partition's GDS in 43 minutes and the top's in
4 h 4 min, sharing the machine's 15 cores with each other and with up to
two other runs.

Port buffers and scan chains
----------------------------

On the placement of t43 every signal port's farthest pin lies within 28 um
of the port (the two clock ports excepted), where the buffer of
``scan_in[0]`` stood 3.0 mm from its port in t42. The four top chains hold
854 flops each with two lockup latches:

======= =================== ================== =========== ===========
chain   first flop from its last flop to its   longest hop chain wire
        port (um)           port (um)          (um)        (mm)
======= =================== ================== =========== ===========
12      141                 1,812              1,403       23.4
13      572                 613                572         20.0
14      682                 550                682         20.2
15      651                 672                651         22.4
======= =================== ================== =========== ===========

On t42's placement the first flops lay 1,100 to 4,255 um from their ports
and the chains held 116.9 mm of wire.

The register bridge and the top's estimate
------------------------------------------

At global routing t43 met setup after repair (+0.008 ns on the flow's
estimate). The path from the bridge's copy of the address through the
register file's read multiplexer to its read register was among the worst
(``u_reg_bridge/op_addr[2]`` to ``u_regfile/rdata[3]``, 7.75 ns of data,
-0.002 ns on a probe), with about 0.8 ns of address fan-out wire from the
north strip to the east column ahead of the multiplexer. Commit d717f2d
gives the register file its own copy of the address.

The extraction of t43's routed top told another story. A probe on its
``5_2_route.odb`` read the estimate on the stored guides and the
extraction as the ECO stage reads it:

======================================== ============== ============== ===========
run, estimate                            estimate (ns)  extracted (ns) TNS ext. (ns)
======================================== ============== ============== ===========
t43, fitted to the partition             -0.071         -1.873         -85.2
t45, fitted to the top (run t42)         -0.503         -1.464         -9.8
======================================== ============== ============== ===========

Run t45 is t43's RTL (33c916f) with the top's estimate fitted to the
extraction of t42's routed top, built in a clone from synthesis to detailed
routing on p17's views at four threads. The fit on the partition gave
Metal4 0.154 fF/um, where the top's long buses on Metal4 extract at 0.231
fF/um, 56% of it coupling (a probe over the 20 worst paths of t42; the
routed wires follow their guides, 0.94 of the guides' length). The top's
fit is in commit 49d6c86. The routed top of t45 still read about 1 ns
below its estimate on its worst path (``u_rank/q_rank[7]``); the next
worst, the register file's read path, read -0.73 ns extracted.

Run t46 is the present flow and RTL (the register file's own address copy
of d717f2d, the top's estimate of 49d6c86 and the trunk fix of 7463a4c) on
p18's views, built in a clone from synthesis at four threads. At global
routing, with the top's estimate, setup after repair read -0.787 ns
(``u_rank/run_q[23]``; the repair's table gives 46 violating endpoints and
an endpoint TNS of -26.2 ns). The register file's read register was the
repair's worst endpoint at its 20th step and not at its end.

A probe on t46's detailed route read -0.816 ns (TNS -26.3 ns) on the
estimate from its stored guides and -0.773 ns (TNS -27.9 ns) on the
extraction, with hold at -0.068 ns for the ECO stage to repair. The routed
top of the present flow is thus within 0.05 ns of its estimate, and its
misses (``u_rank/run_q``, about 0.77 ns) are the estimate's own, for the
ECO and final stages to close, as t43's closed 1.163 ns.

The top's closure in t43
------------------------

The ECO and final stages of t43 (equal in t44), as the flow reads them on
its extraction:

=============================================== ========== =========
point                                           setup (ns) hold (ns)
=============================================== ========== =========
routed database (ECO stage input)               -1.873     +0.026
after ECO round 0                               -1.787     +0.048
after ECO round 1                               -1.522     +0.047
after ECO round 2 (stage output)                -1.163     +0.048
final stage, after the pass for far loads and   -0.113     +0.047
weak drivers (62 buffers)
final stage, sizing round 0 (13 cells), routed  +0.151     +0.046
=============================================== ========== =========

The final stage needed no useful skew, so no delay cell stands on a
register's clock pin, where t42 had seven on the register bridge's. The
flow's figure of the partition (p18) is +0.232 ns of setup and +0.066 ns of
hold. Cells cover 552,800 um² at the top (556,516 in t42) and 596,751 um²
in each partition.
The partition's sign-off of p18, the first of the make's sign-off steps,
gave SIGNOFF PASS with 30 checks: setup +0.232 ns, hold +0.066 ns
(``runs/reports/p18_branch_pair_signoff.txt``).

Clock trunk nets in the ECO routing
-----------------------------------

t43's ECO stage found 22 trunk nets open after its first routing and
routed them again, as every build before it did. A probe on t42's routed
database showed the cause: a routing pass with nothing changed opens 18
trunk nets, since the detailed router reads the trunk's wires back at the
default width and cuts them when it repairs the 231 spacing markers that
this gives. Removing the wires of the nets with a non-default rule ahead
of the first routing of each session left no open net in a probe of the
ECO stage's first round on t42's routed database (commit 7463a4c). No full
ECO stage has run with it yet.

Not run
-------

* The top's sign-off of t43 was stopped before its end and gave no
  verdict. t43 predates the register file's own
  address copy, the top's estimate and the trunk fix, so it would not have
  signed off the present commit in any case.
* The netlist simulations and reports on t43, the views' flat timing with
  the kit's views, ``make pin-order`` and the test description's chain
  table were not run on these builds.
* t44 was built to GDS only, for the comparison.
* t45 and t46 were not taken past detailed routing; no ECO or final stage
  has run with the trunk fix of 7463a4c or with the top's estimate.
* No ``signoff run --release``: release 1.1 is not cut.
