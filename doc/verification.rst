Verification
============

The design is verified by one self-checking testbench at the top level
(``dcb_tb``), written from the specification and not from the RTL. It drives
the pins only and compares every output sample, bit for bit, with a reference
model of the whole datapath (``dcb_model_pkg``). The model works per slot and
follows the specification's arithmetic, slot and boundary rules. The
partition is tested where it stands, as the four instances inside the top.

Stimulus
--------

The transmitted signal is a sequence of OFDM-like symbols: 1,024 samples of
random phase and constant envelope, preceded by a 128-sample cyclic prefix
copied from the end of the symbol. Each branch sees it with its own integer
delay, carrier phase, frequency offset, gain and a small noise. Register
writes are placed away from boundaries and window ends, where the
specification leaves a few cycles of freedom, so that the model's outcome is
exact. Besides the comparison with the model, runs that exercise the loops
also check the combined output against the transmitted signal itself
(normalized correlation of at least 0.95 and a coherent gain of at least 90%),
so that a sign error shared by the model and the RTL is caught. With a loop's
sign flipped in a copy of the model, these checks fell to correlations of 0.43
(timing), 0.90 with a coherent gain of 0.31 to 0.37 (phase) and 0.69
(frequency).

Every run also holds the output framing to the specification. ``out_valid``
must stay low from the end of a core reset until the output of slot 0, which
comes 27 cycles after the first branch valid, and ``out_sym_start`` must never
be high without ``out_valid``.

Runs
----

============== ==================================================================== ===============
run            checks                                                               review rows
============== ==================================================================== ===============
workload       sustained traffic on eight branches with different delays and        R3, V7, V9,
               phases; prints ``output_interval_cycles`` and                        V10
               ``fixed_latency_cycles`` (per branch, all equal); the activity for
               power
bist_stuck     BIST with a stuck bit in one macro's model: exactly that fail bit    R8, G3
               set, read over AXI4-Lite; a second start is ignored; every read
               of ``BISTSTA`` against the edge of ``DONE`` (test description,
               Memory BIST), with reads accepted 5,130 and 5,132 cycles after
               the start write; prints ``bist_cycles``
core_reset     core reset alone in mid-traffic, AXI access in the first cycle after R2, V12, S6,
               it; ready low during reset; test-mode reset bypass; a read and a     E8, E9
               write cut by a core reset answered with SLVERR; core resets with the
               first valid in each phase of a slot, with window 0's reports checked
               (``make first-slot`` runs them with six taps)
axi_reset      AXI reset alone in mid-traffic, configuration and data flow kept;    S6, V11, E1,
               alternating read and write priority; partial byte strobes; responses E2, E4, E16
               held by a low ``s_axi_bready`` and ``s_axi_rready``; a write
               response held across an AXI reset is dropped as ``axi_aresetn``
               falls and the write is performed; writes withdrawn in an AXI reset;
               transactions dropped by short AXI resets, pulses that cross no edge
               included; responses held across an AXI reset with both readies low
               for 16 edges after the release; the port's readies and valids at
               every edge of an AXI reset; after a pulse that no edge sees, with a
               write waiting and its ready low, a new write withdrawn in a second
               reset and a read and a write of CTRL kept until accepted;
               addresses without a register read zero and ignore writes
carrier_phase  branches at distinct carrier phases, two of them 180 degrees apart   R1, V3
rank_swap      two equal-quality branches trading rank; tag moves by at most one    R4, S4, V8
               sample per symbol; weights change only at boundaries
window_edge    symbol timing drifting through the window edge in both directions;   R5, S2, V4
               tags 1,151 to 1,153 samples apart; with D = 62 the boundaries
               fall one slot before, at and after the slot at which a window is
               ready
ofdm_edge      follows ``window_edge`` in its run; OFDM symbols of 600 QPSK          H1
               subcarriers on every branch, three branches ten samples late, so
               that their symbols end at window index 8 while the reference's end
               at 1,150; the late branches' d within one sample of the reference's
               minus 10 samples at 16 boundaries, with the lock and reference kept;
               ``PEAK`` of every branch read in every window from window 1 on and
               held to 8 samples of the branch's symbol end, with the symbol that
               ends in window 1 at 80% of the prefix energy of the one before it
ofdm_restart   follows ``ofdm_edge`` in its run; after a core reset, OFDM symbols   H3
               ending at window index 1,130 on every branch, the one that ends in
               window 1 at 80% of the prefix energy of the one before it, so that
               window 1, the first valid window, opens with the larger fall of
               window 0's last peak (checked by the bench's own correlator, whose
               tail q must equal ``QUALH`` and ``QUALL``); ``PEAK`` of every
               branch in windows 1 to 3 held to 8 samples of the symbol end
valid_slip     one branch's valid shifted by one cycle in mid-traffic; weak         R6, V1, G2
               branches that exercise the CORDIC's normalization; two branches
               clipped at the pins that saturate the interpolator and rotator;
               the second branch of a partition out of step for three slots;
               ``STATUS.ERR`` kept through writes of ID, of CTRL and of STATUS
               without byte 0, and cleared bit by bit by a write of ones
delay_limits   D at, just inside and just outside both ends; CFG_ERR; D changed in  R7, V4, V6
               mid-traffic; fixed latency at the smallest and largest D
bist_traffic   BIST started in mid-traffic, outputs after the restart against the   R2, R8, S5,
               model; no functional access at any macro during BIST; the SRAM rule  G3
               of no access around ``A_BIST_EN`` changes, asserted in the bench's
               macro models; every read of ``BISTSTA`` against the edge of
               ``DONE``, one accepted 5,132 cycles after the start write
late_early     branches arriving early and late; symbols line up with the reference S1, V2, V13,
               and the output correlates with the transmitted signal; followed in   E5, E6
               the same run by ``tag_jump``, which checks every tag against the
               stimulus across a first lock, changes of D and a lock lost and
               retaken
ref_loss       the reference branch's valid stops; another branch takes over at     S3, V5
               the next update
============== ==================================================================== ===============

The macro models that every run reads are kept as test inputs in
``tests/cases/sram``, together with the four-state models of the netlist
simulations, and the clock-gate and flop models of those simulations are in
``tests/cases/cells``. All of them were written for this project from the
kit's macro and cell descriptions. The bench sets their stuck bits and
switches their SRAM rule check through ``dcb_macro_pkg``, which stays with the
bench in ``tb``.

Results
-------

The figures below come from the sign-off run of p25 and the same checks of
the top run alone on the RTL of commit 2c1a560, whose RTL and bench are
those of this document. The twelve runs take about 17 s of
simulation together.

=========== ========================================================= ==========================================
check       command                                                   result
=========== ========================================================= ==========================================
bench       ``signoff run signoff/dcb.toml --only bench``             12 of 12 runs pass;
                                                                      ``fixed_latency_cycles`` 27 on every
                                                                      branch (limit 32),
                                                                      ``output_interval_cycles`` 4,
                                                                      ``bist_cycles`` 5,145 to 5,158 (limit
                                                                      39,999)
coverage    ``signoff run signoff/dcb.toml --only coverage``          lines 99.5% (1,756 of 1,764),
                                                                      branches 99.2% (764 of 770)
coverage    ``signoff run signoff/branch_pair.toml --only coverage``  lines 100% (876 of 876),
                                                                      branches 100% (408 of 408)
mutants     ``signoff run signoff/dcb.toml --only mutants``           28 of 30 over all modules (bar 26),
                                                                      19 of 20 in control logic (bar 14)
mutants     ``signoff run signoff/branch_pair.toml --only mutants``   27 of 30 over all modules (bar 26),
                                                                      17 of 20 in control logic (bar 14)
=========== ========================================================= ==========================================

The coverage bars are 90% of lines and of branches. ``make coverage`` runs
both coverage checks, each with its own folder under ``build/ci``, and takes
about 75 s on four cores.

Coverage
~~~~~~~~

Every line and branch of the partition is reached. The six branches of the
top that no run reaches cannot be reached in functional mode:

============================================ ==========================================================
branch                                       reason
============================================ ==========================================================
``dcb_normalizer.sv`` lines 108 and 110,     The largest weight has bit 15 set, so the sum of the
saturation high and low                      weights is at least 2^15. With every z_b within 16 bits
                                             the normalized value then lies within -32,768 to 32,767
                                             before saturation, and the two roundings add less than
                                             one output step.
``dcb_bist_ctrl.sv`` line 133 and            No state code above the last state is ever assigned.
``dcb_rank.sv`` line 315, ``default`` arms
``dcb_bist_ctrl.sv`` line 75, idle without   The register group is clocked through a gate whose enable
a start, and ``dcb_rank.sv`` line 178,       is the condition itself, so the arm is taken only when
engine with neither a report nor a root      ``scan_en`` opens the gate. In shift mode the netlist's
                                             flops shift instead, so the arm has no function to check.
============================================ ==========================================================

Mutation
~~~~~~~~

The bench catches 28 of 30 mutants of the top over all modules and 19 of 20
in control logic with the RTL and bench of commit 2df3da2. The run took 387 s
on four cores. It proved three more of the top's mutants equivalent
(``product`` of an interpolator, ``held_cos`` of a rotator and ``update`` of a
correlator without reset). In the partition the bench caught 26 of 30 and 17
of 20 with the RTL of commit c6ef99b, figures that equal those of its full
sign-off run (run p7). The check set aside six mutants by its own rule and
drew others in their place: at the top ``first`` without reset in a pair
weight and ``busy`` without reset in the divider, in the partition the
correlator's ``phase``, lane 1's ``d_step`` and ``mem_wen`` without reset,
and a clock gate's test pin stuck at 1. The check lists each
mutant's change and verdict in ``mutants/mutants.csv`` of its output folder,
``mutants/mutated.v`` holds every mutant behind a select, and
``mutants/runs/N.log.cmd`` repeats the last run of mutant N.

Two survivors at the top were answered with tests.
``stage2_n`` stuck at 1 in the AXI reset synchronizer keeps an AXI reset from
ever reaching the slave's state outside test mode. It first survived because
the ``axi_reset`` run reset the port with no response pending. The run then
held a write response with ``s_axi_bready`` low across an AXI reset. The
port's readies and valids are now cleared by the pin itself, so that response
no longer shows the mutant. With the mutant put into a copy of the RTL, the
run fails in its withdrawn writes with ``write withdrawn after 1 edges, reset
across 0: 0 write and 2 read responses where the first read alone is
answered`` (146 errors).

The slave's ``rvalid`` without reset survived because ``s_axi_rready`` was
high after every AXI reset, and with the ready high the slave drops a stale
response without showing it. The run now holds a read or a write response with
both readies low across AXI resets of no, one and six edges and keeps them
low for 16 edges after the release. No valid or ready may rise, the write
must have been performed and the first access after the reset must be the
only one answered. The mutant fails with ``read of 0x000 held across an AXI
reset of 0 edges: bvalid 0, rvalid 1, awready 0, arready 0 7 axi_clk edges
after axi_aresetn rose`` (66 errors). ``bvalid`` without reset, tried in a
copy of the RTL, passed the previous bench and fails the same check with
``bvalid 1`` (33 errors).

The partition catches 27 of 30 and 17 of 20 in the sign-off run of p25
(RTL of commit 2c1a560). The survivors below were traced against every input
that the top can give,
including a core reset in mid-traffic, an access in the first cycle after a
reset, BIST runs and any weights and samples. None of them changes a port or
a register of the register map, so they stay listed without a test.

=============================== ========================================================================
survivor                        why no input of the top can show it
=============================== ========================================================================
top: bit 5 of the adder tree's  The rounding constant 8,192 has no bit below bit 13, so bits 12:0 of the
first sum                       biased sum are those of the first sum and carry nothing upwards.
``half[0] + half[1]`` stuck at  ``rounded`` takes bits 34:14 only. In a copy of the bench with a probe,
0                               bit 5 was set in about half of the sums and ``rounded`` never changed.
top: ``decide_start`` inverted  ``q_best`` then loads in the first step of a decision instead of at its
for ``q_best`` in the update    start. It is read only in the second step, by the margin comparison, and
                                the pending window that it copies cannot change between the two cycles,
                                because no load starts while the countdown is at 4 or 5 or a decision is
                                busy.
top: ``result_valid`` stuck at  The flag then follows the angle unit's current job. It is high from the
1 in lane 1's ``theta_done`` of start of lane 1's phase-offset job until the next job starts, and
partition 2                     ``theta_new`` is taken in every such cycle, last from the finished job
                                and with the same kp. ``theta_pending`` then stays set across the
                                apply. theta changes only at a restart and at slot B + 16, and lane 1's
                                job of boundary B always ends before B + 16, so every apply loads the
                                value that the correct flag gives. In a copy of the bench with a probe
                                and the change in all four partitions, every lane's theta changed in
                                the same cycles and to the same values as on the unmutated RTL in all
                                runs, BIST holds included.
partition: ``started`` stuck    Lane 1 loads before slot 0 from the slot control's reset values. Only
at 1 in lane 1's load           ``s1_next_delay``, ``delay_next`` and ``s1_delay`` differ (64 for 0), and
                                they reach only the delay line's address and bank while every macro
                                enable is low. The restart in slot 0 reloads all three, and the restart
                                slot's output is zero.
partition: ``slot_delay[4]``    The restart slot's tap read comes from an address 16 samples away when
stuck at 1 in lane 0's          bit 4 of D is clear. The output stays zero until t - N - 2 reaches f, at
restart load                    least 35 slots, and four later reads have refilled the tap cache by then.
partition: the done report's    Report validity depends only on the restart and the BIST hold, which all
valid flag stuck at 1 in lane   four partitions see alike. When one report is not valid, none is, so the
1's ``window_valid``            top's eligible set is empty and the lock is cleared at that boundary.
                                The update needs the lock, so the flag is never used.
partition:                      After a core reset the stale upper half of branch 1's real reference sum
``g_acc[2].upper`` without      is cleared by the restart's first term in slot 5. The sums are read
reset                           only at a period end, and the first boundary after a reset is slot 1 + D
                                or later.
partition: ``!s1_next_jump``    At a boundary that changes D, a jump of d whose whole part rises by one
stuck at 1 in lane 1's          is taken as a step up, and that slot's tap read is skipped. The output
``step_up``                     is zero in the boundary slot and the three after it, and the next four
                                reads refill the cache first. ``carrier_phase`` makes this jump on
                                branch 1 (in its slot 2,369) and passes with the mutant.
partition: lane 0's delay       ``delay_next``, ``step_up`` and ``step_down`` then load in every cycle.
gate enable stuck at 1          Their inputs change only in lane phases 0 and 2, and they are read only
                                at the lane load in phase 0, which sees the phase 3 value either way.
partition:                      A core reset in the slot after ``ref_sym`` leaves it at 1, so the
``boundary_in_two`` without     partition sees a boundary in slot 1. ``ref_delay`` is then at its reset
reset                           value, so D does not change, and the phase sum that the boundary closes
                                is zero (outputs zero after the restart, no reference). Its angle is 0,
                                so theta stays 0.
=============================== ========================================================================

The sign-off run of p25, with the split peak search, drew the partition's
survivors above (``slot_delay[4]``, the ready report's valid flag in lane 1's
``window_valid``, ``!s1_next_jump``, the delay gate enable and
``boundary_in_two``) and one in the new logic, which stays without a test. In
``main_is_fall`` the constant 1,024 read as 1,025 (``{1'b0, final_peak} +
12'(SYMBOL_LEN - CP_LEN)``) changes the choice only when the main search's
maximum lies exactly 1,025 slots before the tail's and is at least the
tail's q, since a larger tail is taken by the first term either way. That
slot is the last of the fall of the previous copy of the tail's peak, which
holds one of its 128 products there, so with a symbol in the window the
tail's owned peak is larger and the mutant cannot show. It can show on a
branch that carries noise alone, where both choices report noise. A bench
run would need such a branch with the two maxima 1,025 slots apart, which no
run sets up.

Flow checks
-----------

Two checks of the project's own hold the placed databases to the plan, and
each was seen to fail on a bad input:

* ``flow/check_placed.tcl`` fails on an unconstrained endpoint, an output
  without a delay, a constraint of the flow or of any mode that matches
  nothing, an illegal macro and an unconnected supply. Its first run found
  4,150 supply pins of cells added after the power grid unconnected, which a
  ``global_connect`` after detailed placement fixed. A mode file naming a
  port ``test_mod`` failed it with ``FAIL constraint of mode func matches
  nothing``.
* ``scripts/check_floorplan.tcl`` holds utilization, keep-outs, pin sides,
  macro orientation, scan chains and routing layers to the plan. It failed on
  a database with a wrong top routing layer and a macro in R0 where MX is
  planned, and on a chain that changes clock without a lockup latch. CI runs
  it on a copy of the configuration with a wrong top routing layer and needs
  it to fail (``make floorplan-fault``).

A third reads each level's GDS. ``scripts/antenna_check.py`` (``make
antenna``) runs the kit's antenna deck, changed so that a driver or a diode
protects a gate only from the metal that joins it, on the whole GDS with the
SRAMs' and the partitions' metal and gates. Sign-off's antenna check runs
``check_antennas`` on the routed database, which knows a partition and an
SRAM only by their LEF, so this check stands in for it (signoff/pending). A
cumulative ratio up to 1.1 times its limit (220 against 200 on metal) is
listed and does not fail it, since this reading counts more than the kit's
deck. It fails on a missing report, a failed or timed-out run and an item
without its ratio. CI builds an inverter whose driver joins its 800 um
Metal4 wire only on Metal5 and needs the check to fail with a ratio of 664.7
on Metal4, and to pass once a diode beside the inverter joins it on Metal1
(``make antenna-fault``).

Netlist simulations
-------------------

Three simulations of the project's own run on the netlists of both levels,
the top's with the four partitions' netlists in place (``make netlist-sim``).
In run t9 the top's netlist is the routed one that sign-off writes, with the
partition's signed-off netlist of run p7. The simulations read the netlists
only, so the routing violations of run t9 do not enter them. Run t6 had run
them on the top's netlist after global routing, with the same results but
827, 827, 827 and 828 flops in the top's chains. Standard cells come from the kit: Verilator takes
models built from the typical Liberty view by Yosys, with a clock-gate model of
the project's own, and Icarus takes the kit's Verilog models with a 0.1 ns
clock-to-output on every flop. The SRAMs are the bench's models.

=============== ================================================ =================================== ====================================
target          what it checks                                   result, run t9 with p7              bad input that fails it
=============== ================================================ =================================== ====================================
``scan-sim``    a random sequence through each of the 16 chains  every chain returns its sequence    one chain link cut
                in shift mode returns unchanged after exactly    after 1,095 cycles (partition
                the chain's length                               chains) or 843, 843, 843 and 844
                                                                 (top chains)
``reset-sim``   four-state power-up (Icarus): no control output  11 control outputs known from cycle an X forced into ``out_valid``'s
                unknown after the resets, reports after the      15 to 5,501; 41 registers read back register
                first window known (design review R2)            known
``bist-sim``    BIST over all 20 macros started and read over    all 20 macros pass in 5,142 cycles  a stuck bit in one macro
                AXI4-Lite, under 40,000 cycles
=============== ================================================ =================================== ====================================

Each bad-input target (``scan-sim-fault``, ``reset-sim-fault``,
``bist-sim-fault``) passes only when its check fails with the expected line.
The scan simulation covers shift only; capture is not simulated. The reset
simulation covers power-up with both resets; each reset alone is left to the
RTL bench.

Reports
-------

``make reports`` runs three reports of the project's own on the sign-off
outputs. Flat timing links the top's netlist with the four partitions'
netlists, reads each level's extracted parasitics (the partition's once for
each instance) and times every mode at every corner, one session each; its
verdict fails on any setup or hold miss, any failing endpoint, an empty
figure or a missing session (before this verdict, the report stated a miss
without failing on it). The
SRAM path report gives the setup slack of every path into and out of each
macro at the slow corner in ``func`` against 0.2 ns, and the skew between a
macro's clock pin and its capture flops against 0.15 ns. The floorplan report
gives the utilization at the start of placement against 52%, the channels
against 40 um and the hold cells in each macro band. Each has a ``-fault``
target that passes only when the report fails on a bad input (a missing
SPEF, a required slack of 2.0 ns, a wrong utilization target, a moved
macro or partition). The flat-timing verdict's own faults (a table with one
setup miss, one hold miss, one empty figure, one session left out, each
against the same table without it) need no layout and run in ``make ci``.

The access times of the AXI4-Lite port (interface description, AXI4-Lite
port) are measured on the RTL by a directed test written from that
description (``tests/cases/axi_timing``). It counts the ``axi_clk`` edges
from the accepting edge to the rise of each response over the six kinds of
access, and fails on any other count, an error response, a wrong read-back
or a time-out. The same test with one figure changed must fail
(``axi-timing-fault``). ``scripts/compare_liberty.py`` compares two Liberty
files cell by cell (timing tables, input capacitance and its ranges) and
stops on a file or table that it cannot read. Its fault test
(``tests/cases/liberty_compare``: two small made-up libraries with one arc
12.5 ps apart, and a malformed one) and both AXI runs take seconds and run
in ``make ci``.

The SRAM path and floorplan reports ran on the partition (run p7, figures in
the run record) and the floorplan report on the top of run t9 (clean, with a
59.04 um west strip, 19.74 to 20.16 um channels and a 399.36 um east
column). Flat timing ran on the routed top of run t9, whose detailed routing
ended with violations (``runs/t8_t9_wider_top.rst``), with the partition's
signed-off netlist and extracted parasitics of run p7 in all four instances
(``runs/reports/t9_flat_timing.csv``).

========= ============== =============== ================ ===================
mode      corner         setup WNS (ns)  hold WNS (ns)    boundary, worst
                                                          setup / hold (ns)
========= ============== =============== ================ ===================
func      slow           -9.822          -1.320           -1.329 / -0.050
func      fast           +1.831          -0.729           +2.767 / -0.274
shift     slow           +13.593         -1.319           +28.968 / -0.540
capture   slow           -9.822          -1.320           -2.352 / -0.540
========= ============== =============== ================ ===================

The worst setup paths lie inside the top, in the weighting partial products,
whose wires detour around the congestion of the east column. Paths into the
partitions keep +1.527 ns of setup in ``func`` at the slow corner, and paths
out of them miss by 1.329 ns. The worst boundary setup path runs into a
partition in ``capture`` (-2.352 ns), and the worst boundary hold paths are scan paths into the partitions (-0.540 ns) and
a path out of a partition at the fast corner (-0.274 ns). In run t6, with
placement-estimate parasitics after global routing, the top missed setup by
3.258 ns and hold by 0.568 ns. The extractor's SPEF declares ``|`` as its
divider and keeps the ``/`` of flat names, which ``read_spef -path`` did not
find inside a partition instance (156,644 drivers unannotated on the first
try). The report now reads such a SPEF from a copy with ``/`` as the divider
and the names' ``/`` escaped (``scripts/reports/spef_divider.py``).
