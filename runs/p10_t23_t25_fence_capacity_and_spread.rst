Runs p10, t23 to t25: capacity in the weighting fences, antenna diodes in fences, and fences moved apart
=========================================================================================================

All runs start from commit f2b7ca7 on a new machine with an empty build
folder. The partition was built at four threads, the top at six to eight.

p10: the partition rebuilt again
--------------------------------

``make branch_pair-final NUM_CORES=4`` took 37 minutes again, but the result
is not the same database as p9: wire length 1.7035e6 against 1.7031e6 um,
cell area 595,100 against 595,160 um^2. ``signoff run
signoff/branch_pair.toml`` ended in::

    SIGNOFF FAIL branch_pair (not signed off): 29 passed; failed: electrical
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_hist/u_macro/A_DOUT[5] 64.66 fF (at most 64)

with setup +0.173 ns and hold +0.025 ns. The net ``hist_dout[5]`` runs about
240 um from the SRAM's pin to its one load, ``u_correlator/hist_capture[5]``.
The flow's repair keeps 25% from the limit on its own estimate, but
sign-off's slow corner reads the nominal extraction times 1.12, so a single
long net can pass the flow and fail sign-off. The flow does not repeat a
database exactly from one machine to the next, so a pass of p9 does not
carry over to p10.

p11: the partition with a repair on the routed database
--------------------------------------------------------

``flow/eco_repair.tcl`` now runs ahead of the partition's fill
(``PRE_FILLCELL_TCL``). It extracts the routed database with the flow's own
rules in a session of its own, scales the capacitance by 1.12 and 0.88 for
the slow and fast corners as sign-off does, and puts a buffer beside the
driver of every net whose capacitance or slew is within 10% of its limit.
The new cells alone are legalized, their nets routed again, and the stage
fails on any routing marker, antenna violation, unrouted net or limit still
broken. On p10's routed database it found one pin::

    u_hist/u_macro/A_DOUT[5]               64.000   64.661   -0.661 (VIOLATED)
    eco_repair: 1 buffers inserted, 1 wires removed
    [INFO DRT-0199]   Number of violations = 375.   (then 369, 369, 1, 0)

and afterwards the worst capacitance was 56.0 fF at
``u_dl1_odd/u_macro/A_DOUT[28]``, with setup (+0.173 ns) and hold unchanged
at the flow's own estimate. The stage took 532 s. On the same routed database with the detailed router
held to one pass (``DETAILED_ROUTE_END_ITERATION=0``, a bad input on
purpose) the stage failed as it should::

    Error: fillcell.tcl, 16 eco_repair: 375 routing violations, see .../5_3_eco_drc.rpt

``make branch_pair-final`` with the stage, ``make branch_pair-views`` and
``signoff run signoff/branch_pair.toml`` then gave (run p11,
``runs/reports/p11_branch_pair_signoff.txt``)::

    PASS  electrical   37 of 37 items passed, 553 s
    SIGNOFF PASS branch_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.173 ns, hold +0.026 ns and 595,120 um^2 of cells. The top runs
t23 to t25 were built against p10's views, which differ from p11's by that
one buffer inside the partition.

Extracting in the routing
session itself stopped the router on wires that the extraction had
rewritten (DRT-1010), hence the second session.

t23: capacity in the weighting fences
-------------------------------------

Cause taken from t18: the detailed router's markers follow the fences' fill
(14,526 of 23,515 first-pass markers on Metal2), while the partition, whose
logic is as dense, routes clean at 0.65 on Metal2, 0.50 on Metal3 and 0.15
above. The top's layer adjustments (0.25, 0.25, 0.05) let global routing
load the fences with more Metal2 than detailed routing can use.

Change tried: ``DCB_FENCE_ADJUSTMENT`` (``flow/dcb/fastroute.tcl``) gives each
weighting fence its own capacity by region adjustments. A region adjustment
reduces what the layer adjustment left (0.5 over the whole die took Metal2
of the partition's placement from 27.2% to 66.6% of reduction), so the
script computes the factor that gives the named value in all.

All variants share one tree (``4_cts.odb``, setup -0.91 ns, TNS -7.86 ns,
hold -0.11 ns, core_clk port registers spread over 0.418 ns, worst clock slew
0.125 ns). Global routing, by the number of congested edges in the router's
reports after 10, 20, 30 and 40 extra iterations::

    run    fence Metal2 / Metal3 / above   10     20     30     40     result
    t23a   0.65 / 0.50 / 0.15              1,548  2,078  2,492         stopped in the second round
    t23b   0.50 / 0.40 / 0.10              676    857    936    1,038  stopped in the second round
    t23c   0.45 / 0.25 / 0.05              251    349    462           stopped
    t23d   0.35 / 0.25 / 0.05              214    325    458           stopped
    t23e   not set (committed)             converged after 7 extra iterations, 22.37% used

In every restricted variant the overflow grew from one report to the next
and lay mostly on upright edges in and beside ``weight_1`` (t23b after 40
iterations: 337 congested upright edges in ``weight_1``, 321 in the lane,
122 elsewhere in the column). Counting the nets named on ``weight_1``'s
congested upright edges by their source: the fence's own multiplier (3,942),
repair nets (1,875), ``u_rank`` (1,289), ``u_update`` (838), the register
file (773), ``u_ref_select`` (495) and the pair sums (360). The ranking and
update logic fills the column from about 1.0 to 3.2 mm above its foot, the
lane beside ``weight_1`` included (42% full), and its upright wires have no
other way past the fence. The option stays in the script, unset.

D8: antenna diodes in the fences
--------------------------------

t23e stopped where t22b had, in the flow's antenna repair after global
routing. The repair found 315 violations, put 407 jumpers on 289 nets and 80
diodes, and its own legalization then failed::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  ANTENNA_28
    [ERROR DPL-0036] Detailed placement failed.

``ANTENNA_28`` stood beside a hold buffer in the north strip (1,126.6,
3,901.0 um), inside that exclusive fence but not a member, so that its
nearest legal site lay beyond the legalizer's reach. A first fix, joining
new diodes to their fence after the repair, then stopped at the flow's
``check_placement``::

    [WARNING DPL-0008] Region placement check failed (2).
     ANTENNA_83
     ANTENNA_85

These two lay one row under ``weight_1`` (y 2,260.44 um), joined it by the
fence margin, but stayed FIRM, since the failed repair had not released the
cells that it holds during its legalization. The wrapper of
``repair_antennas`` in ``flow/dcb/pre_global_route.tcl`` now keeps the
database of a failed repair (``5_1_grt-antenna.odb``), releases the cells
that the repair made FIRM, lets the diodes join their fences, legalizes them
through the placement hook, routes their nets again and goes on with the
remaining iterations. With it, t23e and t25 finished the stage with no
antenna violation left at global routing.

t23e after repair at global routing: setup -0.118 ns on 3 endpoints (from
-1.668 ns on 140), hold met with its 0.05 ns margin after 262 hold buffers.

t24: lower placement density
----------------------------

``PLACE_DENSITY`` 0.45 in place of 0.55, to spread the middle of the column
over its emptier ends, gave setup -1.61 ns (TNS -21.37 ns) and hold -0.20 ns
after the tree, against -0.91 ns for t23. Stopped before global routing
was judged.

t25: fences moved away from the column's middle
-----------------------------------------------

``DCB_WEIGHT_SPREAD`` (``flow/dcb/macros.tcl``) moves each weighting fence
300 um away from the middle of the column while it stays level with its
partition, so that the two middle fences leave 1,265 um between them
(660 um before). Cell area in the column by 200 um band (inline odb query on
``4_cts.odb``; the fences are at 3,528 to 3,830, 2,564 to 2,866, 996 to 1,299
and 32 to 335 um)::

    band (um)   t23 (um^2)   t25 (um^2)
    3,400        13,689       19,475
    2,800        25,524       27,176
    2,400        42,137       43,449   (t25: u_rank and u_update)
    2,200        33,007       45,095   (t25: no fence)
    1,800        42,823       42,398
    1,400        39,508       25,818   (t25: no fence)
    1,000        22,516       29,311
    600          10,055          275

The ranking and update logic now sits between the fences and crosses none.
Figures::

    figure                         t23e            t25
    setup after the tree           -0.91 ns        -2.13 ns
    hold after the tree            -0.11 ns        -0.06 ns
    port register spread           0.418 ns        0.252 ns
    global route                   7 iterations    9 iterations
    capacity used                  22.37%          24.91%
    setup after repair             -0.118 ns       -0.866 ns (40 endpoints)
    worst endpoint                 u_update/pend_weight[31]   u_reg_bridge/core_rdata[0]
    diodes                         80 and more     146, 3, 2

The read data from the register file to the bridge in the north strip
(``core_rdata``) is now the worst path: the register file moved with the
middle of the column, away from the north strip.

Detailed routing
----------------

Both were routed in detail with the flow's settings (t23e at eight threads,
t25 at six). t23e was still running when this record was written. Violations after each pass, as the router printed them::

    pass   t18       t23e      t25
    0      37,301    35,651    48,930
    1      28,928    26,528
    2      27,520    24,854
    3      14,994    12,227

    4      13,760    10,715
    5      13,311     9,772

t25 started with a third more violations than t23e, in line with its denser
middle, and was stopped after its first pass.

Where t23e's markers lie
------------------------

The router's report after pass 5 (``5_route_drc.rpt-5.rpt``, 9,772 markers:
7,627 shorts and 2,133 spacing, 5,861 of them on Metal2) puts 9,606 of them
in ``weight_1``, 120 in ``weight_2`` and 46 elsewhere. The rest of the top is
nearly clean. Within ``weight_1`` they crowd into its corners and its north
and east edges, and 15,948 of the nets that they name belong to the fence's
own weighting.

Fill of ``weight_1`` by ninths of its area, north row first (cell area over
area, inline odb query on each stage's database of t23e)::

    stage                fill    west  middle  east
    global placement     43.5%   35    50      56
                                 29    45      54
                                 18    46      56
    after placement      48.1%   75    38      85
                                 14    19      41
                                 47    27      87
    after the tree       58.5%   90    54      92
                                 15    33      64
                                 53    33      93
    after global route   61.3%   92    60      92
                                 16    35      70
                                 57    34      93

Global placement spreads the fence evenly and leaves no member outside it
(0 of 2,252). The detailed placement at the end of the placement stage then
packs the members into the fence's corners and edges (938 of 2,678 within
20 um of an edge, against 406 of 2,252 before), and every later legalization
adds to those corners. That the legalizer places a group's members from the
region's corners is read from these figures, not from its source. The cause of ``weight_1``'s
markers is this packing to 90% and more in its corners, not the fence's mean
fill. The fix to try next is to legalize the weighting fences' members
where global placement put them (the groups held back from the legalizer,
which then only moves them within reach), judged by the fill of each ninth
and by the router's first passes.

A check of that fix outside the flow, on t23e's ``3_4_place_resized.odb``
(an inline script, not committed): with the four weighting regions and their
groups removed before the legalization, ``weight_1`` kept global placement's
spread (ninths of 19% to 59%, fill 46.8%), with an average displacement of
2.8 um (6.9 um with the regions) and at most 29.5 um. Recreated afterwards,
the regions held 153 cells on the wrong side of a fence edge (14 members
outside ``weight_1``), so the legalization after global placement would have
to run without the weighting regions for good, or fix those cells first.
Removing only the members (regions kept, as exclusive or inclusive) moved
every member out of the fence. Not yet run through the flow.

t26: padding in the fences
--------------------------

``DCB_FENCE_PADDING`` (``flow/dcb/pre_global_route.tcl``) puts one site of
padding to the left of every cell of a weighting fence before the first
legalization of the global-route stage, for pin access on Metal2. From
t23e's tree: global routing converged after 17 extra iterations with 23.02%
used, but setup after repair was -1.055 ns on 13 endpoints (t23e: -0.118 ns),
since the legalization moved cells by up to 210 um. Its detailed route had
not reported its first pass when this record was written.

What was not run
----------------

No sign-off of the top. No flat timing. t24 was not routed. No top run was
built against p11's views.
