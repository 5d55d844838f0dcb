run,level,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,std_cell_area_um2,note
p1,branch_pair,working tree before commit 8b6dbc5,3_place,-4.54,-680.54,-0.64,not routed,not routed,35552,498238,first placement at full size; core resized to 1500 x 877 um for 52%
t1,dcb,working tree before commit 8b6dbc5,3_place,-14.76,-12741.16,-1.08,not routed,not routed,28966,,first top placement on the p1 abstract; reset pins timed through the test-mode bypass
p2,branch_pair,d1e9c43,3_place,-0.05,-0.06,-0.64,not routed,not routed,37823,495899,partition after the RTL timing changes; 54.6% of rows at the start of placement
p3,branch_pair,557b2e9,3_place,-0.05,-0.06,-0.64,not routed,not routed,37823,495899,as p2 with test_mode held in the flow; +0.04 ns WNS after the setup-repair trial
t2,dcb,557b2e9,3_place,-3.83,-480.26,-1.26,not routed,not routed,28205,441592,top on the p2 abstract; -0.01 ns WNS after the setup-repair trial
p4,branch_pair,91423be,3_place,-0.09,-0.19,-0.66,not routed,not routed,37828,495899,core resized to 240 rows for 52.0% at the start of placement; +0.03 ns after the setup-repair trial
t3,dcb,91423be,3_place,-3.84,-490.09,-1.24,not routed,not routed,28244,,"top on the p4 abstract, die 1740 x 3919.86 um; -0.04 ns after the setup-repair trial"
p5,branch_pair,ff77229,6_final,0.16,0.00,0.03,0,0,39606,584808,first routed partition; sign-off slack drc lvs ir pass; electrical structure equiv rtl fail (runs/p5_p6_partition_routed.rst)
p6,branch_pair,ff77229,6_final,,,,0,,,,margins and split clock buffers; split names broke the netlist; three long-wire slew and capacitance misses; stopped before the decks
t4,dcb,ff77229,5_1_grt,-0.78,-28.32,0.05,over the partitions,not routed,,,top clock tree on the p5 views; global route overflowed over the partitions and in the east column; stopped (runs/t4_top_first_route.rst)
p7,branch_pair,ff77229,6_final,0.13,0.00,0.04,0,0,39853,590074,routed with repeaters on long wires; SIGNOFF PASS once the merged registers are listed (runs/p7_partition_signed_off.rst)
t5,dcb,ff77229,4_cts,,,,,,,,repeaters on wires over 600 um after the tree overfilled a weighting fence (DPL-0016); stopped (runs/t5_t6_top_routed.rst)
t6,dcb,ff77229,5_1_grt,-1.24,-26.48,-0.48,208930,340083 at 40% of the first pass,35261,566909,global route overflowed (Metal2 130%); detailed route stopped; sign-off on the global route without wires (runs/t5_t6_top_routed.rst)
t7,dcb,ff77229,5_1_grt,-1.20,-32.23,,22609,not routed,,,experiment: die 200 um wider (400 um east column); Metal2 56% against 130% (runs/t7_wider_east_column.rst)
t8,dcb,ff77229,5_1_grt,-3.23,-226.08,0.05,100390,not routed,,,die 1980 x 3919.86 um with a 60 um west strip and 120-row weighting fences; multipliers spread and global routing worse (runs/t8_t9_wider_top.rst)
t8b,dcb,ff77229,5_1_grt,-1.97,-41.16,0.05,38838,not routed,,,as t8 with the die 2080 um wide; overflow moved onto u_pair0 (runs/t8_t9_wider_top.rst)
t9a,dcb,e09bbc5,5_1_grt,-1.42,-42.53,0.05,29670,not routed,,,split weighting multiplier; 120-row fences at density 0.45 (0.40 diverged) (runs/t8_t9_wider_top.rst)
t9,dcb,e09bbc5,6_final,-9.57,-1558,-1.24,19437,18167 DRC markers; 16427 routing violations; 759 LVS shorts,25627,577630,routed with two detailed-routing passes over a congested global route; SIGNOFF OPEN with routing drc lvs antenna slack clocks electrical pending (runs/t8_t9_wider_top.rst)
t10a,dcb,e09bbc5,5_1_grt,-2.91,-55.02,0.04,40269 at iteration 25 (not converged),not routed,,,"lane beside narrower fences, two-column via stacks, partition's adjustments, clock trunk; column overflow from about 34000 to 7918, the rest moved into the channels; stopped (runs/t10_column_and_clock.rst)"
t10,dcb,e09bbc5,5_1_grt,-4.64,-99.06,-0.83,45349 at iteration 15 (not converged),not routed,,,as t10a with clk and rst_n at the east end of the south edge; port registers spread 0.76 ns; stopped (runs/t10_column_and_clock.rst)
p8,branch_pair,e09bbc5,6_final,0.26,0.00,0.022,0,0,,595180,budgets per interface from the top (t9) and the partition (p7); SIGNOFF PASS recorded (runs/p8_partition_budgets.rst)
t11,dcb,e09bbc5,5_1_grt,-3.24,-111.26,-0.39,51496 at iteration 25 (not converged),not routed,,,partition p8; 36 um channels; a tap for every clock gate; port registers spread 0.230 ns; overflow moved into the fences; stopped (runs/t10_column_and_clock.rst)
t12,dcb,e09bbc5,5_1_grt,-3.81,-66.09,-0.08,33390 at iteration 5 (not converged),not routed,,,100 um lane and 120-row fences; pads at the trunk nodes; timing-driven placement crashed (RSZ-2008); register buses over u_pair0; stopped (runs/t10_column_and_clock.rst)
t13,dcb,e09bbc5,5_1_grt,-5.35,-134.65,-0.01,65918 at iteration 15 (not converged),not routed,,,south strip 20 um and north strip 72.34 um; overflow moving between column and channels; a cloned clock gate gave 1.86 ns slew; stopped (runs/t10_column_and_clock.rst)
t14A,dcb,e09bbc5,5_1_grt,,,,34110 at iteration 20 (not converged),not routed,,,global route only on the tree of t13 at 0.35/0.35/0.15; stopped (runs/t14_t21_register_file_and_capacity.rst)
t14B,dcb,e09bbc5,5_1_grt,,,,19026 at iteration 25 (not converged),not routed,,,global route only on the tree of t13 at 0.25/0.25/0.10; most of the rest over the partitions; stopped (runs/t14_t21_register_file_and_capacity.rst)
t14c,dcb,e09bbc5,4_cts,-3.20,-107.69,-0.00,not routed,not routed,,,Booth multipliers; worst path through two rebuffer chains of 13 and 16 cells (runs/t14_t21_register_file_and_capacity.rst)
t14d,dcb,e09bbc5,5_1_grt,-2.08,-39.37,-0.07,3 after 30 iterations,not routed,,,Booth and register file in the east column; global route at 0.25/0.25/0.10 (runs/t14_t21_register_file_and_capacity.rst)
t15,dcb,e09bbc5,5_1_grt,-2.63,-67.60,-0.07,122 (not converged),not routed,,,top adjustments also read by the placer; stopped (runs/t14_t21_register_file_and_capacity.rst)
t16,dcb,e09bbc5,5_1_grt,-1.65,-38.62,-0.12,20101 at iteration 20 (not converged),not routed,,,timing-driven placement with high-fanout nets held; stopped (runs/t14_t21_register_file_and_capacity.rst)
t17a,dcb,e09bbc5,5_1_grt,-2.19,-39.73,-0.07,1 after 50 iterations,not routed,,,adjustments 0.25/0.25/0.10 ahead of global routing only (runs/t14_t21_register_file_and_capacity.rst)
t17b,dcb,e09bbc5,4_cts,-10.61,-3849.46,-0.95,not routed,not routed,,,timing-driven placement spread u_update; stopped (runs/t14_t21_register_file_and_capacity.rst)
t17,dcb,e09bbc5,5_2_route,-1.25,-334.6,0.05,0,69091 after the first detailed-route pass,,,adjustments 0.25/0.25/0.05 ahead of global routing; global route converged; detailed route stopped in its second pass for t18 (runs/t14_t21_register_file_and_capacity.rst)
t19,dcb,e09bbc5,5_1_grt,,,,5 after 50 iterations,not routed,,,global route of t18's tree at 0.40/0.30/0.05 (runs/t14_t21_register_file_and_capacity.rst)
t18,dcb,e09bbc5,5_2_route,-0.27,-0.4,0.027,0,"13,311 after six detailed-route passes (not finished)",,,weighting fences of 80 rows; global route converged in 7 iterations at 22.4% (runs/t14_t21_register_file_and_capacity.rst)
t20,dcb,e09bbc5,5_1_grt,-2.55,-379.6,-0.001,0,not routed,,,fences of 100 rows and 0.35/0.30/0.05; 0.65 ns clock slew at a g_slot register (runs/t14_t21_register_file_and_capacity.rst)
t21,dcb,e09bbc5,5_1_grt,-3.01,-63.28,-0.06,23 after the second round of 50 iterations,not routed,,,60 um lane and wider fences of 80 rows; stopped by GRT-0116 (runs/t14_t21_register_file_and_capacity.rst)
p9,branch_pair,e9241ec,6_final,0.249,0.00,0.023,0,0,,595160,rebuilt from committed files with an empty build folder; SIGNOFF PASS (not recorded) (runs/p9_t22_rebuild_and_fence_joining.rst)
t22a,dcb,e9241ec with FENCE_JOIN_CONNECTED,5_1_grt,-0.614,,0.035,0 after 8 extra iterations,not routed,,,only cells sharing a net with a weighting fence join it; fences 50.0 to 53.6% full; setup after the tree -3.21 ns against -0.99 ns (t22b) (runs/p9_t22_rebuild_and_fence_joining.rst)
t22b,dcb,e9241ec,5_1_grt,-0.096,,0.046,stopped in antenna repair (DPL-0036 on 2 diodes),not routed,,,committed top configuration on the p9 views; fences 50.4 to 57.7% full after the tree; setup after the tree -0.99 ns (runs/p9_t22_rebuild_and_fence_joining.rst)
p10,branch_pair,f2b7ca7,6_final,0.173,0.00,0.025,0,0,35634,595100,rebuilt from committed files on a new machine; SIGNOFF FAIL on one SRAM output (A_DOUT[5] 64.66 fF against 64) (runs/p10_t23_t25_fence_capacity_and_spread.rst)
t23a,dcb,f2b7ca7 with DCB_FENCE_ADJUSTMENT 0.65 0.50 0.15,5_1_grt,,,,"2,492 congested edges at iteration 30 and growing (not converged)",not routed,,,partition's capacity in the weighting fences; stopped (runs/p10_t23_t25_fence_capacity_and_spread.rst)
t23b,dcb,f2b7ca7 with DCB_FENCE_ADJUSTMENT 0.50 0.40 0.10,5_1_grt,,,,"1,038 congested edges at iteration 40 and growing (not converged)",not routed,,,stopped (runs/p10_t23_t25_fence_capacity_and_spread.rst)
t23c,dcb,f2b7ca7 with DCB_FENCE_ADJUSTMENT 0.45 0.25 0.05,5_1_grt,,,,462 congested edges at iteration 30 and growing (not converged),not routed,,,stopped (runs/p10_t23_t25_fence_capacity_and_spread.rst)
t23d,dcb,f2b7ca7 with DCB_FENCE_ADJUSTMENT 0.35 0.25 0.05,5_1_grt,,,,458 congested edges at iteration 30 and growing (not converged),not routed,,,stopped (runs/p10_t23_t25_fence_capacity_and_spread.rst)
t24,dcb,f2b7ca7 with PLACE_DENSITY 0.45,4_cts,-1.61,-21.37,-0.20,not routed,not routed,,,lower placement density; stopped (runs/p10_t23_t25_fence_capacity_and_spread.rst)
p11,branch_pair,eb6b303 with flow/eco_repair.tcl,6_final,0.173,0.00,0.026,0,0,35634,595120,p10 with one buffer from the repair on the routed database (A_DOUT[5] of u_hist); SIGNOFF PASS (not recorded) (runs/p10_t23_t25_fence_capacity_and_spread.rst)
t23e,dcb,eb6b303,5_2_route,-0.118,,0.05,0 after 7 extra iterations,"9,772 after six detailed-route passes (not finished; 9,606 in weight_1)",,,committed configuration on p10's views; antenna repair in fences fixed; weight_1's corners packed to 90% by the legalizer (runs/p10_t23_t25_fence_capacity_and_spread.rst)
t25,dcb,eb6b303 with DCB_WEIGHT_SPREAD 300,5_2_route,-0.866,-11.6,0.05,0 after 9 extra iterations,"48,930 after the first detailed-route pass; stopped",,,fences moved 300 um away from the column's middle (runs/p10_t23_t25_fence_capacity_and_spread.rst)
t26,dcb,eb6b303 with DCB_FENCE_PADDING 1,5_1_grt,-1.055,-8.4,0.035,0 after 17 extra iterations,not finished,,,one site of padding in the weighting fences from t23e's tree (runs/p10_t23_t25_fence_capacity_and_spread.rst)
t27,dcb,85d2f65 with DCB_RELEASE_WEIGHT_FENCES 1,6_final,-1.534,-65.8,-0.396,0 after 8 extra iterations,0 after nine detailed-route passes,,,"weighting fences released at the first legalization; on p11's views; sign-off: parasitics (bracketed buffer names), slack, clocks (port skew 0.706 ns) and electrical open (runs/t27_released_fences.rst)"
p12,branch_pair,1c77865 (fill stage repeated; database identical),6_final,0.204,0.00,0.022,0,0,35634,595170,"rebuilt from committed files on a new machine; SIGNOFF PASS (runs/p12_t28_fitted_estimate.rst)"
t28,dcb,1c77865 (ECO stage of 4c028a2),6_final,-1.377,-31.39,0.050,0 after 9 extra iterations,"0 after nine detailed-route passes; 18 clock trunk nets open after the ECO",25531,,"top estimate fitted to extraction; ECO on the routed database; sign-off: slack, electrical, routing, lvs and parasitics open (runs/p12_t28_fitted_estimate.rst)"
t29,dcb,t28's routed database with the ECO stage of 17ffb24,6_final,-0.824,-6.607,0.051,0 after 9 extra iterations (t28),"3 Metal3 shorts at u_pair0's clock pin; no open net",25531,551570,"ECO in three rounds with small drivers buffered and open nets routed again; sign-off without drc, bench, coverage, rtl and mutants: slack, electrical and routing open (runs/p12_t28_fitted_estimate.rst)"
p13,branch_pair,4664e17 (fill stage on p12's routed database),6_final,0.204,0.00,0.067,0,0,35634,596750,"hold repaired on the extraction to a 0.07 ns margin (97 hold buffers); SIGNOFF PASS (runs/p13_t30_top_fit_and_driver_side.rst)"
t30,dcb,f578b6e and 4b72159 (not in the flow) on p13's views,5_3_fillcell (stopped),-0.879,-19.66,0.012,0,0 (before the ECO),,,"top's own wire fit, repeaters at their drivers, untreed tap nets, ECO estimate 1.3 times; routed top 0.68 ns closer than t28, ECO diverged (-2.573 and -3.285 ns after rounds 0 and 1), stopped (runs/p13_t30_top_fit_and_driver_side.rst)"
t30b,dcb,t30's routed database with t31's ECO stage and hook (not in the flow),5_3_fillcell (stopped),-2.573,-134.86,0.047,,,,,"ECO round 0 as in t30: the hook was not the cause; diode-only fanout found by a probe (runs/p13_t30_top_fit_and_driver_side.rst)"
t31,dcb,a157bbd and 4493ecd (not in the flow) on p13's views,5_3_fillcell (failed),-1.245,-43.28,-0.006,0,0 (before the ECO),,,"repeater rule for one-pin buffers, diode-only fanout left out of repair; ECO round 0 -1.223 ns, round 1 stopped on RSZ-0074 (runs/p13_t30_top_fit_and_driver_side.rst)"
t32,dcb,t29's filled database with the final ECO stage (limits and tap nets only),6_final,-0.798,-6.614,0.049,,0,25531,,"sign-off in part: routing and electrical pass; stopped for t33 (runs/p13_t30_top_fit_and_driver_side.rst)"
t33,dcb,7c98a68 (t29's filled database with the final ECO stage) on p13's views,6_final,-0.090,-0.140,0.051,0 (t28),0,25531,552380,"55 buffers on the extraction; sign-off: everything passes but setup (3 endpoints), drc and lvs included (runs/p13_t30_top_fit_and_driver_side.rst)"
t34,dcb,t33's stage with a second pass,6_final,-0.099,-0.152,0.051,,0,25531,,"second pass found 2 small drivers and read worse than one pass; one pass kept (runs/p13_t30_top_fit_and_driver_side.rst)"
t35,dcb,"3f9cf17 (t33's final database, the final stage's sizing step alone)",6_final,0.046,0.000,0.049,0 (t28),0,25531,552742,"37 cells sized up on the extraction; sign-off: SIGNOFF PASS, drc and lvs included; flat timing met in every mode and corner (runs/t35_sizing_on_extraction.rst)"
p14,branch_pair,"0e5a471, 3f9cf17 from the fill stage (make signoff from a clean clone, NUM_CORES=8)",6_final,0.272,0.00,0.065,0,0,35634,596776,"rebuilt from synthesis; SIGNOFF PASS and --release PASS, again at 88b43dd on the GDS that the top reads: release 1.0 (runs/t35_sizing_on_extraction.rst, runs/release_1_0.rst)"
t36,dcb,"3f9cf17 (make signoff from a clean clone, NUM_CORES=8) on p14's views",6_final (flow only),-0.041,-0.041,0.042,0,0,25531,,"rebuilt from synthesis; ECO rounds to -0.619 ns, final stage with one sizing round; make stopped (runs/t35_sizing_on_extraction.rst)"
t37,dcb,"9d5a775 (t36's filled database, final stage again)",6_report (failed),-0.067,,0.041,,0,25531,,"three sizing rounds: +0.080 ns after the second, -0.067 ns after the third with a flop's output at 601 of 600 fF; the stage stopped on the limit (runs/t35_sizing_on_extraction.rst)"
t38,dcb,"571068c (t36's filled database, final stage again)",6_final,0.080,0.000,0.010,0,0,25531,553990,"two sizing rounds; sign-off at 88b43dd after the partition's: SIGNOFF PASS (drc and lvs included) and --release PASS, release 1.0; flat timing met (runs/release_1_0.rst)"
p15,branch_pair,88b43dd (make dcb-final NUM_CORES=8 from a second clean clone),6_final,0.215,0.00,0.067,0,0,35634,596840,"placement identical to p14's; clock tree and every later database differ; SIGNOFF PASS (runs/release_1_0.rst)"
t39,dcb,"88b43dd (the same make) on p15's views",5_2_route (failed),,,,0,,25531,,"detailed routing stopped in the second antenna repair round: DPL-0036 on a diode inside the north strip's fence; with the fence removed (probe, then f1a92d9) routed with no violation, and the later stages read -0.935 ns after the ECO and -0.101 ns after two sizing rounds; the final stage stopped on 3 pins over their limits (runs/release_1_0.rst, design review D26)"
p16,branch_pair,b0c12d7 (make branch_pair-final NUM_CORES=8 from an empty build folder),6_final,0.216,0.00,0.067,0,0,35634,596860,"within 0.001 ns and 20 um2 of p15; SIGNOFF PASS (runs/t40_rebuild_final_stage.rst)"
t40,dcb,"b0c12d7 to 42834d7 (make signoff NUM_CORES=8 on p16's views; final stage from its saved input at 42834d7)",6_final,-0.142,-0.267,0.042,0,0,25531,556050,"useful skew on five bridge registers; SIGNOFF FAIL: setup (3 endpoints, u_axi_slave/req_write to u_reg_bridge/core_rdata[13]), and levels and record because the top ran before the partition run had written its report; drc and lvs pass; flat timing the same (runs/t40_rebuild_final_stage.rst)"
t41,dcb,"d2e7628 (final stage of d2e7628 on t40's saved input, eight threads)",6_final,0.003,0.00,0.042,0,0,25531,556516,"one sizing round (routed -0.407 to -0.244 ns) and useful skew on seven bridge registers; SIGNOFF PASS, 30 checks, lock not compared in its clone (runs/t42_clean_signoff.rst)"
p17,branch_pair,d2e7628 (make signoff NUM_CORES=8 from an empty build folder),6_final,0.215,0.00,0.067,0,0,35634,596840,"same as p16 up to placement, then one timing-repair buffer fewer; SIGNOFF PASS, 30 checks (runs/t42_clean_signoff.rst)"
t42,dcb,"d2e7628 (make signoff NUM_CORES=8 from an empty build folder, on p17's views)",6_final,0.003,0.00,0.042,0,0,25531,556516,"one make with no step run by hand; routed database as t40, final DEF as t41; SIGNOFF PASS, 31 checks with lock, levels, drc and lvs (runs/t42_clean_signoff.rst)"
p18,branch_pair,33c916f (make signoff NUM_CORES=8 from an empty build folder),6_final,0.232,0.00,0.066,0,0,35634,596751,"flow figures after the ECO repair; equal to p19 at every stage, final DEF and GDS without dates (runs/p18_t46_repeat_builds.rst)"
p19,branch_pair,33c916f (make dcb-final NUM_CORES=8 from an empty build folder in a second checkout),6_final,0.232,0.00,0.066,0,0,35634,596751,"second build beside p18, equal to it (runs/p18_t46_repeat_builds.rst)"
t43,dcb,"33c916f (make signoff NUM_CORES=8 from an empty build folder, on p18's views)",6_final,0.151,0.00,0.046,0,0,25735,552800,"flow figures; ECO stage -1.873 to -1.163 ns, final stage to +0.151 ns with one sizing round and no useful skew; equal to t44 at every stage, final DEF and GDS (runs/p18_t46_repeat_builds.rst)"
t44,dcb,"33c916f (make dcb-final NUM_CORES=8 from an empty build folder in a second checkout, on p19's views)",6_final,0.151,0.00,0.046,0,0,25735,552800,"second build beside t43, equal to it; top global-route database 20 bytes apart with equal DEF and guides (runs/p18_t46_repeat_builds.rst)"
t45,dcb,"33c916f with the top's estimate of 49d6c86 (clone, on p17's views, four threads)",5_2_route,-1.464,-9.77,-0.003,0,0,25739,,"probe on the routed database: estimate -0.503 ns, extraction -1.464 ns; not taken further (runs/p18_t46_repeat_builds.rst)"
t46,dcb,"49d6c86 flow and RTL (clone, on p18's views, four threads)",5_2_route,-0.773,-27.91,-0.068,0,0,25765,,"global routing -0.787 ns after repair; probe on the routed database: estimate -0.816 ns, extraction -0.773 ns; no ECO or final stage run (runs/p18_t46_repeat_builds.rst)"
p20,branch_pair,b0fdefc (make branch_pair-final NUM_CORES=8 from an empty build folder),5_3,,,,0,,,,"stopped in its ECO stage: the partition RTL changed again (fd202d2, lane load without the redundant start gate) (runs/p20_t47_reset_tag_first_slot.rst)"
p21,branch_pair,fd202d2 (make branch_pair-final NUM_CORES=8 from an empty build folder),6_final,-0.170,-0.64,0.055,0,0,35408,,"flow figures; the ECO stage repaired hold and limits only; sign-off setup -0.170 ns on 7 endpoints in u_interpolator, stopped before drc (runs/p20_t47_reset_tag_first_slot.rst)"
p22,branch_pair,"p21's routed database with the ECO stage of 7fa00fb (setup repair on the extraction)",6_final,0.024,0.00,0.055,0,0,35408,597221,"SIGNOFF PASS, 29 checks, --record (runs/p20_t47_reset_tag_first_slot.rst)"
t47,dcb,"2685356 RTL and constraints with the hooks of 7fa00fb, f0bc9a7 and 30fbeba (make dcb-final NUM_CORES=8 from an empty build folder; stages to detailed routing on p21's views, ECO and final stages on p22's)",6_final,0.047,0.00,0.051,0,0,25735,557355,"global routing run three times (antenna repair: DPL-0036 in the north strip, then GRT-0116 after jumpers; diodes only passed, -0.328 ns after repair); routed extraction -0.692 ns, ECO rounds -0.846, -0.228, -0.154 ns; final stage +0.051 ns; first sign-off failed clock-pin slew (190.76 ps), final stage again with six clock-pin buffers; SIGNOFF PASS, 30 checks, --record (runs/p20_t47_reset_tag_first_slot.rst)"
t48,dcb,"16ee2c2 (make dcb-final NUM_CORES=8 from an empty top build folder, on p22's views)",6_final,0.072,0.00,0.042,0,0,25691,570683,"every stage once; global routing -0.186 ns after repair, routed extraction -0.511 ns, ECO rounds -1.045, -0.907, -0.814 ns; final stage +0.071 ns (25 buffers beside small drivers, the register file's read multiplexer); SIGNOFF PASS, 30 checks, --record (runs/t48_axi_take_rule.rst)"
p23,branch_pair,"RTL of 4a65cd0 with the partition's antenna diodes, a diode where none of the net lay within 10 um (make branch_pair-final NUM_CORES=8 from an empty build folder)",6_final,-0.012,-0.01,0.061,0,0,35408,,"1,126 diodes before global routing; strict antenna check: no item; sign-off setup -0.012 ns on one endpoint (u_interpolator/product[26], an xnor2_1 on 78 fF), not signed off (runs/p23_t49_antenna_diodes.rst)"
p24,branch_pair,"p23's clock tree with a diode for every target and the ECO stage's pass over small drivers (make branch_pair-final NUM_CORES=8, stages from global routing)",6_final,0.066,0.00,0.054,0,0,35408,603437,"1,159 diodes; ECO -0.289 ns, -0.090 ns after routing, +0.066 ns after 9 buffers beside small drivers; SIGNOFF PASS, 29 checks, --record; strict antenna check: 8 standing items at 200.2 (runs/p23_t49_antenna_diodes.rst)"
t49,dcb,"RTL of 4a65cd0 (make dcb-final NUM_CORES=8 from an empty top build folder, on p24's views)",6_final,0.059,0.00,0.042,0,0,25691,,"every stage once; routed -0.860 ns, ECO rounds -1.832, -1.465, -1.383 ns; final stage +0.059 ns; sign-off's clocks check failed (a clock pin buffer moved 1,524 um from its register, 0.201 ns at the typical corner), run stopped; strict antenna check: 20 standing at up to 201.9 (runs/p23_t49_antenna_diodes.rst)"
t50,dcb,t49's database with the final stage of a64462c (clock pin buffers start on their registers),6_final,0.059,0.00,0.033,0,0,25691,571162,"clock pin buffers 3.8 to 9.0 um from their registers; SIGNOFF PASS, 30 checks, --record; strict antenna check: 20 standing at up to 201.9; netlist simulations and reports pass (runs/p23_t49_antenna_diodes.rst)"
p25,branch_pair,"2c1a560 with the ECO stage of 515feb1 (make branch_pair-final NUM_CORES=8 from an empty build folder; the ECO stage run three times on the same routed database)",6_final,0.041,0.00,0.039,0,0,36962,630958,"global routing -0.239 ns after repair; routed extraction -0.560 ns; ECO repair stopped with RSZ-0074 on the extraction and ran on the global route's estimate (-0.026 ns); -0.558 ns after routing, +0.041 ns after 13 buffers beside small drivers; SIGNOFF PASS, 29 checks, --record; strict antenna check: no item (runs/p25_t51_peak_search.rst)"
t51,dcb,"t50's database with the final stage run again on p25's views (make do-6_report; RTL of 2c1a560, top unchanged)",6_final,0.061,0.00,0.042,0,0,25691,,"final stage from t49's filled database (-1.383 ns): 25 buffers, three clock pin buffers 3.8 to 9.0 um from their registers, +0.061 ns; flat timing with p25 +0.041 ns, hold +0.035 ns; sign-off: 26 checks passed, drc and lvs not finished at the time of the record; strict antenna check: 12 standing at 201.9 (runs/p25_t51_peak_search.rst)"
