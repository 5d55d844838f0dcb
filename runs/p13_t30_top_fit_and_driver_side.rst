Runs p13 and t30: hold margin in the partition, the top's own wire fit
=======================================================================

Run p13: hold margin inside the partition
-----------------------------------------

Cause. Flat timing across both levels on runs t29 and p12 (``make reports``,
both netlists and every level's extraction) missed hold by 0.010 ns at the
fast corner on ``u_peak/rep_q1[30]``'s scan-data input in each of the four
partitions, where the partition alone keeps +0.022 ns. The path runs from
``g_lane[1].u_track/phase_acc[3]`` straight into the scan-data input, with
the capture clock 0.35 ns behind the launch clock inside the partition; flat,
that skew reads 0.032 ns worse than in the partition's own timing.

Fix. The partition's fill stage (``flow/eco_repair.tcl``, commit 4664e17)
repairs hold on the extraction, as sign-off scales it, to a margin of
0.07 ns, before it legalizes and routes the changed nets again. A count on
p12's sign-off extraction found 90 endpoints under 0.07 ns at the fast
corner (1 under 0.03, 29 under 0.05, 247 under 0.09).

Run. ``make branch_pair-final`` on p12's routed database reran the fill stage
(11 minutes at four threads) and the steps after it, then the views:

================================ =========== ===========
figure (sign-off)                p12         p13
================================ =========== ===========
setup, slow corner               +0.204 ns   +0.204 ns
hold, every mode and corner      +0.022 ns   +0.067 ns
hold buffers added by the stage  0           97
cell area                        595,170 um² 596,750 um²
verdict                          SIGNOFF     SIGNOFF
                                 PASS        PASS
================================ =========== ===========

The stage's own report after routing read setup +0.204 ns and hold
+0.069 ns on its extraction. Verdict lines are in
``runs/reports/p13_branch_pair_signoff.txt``.

Run t30: the top's own wire fit, repeaters at their drivers
-----------------------------------------------------------

Changes against t29 (commits f578b6e and 4b72159):

- the top's estimate fitted to the top's own routed wires (``make layer-rc``
  on t29's routed database; Metal4 0.227 against the partition's
  0.154 pF/mm at the slow corner, TopMetal1 fitted, TopMetal2 from the LEF);
- the placement hook sends every buffer or inverter over a partition to the
  side of its input's driver (for design review D13);
- the partitions' clock tap nets without the trunk's non-default rule (D15);
- the ECO estimates the nets that it changes at 1.3 times the fitted wire
  (D18) and runs four rounds.

The flow ran from synthesis on p13's views at eight threads.

========================================= ============ ============
figure (flow's own reports)               t28          t30
========================================= ============ ============
setup after the tree (estimate)           -0.12 ns     -1.09 ns
setup after repair at global routing      -0.000 ns    -0.252 ns
global routing overflow                   0            0
detailed routing markers at the end       0            0
setup, routed, before the ECO             -1.555 ns    -0.879 ns
(extraction as sign-off scales it)        (-86.6 ns)   (-19.656 ns)
========================================= ============ ============

The routed top came out 0.68 ns closer to setup than t28 before any ECO. Its
ECO stage then diverged: after round 0 setup read -2.573 ns (-134.9 ns in
all) and after round 1 -3.285 ns (-157.4 ns), with small fanout buffers of
the round over their capacitance limit (``fanout5228``, an ``sg13g2_buf_2``,
on 700 fF against 300) and 7.1 ns of slew on the AXI reset synchronizer's
nets. The run was stopped in round 2.

The same ECO with the placement hook's later form (below) on t30's routed
database (t30b) gave the same figures after round 0, so the hook was not the
cause. A probe of round 0's repair on t30's routed database found it: 26
nets stood over the Liberty's fanout limit of 8 only by the antenna diodes
that detailed routing had put on them, which sign-off counts as load and not
as fanout, and ``repair_design`` split them into ``sg13g2_buf_1`` and
``_2`` fanout buffers, up to 2.5 mm of wire each (522 fF on the estimate).
With those nets left out of the repair (commit 4493ecd), the probe's repair
inserted 5 buffers on 2 nets instead of 55 on 27 (design review D20).

The first form of the hook also cost setup at placement: -1.09 ns after the
tree, against -0.01 ns with the later form (run t31), whose only difference
from t30 before routing is that rule (design review D19).

Run t31: the hook's later form and diode fanout left out
--------------------------------------------------------

t30's flow with two changes: only a repeater (a buffer or inverter that
drives one pin) goes to its driver's side, other cells to the side where
most pins of their nets lie, as before (design review D19); and the ECO
leaves the nets that stand over the fanout limit only by their antenna
diodes out of its repairs (D20). From synthesis at six threads.

========================================= ============ ============ ============
figure (flow's own reports)               t28          t30          t31
========================================= ============ ============ ============
setup after the tree (estimate)           -0.12 ns     -1.09 ns     -0.01 ns
setup after repair at global routing      -0.000 ns    -0.252 ns    -0.402 ns
global routing overflow                   0            0            0
detailed routing markers at the end       0            0            0
setup, routed, before the ECO             -1.555 ns    -0.879 ns    -1.245 ns
total negative slack, same                -86.6 ns     -19.7 ns     -43.3 ns
after ECO round 0                         -1.161 ns    -2.573 ns    -1.223 ns
                                          (t29)
after ECO round 1                         -0.944 ns    -3.285 ns    stopped
                                          (t29)
========================================= ============ ============ ============

Round 0 of t31 met setup on its estimate (-0.012 ns, 2 endpoints) and read
-1.223 ns once routed and extracted (-25.1 ns in all): the ECO's 1.3 times
estimate of changed nets did not close the gap between estimate and
extraction (design review D18). The 32 nets left out of repair_design for
their diodes included the AXI reset synchronizer's input net, whose slew was
4.48 ns on the routed database and 6.49 ns after the round. Round 1 stopped
in setup repair: RSZ-0074, a net whose global route reached one of its two
pins (``u_bist_ctrl/_158_``; design review D21).

Neither t30 nor t31 gave a routed top to sign off, so the flow was set back
to the one that built t29 (commit 5bedd75) and the top stays t29's routed
database. Its GDS was streamed again with p13's partition GDS, and its views
written again on p13's (``make handoff``).

Runs t32 and t33: a final ECO stage on t29's filled database
------------------------------------------------------------

With the flow back at t29's, the last violations of t29 were taken on its
routed and filled database by a stage of their own ahead of the final report
(``flow/dcb/eco_final.tcl``, the flow's ``PRE_FINAL_REPORT_TCL``), judged on
the extraction as sign-off scales it: the fill cells make way, the new cells
are legalized alone, their nets and the changed nets are routed again, nets
that the extraction finds open are routed once more (19 and 20 clock trunk
nets, as in design review D12), and the fill comes back.

- t32: a buffer beside each driver of a pin over its limit (the two slew
  pins of ``u_valid_check/_538_``'s wire), and the four partitions' clock tap
  nets routed again without the trunk's non-default rule. Sign-off (run in
  part, stopped for t33): electrical and routing pass, failing only on their
  pending rows; setup -0.798 ns.
- t33: t32 and a buffer beside each small driver (drive strength 1 or 2) of
  over 60 fF on a path within 0.05 ns of a setup miss, found on the
  extraction: 54 drivers, such as ``u_rank/_3839_`` (``sg13g2_nand3_1``,
  169 fF) and ``u_regfile/_1446_`` (``sg13g2_nand3_1``, 124 fF), and the small
  fanout buffers of ``u_rank``'s index decode. 55 buffers in all, eight
  minutes at eight threads.

================================== ============ ============ ============
figure (the stage's extraction)    t29          t32          t33
================================== ============ ============ ============
setup, slow corner                 -0.824 ns    -0.798 ns    -0.090 ns
total negative slack               -6.608 ns    -6.614 ns    -0.140 ns
hold                               +0.051 ns    +0.049 ns    +0.051 ns
pins over a slew or capacitance    2            0            0
limit
buffers added by the stage         0            2            55
================================== ============ ============ ============

Run t34 ran the stage with a second pass on t29's database: the first pass
gave t33's figures exactly, and the second found two more small drivers
(``u_regfile/rebuffer4918``, ``u_regfile/_1317_``) and read -0.099 ns
(-0.152 ns in all), so the flow keeps one pass (``DCB_ECO_FINAL_PASSES``).

Sign-off and the project's checks on t33
----------------------------------------

t33's GDS was streamed with p13's partition GDS. ``signoff run
signoff/dcb.toml`` on it (``runs/reports/t33_dcb_signoff.txt``) passes lock,
design, size, structure, equiv, bench, crossings, antenna, coverage,
placement, grid, parasitics, power, corners, exceptions, clocks,
constrained, sdc, ir, macros, gatesim, lvs, rtl, mutants, levels and goals;
electrical, routing and drc fail only on their pending rows from t29,
since removed (no drc marker in any deck, front end, back end, wells and
the six parts of the extra rules; 41 minutes). Slack is open: setup
-0.090 ns at the slow corner in func, capture and bist, 3 endpoints, worst
from ``u_axi_slave/req_write`` to ``u_reg_bridge/core_rdata[25]``: the
register file's read multiplexer and eight ``sg13g2_buf_4`` and ``_8``
repeaters over about 2 mm to the bridge. Hold is met (+0.051 ns). Record
compared the figures with those recorded on run t9. With the pending rows
rewritten to setup alone, ``signoff run signoff/dcb.toml --record`` on t33
ends in SIGNOFF OPEN: 29 checks pass, slack is open, and record is not
applicable while it writes the figures to ``runs/signoff.csv``
(``runs/reports/t33_dcb_signoff_record.txt``).

The drc decks also ran on t29 alone (``runs/reports/t29_dcb_drc.txt``,
45 minutes): no marker. The t28 run's 11,264 ``metal1_pin_Offgrid`` markers
lay in a subcell of the kit's SRAM inside the partitions. On t29 and t33
the check notes that it took the partition as a black box, checked by its
own passing run; on t28 the partition's GDS had been streamed again after
its sign-off, which is the likely reason that it was checked inside then
(not traced further).

``make netlist-sim`` on the sign-off netlists of t33 and p13 passes
(``runs/reports/t33_netlist_sim.txt``): all 16 chains shift, the four-state
reset run passes, BIST covers all 20 macros in 5,142 cycles, and each bad
input fails.

Flat timing across both levels on t33 and p13 (``make reports``,
``runs/reports/t33_flat_timing.txt``) meets hold in every mode and corner
(worst +0.020 ns at the fast corner; -0.010 ns on t29 and p12, design review
D16) and misses setup at the slow corner by 0.269 ns on 65 endpoints in the
func, capture and bist modes. Most lie in the top (``u_normalizer``, the
bridge's read data, ``g_weight[2]``), where the top alone reads -0.090 ns;
flat timing read 0.15 ns worse than the top alone on t29 as well. Eight lie
inside the partitions, two in each: ``u_cordic/scale[4]`` (-0.16 ns) and
``u_correlator/product0[31]`` (-0.15 ns), where the partition alone keeps
+0.204 ns of setup at worst; on t29 and p12 no partition endpoint missed
flat. Why flat timing reads those paths 0.36 ns worse than the partition
alone, and whether p13's hold cells lie on them, is not traced. The SRAM
paths keep at least +0.929 ns.
