Integration notes
=================

Hollyhock-DCB is delivered as one hard block, ``dcb``, that holds four copies
of the hardened partition ``branch_pair``. This note lists what chip
integration must provide and what it receives. Ports and registers are given
in the interface document, and sizes and budgets in the specification.

Clocks and resets
-----------------

``clk`` (115.2 MHz) and ``axi_aclk`` (57.6 MHz) must come from one source, with
every rising edge of ``axi_aclk`` on a rising edge of ``clk``. The block times
the paths between them as ordinary synchronous paths and has no synchronizer
between the domains. In scan shift both clocks run at 25 MHz.

``rst_n`` and ``axi_aresetn`` may be asserted and released at any time. Each
is synchronized inside the block, in its own domain, for assertion and
release. Both clocks must run while a reset is asserted, since assertion also
waits for clock edges. In ``test_mode`` the synchronizers are bypassed and the
tester keeps both resets inactive during shift and capture.

Neighbours
----------

The eight digital down-converters sit at the west edge and drive the branch
pins with at most 3.5 ns of delay after the clock. The FFT sits at the east
edge and must capture the output 3.9 ns before the next clock edge. The AXI4-
Lite interconnect reaches the north edge with 9.5 ns in each direction. The
scan and test pins are on the south edge.

The output stream runs continuously once the first branch valid after a core
reset has been seen. The FFT places its window from ``out_sym_start``, which
is present only while a reference branch is locked.

Memory BIST and scan
--------------------

Software starts BIST by writing 1 to ``BISTCTL.START``, waits for
``BISTSTA.DONE`` (about 5,150 cycles) and reads the 20 fail bits from
``BISTFAIL``. The fail bit of macro M of partition N is bit 5N + M, in the
macro order ``dl0_even``, ``dl0_odd``, ``dl1_even``, ``dl1_odd``, ``hist``. The
data flow stops during the run and restarts by itself at the next search
window.

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Bit
3N + C is chain C of partition N, and bits 12 to 15 are the top's own chains.
Shift with ``test_mode`` = 1 and ``scan_en`` = 1, and capture with
``test_mode`` = 1 and ``scan_en`` = 0.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. The top carries them on
TopMetal2 straps across the whole die, fed at both ends on the west and east
die edges. The static drop allowed inside the block is 3% of the supply, 1.0%
in each partition and 2.0% at the top. Chip integration must hold its own
drop to the TopMetal2 feed points outside that share.

Views
-----

``make`` builds the views from the committed files. The partition's abstract
(LEF and one Liberty view per corner, each written in a session of its own) is
made by ``make branch_pair-abstract``. The block's GDS, LEF, Liberty, netlist,
SPEF and SDC follow the routed flow and are not built yet.
