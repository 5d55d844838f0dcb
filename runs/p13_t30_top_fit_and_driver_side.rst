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
