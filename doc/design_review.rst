Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it, and again after each change to the
architecture.
Each row gives the failing case that was shown, its severity, the fix now in
the specification and the test or run that covers it. Bench runs are named by
their plusarg (``test=NAME``) in the top-level testbench, and runs by their
record in ``runs/``.

First review
------------

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
R1  high     Two equal branches with carrier phases 180     The top returns the reference branch's aligned  ``test=carrier_phase``
             degrees apart cancel, because the correlation  output, and each branch's phase loop correlates
             angle carries the frequency offset and not     its own output with it over each boundary
             the branch's phase.                            period.
R2  high     A core reset in mid-traffic clears the moving  Fill counts force x(t - 1024) to zero for       ``test=core_reset``,
             sum but not the 128 stored products, so the    1,024 slots and the subtracted word for 128     ``test=bist_traffic``, the
             sum keeps a wrong offset for good.             slots after every restart.                      four-state reset simulation
                                                                                                            of the netlists (run t6)
R3  high     With TAPS = 6 and D = 0 the latency budget     The filter is centred on D + d, so its group    ``test=workload`` and
             reached 35 cycles, over 32.                    delay is part of D; weighting is budgeted at    ``test=delay_limits``
                                                            four cycles; L0 = 27.                           (``fixed_latency_cycles`` per
                                                                                                            branch, smallest and largest D)
R4  high     Two equal branches trading rank moved every    The reference changes only by a margin, P moves ``test=rank_swap``
             read position by two samples in one slot.      by at most one per boundary and N by at most
                                                            one per slot.
R5  medium   A reference peak at index 1,150 and a branch   Peak offsets are folded modulo 1,152 into       ``test=window_edge``
             four samples later at index 2 gave             -576 ... 575 before use.
             d = -1,148.
R6  medium   Per-branch slot counters let one branch's      One slot counter at the top, sent on            ``test=valid_slip``
             write land in the other's read phase of the    ``in_slot``; an out-of-step sample is taken as
             shared history macro.                          zero.
R7  medium   D = 0 with a branch three samples behind the   D is accepted only within the range that keeps  ``test=delay_limits``
             reference read a sample about 1,021 samples    every tap between written and overwritten.
             old.
R8  medium   The hold and ``A_BIST_EN`` changed together,   Hold, two idle cycles, then ``A_BIST_EN``, and  ``test=bist_stuck``,
             and the 256-word macro's last output failed    the reverse on exit; compares masked above 255  ``test=bist_traffic`` (idle
             the descending March element.                  on the 256-word macro.                          rule asserted in the bench's
                                                                                                            macro models)
R9  low      A 512x32 macro and its 32 capture flops are    The macro and its capture-flop leaves hang      SRAM path report of run p7:
             34 clock sinks, over the fanout limit of 8.    under one parent buffer, with 0.15 ns of skew   skew 0.05 ns at most, read
                                                            budgeted.                                       slack +0.94 ns at least
R10 low      Slow-corner hold at the macro inputs reaches   About 0.65 ns of padding (0.85 ns on 256x48     Sign-off hold +0.038 ns and
             1.08 ns, against 0.5 ns in the first budget.   data) in the pin-edge bands, counted in the     196 delay cells in the macro
                                                            size.                                           bands, run p7
=== ======== ============================================== =============================================== ==============================

Second review
-------------

These cases were found by reading the plan and the requirements. Each one held
for the plan and changed the specification.

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
S1  high     With the reference peak at 100 and a branch    d is the reference peak minus the branch's      ``test=late_early``, checked
             five samples late (peak 105), d = +5 delays    peak, folded, so a late branch gets less        against the transmitted signal
             it further and doubles the misalignment.       delay.
S2  medium   A tag derived from a window position jumps     Boundaries and tags follow                      ``test=window_edge``
             from 1,151 to 0 when the peak drifts across    (t - c - D - P) mod 1152 with P moving by at
             the window edge, doubling or dropping a tag.   most one per boundary, so tags are 1,151 to
                                                            1,153 samples apart.
S3  medium   A reference branch whose valid stops keeps     Missed slots still subtract the old history     ``test=ref_loss``,
             its frozen moving sum, stays the reference     word and write a zero product; the reference    ``test=valid_slip``
             and drags P and the other branches.            must be eligible and is replaced at once when
                                                            it is not.
S4  medium   Weights, delay and phase changed at the end    Every change takes effect at an output          ``test=rank_swap``
             of a free-running search window, in the        boundary, the first slot of the output's
             middle of an FFT window.                       cyclic prefix; the partitions get it on
                                                            ``ref_sym``.
S5  medium   BIST in mid-traffic left the old moving sum    A restart clears the moving sums with the fill  ``test=bist_traffic``
             in the accumulator while the history was       counts.
             overwritten.
S6  medium   The AXI reset's asynchronous assertion could   Both resets are synchronized for assertion as   ``test=axi_reset``,
             clear part of a request while the core side    well as release, so every reset edge is a       ``test=core_reset``; recovery
             sampled it.                                    timed path.                                     and removal in the partition's
                                                                                                            sign-off (p7); the top's is
                                                                                                            open (t6, not routed)
=== ======== ============================================== =============================================== ==============================

Review of the revised plan
--------------------------

The specification that took in the second review's fixes was reviewed again
against the requirements alone. The faults
below were shown with worked cases and changed the specification.

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
V1  high     A valid high in phase 0 and again in phase 2   A slot is judged on phase 0 of slot t and       ``test=valid_slip``
             of the same slot could not be judged before    phases 1 to 3 of slot t - 1, complete when the
             the sample was written.                        sample is captured.
V2  medium   The timing filter's floor stalled d_target at  d_acc keeps eight more fraction bits and        ``test=late_early``
             29/32 for kt = 2 and never moved it for        d_target is rounded from it.
             kt = 7 with errors of up to three samples.
V3  medium   The CORDIC gave -1,798 for angle(2, 0), so     Inputs are shifted left to full scale first,    ``test=carrier_phase``
             the reference's self-correlation turned its    and y = 0 with x >= 0 gives exactly 0.
             phase.
V4  medium   After the first lock the next boundary could   The next boundary is the first slot later than  ``test=window_edge``,
             come one slot later, giving a phase update     B + 575 that meets the boundary rule, so        ``test=delay_limits``
             from one slot of data.                         boundaries are 576 to 1,727 slots apart after
                                                            a lock or a change of D, else 1,151 to 1,153.
V5  medium   A branch of tiny amplitude reports a valid     Eligibility needs q > 0.                        ``test=ref_loss``
             q = 0; with all such, sum(w) = 0 and the
             divider divides by zero.
V6  medium   A write of D between the pre-strobe and the    D is taken at slot B - 2; a later write waits   ``test=delay_limits``
             boundary reached the top but not the           for the next boundary.
             partitions.
V7  medium   The interface stated the latency from slot     The interface states 27 + 4D cycles from the    ``test=workload``,
             t - D, 4D cycles short.                        branch pins to the east pins.                   ``test=delay_limits``
V8  medium   The margin formula at m = 0 asked for twice    m = 0 means any higher quality; m = 1 to 15     ``test=rank_swap``
             the reference's quality, against its text.     adds q_ref >> m.
V9  low      Double rounding in the normalizer turned odd   The accumulator is rounded by 14 bits and the   ``test=workload``
             single-branch outputs into the next even       product by 19.
             value.
V10 low      Weights proportional to q are proportional     Weights come from floor(sqrt(q)).               ``test=carrier_phase``,
             to the square of the branch amplitude, which                                                   ``test=workload``
             is not maximal-ratio combining (0.21 dB lost
             with amplitudes 1 and 0.5).
V11 low      A fixed read-first rule lets a polling master  Priority alternates between reads and writes.   ``test=axi_reset``
             starve writes.
V12 low      A core reset reaching the AXI side two         Four-flop synchronizers; the AXI side takes     ``test=core_reset``
             synchronizer stages late let a transfer be     the core reset after the second stage, two
             accepted while the core was in reset.          cycles ahead of the core logic.
V13 low      The latency limit read literally conflicts     L0 is defined at d = 0; d is alignment delay.   ``test=late_early``
             with d of up to 32 samples.
V14 low      The plan lacked floorplan, pin order, power    The specification derives them.                 Floorplan check in CI,
             grid and IR split.                                                                             IR drop in sign-off (p7)
=== ======== ============================================== =============================================== ==============================

``s_axi_bvalid`` and ``s_axi_rvalid`` were first left to fall at the fourth
``axi_clk`` edge after ``axi_aresetn`` falls. They now fall with the pin (E2).

Review of the top's floorplan change
------------------------------------

The wider top of Floorplan (60 um west strip, 400 um east column, die
1,980 x 3,919.86 um, with weighting fences of 120 rows at the time) was
reviewed against the requirements and the specification alone, by working
concrete cases. The fences went back to 80 rows after runs t8 and t9a.

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
F1  risk     The register and BIST buses run about 2.9 mm   None in the floorplan. The paths are timed as   Flat timing of run t9: paths
             from the north strip to the north end of       they are.                                       into a partition keep +1.53 ns
             ``u_pair3``'s east edge. At 0.66 to 0.70 ns                                                    of setup in ``func`` at the
             per mm with 0.6 ns of register spread, the                                                     slow corner; -2.35 ns in
             top's side of the 3.0 ns budget is about                                                       ``capture``
             0.37 ns short.
F2  risk     The budgets assume 0.10 to 0.15 ns of skew,    None in the floorplan. Hold and setup are       Sign-off of run t9: port
             but the top's tree spreads its registers over  judged on the routed top.                       registers spread by 1.14 ns
             0.6 ns; the west strip's hold paths into the                                                   (open, ``dcb:clocks``); flat
             partitions have about 60 um of wire.                                                           hold into the partitions
                                                                                                            +0.43 ns in ``func`` at the
                                                                                                            fast corner, -0.54 ns on scan
                                                                                                            paths at the slow corner
F3  risk     The partitions' origins (y = 40.00, 989.88,    None. The pin access of the detailed router     Detailed routing of run t9
             1,939.76 and 2,889.64 um) are not multiples    shows whether the offsets matter.               found an access point for
             of the 0.42 um Metal3 pitch, so each copy's                                                    every pin
             pins sit off the top's tracks by a different
             amount.
F4  risk     No run backed the new outline.                 Runs t8 to t9 on it.                            Global routing of runs t8,
                                                                                                            t8b, t9a and t9
F5  text     The plan gave three top widths, and the east   The table under Floorplan gives the die and     Floorplan
             column is 400.32 um, not 400 um.               column as built.
F6  text     The Top subsection still gives the first       The paragraph under Floorplan gives the middle  Floorplan
             derivation's die, middle (y = 1,556.64 um)     of the die (1,959.93 um) and path lengths for
             and path lengths.                              the built die; the subsections stay as the
                                                            method.
F7  text     The Top pins table gives edge lengths and      The paragraph under Floorplan gives the output  Floorplan
             positions of the first derivation.             pins' middle and the AXI span as built.
F8  text     The drop estimate used L = 1,680 um and the    Drop estimate updated to L = 1,980 um and the   Sign-off of run t9: 1.99 mV
             sheet resistance at 27 C.                      sheet resistance at 125 C (3.4 mV against       on VDD and 2.47 mV on VSS
                                                            21.6 mV).
=== ======== ============================================== =============================================== ==============================


Findings from runs t9 and p7
----------------------------

A read of the routed top of run t9 and the signed-off partition of run p7
raised the points below. Each was taken to its cause.

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
C1  high     Global routing of t9 overflowed by 19,437 in   A lane beside the fences and two-column via     Fence traffic report of t9;
             three weighting fences. 30% to 40% of their    stacks (t10a). Then the register file moved     global routes of t10a to t19;
             vertical demand was passing traffic, and the   into the east column, the top's own             no overflow in t17, t18 and
             top's adjustments hid two thirds of the        adjustments (0.25, 0.25, 0.05) set ahead of     t20. Detailed route: see the
             shortfall (59,181 at the partition's).         global routing only, and fences of 80 rows      run record of t14 to t21
                                                            (Floorplan).
C2  high     The flow accepted congestion: global routing   Removed. Global routing fails on overflow and   Flow configuration; global
             with ``-allow_congestion``, two detailed       on guides over a partition; repair and antenna  route of t10
             passes, repair and antenna repair skipped,     repair run as the partition's do.
             clock non-default rules dropped.
C3  high     Stock tree on a 3.9 mm die: 465 ps of clock    Own clock trunk with region taps, a tap for     Clock figures at placement
             slew, port registers spread over 1.14 ns,      every clock gate, gate copies, padding to one   parasitics: spread 0.230 ns
             ``axi_clk`` matched to a die-wide mean.        arrival and ``axi_clk`` matched at the bridge   (t11) and 0.291 ns (t12),
                                                            (Clock trees).                                  slew 121 and 111 ps, bridge
                                                                                                            hold met; after routing not
                                                                                                            run
C4  high     One 3.0 ns top share on every interface; flat  Budgets derived per interface from t9 and p7    Partition closed again on
             timing missed into the partitions by 2.35 ns   (Top-to-partition budgets).                     them (run p8)
             and on hold by 0.54 ns. The flat timing
             script reported the first path group, not
             the worst, which hid the setup miss.
C5  medium   Recovery -0.87 ns from the core reset          Reset pin and synchronizer at the south-east    Recovery at placement of t10
             synchronizer in the south strip to             corner under the trunk's spine, the output
             ``u_update``.                                  buffered by repair; each partition keeps its
                                                            own synchronized copy.
C6  medium   Four input ports (``axi_aresetn``, ``rst_n``,  A buffer at every input port that drives        Placement of t10 (7 ports
             two scan inputs) drove logic unbuffered.       logic, inserted after scan stitching.           buffered)
C7  high     LVS joined VDD and VSS at a BIST start gate.   The grid alone extracts as two nets. All 759    Extraction of t9; guard on
                                                            shorts were the detailed router's signal        guides over partitions
                                                            shorts on congested routing, 17 of them
                                                            TopMetal1 wires across a partition's straps.
                                                            Fixed by C1 and C2.
C8  medium   A hold cell sat on a weight register output    Gated and free registers are balanced per tap   Clock figures of t10;
             on the multiplier's setup path, and hold       before repair; a setup repair that strings      rebuffer chains removed;
             missed at the gated ``first`` register.        rebuffer cells (37 on one path in t10a, -2.91   t14c to t18
                                                            ns) has its chains removed and runs again by
                                                            sizing alone.
C9  medium   Survivors: two at the top, four in the         One killed by a new check (AXI reset with a     Mutants at both levels
             partition, one untraced.                       held write response); the rest traced as
                                                            equivalent (Verification, Mutation).
C10 low      Views were written by hand.                    ``make handoff`` writes each level's views,     Hand-off target run on copies
                                                            one corner a session, when their inputs'        of p7 and t9
                                                            content changes.
=== ======== ============================================== =============================================== ==============================

Review of the column, clock trunk and budgets
---------------------------------------------

The changes of C1, C3, C4 and C5 were reviewed against the requirements and
the specification alone, by working concrete cases, while the global route
of run t10a, an experiment, ran.

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
T1  high     The guard on guides over a partition stops     None. The partition's abstract obstructs Metal1 Global route of t10
             the flow rather than keeping routes off the    to Metal5 over its whole area, so a guide there
             partitions.                                    is overflow, which now fails the route anyway.
T2  medium   The column loses about 13% of its vertical     Two-column via stacks freed 14% of Metal2 and   Global route of t10a and t10
             tracks with the partition's adjustments; the   Metal4 in the router's count (582,701 against
             lane alone may not carry the passing traffic.  510,766 on Metal2). Judged at global route.
T3  medium   A partition's reset copy placed far from its   Each partition's reset stage is placed beside   Placement of runs t11 to t13
             pin breaks the 2.5 ns reset budget (2.81 ns).  its reset pin before repair.                    (24 cells moved); timing after
                                                                                                            routing not run
T4  medium   Scan outputs are costed at 0.25 ns/mm, the     Open. Time scan ports in shift only, with a     Open
             other rows at 0.50 ns/mm; at 0.50 the need     written reason, or derive again.
             misses the 5.5 ns maximum by 0.45 ns.
T5  low      The fence "kept its area", but lost 5%, and    Text corrected; the fence ends on the site      Floorplan
             its edges were off the site grid.              grid (found also by DPL-0008 in t10a).
T6  low      ``clk`` and ``rst_n`` on the east edge         They stay on the south edge, at its east end    Floorplan check in CI
             contradict the pin table and the               under the trunk; the pin table is redrawn for
             requirements' 34 east pins.                    the built die.
T7  low      The derate term of the budgets assumes one     The trunk's common part now runs from the root  Flat timing, once routed
             branch; the trunk splits at the middle.        to the middle channel; the margin is 0.02 to
                                                            0.04 ns by the review's estimate.
T8  low      The trunk's south strip run clocks nothing     Nodes without taps are pruned.                  Trunk report of t10
             once the clock pin moved.
=== ======== ============================================== =============================================== ==============================

Findings from runs t14 to t21
-----------------------------

These came from the congestion reports, timing paths and clock arrivals of
runs t13 to t21, read while those runs went on. None is closed by sign-off.

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
D1  high     The register file, fenced into the north       Moved into the east column; the floorplan       Global routes of t14d, t17,
             strip, drew about 430 status bits across the   check expects it there.                         t18 and t20 (no overflow in
             northern weighting fence (t13).                                                                t17, t18, t20)
D2  high     The weighting's pair sum and partial products  Fences of 80 rows (-0.27 ns after repair at     Open: t18 not yet routed;
             take about twice their delay without wires     global routing, t18). 100 rows gave -2.55 ns    sign-off not run
             (9.5 against 4.7 ns, t14d): the placer spread  (t20). Timing-driven placement is not used
             them over fences of 120 rows.                  (D4).
D3  medium   Two registers of one fence share only 0.75 ns  Open. Pad cells shared by the taps of one        Clock arrivals of t14d; t16x
             of their 4.6 ns of clock, because every clock  node gained nothing (t16x: 60 cells, -2.24
             gate has its own tap and pad chain; the 5%     against -2.08 ns).
             derate then costs about 0.4 ns of setup.
D4  medium   Timing-driven placement packed the column so   Not used; high-fanout nets held out of its      Runs t16, t17b
             that global routing overflowed over the        repair avoided RSZ-2008 but not these.
             partitions (t16), and spread ``u_update``
             so that setup missed by 10.6 ns (t17b).
D5  high     Detailed routing at 0.25 on Metal2 converges   Open. The markers follow the fences' fill       Detailed route of t18 (run
             slowly: 37,301, 28,928, 27,520, 14,994,        (8,284 of 23,515 in the 62% fence, about 800    record); first-pass markers;
             13,760 and 13,311 violations after six         in each 51% fence). 0.40 on Metal2 did not      t19; t20; t21
             passes, most of them Metal2 shorts (t18).      converge in global routing (t19); 100-row
                                                            fences missed setup (t20); a 60 um lane left
                                                            23 of overflow (t21). Repeaters that only       t22a, t22b
                                                            pass a fence kept out of it: fill at most
                                                            53.6% against 57.7%, setup after the tree
                                                            -3.21 against -0.99 ns (t22a); not used.
D6  medium   Two runs showed 0.65 ns of clock slew at a     Open. The register hangs alone on a copy of a   Clock report of t14c and t20;
             stray-count register of ``g_slot`` in the      channel tap (``clone_1_clock_tap_*``) placed    no copy in t17 or t18
             west strip (t14c, t20).                        1.5 mm away in the column. The copy is made in
                                                            the tree stage, where both repairs ran without
                                                            gate cloning; what makes it is not traced.
D7  low      ``ABC_CLOCK_PERIOD_IN_PS`` of 5,000 left the   None; the setting stays at the period.          Runs t14e and t14f
             mapping unchanged (t14e, t14f).
D8  high     Antenna repair after global routing placed     The diodes that the repair held FIRM are        Global routing of t23e and
             diodes that its own legalization could not     released, every new diode joins its fence and   t25 (no stop, no antenna
             place (DPL-0036, t22b and t23e: a diode in     is legalized through the placement hook, and    violation left)
             the north strip fence, not its member), or     the repair goes on (a wrapper in the
             left two FIRM beside a fence that they had     global-route hook).
             joined (DPL-0008, t23e).
D9  medium   Upright wires of the ranking, update and       Fences moved 300 um away from the column's      Global routing of t23a to t23d
             register file cross ``weight_1``: with less    middle (t25): global routing converged, but     and t25; detailed route of
             Metal2 in the fences, global routing does not  setup after repair fell from -0.118 to          t23e and t25 (open)
             converge (t23a to t23d).                       -0.866 ns on the register read data.
D10 high     The legalizer packs a fence's members into     Fixed. The weighting regions are released at    Fill by ninths of t23e's
             its corners: ``weight_1`` goes from 18% to     the first legalization                          stages; router report after
             56% per ninth after global placement to 90%    (``DCB_RELEASE_WEIGHT_FENCES``): at most 68% a  pass 5 of t23e; fill by
             and more in its corners, and holds 9,606 of    ninth after global routing, and detailed        ninths and detailed route of
             9,772 markers after pass 5 (t23e).             routing ran to no marker after nine passes      t27 (run record)
                                                            (t27).
=== ======== ============================================== =============================================== ==============================

Findings from runs t27 to t29
-----------------------------

These came from the routed top of runs t27 and t28, its extraction and
sign-off, and the ECO stage on it (run record "Runs p12 and t28").

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
D11 high     With the slow and fast corners defined, the    The top's estimate takes a per-layer fit to     ``report_layer_rc`` with both
             platform's estimate gives TopMetal1 and        the routed partition's extraction               corners; ``make layer-rc``
             TopMetal2 zero resistance and capacitance,     (``flow/dcb/layer_rc.tcl``) and the LEF's       (p12); t28's global route and
             and Metal5 half its extracted capacitance:     values on TopMetal1 and TopMetal2. Open: on     extraction (run record)
             setup read +0.002 ns at global routing and     t28 the estimate still read -0.000 ns where
             -1.534 ns at sign-off (t27).                   extraction read -1.617 ns; the top's own
                                                            Metal4 extracts at 0.206 fF/um against the
                                                            partition's 0.137.
D12 high     Incremental detailed routing on the routed     The ECO stage finds open nets in its            t28's sign-off (routing, lvs,
             top leaves clock trunk nets open at their      extraction (``scripts/spef_opens.py``),         parasitics); the one-buffer
             buffers' pins while it reports no marker       routes them again and fails if any stays        probe on t28's routed
             and every net routed: 18 after t28's ECO, 20   open. Why the router drops the pins is not      database; t29's ECO stage
             after one inserted buffer (6 with the non-     traced.
             default rule taken off).
D13 medium   A repeater that repair puts on a wire across   Fixed on the routed database: the final ECO     t28's sign-off (electrical);
             a partition is moved by the placement hook to  stage (``flow/dcb/eco_final.tcl``) puts a       t33's sign-off (electrical
             one side, here the wire's far end, so the      buffer beside each driver over a limit on the   passes)
             driver still sees the whole wire               extraction. The hook still places the
             (``u_valid_check/_538_``, 353 fF, 3.4 ns of    repeater; a change to it was tried in t30 and
             slew, t28).                                    t31 (D19).
D14 medium   Setup repair on the routed top sizes cells up  Small drivers of over 60 fF on failing paths    t28's ECO log; t29's ECO
             but buffers no net (RSZ-0075 on each one it    get a buffer beside them, in the ECO stage's    stage; t33's final stage and
             tried), so the register file's read paths      rounds on the estimate and again in the final   sign-off (setup -0.090 ns)
             into ``u_reg_bridge`` kept an                  stage on the extraction (54 drivers on t29's
             ``sg13g2_nor4_2`` on 151 fF (1.56 ns).         database, run t33).
=== ======== ============================================== =============================================== ==============================

Findings from runs p13 to t31
-----------------------------

These came from flat timing of runs t29 and p12, the drc run on t29, and the
routed tops of runs t30 to t34 with their ECO stages (run record "Runs p13
and t30"). The changes tried in t30 and t31 are not in the flow: neither
run's ECO stage reached a routed result (t30 diverged and was stopped, t31
stopped on an error). The flow is the one that built t29, with a final ECO
stage on the routed database (t33).

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
D15 high     The ECO's routing took the partition's clock   Fixed on the routed database: the final ECO     t29's sign-off (routing);
             tap net at the trunk rule's 0.40 um width      stage routes the partitions' tap nets again     t33's sign-off (routing
             into a 0.30 um Metal3 pin, touching the        without the rule (they are a few microns        passes)
             partition's obstruction on both sides of the   long). The same change in the tree script was
             pin: 3 shorts at ``u_pair0`` (t29).            tried in t30 and t31.
D16 medium   Timed flat with the top, hold inside the       Fixed. The partition's fill stage repairs hold  p13's sign-off (hold
             partition reads 0.032 ns worse than alone:     on the extraction to 0.07 ns                    +0.067 ns); flat timing of
             ``u_peak/rep_q1[30]``'s scan-data input,       (``flow/eco_repair.tcl``).                      t29 with p13 (run record)
             0.35 ns of clock skew behind its launching
             register, -0.010 ns flat, +0.022 ns alone
             (t29 and p12).
D17 medium   The flow's last step streams the GDS again on  Fixed. The hand-off stamp reads a GDS without   Three writes of one layout:
             every run; the new dates alone rewrote the     the dates of its library and cells              two dates give one checksum,
             partition's views, and their new file dates    (``scripts/handoff.py``).                       one added shape another
             restarted the top's flow from synthesis.                                                       (probe, not committed)
D18 high     Nets that an ECO round changes are estimated   Open. Tried in t30 and t31: the ECO's estimate  t29's extraction against
             from their Steiner length; on the routed top   at 1.3 times the fitted wire values. t31's      placement's estimate (run
             long nets extract 1.25 to 1.32 times that      first round still met setup on the estimate     record); t31's first ECO
             (the router's detours), and each of t29's      (-0.012 ns) and read -1.223 ns once routed.     round
             rounds met setup on the estimate and fell
             short once routed.
D19 medium   The first form of a fix for D13 sent every     Open. Tried in t31: only a repeater, a buffer   4_1_cts logs of t30 and t31
             buffer over a partition to its driver's side:  or inverter that drives one pin, goes to its
             setup after the tree read -1.09 ns (t30)       driver's side.
             against -0.01 ns with the later form (t31).
D20 high     The ECO's repair_design counts antenna diodes  Open. Tried in t31: nets over the fanout limit  t30's ECO log (rounds 0 and
             as fanout, which sign-off does not: on t30's   only by their diodes left out of the repair.    1); a probe of round 0's
             routed top it split 26 such nets into          Left out, the AXI reset synchronizer's net got  repair on t30's routed top
             ``sg13g2_buf_1`` and ``_2`` fanout buffers     no repair either, and its slew rose from 4.5    (25 nets left out, 1
             that drove up to 2.5 mm of wire (522 fF on     to 6.5 ns in the round (t31).                   repaired); t31's ECO log
             the estimate, 700 fF extracted), and setup
             went from -0.879 to -2.573 ns after the round
             and -3.285 ns after the next (t30, and
             likewise with D19's later form on t30's
             route).
D21 medium   Setup repair on the routed top stopped in its  Open. A run that goes on past the error was     t31's ECO log
             second round on a net whose global route       started and stopped before its first round
             reached one of its two pins (RSZ-0074 on       ended, for the sign-off runs' cores.
             ``u_bist_ctrl/_158_``, t31).
=== ======== ============================================== =============================================== ==============================

Findings from run t35
---------------------

These came from sign-off and flat timing of run t33 and from run t35 (run
record "Run t35").

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
D22 high     No ECO stage sized cells on the extraction:    Fixed. The final ECO stage sizes up cells on    t35's sign-off (setup +0.046
             the top's worst paths kept an ``sg13g2_buf_4`` paths within 0.2 ns of a setup miss where that  ns, SIGNOFF PASS); the flow's
             on 283 fF and a chain of ``sg13g2_buf_4``      raises their slack on the extraction without    log of the stage (37 cells)
             repeaters from the register file's read        lowering setup or hold elsewhere, and routes
             multiplexer to ``u_reg_bridge`` (setup -0.090  their nets again (``eco_size_paths``).
             ns, t33).
D23 medium   Flat timing read the kit's standard-cell views Fixed in the report: flat timing and the SRAM   Flat timing of t33 with the
             (revision 0.1.4), while the flow and sign-off  path report read the views that the flow and    platform's views equals the
             read the flow platform's (0.1.3): t33 read     sign-off read. ``flat-timing-kit`` keeps the    top's sign-off (-0.090 ns, 3
             -0.269 ns flat against -0.090 ns alone, and    other reading.                                  endpoints)
             paths inside the partitions -0.16 ns against
             +0.204 ns alone.
D24 high     Against the kit's later views (revision 0.1.4) Open. Not tried: sign-off reads the platform's  ``flat-timing-kit`` on t35 and
             the signed-off top and partitions miss setup   views, and the design is signed off against     p13, and on t38 and p14 (run
             by 0.268 ns on 50 endpoints (t35 and p13),     them.                                           records "Runs t35 to t38 and
             ``u_normalizer/part0[24]`` worst, and                                                          p14" and "Release 1.0")
             ``u_cordic/scale[4]`` -0.16 ns in each
             partition; hold is met (+0.018 ns). On release
             1.0 (t38 and p14) setup misses by 0.160 ns on
             12 endpoints and hold by 0.034 ns on 63 at the
             fast corner.
=== ======== ============================================== =============================================== ==============================

Findings from the release runs
------------------------------

These came from the sign-off of run t38, the make that preceded it and a
second rebuild from a clean clone (run record "Release 1.0").

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
D25 high     A make of the top after the partition's        Fixed (commit 88b43dd). ``make                  ``make signoff`` in the clean
             sign-off gave the top a partition GDS that no  branch_pair-final`` and ``dcb-final`` run the   clone at 88b43dd (both GDS
             sign-off had judged: the flow's ``finish``     flow to its report and stream a level's GDS     streamed once, then both
             target streams the GDS at every call, since    only when its final DEF or the GDS files that   levels signed off); a second
             its rule depends on a check that is no file,   the stream merges change, by a checksum stamp   ``make dcb-final`` after the
             and t38's sign-off ended lvs in ERROR          written after the stream.                       sign-offs streamed nothing
             ("nothing shows that this macro is clean").                                                    (run record)
D26 high     A second rebuild from a clean clone of 88b43dd Fixed in part (commit f1a92d9, after the        The second clone's log, and
             did not reach GDS: the top's detailed routing  release): the north strip's fence and its group probes that repeated the stage
             stopped in its second round of antenna repair  are removed before detailed routing. Probes on  with the error caught, then
             on a diode it could not legalise (DPL-0036,    the same global route: with the fence made      the flow's later stages on the
             ``ANTENNA_594``). The diode, on the net from   inclusive the stage failed the same way; with   probe's routed database (run
             ``u_valid_check`` to the scan input of         it removed the stage ran to its end with no     record "Release 1.0"); t40
             ``u_bist_ctrl/address[4]``, lies in the north  violation and one net over the antenna rule.    (run record "Runs p16 and
             strip's exclusive fence and joins no group;    The rebuild's top then ended the final stage at t40")
             the nearest rows outside are 796 sites away.   -0.101 ns and stopped on three pins over their
             The flow's clock tree does not repeat exactly, limits. On the third rebuild (t40) detailed
             so a rebuild gives another layout (the         routing with the fix ran to its end with no
             partition's placement repeated byte for byte,  violation, and the top reached GDS (D27, D28).
             its tree did not; that partition, p15, signs
             off).
=== ======== ============================================== =============================================== ==============================

Findings from the rebuild of runs p16 and t40
---------------------------------------------

These came from a rebuild of both levels from an empty build folder (run
record "Runs p16 and t40").

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
D27 high     The top's final stage buffered a net over a    Fixed in the final stage (commits f5a476d,      t40's final stage logs (run
             limit beside its driver, which cannot mend a   54a4be0, 11b5650): a net over a limit gets a    record "Runs p16 and t40"); a
             long wire. The scan input of chain 12 is       buffer halfway to the loads that lie over 400   probe of the procedure on
             buffered at the south edge (1511.9, 5.5 um)    um from its driver, and a small driver          t40's routed database
             and reaches its first flop,                    (strength 1 or 2) one beside it as well
             u_axi_slave/req_wdata[13], and an antenna      (eco_buffer_far_loads). After its first pass
             diode at the north edge, 3.9 mm away: the ECO  t40 had no pin over a limit. Not changed: the
             stage put one buffer beside the driver in each chain's first flop still lies 3.9 mm from its
             of its rounds, three in a row, and the slew at port, since chains are stitched by location and
             the flop stayed at 2.520 to 2.665 ns against   not from their ports.
             2.507 ns; held_q[3] of a weighting unit (2.1
             mm to u_ref_select) stayed at 604.7 of 600 fF.
             The stage stopped on them in t39, and t40
             repeated it.
D28 high     Sizing in the final stage is undone by         Worked round, not fixed at the cause. Commits   t40's final stage logs and its
             routing: in round 0 of t39 and t40 the resized f5a476d to 42834d7: a sizing round is kept only sign-off (run record "Runs p16
             paths read +0.200 ns before their nets were    if the routed worst slack rises; registers that and t40"); t41's and t42's
             routed again and -0.235 ns after, since the    still end a setup miss get a delay cell on      final stage and sign-off (run
             net from rebuffer3898 (an sg13g2_buf_16 at the their clock pin where their hold and the paths  record "Runs t41, p17 and
             AXI slave) to u_regfile/fanout2159 came back   they launch keep 0.05 ns (useful skew), kept    t42")
             at 587 fF against 422 fF (its stage 0.805      only if the routed slack rises. On t40, with no
             against 0.376 ns). A third round made t37      sizing round, that took setup from -0.407 to
             worse, two did not close t39, and on t40 the   -0.142 ns (hold stopped core_rdata[13] and
             second round lowered the routed slack from     [14]). With one round, the default since
             -0.244 to -0.315 ns. The worst paths start at  ffc4d40, the stage ends at +0.003 ns on the
             u_axi_slave/req_write (axi_clk, clock at 4.30  same input (t41) and on the clean build (t42),
             ns) and end at u_reg_bridge/core_rdata         both signed off. Why the rerouted net grows is
             (core_clk, 3.92 ns); this was first read as    not traced, and the bridge's read path is not
             0.39 ns of skew left by matching the two       changed.
             units' means, which D29 corrects.
=== ======== ============================================== =============================================== ==============================

Findings from runs t41, p17 and t42
-----------------------------------

These came from the top's final stage with one sizing round on t40's saved
input (t41) and from one ``make signoff`` with the build folder empty at
the start (p17, t42) (run record "Runs t41, p17 and t42").

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
D29 medium   The 0.39 ns between the AXI slave's clock      Open; nothing changed. Ways to cut it: a        A probe on t41's final
             (4.304 ns) and the bridge's (3.918 ns) on the  shorter tree at the bridge (the taps' target    database with the flow's
             top's worst path, read in D28 as skew, is      follows the partitions' insertion delay), or a  extraction (latencies at every
             derate. On run t41's routed top (extracted,    register stage in the bridge's read path (an    register of the two units, and
             slow corner) the late latency of axi_clk at    architecture change, reviewed first). The read  the worst path to
             u_axi_slave's 87 registers is 4.080 to 4.112   path itself, from u_axi_slave/req_write through u_reg_bridge/core_rdata[8],
             ns, and of core_clk at u_reg_bridge's 84       the register file's read multiplexer to         +0.003 ns)
             registers 4.117 to 4.418 ns (the upper ones    core_rdata (7.7 ns of data delay), still has
             delayed by the useful-skew step). The path's   weak cells on it after the sizing round: a
             4.304 and 3.918 ns are those latencies under   nor2_1 and a nand3_1 with 0.67 and 0.72 ns of
             the SDC's late and early derates of 5%. The    slew.
             two clocks enter at separate ports, so no
             common clock path cancels any of it: each path
             from axi_clk to core_clk gives about 0.4 ns of
             its 8.68 ns to derate on 4.1 ns of unshared
             latency, which matching the two units' means
             cannot recover.
D30 low      The partition's flow does not repeat exactly   Open; not traced. Each rebuild's partition      The stage checksums of p16 and
             at a fixed thread count: p17, built at eight   signs off on its own run (p16 +0.216 ns, p17    p17 in their logs (run record
             threads from the same files as p16, has the    +0.215 ns), and the top's levels check reads    "Runs t41, p17 and t42")
             same databases up to placement and differs     the partition's own report, so a layout is
             from the clock-tree stage on, with the same    signed off as built; a rebuild is not promised
             log lines there, and ends with one             to equal an earlier one byte for byte.
             timing-repair buffer fewer (4,677 against
             4,678). The top built on p17's views gave the
             same routed database as t40 and the same final
             DEF as t41.
=== ======== ============================================== =============================================== ==============================

Review of the register bridge change
------------------------------------

The change of the register bridge (D34) was reviewed against the
requirements and the changed specification (Register access, and the
interface description's AXI4-Lite port and resets) alone, by working the
accesses and resets cycle by cycle, before it was built, and again after
the register file was given its own copy of the address (B13 to B15). The
reviews found the cycle table and the access times consistent, and no cycle
in which the two copies of the address differ while either is used. Its findings below were
answered in the specification, in the RTL (B5, B6) or left as they were,
with the reason.

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
B1  high     A core reset alone: the plan gave no rule that Held by the design, now written in the plan: in ``test=core_reset`` of the
             brings the toggles back in step, so the last   the first cycle after a core reset the bridge   locked bench passes on the RTL
             request (a one-byte write, or BIST start)      sets ack_toggle to req_toggle, so a left-over   of 33c916f: DELAY, written
             could be served again after the reset, and a   request is dropped, and the slave answers       last before the reset, reads
             request cut by the reset answered OKAY.        SLVERR while the core is not up.                its reset value after it, and
                                                                                                            a write cut by the reset is
                                                                                                            not performed
B2  high     An AXI reset alone: with the request registers Held by the design, now in the plan: while the  ``test=axi_reset`` passes on
             kept, a stale write could be copied and served AXI reset is asserted the bridge sets           the RTL; its last write before
             after the reset.                               ack_toggle to req_toggle, and the slave clears  the AXI reset leaves the
                                                            its toggle and request registers. The bridge    register's value as it was, so
                                                            copies req_toggle back, never its inverse, so a it would not show a replay
                                                            toggle reset in mid-access does not start a
                                                            request.
B3  medium   A core reset pulse of one cycle may be missed  Not changed: the synchronizers and their timing none
             by the slave, whose ready outputs then never   (interface, Resets) are as before this change.
             fall.
B4  medium   The AXI reset is synchronized on assertion, so Changed later: the port's readies and valids    ``test=axi_reset`` (E2)
             bvalid and rvalid stay high for three edges    fall with the pin (E2).
             after axi_aresetn falls, where AXI asks for
             low outputs during reset.
B5  medium   The read path from the bridge's copy through   The register file registers its read data       Locked bench on the RTL; at
             the register file's multiplexer back to        beside the multiplexer in cycle 2, and the      global routing of t43 the
             core_rdata is still one core cycle, with the   bridge takes them in cycle 3; the slave still   register file read path still
             wire from the north strip to the east column   answers at the second edge.                     started at the bridge copy
             and back on it (about 7.5 ns against 7.66 ns).                                                 (-0.002 ns), answered by B13
                                                                                                            to B15 (run record "Runs p18,
                                                                                                            p19 and t43 to t46")
B6  low      The toggle compare drove the load enable of    The copies load in every idle cycle, and the    Locked bench on the RTL; no
             about 49 copy flops, so logic remained on the  compare drives only the bridge's state.         path between the clocks among
             crossing.                                                                                      the eight worst of either
                                                                                                            clock at the first routed
                                                                                                            extraction of t43 and t45
B7  low      The direct crossings miss hold by about 0.1 ns The flow's hold repair pads them, written in    Hold +0.026 ns at the first
             at the fast corner under the derates on the    the plan.                                       routed extraction of t43
             two unshared trees.
B8  low      The plan's "ready outputs low before the core  The plan's section no longer says it; the       none
             enters reset" cannot be met in one phase.      interface keeps "at or before".
B9  low      The plan did not say when the bridge's busy    It falls with the flip of ack_toggle, now       ``tests/cases/axi_timing``
             flag falls, on which the access times rest.    written.
B10 low      Writes with the low strobes clear to a         Rows and a sentence added to the interface      ``tests/cases/axi_timing``
             partition, and unmapped addresses, were        (AXI4-Lite port).
             missing from the access times.
B11 low      The cycle in which a top write takes effect    The second core_clk edge after the accepting    ``tests/cases/axi_timing``
             was not given.                                 edge, now in the interface.
B12 low      The order of a read and a write waiting        The read is accepted first, now in the          none
             together after a reset was not given.          interface.
B13 medium   Second review, of the register file's own      Held by the design, now written in the plan:    Read in the RTL (the slave's
             address copy: an AXI reset of one cycle while  the slave takes a transaction only while the    accept condition); no bench
             the bridge serves a partition access, with the toggles are equal, the bridge is idle and the   run makes this case
             next transaction accepted at the edge at which core is up, so the next one is accepted after
             the bridge finishes, would leave the toggles   the bridge has set ack_toggle to req_toggle.
             equal and the new request unserved.
B14 medium   The ready outputs follow the second stage of   Held by the design, now written: the slave also ``test=core_reset`` (a read in
             the core reset synchronizer, so a transfer     waits for the bridge's core_up, which rises in  the first cycle after the
             could be accepted two cycles before the core   the first cycle after the core reset ends.      reset)
             logic leaves reset and then be dropped as left
             over.
B15 low      The text did not name the copy's load enable   The load enable (the bridge's busy flag) and    none
             and said that every wire between the column    the write path with its budget (about 5.4 of
             and the north strip ends at a register, which  8.68 ns) are written.
             a write's data do not.
=== ======== ============================================== =============================================== ==============================

Findings for release 1.1
------------------------

These came from a clean build of commit ead51aa on another machine, which
did not repeat runs p17 and t42, from probes on the databases of p17 and
t42, and from runs p18, p19 and t43 to t46 (run record "Runs p18, p19 and
t43 to t46").

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
D31 high     Builds did not repeat. Stage checksums of t42  The flops are ordered by name (commit 9c620d0). Four runs of the stage (two
             and p17 against those of a clean build of      No other script of the flow sorts handles;      checkouts, four and eight
             ead51aa on another machine agree up to         dictionaries keep the order of insertion, which threads) gave one database
             placement at both levels and differ from the   follows the database.                           (eb532f84...); probe runs f1A
             partition's clock-tree stage on (and, on the                                                   and f1B equal from the clock
             partition's views, from the top's resizer                                                      tree to the partition's final
             stage on). Two runs of the partition's                                                         DEF; runs p18, p19, t43 and
             clock-tree stage on one placement, in two                                                      t44 at 33c916f in two
             checkouts at the same time, gave two                                                           checkouts: every stage equal
             databases, and runs at one and eight threads                                                   through the top's detailed
             differed again. A probe writing a checksum                                                     route, the top's global-route
             after each step found the first difference                                                     database by 20 bytes with
             after the SRAM clock leaves                                                                    equal DEF and guides (run
             (flow/macro_clock_leaves.tcl): the capture                                                     record "Runs p18, p19 and t43
             flops were sorted with lsort -unique on their                                                  to t46")
             handles, whose text is a memory address, so
             the order in which they were moved to the leaf
             net changed from run to run, and the tree
             builder followed it.
D32 high     The buffer that the flow puts on each port     Every port buffer is moved beside its port      Placement of t43: every signal
             stood beside the port's loads: on t42          ahead of the resizer (flow/buffer_inputs.tcl),  port's farthest pin within 28
             scan_in[0] drove 3.0 mm of wire into an        so the long wire has a cell driver and gets     um (only the two clock ports
             sg13g2_buf_1 (input331) at u_pair0, and 16     repeaters; the ECO procedures buffer a          farther); a probe of
             signal ports had a pin over 500 um away. The   port-driven net halfway to its loads instead of eco_buffer_drivers on t42's
             resizer leaves a port-driven wire alone, and   stopping (flow/eco_procs.tcl) (commit 6247790). routed top buffered scan_in[0]
             the ECO stage of a clean build of ead51aa                                                      at (1525, 1463) um
             stopped on it (eco: scan_in[0] has no cell
             driver), with input331/A over its slew limit.
D33 medium   The top's chains were stitched by location     Each chain leaves its port and comes back       Placement of t43: first flop
             from the AXI slave on, so chain 12 began 4.3   (flow/scan_stitch.tcl, commit dad52c6): chain   141 to 682 um from its port,
             mm from its port (u_axi_slave/req_wdata[13])   12 up the column's westmost lane, across the    last flop 550 to 1,812 um, 854
             and the last flops of chains 13 to 15 lay 2.1  north strip, AXI flops first, and down the west flops a chain, two lockup
             to 4.0 mm from theirs (D27).                   strip; the others up one lane of the column and latches; chain table of the
                                                            down the next, lanes cut by x at equal counts.  test description from the next
                                                                                                            release build
D34 high     The top's worst paths crossed from axi_clk to  The bridge copies the request before decoding   Locked bench, coverage and
             core_clk through the register file's read      it and the register file registers its read     mutants on the RTL;
             multiplexer, 7.7 ns of data delay with 0.39 ns data (commit 33c916f), reviewed as a change of  ``tests/cases/axi_timing``;
             of derate on the unshared trees (D28, D29).    the architecture (Review of the register bridge t43 and t45 (no crossing among
                                                            change), then the register file's own copy of   the worst paths)
                                                            the address (d717f2d). Both trees keep their
                                                            die-wide latency, for the reason given in the
                                                            specification (Register access).
D35 medium   Flat timing with the kit's later standard-cell Open. The flow and sign-off read the platform's Comparison reports of the
             views (0.1.4) misses setup and hold (D24).     views. Closing against both sets needs the flow three corners (summaries in
             scripts/compare_liberty.py, run on the slow,   to repair against the later views' ranges too;  runs/reports,
             typical and fast corners of both sets, finds   not tried. Whether the ranges explain all of    liberty_views_summary.txt);
             the timing tables almost equal (at most 14.7   the misses was not measured.                    the fault test of the script
             ps, a21oi_1, slow corner; 10 cells over 1 ps),                                                 (tests/cases/liberty_compare)
             and the input capacitance ranges widened: 392
             of 412 ranges that were single values in 0.1.3
             now span up to 65% (sg13g2_slgcp_1 GATE +65%,
             nor2_1 +14 to +21%, nand3_1 +12 to +28%,
             buffers +6 to +12%). The timer takes the upper
             end for setup and the lower for hold, so the
             later views load every net more for setup and
             less for hold.
D36 high     Routing cost the top about 1.8 ns: on the      The top's estimate is fitted to the top's own   Probes on t42, t43, t45 and
             routed database of t43 the estimate on the     routed extraction (commit 49d6c86). On t45 (RTL t46 (run record "Runs p18, p19
             stored guides read -0.071 ns and the           of 33c916f) the routed top still read 0.96 ns   and t43 to t46"): t45 -0.503
             extraction -1.873 ns (TNS -85.2 ns). Over the  below its estimate on one path; on t46 (present estimated, -1.464 ns
             20 worst paths of t42 the routed wires follow  flow and RTL) it reads within 0.05 ns of it.    extracted; t46 -0.816 and
             their guides (0.94 of their length, layers as  What is left are the estimate's own misses,     -0.773 ns
             guided) and repeaters stand where they were,   about 0.77 ns in u_rank/run_q, for the ECO and
             but the long buses on Metal4 extract at 0.231  final stages.
             fF/um, 56% of it coupling, where the estimate,
             fitted to the partition, gave 0.154.
D37 medium   Every ECO routing opened 18 to 22 clock trunk  The wires of non-default-rule nets are removed  Probe of eco_closure round 0
             nets (D12), which the stage found in the       ahead of the first ECO routing of a session and on t42's routed database:
             extraction and routed again (22 in t43). A     routed again from their guides; each ECO stage  t42's changes, no open net (19
             routing pass with nothing changed opens them   now fails on any open net (commit 7463a4c).     before); no full ECO stage run
             too: the detailed router reads the trunk's                                                     yet
             wires back at the default width and without
             their pin tapers in its first run of a
             session, marks 231 spacing violations on the
             trunk's own jogs and stubs, and cuts the nets
             when it repairs them.
=== ======== ============================================== =============================================== ==============================

Findings on the AXI reset, the symbol tag and the first slot
-------------------------------------------------------------

These came from defects found in the RTL, the constraints and the view
writer (E1, E2, E5, E8, E10 to E12, E16), from reviews of the changed reset
and tag rules against the requirements and the specification alone (E3, E4,
E6, E7, E17 to E19), and from the work on them.

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
E1  high     A write withdrawn by the master as axi_aresetn A request is taken only at an edge at which the ``test=axi_reset``: writes
             fell was taken on the registered ready alone   slave's ready and the master's valids are high  withdrawn after one and two
             and performed: LOOP of branch 3 read 0x16      together.                                       edges, resets across no, one
             instead of 0x22, and a B response followed for                                                 and six edges; the previous
             a transfer that never took place.                                                              RTL fails it with 60 errors
E2  high     The readies and the B and R valids took the    The port's readies and valids are copies        ``test=axi_reset``: the five
             AXI reset from the fourth synchronizer stage:  cleared at once by the pin through a two-flop   outputs at every axi_clk edge
             a response was shown at edges with axi_aresetn synchronizer of their own, held until the       of an AXI reset; writes and
             low and after a short reset, for a transaction four-flop synchronizer has released.            reads accepted at A with the
             that the reset had dropped.                                                                    reset from A + 1 and A + 2
E3  high     Review of the change: with the asynchronously  The copies drive only the pins; the state, the  Sign-off of t47: crossings 9
             cleared ready deciding the handshake, a pin    handshake and the crossing registers follow     of 9 items pass, so the raw
             that falls just before an accepting edge could originals under the synchronized reset.         axi_aresetn reaches only
             flip req_toggle while the request registers                                                    synchronizer chains
             disagree, and the core would perform a mixed
             write.
E4  medium   Review of the change: a pulse that no axi_clk  The four-flop synchronizer samples the two-flop ``test=axi_reset``: each case
             edge samples cleared the port but never reset  one instead of the pin, and the port clear      with a pulse across no edge;
             the AXI logic, which then waited on a response holds until all four stages have passed the     an intermediate version with a
             that the clear had removed, or showed it       reset on. The AXI reset is released at the      two-edge gap failed it with a
             again.                                         sixth edge.                                     second read response
E5  high     The tag marked B + 128 for every boundary, but The tag marks the slot 1,024 before each        ``test=late_early,tag_jump``:
             a first lock (P moves by up to 576) and a new  boundary, placed by the D and P in effect, and  every tag against the stimulus
             D take effect at the boundary that the old     no boundary period shorter than 1,024 slots is  across a first lock, D 636 to
             values placed: in one case the tag fell on     tagged (Symbol tag and reference stream).       49 and back, a lock lost and
             symbol position 627, in another on 715.                                                        retaken, a period of 1,024; 14
                                                                                                            errors on the previous RTL and
                                                                                                            model
E6  low      Review of the change: the stated spacing was   Spacing is stated for successive tags while     ``test=tag_jump`` checks every
             wrong across a change of D (2,176, not 2,175)  locked: 1,151 to 1,153 with D unchanged, never  locked gap against these
             and across a lock lost and retaken, and a      under 1,024, at most 2,176 across one change of bounds
             change of reference cannot shorten a period    D.
             while locked.
E7  low      Review of the change: a tagged window that     Stated in the specification; the tag stays on   none
             begins within 64 slots of a first lock or a    the body start.
             change of D holds that boundary's transients
             (reloaded taps' zero outputs, steps of d).
E8  medium   With TAPS = 6, a first valid two cycles into   The partition's phase counter waits at phase 0  ``make first-slot`` (TAPS = 6,
             the partition's free-running phase count made  for its first in_slot.                          first valid in each phase; 10
             branch 0 write x(0) at word 2, so window 0's                                                   errors on the previous RTL);
             QUALH, QUALL, PEAK and ANGLE of local branch 0                                                 the same resets at TAPS = 4 in
             were wrong in every partition.                                                                 ``test=core_reset``
E9  low      The bench's core resets always released in one core_reset takes a release offset;              ``test=core_reset``
             phase of the slot grid, and QUALH and QUALL of check_reports compares them with the model's
             reports that are not valid were never          window q.
             compared.
E10 high     No sign-off mode timed scan_en: func, capture  The shift mode leaves scan_en free and times it ``make scan-enable`` on p22
             and bist held it at 0 and shift at 1, so the   at the 40 ns shift period.                      and t47 (test description,
             scan enables of every scan flop and clock gate                                                 Test modes); its fault
             went untimed, while patterns switch scan_en                                                    (scan_en held) fails it;
             between the last shift and the capture.                                                        sign-off's shift mode times
                                                                                                            the network in p22 and t47
                                                                                                            (slack passes)
E11 medium   The timing views were timed on the flow's      Each corner's view is timed on that corner's    ``make handoff`` on p22 and
             nominal extraction at every corner, while      extraction, formed as sign-off forms it, one    t47: 14 views a level,
             sign-off scales capacitance by 1.12 and 0.88,  corner a session.                               capacitance scaled 1.12 and
             so the slow view was short and the fast view                                                   0.88
             optimistic for hold.
E12 medium   The views listed as functional were written    Functional views (func.sdc first) for the       ``make handoff`` on p22 and
             with test_mode and scan_en free, so the top's  hand-off; merged views, test pins free, under   t47; the top's sign-off of t47
             reset pins carried the test-mode bypass arcs.  the old names for the top's own flow and        read the merged views; ``make
                                                            sign-off.                                       scan-enable`` fails on a
                                                                                                            partition view without scan_en
                                                                                                            checks
E13 low      The AXI timing test drove its inputs at the    The test samples outputs half a cycle before    ``make axi-timing``: access
             clock edge, and Verilator let a dropped valid  each edge and drives inputs 1 ns after it.      times 2, 2, 2, 3, 4, 2 as
             reach the slave at that edge; the old take on                                                  before
             ready alone hid it.
E14 low      With q the sum of the magnitudes of Sr and Si, Not changed.                                    none
             P can settle a few samples after the true
             symbol end (peaks up to 657 for symbols ending
             at 653 in the bench's plain stimulus), so the
             FFT window can start a few samples late.
E15 low      The flow's and the ECO procedures' extraction  Not changed.                                    none
             take the database's cut resistance, a tenth of
             the LEF's, for vias that the LEF does not
             define; sign-off and the views take the LEF's.
E16 high     After an AXI reset pulse that no edge saw,     A request is taken only at an edge at which the ``test=axi_reset``: both
             with a write shown at the edge before it and   own ready and the valids are high, the valids   cases, 3 errors on the
             its ready low, the slave's own ready rose for  were high at the edge before and the AXI        previous RTL; the early-output
             that write while the pins showed the port      reset's early output is high (plan, Clocks,     term, for a first stage that
             cleared, and the slave took a new write two    resets and modes).                              settles late, is argued in the
             edges after the pulse: LOOP of branch 3 read                                                   plan and not simulated
             0x74 instead of 0x22 once that write was
             withdrawn in a second reset, and a read of
             CTRL waiting beside a write of 0x805 returned
             0x805 before the write was accepted.
E17 medium   Review of the change: if axi_aresetn falls so  Not changed. Closing the window would hold      none
             close before an edge that the master's dropped every request until the synchronizer has seen
             valids reach the pins after it, a request      the pin, two axi_clk cycles more on each
             whose ready was high before the fall is taken  access. The interface (Resets) requires the
             at that edge, with the pins' ready already     valids low by the first edge after the fall and
             cleared, and a write is performed.             states the outcome, that of a fall just after
                                                            the edge.
E18 low      Review of the change: with a pulse narrower    No change needed: a ready is high for one cycle none; argued in the plan
             than the port clear's clear-to-output time and and is raised only from valids registered at
             the first chain stage settling late, a ready   the edge before and while the early output is
             held high from before the pulse would take a   high, so the ready at the third edge is low and
             request at the third edge, before an AXI reset at the fifth it was raised while the early
             that then lasts one cycle.                     output was low. A reset of one cycle still
                                                            clears every AXI register. The plan states the
                                                            ready's inputs and the late case.
E19 low      Review of the change: a master that raises     Not changed: the AXI reset that follows every   none
             BREADY or RREADY while the port is cleared can such clear drops the response anyway. Stated in
             end a held response inside the slave at an     the plan.
             edge at which the pins no longer show it.
=== ======== ============================================== =============================================== ==============================

Findings on antennas and two RTL faults
---------------------------------------

These came from a strict antenna check of the top's GDS and from two one-line
RTL faults that passed every bench run. The faults were not in the RTL; the
bench lacked the checks that show them.

=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
G1  high     On the top's GDS (commit 4a65cd0), u_pair0's   Diodes before global routing beside every       make antenna on p24 (no item
             reg_addr[0] reached a cumulative ratio of      partition input, every gate that an input       over 220, 8 standing at 200.2)
             1,360 on Metal4 against 200, counted with the  drives and every SRAM input, again after the    and t49; make antenna-fault in
             partition's gates and a driver or diode        partition's ECO repair (plan, Antenna           CI (an 800 um Metal4 wire
             protecting only from the metal that joins it.  protection); the top's diodes beside partition  joined to its driver on Metal5
             Sign-off's antenna check and the flow's repair pins and the gates that partitions drive stay.  fails with 664.7)
             see the partition as its abstract and an SRAM  make antenna checks each level's GDS and stands
             as its LEF, so neither showed it.              in for sign-off's antenna check
                                                            (signoff/pending).
G2  medium   A register file whose STATUS.ERR bits cleared  The bench's valid_slip run writes ID, CTRL and  test=valid_slip; make
             on any write with byte 0 enabled (write_status STATUS without byte 0 while ERR reads 0x48, and rtl-faults in CI (the fault
             || wstrb[0] in place of &&) passed every bench needs 0x48 after each, and 0x40 after a write   fails with STATUS.ERR after a
             run: no run wrote another register while an    of 0x08 to STATUS. No RTL change.               write of ID reads 0x00000040)
             ERR bit was set.
G3  medium   A BIST controller that did not load its hold   The test description fixes the edge of DONE at  test=bist_stuck and
             count on start (hold of eight cycles in place  the ports (Memory BIST), and the bench checks   test=bist_traffic; make
             of three after reset) passed every bench run:  every read of BISTSTA against it, with reads    rtl-faults in CI (the fault
             the bench bounded the run only by 5,224 cycles accepted 5,130 and 5,132 cycles after the start fails with BISTSTA reads
             from the start write.                          write. A hold one cycle short is not seen,      0x00000002 when accepted 5132
                                                            since axi_clk edges fall on every second core   cycles after the start write)
                                                            cycle. No RTL change.
=== ======== ============================================== =============================================== ==============================

Review of the peak search change
--------------------------------

The split search of H1 was reviewed against the requirements and the changed
specification (Peak search and report, Timing loop) alone, by working symbol
ends at 0, 1, 20, 21, 127 to 129, 1,023, 1,024, 1,130, 1,148, 1,150 and 1,151
with neighbouring symbols of 25% more and less prefix energy, drifting symbol
timing in both directions, restarts, BIST holds, branches out of step and the
report times. It found the steady state of H1 right at every one of those
ends, p moving by one sample under fold when the timing drifts across the
edge, and the settling at slot 19 of the next window 12 slots ahead of the
report at t_end + 32. H2 came from the bench on the first form of the change.
The review did not check the CORDIC, which now takes the window angles from
slot 20 on. Worked by reasoning, two window jobs and two phase jobs of 20
cycles each, with one window job started again after a phase job, end by
slot 47, ahead of the results at t_end + 64. No bench run places a boundary
between slots 20 and 47 of a window, so that case is not tested.


=== ======== ============================================== =============================================== ==============================
id  severity failing case                                   fix                                             cover
=== ======== ============================================== =============================================== ==============================
H1  high     OFDM on every branch (600 QPSK subcarriers,    Main search over slots 0 to 1,023 and tail      test=ofdm_edge (d of the late
             prefix energy varying by about a tenth between search over the last 128 slots, with head and   branches within 32 of branch
             symbols), five branches ending their symbols   tail verdicts that take only a whole peak (Peak 0's minus 320 at 16
             at window index 1,150 and three ten samples    search and report). The late branches read d of boundaries, PEAK within 8
             later at index 8. The window's largest q was   -308 to -328 against branch 0's 9 to 20.        samples of the symbol end in
             often a partial rise at slot 1,151 or a                                                        every window); fails on the
             partial fall at slots 0 to 3, so the late                                                      previous RTL with DELTA of
             branches got e = -1 in place of -10 in those                                                   branches 4, 6 and 7 is -182
             windows and d settled at -142 to -194 against                                                  -182 -182, expected -320 +- 32
             -320, about five samples off.
H2  high     The first form of the change took the tail     The tail replaces the main search's maximum     test=late_early,
             whenever neither verdict owned its part. For a only with a larger q, except in the case of H3. test=workload,
             peak in the body both verdicts compare noise,                                                  test=carrier_phase and
             and late_early's window 3 reported branch 7's                                                  test=ref_loss failed on the
             tail (q 338,673 at slot 1,151) over its body                                                   first form
             peak (q 2,471,445 at slot 443): coherent gain
             0.725 against 0.900.
H3  medium   The first valid window after a restart has no  A main maximum that lies before slot p_tail -   test=ofdm_restart (symbols
             valid report before it, so its head is owned.  1,024 of an owned tail and has less than twice  ending at 1,130, the one in
             With symbols ending at 1,130 and the one       its q is the fall of the previous symbol's copy window 1 with 80% of the
             before carrying 1.25 times the prefix energy,  of that peak, and the tail is taken.            previous prefix energy; PEAK,
             q at the window's first slot (1.035 Q0, the                                                    QUALH and QUALL of window 1);
             fall) beats the own peak Q0 in the tail, and p                                                 fails with the rule taken out
             is 0, 22 samples off, for one window.                                                          of a copy of the RTL and model
                                                                                                            (PEAK reads 0, expected 1130
                                                                                                            +- 8)
H4  low      The tail counts as owned when the first 20     None. A report before a BIST hold is used once, none
             slots of the next window are not exact. A BIST and the restart clears the loops. A branch out
             hold from t_end + 11, with the next symbol     of step sets STATUS.ERR, and with kt above 0
             ending at slot 15 and 1.25 times the prefix    one report moves d by a fraction of its error.
             energy, gives a valid report with p = 1,151,
             16 samples off. A branch out of step in those
             slots (samples taken as zero) can likewise
             come out owned, and the report is still
             eligible, since the branch was in step at
             t_end.
H5  low      Branches on opposite sides of a window edge    None. Ranking works on one window of reports.   none
             report different symbols in one window (those  Windows placed around P for each branch would
             ending at 1,150 the window's own symbol, those need a window and a report time for each branch
             at 8 the symbol before). Ranking and weights   at the top.
             then compare symbols whose prefix energies
             differ, so weights are off by up to about 12%
             at 25% more energy, and with a margin of 3 the
             reference can change. This held before the
             change too.
H6  low      The added sentence of Timing loop called e the The sentence now names P.                       none (text)
             branch's offset from the reference. After a
             reference change P moves by one sample per
             boundary, so e is the offset from P.
=== ======== ============================================== =============================================== ==============================
