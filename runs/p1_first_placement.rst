p1: first placement of the partition
====================================

The first synthesis of the full partition gave 33,362 cells, of which 1,563
were buffers that ABC adds and the flow removes, and 472,243 um2 of standard
cells with scan flops. The first floorplan (1,500 x 700 um) would have put
that at more than 52%, so the core kept its width and grew to 232 rows
(1,500 x 876.96 um) before placement.

Placed timing at the slow corner with ideal clocks, from the flow's report
script::

    cells 35552, scan flops 3152
    worst slack max -4.54
    tns max -680.54
    worst slack min -0.64

The worst path starts at the slot phase register, passes a chain of six
fanout buffers and ends in the phase correlator's 27-bit accumulator, which
maps to a ripple-carry chain of about 38 levels::

    u_slot/cycle_phase[0]$_DFF_PN0_/CLK -> ... -> u_phase_corr/g_acc[3].sum[25]$_DFF_PN0_/D
    12.54   data arrival time
    -4.54   slack (VIOLATED)

The SRAM read path (macro to capture flop) had +1.20 ns and the flop-to-macro
paths +5.25 ns. Hold at the history macro's data inputs read -0.64 ns with no
padding yet, which the planned delay cells cover.

A trial setup repair on this database reached -0.21 ns with 12 failing
endpoints, all in the phase correlator. The fix that followed is in the RTL:
the phase decode and the accumulators were restructured. Not run here: clock
tree, routing, hold repair, IR analysis.
