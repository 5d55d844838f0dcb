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

Runs
----

============== ==================================================================== ===============
run            checks                                                               review rows
============== ==================================================================== ===============
workload       sustained traffic on eight branches with different delays and        R3, V7, V9,
               phases; prints ``output_interval_cycles`` and                        V10
               ``fixed_latency_cycles`` (per branch, all equal); the activity for
               power
bist_stuck     BIST with a stuck bit in one macro's model: exactly that fail bit    R8
               set, read over AXI4-Lite; a second start is ignored; prints
               ``bist_cycles``
core_reset     core reset alone in mid-traffic, AXI access in the first cycle       R2, V12, S6
               after it; ready low during reset; test-mode reset bypass; a read
               cut by a core reset answered with SLVERR
axi_reset      AXI reset alone in mid-traffic, configuration and data flow kept;    S6, V11
               alternating read and write priority; partial byte strobes
carrier_phase  branches at distinct carrier phases, two of them 180 degrees apart   R1, V3
rank_swap      two equal-quality branches trading rank; tag moves by at most one    R4, S4, V8
               sample per symbol; weights change only at boundaries
window_edge    symbol timing drifting through the window edge in both directions;   R5, S2, V4
               tags 1,151 to 1,153 samples apart
valid_slip     one branch's valid shifted by one cycle in mid-traffic; weak         R6, V1
               branches that exercise the CORDIC's normalization
delay_limits   D at, just inside and just outside both ends; CFG_ERR; D changed in  R7, V4, V6
               mid-traffic; fixed latency at the smallest and largest D
bist_traffic   BIST started in mid-traffic, outputs after the restart against the   R2, R8, S5
               model; no functional access at any macro during BIST; the SRAM rule
               of no access around ``A_BIST_EN`` changes, asserted in the bench's
               macro models
late_early     branches arriving early and late; symbols line up with the           S1, V2, V13
               reference and the output correlates with the transmitted signal
ref_loss       the reference branch's valid stops; another branch takes over at     S3, V5
               the next update
============== ==================================================================== ===============

Results
-------

Figures from ``signoff run --only bench`` at commit 6e7f6d8 with the bench of
this document: ``fixed_latency_cycles`` 27 on every branch (limit 32),
``output_interval_cycles`` 4, ``bist_cycles`` 5,148 (limit 39,999). The twelve
runs take about 10 s of simulation together.

Line and branch coverage of the RTL, from ``signoff run --only coverage`` at
commit ee43d83, is 98.1% of lines and 96.3% of branches (bars: 90%).

Mutation, from ``signoff run --only mutants`` at commit 6e7f6d8 with this
bench: at the top, 27 of 30 mutants over all modules and 19 of 20 in control
logic are caught (bars: 26 and 14). In the partition, 24 of 30 and 17 of 20
are caught, so the first bar is missed by two. The six survivors of the
partition's first draw were each traced and change no port or register under
any input that the top can give:

* ``started`` stuck at 1 in lane 1's load copies reset values and enables no
  access before slot 0, which restarts and reloads everything.
* A clock gate's test pin stuck at 1 loads ``acc_move`` every cycle, and its
  only reader sees the same value either way.
* The correlator's ``phase`` without reset is realigned at the first slot,
  and nothing is clocked before that.
* ``d_step`` without reset is loaded during reset and at the first edge after
  it, before anything reads it.
* ``slot_delay[4]`` stuck at 1 changes only the tap read of the restart slot,
  while the output stays zero until the tap cache has been refilled.
* The report's valid flag stuck at 1: when it is 0 the top has no eligible
  branch and clears the lock, so the value is never used.

The miss stands in the pending list. At the top, ``running`` stuck at 1 in the
output stage shows as ``out_valid`` pulses with zero data in the slots before
slot 0's output; the specification now states that ``out_valid`` starts with
slot 0's output, and the bench does not check that yet.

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

Not run yet
-----------

Gate-level simulation of the synthesized and final netlists, the scan shift
simulation through every chain, the four-state reset simulation and the BIST
run on the final netlist need the routed design and have not been run.
