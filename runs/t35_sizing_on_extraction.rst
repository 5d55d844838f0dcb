Runs t35 to t38 and p14: sizing on the extraction, flat timing's views, the rebuild
=====================================================================================

Cause
-----

Run t33 (t29's routed database with the final ECO stage) missed setup by
0.090 ns at the slow corner on 3 endpoints, in the func, capture and bist
modes. All three paths start at ``u_axi_slave/req_write`` (axi_clk) and end at
``u_reg_bridge/core_rdata[25]``, ``[27]`` and ``[29]`` (core_clk). Sign-off's
report of the worst one (``build/signoff/dcb/timing/func/slow_1p08V_125C/setup.rpt``
of t33) reads, among its stages::

     8  283.4290    0.3784    0.3386    8.6894 v u_regfile/fanout4883/X (sg13g2_buf_4)
     1   17.3113    0.4203    0.4856    9.1750 ^ u_regfile/_1414_/Y (sg13g2_a221oi_1)
     1   67.6142    0.1416    0.3836    9.5585 ^ u_reg_bridge/wire648/X (sg13g2_buf_4)
     ...
     1   59.4344    0.1168    0.2693   11.6141 ^ u_reg_bridge/wire641/X (sg13g2_buf_4)
                                       12.1200   data arrival time
                                       -0.0904   slack (VIOLATED)

The read data crosses about 2 mm from the register file's read multiplexer
to the bridge through eight repeaters, five of them ``sg13g2_buf_4``, and the
multiplexer's select fans out through ``sg13g2_buf_2`` and ``_4`` buffers with
slews up to 0.38 ns. The ECO stages' setup repair had judged these cells on
placement's estimate of nets that it had changed (design review D18), and the
final stage only buffers small drivers; no stage sized cells on the
extraction.

Fix
---

The final ECO stage (``flow/dcb/eco_final.tcl``, commit 3f9cf17) gets a last
step after its buffer pass: every standard cell on a path within
``DCB_ECO_SIZE_MARGIN`` (0.2 ns) of a setup miss tries each larger drive
strength of its own function, on the extraction as loaded, and keeps the one
that raises the sum of those paths' slacks (each counted up to the margin)
the most, provided neither the worst setup slack nor the worst hold slack
falls. The changed cells are legalized with every
other cell locked, their nets are routed again, and the extraction is read
again (``eco_size_paths`` and ``eco_reroute_changes`` in ``flow/eco_procs.tcl``).

Before the change went into the flow, the step ran in a scratch session on
t33's sign-off extraction: at a margin of 0.05 ns it sized 10 cells and read
+0.054 ns; at 0.2 ns, 37 cells and +0.119 ns, hold unchanged in both.

Run
---

t35 is t33's final database given to the final stage again as its input,
with ``DCB_ECO_FINAL_PASSES=0`` so that only the new step ran (six threads,
about 12 minutes with the GDS). The flow's own extraction inside the stage:

=============================================== ============ ============
figure                                          t33          t35
=============================================== ============ ============
cells sized up                                  --           37
setup, slow corner, after sizing (unrouted)     -0.090 ns    +0.087 ns
setup, slow corner, after routing again         --           +0.046 ns
hold                                            +0.051 ns    +0.049 ns
nets open after routing, routed again           --           18 (clock
                                                             trunk, D12)
routing markers, antenna violations             0            0
=============================================== ============ ============

The sized cells: seven ``sg13g2_buf_1`` to ``_2`` and two to ``_8``, five
``sg13g2_nand2_1`` to ``_2``, four ``sg13g2_sdfrbpq_1`` to ``_2``, three
``sg13g2_buf_8`` and two ``sg13g2_buf_4`` to ``_16``, three ``sg13g2_buf_4``
to ``_8``, ``sg13g2_buf_2`` to ``_4`` and to ``_8``, and one each of
``nor3``, ``nor2``, ``inv_8``, ``inv_2`` and ``inv_1`` one step up.

Sign-off of t35 with p13 (``signoff run signoff/dcb.toml --record``, after
the setup row left ``signoff/pending``; the first start, with the row still
there, failed the slack check only for that row and was stopped):
SIGNOFF PASS, 30 checks passed, drc (all decks) and lvs included
(``runs/reports/t35_dcb_signoff_record.txt``).

=============================================== ============ ============
figure (sign-off)                               t33          t35
=============================================== ============ ============
setup, slow corner, func/capture/bist           -0.090 ns    +0.046 ns
setup, typical corner                           +1.66 ns     +1.66 ns
hold, every mode and corner                     +0.051 ns    +0.049 ns
cell area                                       552,383 um²  552,742 um²
wire length                                     3.254 m      3.254 m
verdict                                         OPEN         PASS
=============================================== ============ ============

The worst setup path is still a register read, ``req_write`` to
``core_rdata[5]`` (+0.046 ns), then ``u_update/threshold[22]`` (+0.090 ns) and
``u_normalizer/part0[24]`` (+0.117 ns).

``make netlist-sim`` and ``make reports`` on the sign-off outputs of t35 and
p13 pass (``runs/reports/t35_netlist_sim.txt``, ``t35_flat_timing.txt``): all
16 chains shift, the four-state reset run and BIST over all 20 macros
(5,142 cycles) pass, each bad input fails; flat timing meets setup
(+0.046 ns) and hold (+0.049 ns) in every mode and corner; the SRAM paths
keep +0.940 ns from macro to flop and +5.532 ns into the macros. ``make
pin-order`` passes on t35's DEF.

Flat timing and the standard-cell views
---------------------------------------

Flat timing of t33 and p13 had read -0.269 ns on 65 endpoints, eight of them
inside the partitions, where the top alone read -0.090 ns and the partition
alone +0.204 ns; the cause was not traced then. It is the library: the flat
timing script read the kit's own standard-cell views
(``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4 of November 2025), while the
flow and sign-off read the flow platform's copy (revision 0.1.3 of June
2025). The later revision is slower: the same path from
``u_normalizer/recip[3]`` to ``part0[24]`` takes 7.80 ns of data path against
7.46 ns, and its cells' pin capacitances are higher. With the platform's views
(commit 3f9cf17), flat timing of t33 equals the top's sign-off exactly
(-0.090 ns on the same 3 endpoints, hold +0.051 ns).

``make -f mk/reports.mk flat-timing-kit`` keeps the other reading. On t35 and
p13 with the kit's views it misses setup by 0.268 ns on 50 endpoints at the
slow corner, 17 of the 23 worst inside the partitions
(``u_cordic/scale[4]`` -0.16 ns), and meets hold (+0.018 ns)
(``runs/reports/t35_flat_timing_kit_views.txt``). The design is signed off
against the views that sign-off reads; against the kit's later revision it
is not closed, and that is listed as open in the README.

The rebuild from a clean clone: p14 and t36 to t38
--------------------------------------------------

``make signoff NUM_CORES=8`` ran on a fresh clone with an empty build folder.
The clone started at commit 0e5a471 and took commit 3f9cf17 while the
partition was being routed, before its fill stage; the files that the stages
before it read are the same at both commits. The partition (p14) ran from
synthesis to GDS, and its sign-off inside ``make signoff`` ended in SIGNOFF
PASS (``runs/reports/p14_branch_pair_signoff.txt``), as did its release run
(``p14_branch_pair_release.txt``):

================================ =========== ===========
figure (sign-off)                p13         p14
================================ =========== ===========
setup, slow corner               +0.204 ns   +0.272 ns
hold, every mode and corner      +0.067 ns   +0.065 ns
cell area                        596,750 um² 596,776 um²
placed cells                     39,853      40,261
verdict                          PASS        PASS
================================ =========== ===========

The top ran from synthesis on p14's views. Global routing ended with no
overflow and detailed routing with no violation; the ECO stage's three
rounds read -2.311, -1.121, -1.122 and -0.619 ns (before round 0 and after
each), against -0.824 ns after t29's. Its final stage (commit 3f9cf17, one
sizing round) is run t36; ``make signoff`` was stopped once its flow reported
-0.041 ns, and the final stage was run again twice from its saved input, the
filled database ``6_1_fill.odb``, each time after a change to that stage
alone:

=============================================== ========== ========== ==========
flow's extraction, slow corner                  t36        t37        t38
=============================================== ========== ========== ==========
sizing rounds                                   1          3          2
before the final stage                          -0.619 ns  -0.619 ns  -0.619 ns
after the buffer pass (50 buffers)              -0.125 ns  -0.125 ns  -0.125 ns
round 0: 42 cells, before / after routing       +0.062 /   the same   the same
                                                -0.041 ns
round 1: 14 cells, before / after routing       --         +0.150 /   the same
                                                           +0.080 ns
round 2: 11 cells, before / after routing       --         +0.201 /   --
                                                           -0.067 ns
hold                                            +0.042 ns  +0.041 ns  +0.041 ns
end of the stage                                setup      stopped:   +0.080 ns
                                                missed     a flop's
                                                           output at
                                                           601 of 600
                                                           fF
=============================================== ========== ========== ==========

Every round repeated the figures of the run before it exactly (eight
threads). The third round's routing moved the wires of its 11 resized cells
and their neighbours, and ``g_weight[0].u_pair_weight/held_q[14]``, at
591.6 of 600 fF after the second round, went over its limit; the stage
fails on that by design. Two rounds are in the flow (commit 571068c). Round
conditions: an earlier form stopped at a target slack, but it compared the
timer's seconds with nanoseconds and never stopped; the rounds are now a
plain count (commit 9d5a775), with the same behaviour.

Sign-off of t38 with p14 (``signoff run signoff/dcb.toml --record`` in the
clone) passed 26 checks, slack (72 of 72 items), electrical, routing,
clocks, antenna and ir among them, and ended lvs in ERROR::

    ERROR lvs          10 of 11 items passed, 751 s
            error inside/branch_pair: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The make that ran the final stage again also ran the partition's ``finish``
target, which streamed the partition's GDS again at 16:01, after p14's
sign-off (15:26): the same layout with new dates (design review D17), but
not the file that the partition's sign-off had judged. The run was stopped
in drc for the end of the session, and a ``--release`` run beside it was
killed by the machine's memory limit (two drc runs of the top at once)
(``runs/reports/t38_dcb_signoff_partial.txt``). The next step is the
partition's sign-off on its current GDS, then the top's.

On t38 and p14, ``make -k netlist-sim reports`` in the clone passes
(``runs/reports/t38_netlist_sim_and_flat_timing.txt``): all 16 chains shift,
the reset and BIST runs pass (5,142 cycles), each bad input fails, flat
timing meets setup (+0.080 ns) and hold (+0.010 ns at the fast corner) in
every mode and corner, and every SRAM path keeps at least 0.2 ns.

Not done
--------

- t35 is made from t33's database with the stage's code of commit 3f9cf17
  (one round), not by the flow from synthesis; t38 is the rebuild.
- The number of sizing rounds is fixed from one rebuild; no stage keeps or
  drops a round by its result after routing.
- No closure against the kit's revision 0.1.4 views was tried.
- Why the router's incremental passes drop pins of the clock trunk nets
  (18 here, D12) is still not traced; the stage finds and reroutes them.
