Hollyhock-DCB test description
==============================

Both levels are signed off, and release 1.0 is made from runs p14
(partition) and t38 (top) (Hollyhock-DCB release 1.0).

Hollyhock-DCB is tested through full scan and a memory BIST. Every flop of
both levels is a mux-D scan flop (``sg13g2_sdfrbpq_1`` or ``_2``) on one of
16 chains, three in each of the four partitions and four at the top. A BIST
controller at the top runs March C- on all 20 SRAM macros in parallel and
keeps one fail bit per macro, which software reads over the AXI4-Lite port.
The test pins are on the south edge (Top-level pin order, South edge).
Chain contents and positions below are read from the final netlists and DEF
files of run t9 (top) and run p7 (partition); the netlist simulations below
were run again on the final netlists of runs t35 (top) and p13 (partition),
and of release 1.0's runs t38 and p14, where every chain has the same length.

Test modes
----------

============ ============= =========== ========= =============== ================================
mode         ``test_mode`` ``scan_en`` ``rst_n`` ``axi_aresetn`` ``clk`` and ``axi_aclk``
============ ============= =========== ========= =============== ================================
shift        1             1           1         1               40.0 ns (25 MHz) each, rising
                                                                 edges together
capture      1             0           1         1               8.680 ns and 17.360 ns, as in
                                                                 functional mode
memory BIST  0             0           1         1               8.680 ns and 17.360 ns
============ ============= =========== ========= =============== ================================

In ``test_mode`` the reset synchronizers and the partitions' reset stages
are bypassed, so ``rst_n`` and ``axi_aresetn`` act directly on the
asynchronous resets of the flops. Both resets must be held inactive in shift
and capture, because a reset during shift clears the chains. Shift and
capture are timed with the resets held high, so reset faults need slow
patterns of their own. ``scan_en`` is the test enable of every clock gate,
so all gated clocks run during shift, while in capture the gates follow
their functional enables.

``scan_en`` may change only while the clocks run at the shift period or are
stopped, because its paths are timed at 40 ns alone. A pattern must
therefore leave a whole 40 ns period between a change of ``scan_en`` and the
next clock edge, after the last shift edge as well as after the capture.
Sign-off's shift mode holds ``test_mode`` at 1 and leaves ``scan_en`` free,
and it times setup and hold on every path from the pin to the scan enables
of the scan flops, the test enables of the clock gates and the partitions'
``scan_en`` pins. The other modes hold ``scan_en`` at 0. Sign-off times
``test_mode``, ``scan_en`` and ``scan_in`` with 3.5 ns of input delay and
``scan_out`` with 3.9 ns of output delay against ``clk``, as for the data
edges.

The delay of the ``scan_en`` network below is reported by ``make
scan-enable`` on the final databases, in the shift mode's constraints and
with sign-off's parasitics of each corner. Arrivals count from the level's
``scan_en`` pin, and slacks cover every path from it. A partition's flops
see ``scan_en`` after the top's delay to the partition pin and the
partition's own delay from that pin.

=========== ======= ============= ============= ============= ============ ============
level       corner  latest at     latest at     latest at     worst setup  worst hold
                    scan flops    clock gates   partition     slack (ns)   slack (ns)
                    (ns)          (ns)          pins (ns)
=========== ======= ============= ============= ============= ============ ============
partition   slow    5.385         4.667                       30.272       1.726
partition   fast    1.912         1.697                       34.097       0.369
top         slow    8.116         9.068         5.809         24.818       1.209
top         fast    2.819         3.252         2.075         32.258       0.375
=========== ======= ============= ============= ============= ============ ============

The figures are from runs p22 (partition) and t48 (top). At the slow corner
the farthest partition flop sees ``scan_en`` about 11.2 ns after the top's
pin (5.81 ns to the partition pin and 5.39 ns inside it), well within the
40 ns shift period.

Scan chains
-----------

Bit 3N + C of ``scan_in`` and ``scan_out`` is chain C of partition
``u_pairN``, and bits 12 to 15 are the top's own chains. A partition chain
passes only one or two buffers of the top between the pins and the
partition, so its length at the pins is that of the partition chain.

============= ============= ========= ======= ================
``scan_in``   ``scan_out``  level     chain   flops
============= ============= ========= ======= ================
0             0             u_pair0   0       1,166
1             1             u_pair0   1       1,166
2             2             u_pair0   2       1,167
3             3             u_pair1   0       1,166
4             4             u_pair1   1       1,166
5             5             u_pair1   2       1,167
6             6             u_pair2   0       1,166
7             7             u_pair2   1       1,166
8             8             u_pair2   2       1,167
9             9             u_pair3   0       1,166
10            10            u_pair3   1       1,166
11            11            u_pair3   2       1,167
12            12            top       0       856
13            13            top       1       856
14            14            top       2       856
15            15            top       3       856
============= ============= ========= ======= ================

The lengths are those measured by the scan shift simulation on the final
netlists of runs p25 and t51 (Verification, Netlist simulations). A
partition holds 3,499 scan flops and the top 3,424. A load or unload takes
1,167 shift cycles, set by the partition chains, which is 46.7 us at
25 MHz.

Chain order
~~~~~~~~~~~

Chains were stitched after placement. The flops of each clock are walked
in 20 um strips from the south edge northwards, in alternate directions from
strip to strip, and the walk is cut into chains of equal length. Position 1
of a chain is the flop whose scan input is the ``scan_in`` pin, and the last
flop drives ``scan_out`` through a buffer. Instance names are those of the
final netlists, inside ``u_pairN`` for the partition chains.

The partition has one clock, so its walk covers the whole partition and its
chains follow each other from south to north. Positions are in partition
coordinates, and neighbouring chains share the strip in which the walk was
cut.

===== ========== ============================================= ============================================= ===============================================
chain y (um)     first flop                                    last flop                                     main units (flops)
===== ========== ============================================= ============================================= ===============================================
0     49 to 397  ``u_rotator/y[13]$_DFF_PN0_``                 ``u_peak/rep_q0[1]$_DFF_PN0_``                ``u_interpolator`` 231, ``u_rotator`` 214,
                                                                                                             ``g_lane[*].u_track`` 311, ``u_peak`` 185
1     378 to 541 ``u_peak/rep_q0[6]$_DFF_PN0_``                ``u_correlator/g_sum[0].upper[15]$_DFF_PN0_`` ``u_peak`` 286, ``g_lane[*].u_delay`` 282,
                                                                                                             ``g_lane[*].u_track`` 210, ``u_slot`` 74
2     518 to 794 ``u_correlator/g_sum[2].upper[15]$_DFF_PN0_`` ``u_correlator/hist_capture[0]$_DFF_PN0_``    ``u_correlator`` 334, ``u_phase_corr`` 275,
                                                                                                             ``u_peak`` 234, ``u_cordic`` 106, ``u_bist`` 28
===== ========== ============================================= ============================================= ===============================================

The top walks its ``axi_clk`` flops first and then its ``core_clk`` flops.
Within a clock the walk takes the west strip, then the strips between the
partitions' west and east edges (the south strip, the channels and the
north strip), then the east column. Top chain 0 therefore holds the whole
``axi_clk`` domain, and its segments are, in shift order:

===== ======= ========== ======================================================= ===========================================================
order flops   clock      place (die coordinates)                                  units (flops)
===== ======= ========== ======================================================= ===========================================================
1     91      axi_clk    north strip, x 1,197 to 1,743 um                         ``u_axi_slave`` 87, ``u_axi_reset_sync`` 4
2     latch   axi_clk    north strip, x 1,584 um, y 3,901 um                      ``scan_lockup_0_0``
3     280     core_clk   west strip, y 246 to 3,606 um, south to north            ``u_input_strip`` 264, ``g_slot[*].u_pair_slot`` 16
4     5       core_clk   south strip                                              ``u_core_reset_sync`` 4, ``g_reset[3].u_pair_reset`` 1
5     20      core_clk   west edge of the east column (x 1,581 to 1,593 um),      ``u_update`` 15, ``u_ref_select`` 3, ``u_valid_check`` 1,
                         y 926 to 3,693 um                                        ``g_reset[2].u_pair_reset`` 1
6     129     core_clk   north strip, x 1,134 to 1,578 um                         ``u_reg_bridge`` 66, ``u_bist_ctrl`` 36, ``u_regfile`` 27
7     318     core_clk   east column, y 352 to 1,308 um                           ``g_weight[3]`` (``u_pair_weight`` 226, ``u_pair_ref`` 24),
                                                                                  ``u_update`` 54, ``u_ref_select`` 11, 3 others
===== ======= ========== ======================================================= ===========================================================

The flops of segment 5 stood just west of the column's edge when the chains
were stitched, so the walk took them with the strips between the
partitions' edges. Chain 0 starts with
``u_axi_slave/req_wstrb[0]$_DFF_PN0_``, passes from
``u_axi_slave/s_axi_rdata[10]$_DFFE_PN0P_`` through the latch to
``u_input_strip/sample_i[118]$_DFF_PN0_``, and ends with
``g_weight[2].u_pair_weight/sum[32]$_DFF_PN0_``. Chains 1 to 3 continue
north through the east column:

======= ================= ========================================================== ================================================ =================================================================
chain   y (um)            first flop                                                 last flop                                        main units (flops)
======= ================= ========================================================== ================================================ =================================================================
1       1,300 to 2,340    ``g_weight[2].u_pair_weight/sum[29]$_DFF_PN0_``            ``g_weight[1].u_pair_weight/first[7]$_DFF_PN0_`` ``u_update`` 251, ``g_weight[2]`` 248, ``u_normalizer`` 90,
                                                                                                                                      ``u_adder_tree`` 89, ``u_valid_check`` 44, ``u_output_stage`` 40
2       2,253 to 3,119    ``g_weight[1].u_pair_weight/low_partial[0]$_DFF_PN0_``     ``u_update/pend_q[200]$_DFF_PN0_``               ``u_rank`` 350, ``g_weight[1]`` 217, ``u_update`` 171,
                                                                                                                                      ``u_normalizer`` 61, ``u_valid_check`` 43
3       3,119 to 3,893    ``u_update/pend_q[231]$_DFF_PN0_``                         ``u_reg_bridge/core_rdata[27]$_DFFE_PN0P_``      ``u_update`` 525, ``g_weight[0]`` 250, ``u_rank`` 43,
                                                                                                                                      ``u_reg_bridge`` 18
======= ================= ========================================================== ================================================ =================================================================

Lockup latches
~~~~~~~~~~~~~~

The block has exactly one lockup latch, ``scan_lockup_0_0``
(``sg13g2_dllrq_1``), on top chain 0 (``scan_in[12]`` to
``scan_out[12]``), where the chain passes from the last ``axi_clk`` flop to
the first ``core_clk`` flop. Its gate is the ``axi_clk`` leaf of the flop
before it, so it is transparent while ``axi_clk`` is low, and its reset is
tied inactive (``scan_lockup_tie_0_0``). The latch adds no shift cycle, so
chain 0 is 843 cycles long like chains 1 and 2. The partitions have one
clock and no lockup latches, and no chain ends on the first stage of a reset
synchronizer.

Memory BIST
-----------

The controller ``u_bist_ctrl`` in the north strip drives one command bus to
all four partitions. Each partition registers the command in ``u_bist`` next
to its macros and applies it to the macros' BIST ports, so all 20 macros run
the same operation in the same cycle. Read data is taken by the functional
read capture flops of each macro and compared with the expected background, and every
mismatch sets a sticky fail bit of that macro. A command issued in cycle k
reaches the macros in cycle k + 1, and its compare result is in the
partition's ``bist_fail`` output by cycle k + 4.

Macros
~~~~~~

The fail bits are in the order below. Inside the partition's netlist each
macro is one instance with a flat name such as ``u_dl0_even/u_macro``, and
the names below put the top's partition instance in front.

====== ========== ================ ================================ =================================== ========
bit    partition  macro M          instance                         cell                                words x
                                                                                                        bits
====== ========== ================ ================================ =================================== ========
0      u_pair0    0 ``dl0_even``   ``u_pair0/u_dl0_even/u_macro``   ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 512 x 32
1      u_pair0    1 ``dl0_odd``    ``u_pair0/u_dl0_odd/u_macro``    ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 512 x 32
2      u_pair0    2 ``dl1_even``   ``u_pair0/u_dl1_even/u_macro``   ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 512 x 32
3      u_pair0    3 ``dl1_odd``    ``u_pair0/u_dl1_odd/u_macro``    ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 512 x 32
4      u_pair0    4 ``hist``       ``u_pair0/u_hist/u_macro``       ``RM_IHPSG13_1P_256x48_c2_bm_bist`` 256 x 48
5      u_pair1    0 ``dl0_even``   ``u_pair1/u_dl0_even/u_macro``   ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 512 x 32
6      u_pair1    1 ``dl0_odd``    ``u_pair1/u_dl0_odd/u_macro``    ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 512 x 32
7      u_pair1    2 ``dl1_even``   ``u_pair1/u_dl1_even/u_macro``   ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 512 x 32
8      u_pair1    3 ``dl1_odd``    ``u_pair1/u_dl1_odd/u_macro``    ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 512 x 32
9      u_pair1    4 ``hist``       ``u_pair1/u_hist/u_macro``       ``RM_IHPSG13_1P_256x48_c2_bm_bist`` 256 x 48
10     u_pair2    0 ``dl0_even``   ``u_pair2/u_dl0_even/u_macro``   ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 512 x 32
11     u_pair2    1 ``dl0_odd``    ``u_pair2/u_dl0_odd/u_macro``    ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 512 x 32
12     u_pair2    2 ``dl1_even``   ``u_pair2/u_dl1_even/u_macro``   ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 512 x 32
13     u_pair2    3 ``dl1_odd``    ``u_pair2/u_dl1_odd/u_macro``    ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 512 x 32
14     u_pair2    4 ``hist``       ``u_pair2/u_hist/u_macro``       ``RM_IHPSG13_1P_256x48_c2_bm_bist`` 256 x 48
15     u_pair3    0 ``dl0_even``   ``u_pair3/u_dl0_even/u_macro``   ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 512 x 32
16     u_pair3    1 ``dl0_odd``    ``u_pair3/u_dl0_odd/u_macro``    ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 512 x 32
17     u_pair3    2 ``dl1_even``   ``u_pair3/u_dl1_even/u_macro``   ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 512 x 32
18     u_pair3    3 ``dl1_odd``    ``u_pair3/u_dl1_odd/u_macro``    ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 512 x 32
19     u_pair3    4 ``hist``       ``u_pair3/u_hist/u_macro``       ``RM_IHPSG13_1P_256x48_c2_bm_bist`` 256 x 48
====== ========== ================ ================================ =================================== ========

The macros sit at the same place in every partition. The partitions' lower
left corners are at x = 60 um and y = 2,917.74 um (``u_pair0``), 1,952.16 um
(``u_pair1``), 986.16 um (``u_pair2``) and 20.16 um (``u_pair3``) on the die
of run t35, all in R0.

============ ========================= ============
macro        lower left in the         orientation
             partition (um)
============ ========================= ============
dl0_even     10.02, 727.20             R0
dl0_odd      436.26, 727.20            R0
hist         862.98, 799.76            R0
dl1_even     10.02, 11.34              MX
dl1_odd      436.26, 11.34             MX
============ ========================= ============

March sequence
~~~~~~~~~~~~~~

The test is March C- over addresses 0 to 511 with one operation per cycle.
A background of 0 is a word of all zeros and 1 a word of all ones, driven
on every ``A_BIST_DIN`` bit of a macro from one net.

======= ========= =============== ========= ======
element direction operations      addresses cycles
======= ========= =============== ========= ======
0       up        write 0         0 to 511  512
1       up        read 0, write 1 0 to 511  1,024
2       up        read 1, write 0 0 to 511  1,024
3       down      read 0, write 1 511 to 0  1,024
4       down      read 1, write 0 511 to 0  1,024
5       up        read 0          0 to 511  512
total                                       5,120
======= ========= =============== ========= ======

In elements 1 to 4 the read and the write of one address take two
consecutive cycles before the address steps. The 256-word macros are
disabled at addresses 256 to 511, and their compares are masked there,
because such a macro keeps its last output. They take no extra cycles.

Entry and exit
~~~~~~~~~~~~~~

A run proceeds as follows (Hollyhock-DCB specification, Memory BIST):

#. A write of 1 to ``BISTCTL.START`` reaches the core domain as a start
   pulse. It is ignored while a run is in progress.
#. In the next cycle the controller raises the functional hold
   (``bist_active``), clears the fail bits, sets ``RUNNING`` and clears
   ``DONE``. The datapath is held within 8 cycles of the write's response.
#. After two idle cycles ``A_BIST_EN`` is raised, and after one more idle
   cycle the March begins.
#. After the last read, four cycles let its compare reach the fail bits.
#. ``A_BIST_EN`` is lowered, and after two idle cycles the hold is released,
   ``DONE`` is set and ``RUNNING`` cleared.

No macro sees an access in the cycle before or after ``A_BIST_EN`` changes.
The datapath's outputs are zero from the hold until it restarts, at the
first window start after the hold is released, with the configuration kept
(Hollyhock-DCB interface, Registers). The partition registers stay
accessible during the run.

A run takes 5 cycles of entry, 5,120 March operations, 4 cycles for the last
compare and 4 cycles of exit, 5,133 core cycles in all or 44.6 us at
115.2 MHz, against the limit of 40,000 (Hollyhock-DCB specification, Memory
BIST). Measured from the start write to the read of ``BISTSTA`` that returns
``DONE``, which adds the AXI latency and the polling interval, a run took
5,148 cycles in the RTL testbench (commit 3e4a13e) and 5,142 cycles on the
final netlists of runs t9 and p7, and again of runs t29 and p12 and of
runs t33 and p13, of runs t35 and p13, and of runs t38 and p14 (release
1.0).

At the ports the 5,133 cycles run from the ``axi_clk`` edge that accepts the
write of ``START`` to the ``core_clk`` edge at which ``DONE`` is set and
``RUNNING`` cleared. A read returns the value of the second core cycle after
the edge that accepts it (Hollyhock-DCB interface, AXI4-Lite port), so a read
of ``BISTSTA`` accepted 5,132 or more core cycles after the write's accepting
edge returns ``DONE``, and an earlier one returns ``RUNNING``. The RTL
testbench checks every read of ``BISTSTA`` in a run against this rule and
places one read at 5,130 cycles and one at 5,132. Because the ``axi_clk``
edges fall on every second core cycle, reads cannot tell a ``DONE`` edge at
5,132 from one at 5,133.

Register map
------------

BIST is controlled and read through three registers of the AXI4-Lite port
(Hollyhock-DCB interface, Registers). All are in the core domain, and an
AXI reset alone leaves them unchanged.

======= ============ ====== ========== =====================================================
address name         access reset      fields
======= ============ ====== ========== =====================================================
0x000   ``ID``       RO     0x44434201 block identifier
0x014   ``BISTCTL``  WO     0          [0] ``START``, write 1 to start a run
0x018   ``BISTSTA``  RO     0          [0] ``DONE``; [1] ``RUNNING``; [2] ``FAIL``, any fail
                                       bit set
0x01C   ``BISTFAIL`` RO     0          [19:0] fail bit 5N + M of partition N, macro M
======= ============ ====== ========== =====================================================

A write of 1 to ``START`` with byte strobe 0 set, while no run is in
progress, clears ``DONE`` and ``BISTFAIL`` and starts a run. A start during
a run is ignored. ``FAIL`` is the OR of the 20 fail bits, and the fail bits
keep their values after ``DONE`` until the next start or core reset.

A test program runs BIST as follows, once both resets have been released.
Every response is OKAY.

==== ================== ======= ========== ==============================================
step access             address write data expected read data
==== ================== ======= ========== ==============================================
1    read               0x000              0x44434201
2    write, strobes 0xF 0x014   0x00000001
3    read, repeated     0x018              0x00000002 (``RUNNING``) while the run lasts,
                                           0x00000006 once a fail bit is set
4    read               0x018              0x00000001 (``DONE``) when every macro passes,
                                           0x00000005 (``DONE`` and ``FAIL``) otherwise
5    read               0x01C              0x00000000 when every macro passes, otherwise
                                           one bit for each failing macro
==== ================== ======= ========== ==============================================

``DONE`` follows the start write by about 5,140 core cycles. For example,
``BISTFAIL`` = 0x00002000 (bit 13) names ``u_pair2/u_dl1_odd/u_macro``.

Netlist simulations
-------------------

Scan shift and BIST were simulated on the final netlist of the top of run
t38 with the signed-off netlist of the partition of run p14 in all four
instances (release 1.0; before that on t35 with p13) (``make netlist-sim``, Verification, Netlist simulations). The
simulations use two-state cell models without delays, and the SRAMs are the
testbench's models. Each has a bad-input run that must fail.

========== ====================================== ================================= ===================================
simulation what it does                           result                            bad input
========== ====================================== ================================= ===================================
scan shift shifts a different pseudo-random       every chain returns its sequence, top chain 1 (``scan_out[13]``)
           sequence into each of the 16 chains    after 1,095 cycles (partition     cut in the middle, so that this
           for 4,096 cycles at 40 ns, with        chains) or 843, 843, 843 and 844  chain alone fails
           ``test_mode`` and ``scan_en`` at 1 and (top chains)
           both resets inactive, and measures
           the delay at which each returns
           unchanged
BIST       releases both resets, reads ``ID``,    all 20 macros pass in 5,142       bit 13 of ``u_pair2``'s ``dl1_odd``
           writes ``START``, polls ``BISTSTA``    cycles, ``BISTSTA`` 0x00000001,   stuck at 1 at address 77, so
           and reads ``BISTFAIL`` at 115.2 MHz,   ``BISTFAIL`` 0x00000000           ``BISTSTA`` reads 0x00000005 and
           and checks two ``A_BIST_EN`` changes                                     ``BISTFAIL`` 0x00002000
           per macro with no access next to them
========== ====================================== ================================= ===================================

The following was not run:

* Capture is not simulated, and no ATPG patterns or fault coverage exist
  yet.
* No simulation carries timing. Sign-off of each level alone meets hold in
  every mode, shift included, at every corner (runs p14 and t38); flat
  timing across both levels meets setup and hold in every mode and corner
  (run record "Release 1.0").
* The simulations read the netlists only, so the layout's faults do not
  enter them; sign-off's drc, lvs and routing checks pass on p14 and t38.
* BIST was run on the testbench's SRAM models, not on models of the
  kit's macros, and only at the functional clock period with zero delays.
