t1: first placement of the top
==============================

The top was placed with the abstract of run p1 (one Liberty view per corner,
each written in a session of its own). The die is 1,740 x 3,799 um, because
the partition came out at about twice its estimated size.

Placed timing at the slow corner with ideal clocks::

    worst slack max -14.76
    tns max -12741.16
    worst slack min -1.08

The worst paths started at the ``rst_n`` pin. In the flow's constraints the
reset pins were timed as inputs, as in test mode, and the test-mode bypass of
the reset synchronizer takes them to every flop of the top. The constraints
now hold both resets inactive in shift, capture and the flow, because the
tester keeps them so, and bound the functional path to the synchronizer with
a maximum delay.

A trial repair on this database left -7.03 ns, on the synchronized core reset
and on ``in_slot``, each one net from the south strip or the slot counter to
all four partitions (7.8 to 8.6 ns after the clock against a budget of 3.0 ns
on the top's side). The normalizer's phase decode was next. These call for a
register copy beside each partition, which is an RTL change.
