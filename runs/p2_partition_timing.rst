p2: partition after the RTL timing changes
==========================================

Run from commit d1e9c43 with ``make place`` and the report script
``flow/report_placed.tcl``, slow corner, ideal clocks, with scan flops, clock
gates, 5% derate and 0.26 ns setup uncertainty::

    cells 37823, scan flops 3285
    worst slack max -0.05
    tns max -0.06
    worst slack min -0.64
    scan chains: 1095 1095 1095
    check_floorplan branch_pair: clean

Cause and fix. In p1 the phase decode fanned out through buffer chains into
wide ripple-carry accumulators. The phase selects are now registered in each
unit from a look-ahead phase, the phase correlator's and the correlator's
accumulators are split over two phases (each sum is read once per slot), and
the CORDIC's control is one-hot with the next job picked into a register. In
the flow only, scan_en and test_mode have no setup check at the functional
period; sign-off times them in the shift mode.

============================== ========== ==========
figure                         p1         p2
============================== ========== ==========
WNS (ns)                       -4.54      -0.05
TNS (ns)                       -680.54    -0.06
cells                          35,552     37,823
scan flops                     3,152      3,285
SRAM read, macro to flop (ns)  +1.20      +1.08
flop to macro (ns)             +5.25      +5.73
hold at macro inputs (ns)      -0.64      -0.64
============================== ========== ==========

The two failing endpoints are bits 28 and 30 of one 16x16 product in the
correlator (-0.05 and -0.01 ns), inside the target of -0.43 ns. Hold at the
history macro's data inputs is not repaired yet; the delay cells of the plan
come with hold repair after the clock tree.

The standard cells fill 495,899 um2 of 908,434 um2 of rows at the start of
placement, 54.6% against the 52% start, because the RTL grew after the core
was sized. Not run: clock tree, routing, hold repair, IR analysis.
