Hollyhock-DCB integration notes
===============================

Hollyhock-DCB is delivered to chip integration as one hard block, ``dcb``,
built in IHP SG13G2. It holds four copies of the hardened partition
``branch_pair`` and sits between the eight digital down-converters on its west
edge and the 1,024-point OFDM FFT on its east edge. Software reaches it over
an AXI4-Lite port on the north edge, and the tester over the scan and test
pins on the south edge. Ports and registers are specified in the interface
(Hollyhock-DCB interface), and sizes, clocking and budgets in the
specification (Hollyhock-DCB specification).

Status
------

Both levels are signed off, and release 1.0 is made (Hollyhock-DCB release
1.0): the partition of run p14 and the top of run t38, built from a clean
clone and signed off at commit 88b43dd, each with its ``--release`` run
passing. The views below come from those layouts. A rebuild does not repeat
them exactly (Hollyhock-DCB design review, D26).

Outline and pins
----------------

The block is a rectangle of 1,980.00 x 3,919.86 um (7.7613 mm^2), with its
origin at the south-west corner. The four partitions, 1,519.68 x 929.88 um
each and all in R0, lie in one column at x = 60 um, with ``u_pair3`` at
y = 20.16 um, ``u_pair2`` at 986.16 um, ``u_pair1`` at 1,952.16 um and
``u_pair0`` at 2,917.74 um (run t33). The west strip holds the input registers, the
east column the weighting, combining and output, the north strip the AXI4-Lite
slave and the BIST controller, and the south strip the clock entry, the core
reset synchronizer and the scan ports.

===== ================================================= ==== ====== ========================
edge  signals                                           pins layer  extent (um)
===== ================================================= ==== ====== ========================
west  ``br0_*`` to ``br7_*``, 33 each                   264  Metal3 y 232.680 to 3,634.680
east  ``out_i``, ``out_q``, ``out_valid``,              34   Metal3 y 1,929.060 to 1,992.480
      ``out_sym_start``
north ``s_axi_*``, ``axi_aclk``, ``axi_aresetn``        108  Metal4 x 819.840 to 1,898.400
south ``test_mode``, ``scan_en``, ``scan_in``,          34   Metal4 x 1,459.680 to 1,618.080
      ``scan_out``
south ``clk``, ``rst_n``                                2    Metal4 x 1,955.040 and 1,959.840
===== ================================================= ==== ====== ========================

The position of each pin is listed in the pin order tables (Top-level pin
order), read from the placed DEF of run t13. Each branch's 33 pins lie level
with the partition inputs that they feed, so the down-converters should be
placed in the same order along the west edge, ``br7`` at the south end and
``br0`` at the north end. The partition's pins are listed in the same way
(Partition pin order, run p11). The supply pins are the TopMetal2 straps
described under Power.

The block's abstract obstructs every layer up to TopMetal2 over the whole
outline, so the chip routes nothing across the block.

Clocks
------

============ ============ ======== ====================== =================
clock        port         edge     period                 in scan shift
============ ============ ======== ====================== =================
``core_clk`` ``clk``      south    8.680 ns (115.2 MHz)   40.0 ns (25 MHz)
``axi_clk``  ``axi_aclk`` north    17.360 ns (57.6 MHz)   40.0 ns (25 MHz)
============ ============ ======== ====================== =================

Both clocks must be divided from one source, with every rising edge of
``axi_aclk`` on a rising edge of ``clk``. The block has no synchronizer between
the two domains and times the paths between them as ordinary synchronous
paths, so this relation is a requirement on the chip. The constraints create
both clocks at their pins without source latency. Skew between the two pins
is therefore covered only by the clock uncertainty (0.26 ns for setup,
0.05 ns for hold), and the pins lie on opposite edges, 3.9 mm apart. In scan
shift both clocks run at 25 MHz with their rising edges together, and capture
uses the functional periods.

The timing views give the block's insertion delay on both clock pins
(``min_clock_tree_path`` and ``max_clock_tree_path``). The chip's clock tree
must allow for it, because the port budgets count from the mean clock
arrival at the block's port registers. The views of run t33 give 3.71 to
4.48 ns on ``clk`` and 4.07 to 4.08 ns on ``axi_aclk`` for a rising edge at
the slow corner; sign-off's check of clocks passes on that run.

Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI protocol logic.
Both are active low and may be asserted and released at any time, with no
timing relation to the clocks. The constraints bound only the wire from each
pin to its synchronizer (2.0 ns) and time no hold on it. Each pin is
synchronized by four flops in its own clock domain, for assertion as well as
release, so a reset takes effect at the fourth rising edge of its clock after
the pin changes. ``axi_aresetn`` passes two more flops first, which it clears
directly, so the AXI reset is released at the sixth edge after the pin rises.
Both clocks must therefore run while a reset is asserted. The AXI ready
outputs (``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``) are low
while either reset is asserted, so no transfer is accepted while the logic
behind the port is in reset. The ready outputs and ``s_axi_bvalid`` and
``s_axi_rvalid`` fall as soon as ``axi_aresetn`` falls and are low at every
``axi_clk`` edge while it is low.

A core reset alone clears the datapath, the slot counter, every configuration
and status register, the BIST controller and the partitions, and holds the
outputs low. An AXI transaction that was accepted but not answered when the
core reset takes effect is answered with SLVERR and read data zero, and a
write so answered may or may not have been performed. New transactions are
accepted once the core reset ends. The slot counter then waits for the next
branch valid.

An AXI reset alone clears only the AXI protocol state. Pending handshakes and
responses are dropped. A write whose address and data handshakes both
completed before the reset took effect is still performed in the core domain,
but its response is lost. Configuration, status and the data flow are not
affected.

The first AXI request after either reset ends completes with OKAY, and the
first branch valid after a core reset starts slot 0. In ``test_mode`` the
synchronizers are bypassed and the reset pins act directly, so the tester
must hold both resets inactive during shift and capture.

Neighbours
----------

The down-converters drive each branch as 16-bit two's complement I and Q at
28.8 MS/s on ``core_clk``. All eight ``brN_valid`` must pulse in the same
cycle, once every four cycles, and the block takes the samples with no
backpressure. A branch whose valid is out of step is taken as zero for that
slot and flagged in ``STATUS.ERR``.

The FFT must accept one sample every four cycles with ``out_valid``, without
a pause, from the first output after a core reset onwards. It must place its
window from ``out_sym_start``, which is high on the first sample of each
window only while a reference branch is locked. A sample crosses the block in
27 + 4D cycles for every branch, where D is the programmed alignment delay,
and the outputs are low while the core is in reset.

The AXI4-Lite interconnect reaches the north edge with a 12-bit address and
32-bit data. The slave serves one transaction at a time and answers OKAY or
SLVERR. The interconnect must accept SLVERR after a core reset and must not
expect a response to a transaction that an AXI reset has dropped.

The port delays below are the specification's budgets. Maximum delays assume
that the down-converters and the FFT are placed against the block, and all
minimum delays are 0 ns, so a neighbour's output must not change before the
clock edge and its input must need no hold time after it. External delays
count from the mean clock arrival at the block's port registers
(Hollyhock-DCB specification, Port budgets).

========================================== ======== ============ ============ ============== ================
ports                                      edge     clock        input delay  output delay   neighbour
========================================== ======== ============ ============ ============== ================
``brN_i``, ``brN_q``, ``brN_valid``        west     ``core_clk`` 3.5 ns                      down-converters
``out_i``, ``out_q``, ``out_valid``,       east     ``core_clk``              3.9 ns         FFT
``out_sym_start``
``s_axi_*``                                north    ``axi_clk``  9.5 ns       9.5 ns         interconnect
``test_mode``, ``scan_en``, ``scan_in``    south    ``core_clk`` 3.5 ns                      tester
``scan_out``                               south    ``core_clk``              3.9 ns         tester
========================================== ======== ============ ============ ============== ================

Partition budgets
-----------------

Inside the block, a path between a top register and a partition register
is split between the two levels by one set of port delays that holds for all
four partitions. The set is derived per interface from the routed top of run
t9 and the routed partition of run p7, and given with its derivation in the
specification (Hollyhock-DCB specification, Top-to-partition budgets). The
partition's constraint files in this hand-off carry it, and the partition was
signed off against it in runs p8, p12, p13 and p14. Flat timing across both
levels on runs t38 and p14 (release 1.0) meets setup and hold in every mode
and corner, every path into and out of the partitions included (into them
setup +1.019 ns at the slow corner and hold +0.068 ns at the fast corner,
out of them +0.207 ns and +0.369 ns; run record "Release 1.0"). With the
kit's own later standard-cell views, which sign-off does not read, it missed
setup by 0.268 ns on runs t35 and p13.
The partition budgets do not change the block's ports.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no other supply.
The top carries them on horizontal TopMetal2 straps across the whole die,
which are its supply pins. Vertical TopMetal1 straps in the top's own regions,
and the partitions' TopMetal1 supply pins, join the TopMetal2 straps where
they cross.

============== ========== ========== =========== ============== =====================================
straps         layer      direction  width (um)  pitch per net  extent
============== ========== ========== =========== ============== =====================================
top, VDD       TopMetal2  horizontal 6.0         60 um          65 straps, y = 53.78 to 3,893.78 um,
                                                                x = 0 to 1,980 um
top, VSS       TopMetal2  horizontal 6.0         60 um          65 straps, y = 23.78 to 3,863.78 um,
                                                                x = 0 to 1,980 um
top regions    TopMetal1  vertical   4.0         50 um          over the strips and the east column
partition      TopMetal1  vertical   4.0         50 um          the partition's supply pins
============== ========== ========== =========== ============== =====================================

One more VDD strap runs at y = 10.00 um from x = 36.46 um to 1,590.46 um and
does not reach the die edges. Every TopMetal2 strap ends at the west and east
die edges, where the chip must connect to both of its ends.

The static drop limit of 3% per rail is divided between the levels, because
their drops add. Sign-off measures the drop at the typical corner (1.20 V),
with the power of the same run.

=========== ======= =============== ============================================ =====
level       share   limit at 1.20 V measured                                     run
=========== ======= =============== ============================================ =====
partition   1.0%    12.0 mV         worst rail 0.69 mV (0.06%) at 41.5 mW        p14
top         2.0%    24.0 mV         worst rail 3.58 mV (0.30%) at 199.6 mW for   t38
                                    the die
=========== ======= =============== ============================================ =====

Sign-off feeds each net over its pins, and the top's pins cover the TopMetal2
straps along their full length. The measured top figure therefore leaves out
the drop along a strap from the die edges to the middle of the die. With run
t9's power spread evenly (22 nA/um^2 at 1.20 V) and a sheet resistance of
0.0145 ohm per square, a 6.0 um strap fed at both ends adds about 1.6 mV by
the method of the specification (Hollyhock-DCB specification, Power grid and
IR drop). This is an estimate, not an analysis. A strap fed at one end only
would drop four times as much. The chip's drop up to the strap ends is
outside the block's 3%.

Test
----

Scan and memory BIST are described for the test team in the test
description (Hollyhock-DCB test description). The block has 16 scan chains
on ``scan_in[15:0]`` and ``scan_out[15:0]``, three in each partition and four
at the top. Shift runs with ``test_mode`` = 1 and ``scan_en`` = 1, capture with
``test_mode`` = 1 and ``scan_en`` = 0. ``scan_en`` may change only while the
clocks run at the 40 ns shift period or are stopped, because the block times
its paths at that period alone. Memory BIST runs in functional mode and is
started and read over the AXI4-Lite port.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/dcb``
and ``build/handoff/branch_pair`` from the final databases as they stand, and
never runs the flow. ``make dcb-final`` builds the partition and then the top
to GDS. A level's views are written again only when the content of a file
they are made from changes. Each level's ``manifest.tsv`` gives each view's
SHA-256, the files it was made from with their SHA-256, the commit at which
it was written and what it holds.

============== ========= ============== ======================== =============================== =======================
view           level     corner         mode                     file                            made from
============== ========= ============== ======================== =============================== =======================
GDS            top                                               ``dcb.gds``                     run t38, RTL of e09bbc5
LEF abstract   top                                               ``dcb.lef``                     run t38, RTL of e09bbc5
Liberty        top       slow, typ,     functional               ``dcb_func_slow.lib``,          the next hand-off
                         fast                                    ``dcb_func_typ.lib``,
                                                                 ``dcb_func_fast.lib``
Liberty        top       slow, typ,     merged (``test_mode``    ``dcb_slow.lib``,               run t38, RTL of e09bbc5
                         fast           and ``scan_en`` free)    ``dcb_typ.lib``,
                                                                 ``dcb_fast.lib``
netlist        top                                               ``dcb.v``                       run t38, RTL of e09bbc5
SPEF           top       nominal                                 ``dcb.spef``                    run t38, RTL of e09bbc5
SDC            top                      func, shift, capture,    ``dcb_func.sdc`` and one        constraints at the
                                        bist                     for each other mode             hand-off commit
GDS            partition                                         ``branch_pair.gds``             run p14, RTL of ff77229
LEF abstract   partition                                         ``branch_pair.lef``             run p14
Liberty        partition slow, typ,     functional               ``branch_pair_func_slow.lib``,  the next hand-off
                         fast                                    ``branch_pair_func_typ.lib``,
                                                                 ``branch_pair_func_fast.lib``
Liberty        partition slow, typ,     merged (``test_mode``    ``branch_pair_slow.lib``,       run p14
                         fast           and ``scan_en`` free)    ``branch_pair_typ.lib``,
                                                                 ``branch_pair_fast.lib``
netlist        partition                                         ``branch_pair.v``               run p14
SPEF           partition nominal                                 ``branch_pair.spef``            run p14
SDC            partition                func, shift, capture,    ``branch_pair_func.sdc`` and    constraints at the
                                        bist                     one for each other mode         hand-off commit
============== ========= ============== ======================== =============================== =======================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C, with the SRAM views at -55 C). The views in the table were
written by ``make branch_pair-views`` and ``make dcb-views`` (inside ``make
signoff``) from the final databases of runs p14 and t38 in the clone that
built them; the top's flow read p14's views from its floorplan on. Each
manifest names the commit at which its views were written.

The functional views are the block's timing in normal operation. They are
timed in the functional mode's constraints, with ``test_mode`` and
``scan_en`` held at 0, so they have no check on either pin, and the reset
pins have only their paths into the synchronizers. The checks on
``scan_in`` and the arcs to ``scan_out`` remain, because the scan flops'
Liberty does not make them depend on the scan enable. The merged views leave
``test_mode`` and ``scan_en`` free and so hold the arcs of every mode
together, the reset pins' arcs through the test-mode bypass among them. The
top's flow and sign-off read the partition's merged views, so that the top's
shift and capture modes keep the partition's checks on ``scan_en``. The top's
merged views serve the chip's own timing of its test modes.

Every Liberty view is timed on parasitics extracted again from the final
database in the way sign-off extracts them: OpenRCX with the kit's nominal
rules and the technology LEF's via resistance, with the capacitance scaled
by 1.12 for the slow corner and 0.88 for the fast corner. The kit's rules are
nominal only, and the two factors are the spread of its other rule sets.
Release 1.0 holds only the merged views, written from the flow's nominal
extraction (``6_final.spef``) at all three corners, so its slow view is
optimistic for setup and insertion delay and its fast view for hold. The
functional views and the extraction of each corner come with the next
hand-off.

* The top's GDS contains the partitions, the SRAM macros and the standard
  cells. The netlists are hierarchical, and ``dcb.v`` instantiates
  ``branch_pair`` four times. The kit's cell and SRAM views are not part
  of the hand-off.
* Each Liberty view is written in an OpenROAD session of its own, with only
  its corner loaded, because a session with several corners wrote the slow
  clock-to-output into the fast view. The views are written without driving
  cells on the ports, so that the clock driver's delay is not counted into
  every arc.
* The partition's abstract has no obstruction on TopMetal1, where it holds
  only its supply pins, so that the top can route over the partitions between
  the straps.
* The SPEF is the flow's extraction (OpenRCX with the platform's nominal
  rules). Sign-off extracts each corner again and does not read it.
* Each SDC file sets ``SIGNOFF_MODE`` to its mode and then reads the mode's
  constraints and the level's constraints, in the order that sign-off reads
  them. It sources the sign-off installation's ``/opt/signoff/sdc.tcl``,
  which places each port delay against the port register nearest the mean
  clock arrival. The files therefore need OpenROAD or OpenSTA with that file
  in place.
