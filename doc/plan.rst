Hollyhock-DCB specification
===========================

Hollyhock-DCB is an eight-branch antenna diversity combiner for the ground
receiver of a helicopter video downlink. It sits between eight digital
down-converters and one shared 1,024-point OFDM FFT. Each branch is delayed,
aligned in time and phase, weighted by its correlation quality and summed into
one complex stream with a symbol-start tag.

The block is built in IHP SG13G2 as a top level (``dcb``) that holds four
copies of one hardened partition (``branch_pair``). Partition ``u_pairN``
serves branches 2N and 2N+1. Every partition holds four 512x32 delay-line
macros and one 256x48 correlator history macro, so the design has 20 SRAM
macros.

.. contents::
   :local:
   :depth: 2

Levels
------

========= =============== ========= ================ ====================== =======================
level     module          instances cells (estimate) macros                 cells (measured)
========= =============== ========= ================ ====================== =======================
top       ``dcb``         1         12,000           four partitions        25,627 after synthesis
                                                                            (run t9)
partition ``branch_pair`` 4         17,000 each      4 x 512x32, 1 x 256x48 35,634 after synthesis,
                                                                            ``TAPS`` = 4 (run p7)
========= =============== ========= ================ ====================== =======================

The first estimates of 17,000 and 12,000 cells were made before the RTL was
written. The planned size is now the measured one, with ``TAPS`` at 4, the
smallest value allowed, so the partition is about twice its first estimate and
the top about twice its own. The measured counts are the sign-off's count of
the synthesized netlists, before scan, the clock tree and repair.

The partition is instantiated with no parameter override. Its sizes and the
interpolator tap count ``TAPS`` are set in the package ``dcb_pkg``. ``TAPS``
may be 4, 5 or 6.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ff77229. From it the partition was taken to GDS
and signed off (run p7), and the top through its clock tree and global
routing (run t6). A later change to the RTL needs a reason from a report, a
review or a failing test. The first pass left one such reason: the top's
weighting multipliers missed setup at the slow corner by 1.24 ns after the
clock tree (run t6), and by 3.23 ns on a wider die (run t8). The weighting
therefore multiplies a byte of the weight at a time since commit
e09bbc5, with the same latency (Weighting, adder tree and normalizer).
The partition's RTL is unchanged, and its sign-off passes again on that
commit. The top of run t9 is built from it.

The partition's die at 52% utilization is measured in run p7:

=========== =================== ============== ===============================
level       die (um)            area (mm^2)    measured
=========== =================== ============== ===============================
partition   1,519.68 x 929.88   1.4131         52.0% of the rows at the start
                                               of placement (52.8% of the
                                               placeable area with 10 um
                                               halos), run p7
top         1,980.00 x 3,919.86 7.7613         the four partitions and the
                                               strips of Floorplan, runs t8
                                               to t9
=========== =================== ============== ===============================

The partition's outline is final for this RTL. The top's first outline
(1,740 x 3,919.86 um, run t6) did not route, and the top grew to the outline
above, with a 60 um west strip and a 400 um east column (Floorplan).

Clocks, resets and modes
------------------------

============ ============ ======================= ==============================
clock        port         period                  use
============ ============ ======================= ==============================
``core_clk`` ``clk``      8.680 ns (115.2 MHz)    datapath, BIST, partitions
``axi_clk``  ``axi_aclk`` 17.360 ns (57.6 MHz)    AXI4-Lite slave
============ ============ ======================= ==============================

Both clocks are divided from one source outside the block. Every rising edge
of ``axi_clk`` coincides with a rising edge of ``core_clk``, so transfers
between the domains are ordinary timed paths and have no synchronizer.

======== ============= =========== ========================= ====================
mode     ``test_mode`` ``scan_en`` clocks                    purpose
======== ============= =========== ========================= ====================
func     0             0           functional periods        normal operation
shift    1             1           both 40.0 ns (25 MHz)     scan load and unload
capture  1             0           functional periods        at-speed capture
bist     0             0           functional periods        memory BIST
======== ============= =========== ========================= ====================

There are two resets, ``rst_n`` for the core domain and ``axi_aresetn`` for
the AXI protocol logic. Each reset pin is sampled by a four-flop synchronizer in
its own clock domain at the top, for assertion as well as release, so every
flop in the block sees its reset change only at a clock edge of its domain and
all reset paths are timed. This keeps a reset edge from reaching part of a
crossing register in one cycle and the rest in the next. Assertion and release
therefore take effect at the fourth rising edge of the domain's clock after the
pin changes (the AXI reset's release at the sixth, see below). The AXI slave takes the core reset after the second stage, two
cycles ahead of the core logic, so that its ready outputs are low before the
core logic enters reset, whichever ``core_clk`` edge the reset arrives at. The
first stage feeds nothing but the second, because it may still be settling. In ``test_mode`` the synchronizer outputs follow the reset pins
directly, so that reset is controllable during scan.

The AXI reset has one more stage in front. AXI requires the B and R valids
low for as long as ``axi_aresetn`` is low, which a synchronized assertion
cannot give at the first edges, and the slave holds its ready outputs low
with them. The pin therefore enters a two-flop synchronizer that it clears
directly and that releases through its two stages, and the four-flop
synchronizer of the AXI domain samples that synchronizer's output instead of
the pin. A pulse that clears the port thus always resets the AXI logic too.
The AXI reset takes effect at the fourth ``axi_clk`` edge after the pin falls
and is released at the sixth edge after it rises.

The ready and valid outputs are copies of the slave's own ready and valid
registers. The copies are cleared by the two-flop synchronizer, held cleared
while its output or any stage of the four-flop synchronizer is low, and drive
only the pins. The slave's state and the crossing registers follow the
originals, which the four-flop synchronizer resets, so the pin reaches no
logic but the port without synchronization.

Between the pin's fall and the edge at which the AXI reset takes effect the
originals can be high while the pins show low. The slave therefore takes a
request only at an edge at which its own ready is high, the master's valids
are high (both AWVALID and WVALID for a write), they were high at the edge
before, and the second stage of the four-flop synchronizer (the early output)
is high. A ready is raised for one cycle, and only from valids registered at
the edge before and while the early output is high. In normal operation the
added conditions hold whenever a ready is high, because a master keeps its
valids high until the handshake. AXI has the master drive its valids low
while the pin is low and raise them no earlier than after the first edge at
which it is high. They are therefore low at the first edge after the fall,
which blocks a request there and at the second edge. The ready at the third
edge was raised from the valids at the first, so it is low. The early output
is low at the third and fourth edges, and the AXI reset takes effect at the
fourth. If the first stage settles late, the early output is low at the
fourth edge only and the reset takes effect at the fifth, where the ready is
low because it was raised while the early output was low. No request is
therefore taken at an edge at which the pins show its ready low, and a
request withdrawn in reset or shown after a short pulse waits until the port
reopens.

This relies on the master's valids being low at the pins by the first edge
after the fall. If the pin falls so close before an edge that the dropped
valids arrive after it, a request whose ready was high is taken at that edge,
as if the pin had fallen just after it. The write is then performed and its
response is lost. Closing that window would hold every request until the
synchronizer has seen the pin, two cycles more on each access. A master that
raises BREADY or RREADY while the port is cleared can likewise end a held
response inside the slave, which the AXI reset would drop anyway.

The partitions receive the synchronized core reset on their ``rst_n`` pin and
have no synchronizer of their own. Each partition's copy passes one more
register beside it, so a partition enters and leaves reset one cycle after
the top's logic. The slot counter does not start before the first branch
valid after the reset, so the partitions see their first ``in_slot`` after
their own reset has ended. Configuration registers belong to the core
domain. An AXI reset alone clears only the AXI protocol state and leaves
configuration and data flow running. A core reset clears the whole datapath
and every configuration register.

Arithmetic conventions
----------------------

The datapath is defined bit-exactly by the following operations. All values
are two's complement unless named unsigned.

============================ ==================================================
operation                    definition
============================ ==================================================
``rnd(x, s)``                ``(x + 2^(s-1)) >>> s`` for s > 0, an arithmetic
                             shift, so halves round towards plus infinity
``x >>> s``                  arithmetic shift right (floor division by 2^s)
``sat16(x)``                 x limited to -32,768 ... 32,767
``fold(x)``                  x reduced modulo 1,152 into -576 ... 575
``clamp(x, a, b)``           x limited to a ... b
``mag(re, im)``              ``|re| + |im|``, unsigned
============================ ==================================================

Angles are 16-bit values in which 65,536 is one full turn. ``angle(x, y)`` of
two signed values of at most 32 bits is computed by this CORDIC:

1. If y = 0 and x >= 0 the angle is 0. This keeps the reference branch's
   correlation with itself at exactly zero.
2. Both values are shifted left by the same amount s, the largest in 0 ... 30
   for which ``max(|x|, |y|) << s`` stays below 2^31, so that small inputs keep
   the accuracy of large ones. The values are then sign-extended to 36 bits.
3. z = 0. If x < 0, then x = -x, y = -y and z = 32,768.
4. For i = 0 to 15: if y >= 0, then x, y, z become
   ``x + (y >>> i)``, ``y - (x >>> i)``, ``z + A[i]``; otherwise
   ``x - (y >>> i)``, ``y + (x >>> i)``, ``z - A[i]``.
5. The result is z modulo 65,536, read as a signed 16-bit value.

``A[i]`` is ``floor(65536 * atan(2^-i) / (2 pi) + 0.5)``:
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

Two tables are generated from formulas by ``scripts/gen_tables.py`` into the
package ``dcb_tables_pkg``:

* ``COS[k]`` and ``SIN[k]`` for k = 0 ... 1,023:
  ``floor(32767 * cos(2 pi k / 1024) + 0.5)`` and the same with sin.
* ``COEF[TAPS][mu][j]``, the Lagrange fractional-delay coefficients for
  mu = 0 ... 31 and the taps j of the filter (see Interpolator):
  ``floor(16384 * c + 0.5)`` with ``c = prod over i != j of (mu/32 - i) / (j - i)``,
  the product running over the filter's taps.

Slots and sample timing
-----------------------

Every branch delivers one sample every four ``core_clk`` cycles, and all eight
``brN_valid`` inputs pulse in the same cycle. The top keeps one slot counter.
After a core reset it waits for the first cycle in which any ``brN_valid`` is
high. That cycle is phase 0 of slot 0, and the counter then runs freely through
phases 0 to 3 and counts slots t = 0, 1, 2 and so on. It does not stop for
BIST. Every unit of both levels works on this slot count. A partition keeps
its own copy of the phase, which stays at phase 0 from the partition's reset
until its first ``in_slot`` and then counts with the top's. Below, x_b(t) is the
sample of branch b captured in slot t, and y_b(t) and z_b(t) are the branch's
interpolator and rotator outputs for slot t.

A branch is in step in slot t when its valid is high in phase 0 of slot t and
was low in phases 1 to 3 of slot t - 1 (slot 0 after a core reset needs only
the phase 0 valid). The decision is then complete in the cycle that captures
the sample. A valid in a wrong phase brings no sample and makes the next slot
out of step. A branch that is not in step in a slot has x_b(t)
taken as zero. It still makes every SRAM access of that slot, writes its zero
sample and a zero correlator product, and subtracts the old history word, so
that the moving sum stays exact. Its sticky error bit is set. The top counts
for every branch the slots since its last miss, up to 1,152. A branch is in
step for eligibility once that count has reached 1,152, so it is eligible at
a window's last slot t_end when its last miss u has t_end - u >= 1,152.

The search window is the 1,152-sample symbol period of the correlator. Window
k holds slots 1,152k to 1,152k + 1,151. It runs freely against the received
symbols.

Partition datapath
------------------

Each partition handles two branches with the same circuits, shared in time
where the slot schedule allows. The description below is per branch.

Restart
~~~~~~~

The datapath of a partition restarts at slot f, which is slot 0 after a core
reset. After BIST it is the first window start (t a multiple of 1,152) that
begins after the functional hold is released. Between the start of BIST and f
the branch outputs are zero and the macros see no functional access. A restart clears the moving sums, the peak search, the tap cache, the fill
count and every loop state: d_acc, d_target, d, the frequency increment, the
phase accumulator, the phase offset and the reference correlation sums. It
does not touch the top's state. The top sees no valid report during BIST, so
its lock is cleared at the next boundary with a new window (see Ranking,
weights and reference). A window that ended before the BIST hold keeps its
valid report, also when the report comes out during the hold.

Input and delay line
~~~~~~~~~~~~~~~~~~~~

The sample is registered at the partition's west edge. The delay line is a
circular buffer of 1,024 samples of 32 bits (I in bits 31:16, Q in 15:0), held
in two 512x32 macros interleaved by sample parity. The write address of slot t
is w = t mod 1,024; the bank is w[0] and the macro address is w[9:1]. Each slot
makes at most one access per phase:

===== ==============================================================
phase access
===== ==============================================================
0     read x(t - 1024) at address w, before it is overwritten
1     write x(t) at address w
2     read the newest interpolator tap
3     read a second tap when the integer delay steps down, else idle
===== ==============================================================

Correlator
~~~~~~~~~~

With y0 = x(t - 1024), forced to zero while t - f < 1,024, the product is

* ``pr(t) = rnd(xi * y0i + xq * y0q, 9)`` and
  ``pi(t) = rnd(xq * y0i - xi * y0q, 9)``,

two 24-bit values. They are stored for 128 slots in the history macro, branch 0
at addresses 0 to 127 and branch 1 at 128 to 255, at address t mod 128 within
the branch's half. The history word holds pr in bits 47:24 and pi in 23:0. The
moving sum is

* ``S(t) = S(t - 1) + p(t) - h(t)``,

where h(t) is the word read back from the same address before it is
overwritten, forced to zero while t - f < 128. S has 32-bit real and imaginary
parts and S(f - 1) = 0. The history macro uses all four phases of a slot.
Branch 1's work runs two cycles behind branch 0's, so the macro's cycles are
a read for branch 0, a write for branch 1, a read for branch 1 and a write
for branch 0.

Peak search and report
~~~~~~~~~~~~~~~~~~~~~~

The report of window k describes one symbol's own correlation peak, in
``q(t) = mag(Sr(t), Si(t))`` taken to 31 bits. A symbol's prefix correlation
rises over the 128 slots before the symbol's last sample and falls over the
128 after it. Because the window runs freely, a symbol that ends near a window
edge leaves part of that rise or fall in the neighbouring window, and such a
partial peak lies on the window's edge instead of on a symbol end. The prefix
energy of OFDM symbols varies from one symbol to the next, so a partial peak
can be the largest q of a window. The search therefore keeps two running
maxima, each with the first slot at which it occurs and S at that slot:

* the main search over slots 0 to 1,023 of the window (head, slots 0 to 127,
  and body);
* the tail search over slots 1,024 to 1,151.

The head is owned by window k unless the previous window's report is valid and
the largest q of the head is at most the largest q of the previous window's
tail. A head that is not owned holds the fall of that tail's peak, and the
main search then starts again at slot 128. The tail is owned unless the first
20 slots of window k + 1 are exact (as for valid below) and one of them has a
larger q than the tail's largest. A tail that is not owned holds the rise of a
peak that ends after the window. The window's peak is the tail's maximum when
its q is larger than the main search's and either the tail is owned or the
head is not. The second case is a peak within a few slots of the window edge,
whose halves leave neither the head nor the tail owned. The tail's maximum is
also taken when the tail is owned and the main search's maximum lies before
slot p_tail - 1,024 (p_tail being the tail maximum's slot) with less than
twice the tail's q. Such a maximum is the fall of the previous symbol's copy
of the tail's peak. The head verdict cannot see it in the first valid window
after a restart, because the window before that is not valid, and the factor
of two keeps a body peak against a tail of noise. Otherwise the peak is the
main search's maximum. Window k's peak
is therefore settled at slot 19 of window k + 1, ahead of the report to the
top at t_end + 32. A symbol whose peak is cut by an edge is reported whole by
the window on the other side of it, so p follows the symbol end, to within
the spread of the peak itself, for any timing of the symbols against the
windows.

For each window the partition reports for each branch:

* quality q, 31 bits unsigned;
* peak index p = (peak slot) mod 1,152, 11 bits;
* valid, which is 1 when the window starts at least 1,152 slots after the
  latest restart f and no slot of the window was held for BIST (the moving sum
  is then exact for the whole window); a report that is not valid carries
  q = 0 to the top, while the partition's registers (QUALH, QUALL, PEAK,
  ANGLE) show the search's own q, p and a;
* the peak angle a = angle(Sr, Si), kept inside the partition.

A window's results are ready at slot t_end + 64, where t_end is its last slot.
Both levels hold the results until then, so that they use the same window at a
boundary.

Output boundaries
~~~~~~~~~~~~~~~~~

Delay, frequency, weights and reference change only at an output boundary,
which is the first output slot of a cyclic prefix. The reference branch's
symbol ends at input slot P (the reference peak index, ``ref_peak``), leaves
the interpolator D slots later, and the next cyclic prefix starts one slot
after that. Boundaries therefore fall on slots t with
``t mod 1152 = (1 + D + P) mod 1152``, with D and P the values in effect.

The first boundary after a core reset is slot 1 + D (P is 0 before the first
lock). After a boundary B, with D and P as they are from B on, the next
boundary is the first slot later than B + 575 that satisfies the rule. While D
is unchanged and P moves by at most one, successive boundaries are therefore
1,151, 1,152 or 1,153 slots apart, and a change of P never doubles or drops a
boundary. After the first lock, which moves P by up to 576, and after a change
of D, the next boundary is 576 to 1,727 slots away.

At a boundary B the values below take effect for output slot B. A window's
results are used at the first boundary B with t_end + 64 <= B, and at most
once. Where two windows are ready at one boundary, which can happen only after
a lock or a change of D, the newer is used and the older is dropped. A boundary with no such window changes only D and the phase offset.
D is taken at slot B - 2: a D written later waits for the following boundary.

Timing loop
~~~~~~~~~~~

The branch's delay is D + d, where d is in 1/32 of a sample and limited to
-1,024 ... 1,024 (+-32 samples). The loop filter keeps d_acc in 1/8,192 of a
sample (20 bits), so that small errors are not lost in the shift. At a
boundary with a new window, with the reference locked from that boundary on
and the branch's report valid:

* ``e = clamp(fold(P_new - p), -32, 32)``,
* ``d_acc = d_acc + ((8192 * e - d_acc) >>> kt)`` and
* ``d_target = rnd(d_acc, 8)``,

where P_new is the reference peak index that takes effect at this boundary and
kt is the branch's timing gain register (0 to 7, where 0 moves at once). The
sign makes a late branch (p > P) get less delay, so its symbols line up with
the reference's. Since p is the branch's own symbol end (see Peak search
and report), e is the branch's offset in samples from P, to which every branch
is aligned, for any timing of the symbols against the windows, also where the
branch and the reference end their symbols on different sides of a window
edge. kt and kp are taken at slot B - 2.

d follows d_target by at most one sample per slot, in every slot:
``d(t) = d(t - 1) + clamp(d_target - d(t - 1), -32, 32)``. The integer delay
N(t) = floor(D + d(t) / 32) therefore changes by at most one per slot, and
the fractional part is ``mu = d mod 32``. At a boundary that changes D, d
jumps to d_target instead.

Frequency and phase loops
~~~~~~~~~~~~~~~~~~~~~~~~~

The angle of the correlation peak measures the frequency offset over 1,024
samples. At a boundary with a new window, the reference locked and the report
valid, the phase increment per slot becomes ``inc = -a`` (17 bits, so that
a = -32,768 gives +32,768, in units of 2^-26 of a turn). The phase accumulator is 26 bits, is 0 at slot f and
advances by inc every slot: ``phi(t + 1) = phi(t) + inc(t)``.

The carrier phase of each branch is aligned to the reference branch by the
phase offset theta (16 bits, 65,536 to a turn). Over each boundary period
``[B_prev, B)`` the partition accumulates

* ``Cr = sum (zi' * ri' + zq' * rq')`` and ``Ci = sum (zq' * ri' - zi' * rq')``

where z' = z_b(t) >>> 8 and r' = ref(t) >>> 8 are 8-bit values and ref(t) is
the output z for the same slot of the branch that is the reference in slot t,
returned by the top. The
new offset ``theta = theta - (angle(Cr, Ci) >>> kp)`` takes effect at slot
B + 16, where kp is the branch's phase gain register (0 to 7). With no
reference, ref(t) is zero and theta does not change. The reference branch
correlates with itself and keeps its offset.

Interpolator
~~~~~~~~~~~~

A polyphase Lagrange fractional-delay filter with TAPS taps and 32 phases
gives ``y(t) ~ x(t - N - mu/32)``. With T = TAPS and Th = floor(T / 2), the
taps are j = -(Th - 1) ... T - Th, at delays N + j:

* ``yi(t) = sat16(rnd(sum over j of COEF[T][mu][j] * xi(t - N - j), 14))``, and
  the same for Q.

At mu = 0 the filter is the sample x(t - N) itself, so its group delay is part
of D and the fixed latency does not depend on TAPS. The newest tap is at delay
N - Th + 1 and the oldest at N + T - Th. A tap cache holds the last T samples,
so one delay-line read is needed per slot, none when N steps up and two when N
steps down.

D is accepted from ``32 + Th - 1`` to ``1023 - 32 - (T - Th)`` (33 to 989 for
T = 4), so that no tap is read before it is written or after it is
overwritten. A new D takes effect at a boundary for all branches together. At
that boundary d jumps to d_target without stepping and the tap cache is
reloaded, so the branch's output is zero in the boundary slot and the T - 1
slots after it.

Rotator
~~~~~~~

With ``r = (phi(t) >>> 10) + theta`` modulo 65,536 and k = r[15:6], c = COS[k]
and s = SIN[k]:

* ``zi = sat16(rnd(yi * c - yq * s, 15))`` and
  ``zq = sat16(rnd(yi * s + yq * c, 15))``.

Output rule
~~~~~~~~~~~

z_b(t) is forced to zero when any of these holds:

* t - N(t) - (T - Th) < f, so the oldest tap was written before the restart;
* t lies within T slots of a reload (restart or new D);
* the datapath is held for BIST.

The aligned sample leaves on the partition's east edge with a valid strobe,
registered.

Top datapath
------------

Input registers and valid checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every west-edge input is registered once, in a strip along the west edge,
then sent to its partition with the branch's in-step flag for the slot. While
the core is in reset the branch inputs are ignored, and the slot counter waits
again for the first valid after the reset ends.

Ranking, weights and reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each boundary with a new window the top forms the eligible set E: branches
whose report is valid with q > 0 and that were in step at the window's last
slot. K and
the reference margin m are the register values at the window's last slot.

* The branches of E are ranked by q, highest first; equal q ranks the lower
  branch number first. The first K of them, or all of E when it has fewer,
  are kept.
* Maximal-ratio weights follow the branch amplitude, and q grows with its
  square, so each kept branch takes ``r = floor(sqrt(q))`` (16 bits). With e
  the bit position of the highest set bit of the largest kept r, each kept
  branch gets ``w = (r << 15) >> e`` (16 bits unsigned, the largest with bit
  15 set) and every other branch gets w = 0.
* ``recip = floor(2^33 / sum(w))``, 19 bits unsigned, by a sequential divider.
* If E is empty, all weights are zero, the reference is dropped and the lock is
  cleared. P keeps its value.
* If there is no reference, or the reference is not in E, the best-ranked
  branch of E becomes the reference at once.
* Otherwise the reference changes to the best-ranked branch b of E only when
  q_b exceeds a threshold: q_ref for m = 0, and ``q_ref + (q_ref >> m)`` for
  m = 1 to 15.
* On the first lock after a reset or after the lock was cleared, P is set to
  the reference's peak index. Otherwise P moves one step towards the
  reference's peak index: ``P = (P + sign(fold(p_ref - P))) mod 1152``.

Weighting, adder tree and normalizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For output slot t, with the weights in effect at t:

* ``acc = sum over b of w_b * z_b(t)``, 35 bits, separately for I and Q;
* ``out = sat16(rnd(rnd(acc, 14) * recip, 19))``, with rnd(acc, 14) of 21 bits.

When all weights are zero the output is zero and the status bit ``NONE`` is
set. A multiplier shared over the slot beside each partition forms the four
weighted products of its pair. It multiplies a byte of the weight at a time
and registers both partial products, which are added in the next cycle ahead
of the pair sum, so the weighting keeps its four cycles. The four pair sums are added in two pipelined
levels that converge at the middle of the east column.

Symbol tag and reference stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FFT window of the reference branch's symbol is the 1,024 samples that end
at the next boundary, which the D and P in effect place. ``out_sym_start``
therefore marks output slot B - 1,024 for every boundary B that comes at
least 1,024 slots after the boundary before it, while the reference is
locked at that slot. A boundary period shorter than 1,024 slots follows only
a first lock or a change of D, and gets no tag. The tag travels with the data
through the same fixed latency. A window that begins less than 64 slots after
a first lock or a change of D can hold that boundary's transients: the
reloaded taps' zero outputs and the steps of d.

Successive tags are as far apart as the boundaries that they precede: 1,151,
1,152 or 1,153 slots while the lock holds and D is unchanged. They are never
less than 1,024 slots apart, and across one change of D at most 2,176. There
is no tag while the reference is not locked.

The top returns the reference branch's output z_ref(t) to every partition each
slot (``ref_i``, ``ref_q``), and zero when there is no reference.

Output
~~~~~~

The output stream is continuous. From the output of slot 0 on,
``out_valid`` is high for one cycle in every slot, with zero data where no
branch contributes.

Register access
~~~~~~~~~~~~~~~

The AXI4-Lite slave in the ``axi_clk`` domain takes one transaction at a
time. It holds the request (write flag, 12-bit address, 32-bit data and byte
strobes) in its registers and flips ``req_toggle``. The register bridge in
the core domain serves a request while ``req_toggle`` differs from its own
``ack_toggle``, and sets ``ack_toggle`` to ``req_toggle`` when it is done,
in the same cycle in which it becomes idle again. The slave answers at the
first ``axi_clk`` edge at which the two toggles are equal and the bridge is
idle, and takes a new transaction only while they are equal, the bridge is
idle and the core is up.

The two clocks come from one source with aligned rising edges, so the paths
between them are timed like any other, in one ``core_clk`` period. They run
from register to register. While idle the bridge loads a copy of the request
in every cycle, and it decodes the copy in the cycle after the toggles first
differ, so that the toggle compare drives only the bridge's state. The
register file, which reads about 430 status bits in the east column, keeps
a copy of the word address of its own beside its read multiplexer, loaded
from the AXI side in the same cycles as the bridge's copy (while the
bridge's busy flag is low). It is addressed from that copy, written in the
decode cycle with the bridge's copy of the data, strobes and write flag, and
registers its read data. The bridge takes them into its ``core_rdata`` a
cycle later. The multiplexer is thus timed within the core domain from a
register beside it, and the read data cross to the north strip from
register to register. A write's data still pass the register file's byte
merge, range checks and write-1-to-clear logic after the wire, about 5.4 of
the 8.68 ns. With the address
taken from the bridge, the address fan-out from the north strip and the
multiplexer left no setup margin at global routing (run t43). On the AXI
side only the select between the write and read address lies ahead of the
crossing.

Both ends of the crossing keep the die-wide clock latency of about 4 ns. The
bridge exchanges data with the register file and the partitions' register
bus in every cycle, so its ``core_clk`` arrival must match theirs, and the
slave's ``axi_clk`` is matched to the bridge's at the root of ``axi_clk``
(Clock trees). A short tree at the slave would need about 3 ns of hold delay
on each of the about 84 crossing nets. With the derates on both unshared trees a
direct crossing still misses hold by about 0.1 ns, which the flow's hold
repair pads.

With E0 the ``axi_clk`` edge at which the slave takes a transaction, the
core cycles from E0 run as follows:

=================================== ==========================================================
cycle                               bridge
=================================== ==========================================================
1                                   request copied (both copies), bridge busy
2                                   top register written and ``ack_toggle`` flipped; or top
                                    register read into the register file's read register; or
                                    a partition access issued on the register bus
3                                   top read: read data into ``core_rdata``, ``ack_toggle``
                                    flipped; partition write: ``ack_toggle`` flipped
5 (partition read)                  read data into ``core_rdata``, ``ack_toggle`` flipped
5, 6 (partition partial write)      merged word written in cycle 5, ``ack_toggle`` flipped in
                                    cycle 6
=================================== ==========================================================

A partition answers a read on its ``reg_rdata`` pins two cycles after the
read strobe, and a write of one byte is a read, a merge and a write of the
16-bit register. A partition write whose two low strobes are clear is
acknowledged in cycle 2 without a bus access. The slave answers at the next
``axi_clk`` edge after the flip, which gives the access times in the
interface description (AXI4-Lite port).

While the AXI reset is asserted, and in the first cycle after a core reset,
the bridge sets ``ack_toggle`` to ``req_toggle``, so that a request left over
from either reset is dropped and never served later. The slave answers
SLVERR while the core is not up.

Latency
-------

Latency from the west pins to the east pins is L0 + 4D cycles, with L0 = 27
for every branch. L0 is defined at d = 0: d is the alignment delay that lines
up a branch that arrives early or late with the reference, so the latency of
the signal itself is the same for every branch. In detail, the sample presented with ``brN_valid`` in cycle c, with
d = 0 and mu = 0, is presented with ``out_valid`` in cycle c + 27 + 4D. The
split is: top input 1, partition input 1, delay line and tap cache 4,
interpolator 5, rotator 4, partition output 1, top capture 1, weighting 4,
adder tree 2, normalizer 3, output 1. The four partitions are copies and the
top's paths from each partition to the adder tree have equal register counts,
so L0 is equal for every branch by construction, and it is measured per branch
by the testbench.

The fixed latency L0 from ``brN_valid`` at the west pins to ``out_valid`` at
the east pins is 27 cycles, against the limit of 32.

=================================================== ======= ========== ============
stage                                               cycles  running    level
=================================================== ======= ========== ============
input register                                      1       1          top
partition input register                            1       2          partition
delay line and tap cache                            4       6          partition
interpolator                                        5       11         partition
rotator                                             4       15         partition
partition output register                           1       16         partition
capture of the aligned stream                       1       17         top
weighting, four products on one multiplier          4       21         top
adder tree                                          2       23         top
normalizer                                          3       26         top
output register                                     1       27         top
=================================================== ======= ========== ============

The partition's share is 15 cycles, from ``in_slot`` in cycle s(t) to
``aln_valid`` in cycle s(t) + 15. The reserve is 32 - 27 = 5 cycles. It can
take pipeline registers on long top paths if the placed top needs them,
because such a register is inserted on the path of every branch alike and L0
stays equal for all of them. ``TAPS`` from 4 to 6 does not use the reserve,
because the interpolator's group delay is part of D.

Memory BIST
-----------

The controller at the top runs March C- on all 20 macros in parallel over
addresses 0 to 511, one operation per cycle:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), where 0
is a word of all zeros and 1 a word of all ones, 5,120 operations in all. The 256-word macros are disabled above
address 255 and their compares are masked there, because such a macro keeps
its last output.

On start the controller raises the functional hold, waits two idle cycles,
raises ``A_BIST_EN`` and runs the March. It then lowers ``A_BIST_EN``, waits
two idle cycles and releases the hold, so no macro sees an access in the cycle
before or after ``A_BIST_EN`` changes. Each partition registers the command
next to its macros, compares read data with the expected background and keeps
one sticky fail bit per macro. A run takes 5,120 operation cycles plus a fixed
overhead of less than 40 cycles, against the limit of 40,000.

March C- has 10 operations per address, so a pass over 512 addresses at one
operation per cycle takes 5,120 cycles. All 20 macros run in parallel, and the
256-word macros are disabled for the upper half without extra cycles.

============================================================ ===========
step                                                         cycles
============================================================ ===========
hold raised, two idle cycles, ``A_BIST_EN`` raised, one idle 5
March C- operations, 10 x 512                                5,120
last compare reaches ``bist_fail`` (k + 4)                   4
``A_BIST_EN`` lowered, two idle cycles, hold released        4
total                                                        5,133
============================================================ ===========

The entry and exit steps follow the controller's sequence, and their sum is
bounded at 40 cycles, so a run takes at most 5,160 cycles. That is 12.9% of
the 40,000-cycle limit, or 44.8 us at 115.2 MHz. The testbench measures the
count as ``bist_cycles``.

Scan and clock gating
---------------------

Every flop is a mux-D scan flop. The partition has three chains and the top
four, each within 10% of the longest at its level. The partitions' chains come
out to top-level pins: bit 3N + C of ``scan_in`` and ``scan_out`` is chain C of
partition N, and bits 12 to 15 are the top's own. A top chain that crosses
between ``core_clk`` and ``axi_clk`` flops gets a lockup latch there. No chain
ends on a synchronizer's first stage.

Clock gates (``sg13g2_slgcp_1``, test enable from ``scan_en``) sit behind a
wrapper and gate register groups that load once per sample, once per symbol or
on register writes, in every unit.

Clock trees
-----------

The partition uses the flow's tree builder with ``sg13g2_buf_16`` alone and at
most eight sinks to a leaf buffer, because the Liberty fanout limit of 8 binds
clock nets too. The tree builder skips a net that already drives one of its
own buffer masters, so no other cell may be in its list. Clock buffers left
with more than eight loads are split by position after the tree is built.

In the partition, each SRAM macro and the flops that capture its read data are
moved onto a clock net of their own, behind one ``sg13g2_buf_8`` at the mean
position of the flops, before the tree is built (design review R9). The tree
builder then balances the macro's clock pin and its 32 or 48 capture flops as
one subtree. Buffers are placed every 100 um.

The top's clock is distributed by a trunk of ``sg13g2_buf_16`` that the
flow builds before the tree builder runs. From the ``clk`` pin at the east end
of the south edge, the trunk runs up the spine to the middle channel, which
every register shares, and two branches leave it there:

* the partition feed, which runs along the column's west edge, 6 um from the
  partitions, with one tap buffer at each partition's ``clk`` pin;
* the top's own trunk, a spine 10 um inside the east die edge running north
  and south from the middle channel, a feed through each of the three
  channels to a spine in the west strip, and runs along the north and south
  strips.

Trunk buffers stand 474.94 um apart, half the partition pitch, so that nodes
meet the channels. The trunk nets take a non-default rule of double width and
spacing on Metal2 to Metal5. At 240 um a stage took 0.12 ns at the slow corner
and the far partition's pin came 1.4 ns after the root (trial on the placement
of run t9). The channels hold no rows, so each channel feed is one
unbuffered 1.5 mm wire on the double-width rule.

Every register is hung on a tap buffer at the trunk node nearest to it in its
own region (west strip, east column, north strip, south strip), and every
clock gate on a tap buffer of its own at the same node. A clock gate whose
registers lie under several nodes is copied, one copy for each node, with the
same enable and test enable. One gate of the input strip reached 3.4 mm of
the west strip and the gate of the pending weights 2.9 mm of the column; 79
copies were made on the placement of t9. The tree builder then builds below
the taps, the gates and ``axi_clk`` only, with at most eight sinks a cluster.

After the tree, each tap is padded ahead of its buffer until the mean arrival
at its registers meets the latest tap at the slow corner, with
``sg13g2_dlygate4sd3_1`` (about 0.6 ns) for the bulk of a gap and
``sg13g2_buf_2`` (about 0.1 ns) for the rest. A gate's own tap lets its
registers be timed against the free registers beside them: with one tap for
both, the gated registers came 0.3 ns and more after the free ones, which the
tap's mean hid (run t10). A partition tap counts its pin's arrival plus the
partition's own insertion delay, the mean of ``min_clock_tree_path`` and
``max_clock_tree_path`` in its slow timing view (1.77 ns in run p7), so that
the partition's registers are clocked with the top's. Finally a chain of
``sg13g2_buf_2`` at the root of ``axi_clk`` brings the mean arrival at the
AXI slave's registers to that of ``core_clk`` at the register bridge's,
where the two clocks meet. The flow prints the port registers' spread, the
worst clock slew at a register and the bridge's hold after the tree, at
placement parasitics.

After the tree the SDC is read again with the tree marked as built, so that
the port budgets count from the registers' mean clock arrival, and setup and
hold are repaired at the slow and fast corners together.

Floorplan
---------

The sizes below were derived before the first synthesis, from an estimate of
17,000 cells. The first synthesis of the full partition gave 472,243 um^2 of
standard cells with scan flops (run p1), so the implemented core keeps the
1,500 um width and had 232 rows (876.96 um). The timing-closed RTL started at
54.6% of those rows (run p2), so the core grew to 240 rows (907.20 um) for
52.0% (run p4), and the top's die is 1,740 x 3,919.86 um with a 200 um east
column, a 100 um north strip and a 40 um south strip (run t3). The derivation
stands as the method.

The top's global routing did not converge on that die. Metal2 was asked for
130% of its capacity, mostly in the 200 um east column (run t6). With a 400 um
column the overflow fell from 208,930 to 22,609 (run t7), and what was left lay
in three places: the weighting fences, which the multipliers filled to 41% to
46% of 300 um of the column's height, the 20 um west strip, which the input
registers filled to 49%, and the partitions' west edges, over which the strip's
nets then ran. Fences of 120 rows, or a lower placement density, spread the
multipliers and made global routing worse (runs t8 and t9a), so the fences keep
their height. The top is therefore laid out as follows, and the partition is
unchanged.

=================== ============================== ==============================
item                before (run t6)                now (runs t10 to t18)
=================== ============================== ==============================
die                 1,740.00 x 3,919.86 um         1,980.00 x 3,919.86 um
                    (6.8206 mm^2)                  (7.7613 mm^2)
west strip          20 um                          60 um
east column         200 um                         400.32 um
weighting fence     80 rows (302.4 um) tall,       80 rows (302.4 um) tall and
                    centred on its partition       about 280 um wide, centred on
                                                   its partition, beside a 100 um
                                                   lane along the east die edge
channels            20 um                          36 um
south strip         40 um                          20 um
north strip         100.34 um                      72.34 um
partitions          x = 20 um                      x = 60 um, y = 20.00, 985.88,
                                                   1,951.76 and 2,917.64 um from
                                                   ``u_pair3`` to ``u_pair0``
=================== ============================== ==============================

Global routing of run t9 still overflowed by 19,437, all of it in and
beside the three northern weighting fences, and detailed routing over that
left 159,144 markers. A count of the global route per fence (runs/reports,
fence traffic of t9) showed that 30% to 40% of the vertical demand in those
fences came from nets that only pass them: the pending weights of
``u_update``, which was placed in three pieces, the reports of the southern
partitions on their way to ``u_rank``, the pairs' status weights to the
register file, the register and BIST buses and the reference stream. A fence
that spans the column leaves them no way round the multipliers. The top's
own layer adjustments (0.30 on Metal2 and Metal3, 0.10 above) hid about two
thirds of the shortfall: with the partition's (0.65, 0.50, 0.15) the same
route overflowed by 59,181. The top is therefore changed as follows (run t10).

* Each weighting fence leaves a lane along the east die edge for the passing
  traffic. The fence starts 20 um from the partition, as before, and ends on
  the site grid at the lane. The lane takes no placement blockage, because
  the placer counted one into the fixed area of every fence and diverged
  (GPL-0305). A 160 um lane beside fences of 138 rows was nearly empty in
  run t11 while the fences overflowed, so the lane is 100 um. The fences
  were 120 rows tall until run t17 and are 80 rows since run t18 (see
  below).
* The channels are 36 um, within the 40 um limit on plain channels. With
  20 um channels and the partition's adjustments the router pushed the
  column's overflow into them (run t10a). Their height came first from the
  north strip alone, which then sent the register and BIST buses over
  ``u_pair0`` (run t12), so the south strip, which under the partitions
  holds only the test pins' buffers, gives 20 um of it.
* The via stacks from the Metal1 rails to the TopMetal1 straps keep two
  columns of cuts. Full 4 um stacks under every strap, every 25 um, blocked
  16% of the Metal2 and Metal4 tracks of the column.
* Global routing fails on overflow, and a guide on Metal1 to Metal5 over a
  partition stops the flow, because the router otherwise ran such nets
  across the partition's TopMetal1 straps and shorted them to both supplies.
  Every one of the 759 LVS shorts of t9, the one between VDD and VSS
  included, was such a signal short; the grid alone extracts as two clean
  nets.
* ``clk`` and ``rst_n`` move along the south edge to its east end, under
  the spine of the clock trunk (Clock trees). The core reset synchronizer
  follows the pin there. Its output is buffered across the column by repair.
  Each partition's synchronized copy is placed beside the partition's reset
  pin, because placed by connectivity one sat 0.98 mm from it (run t9).
* Every input port that drives logic gets a buffer beside its pin. The
  flow's own port buffering skips ports held by case analysis (the resets,
  ``test_mode``) and scan inputs stitched after it.

With the partition's layer adjustments, global routing of these floorplans
still did not converge (runs t10a to t13): the overflow moved between the
weighting fences, the lane and the channels. The congestion reports put it in
bands across the column level with each fence, and in the northern band most
of the nets were status buses on their way to the register file, which a
fence held in the north strip. The register file reads about 430 status bits
from the ranking, the update and the weights, and exchanges about 80 wires
with the bridge, so it now sits in the east column. The top's cells fill about a third of its free area,
against 52% in the partition, so global routing of the top keeps 25% of
Metal2 and Metal3 and 5% above for the detailed router, in place of the
partition's 65%, 50% and 15%. Placement still estimates congestion with the
partition's figures, because with the top's it packed the column more
tightly (run t15). With both changes global routing converges with 26% of
its capacity used (run t17). Multipliers are Booth-encoded in synthesis,
which shortened the weighting's partial products (runs t14c and t14d). In
fences of 120 rows the placer still spread each pair's multipliers and pair
sum over about 450 um, so that their paths took twice their delay without
wires, and setup missed by 1.25 ns after repair at global routing (run
t17). Fences of 80 rows, filled to 51% to 62%, bring that to -0.27 ns, and
global routing then uses 22% of its capacity (run t18).

The west strip is not a channel between partitions, so the
40 um limit on plain channels does not apply to it. The west pins stay level
with the partition inputs they feed. The output pins sit at the middle of the
east edge (y = 1,959.93 um), the AXI pins run from x = 819.84 um (above the
east half of ``u_pair0``) towards the north-east corner, and the south pins
start 120 um west of the partitions' east edges. The middle of the die lies in
the gap between the weighting fences of ``u_pair2`` and ``u_pair1``. The
longest top signal paths grow to about 1,650 um from the middle of the east
column to the data pins of ``u_pair0`` or ``u_pair3``, and about 2,900 um
from the north strip to the north end of ``u_pair3``'s east edge, where the
BIST and register buses enter. The subsections below keep the first
derivation, made for a 1,680 x 3,113.28 um die, as the method.

The sizes in this section are derived from the macros' LEF views and from an
estimate of the standard-cell area. They are the starting values for the first
synthesis. The partition core is then resized to the cell area that synthesis
reports, and the top is rebuilt around it.

Macros
~~~~~~

=================================== ================= ============== ===========
macro                               size W x H (um)   area (um^2)    signal pins
=================================== ================= ============== ===========
``RM_IHPSG13_1P_512x32_c2_bm_bist`` 416.64 x 191.34   79,719.90      188
``RM_IHPSG13_1P_256x48_c2_bm_bist`` 596.48 x 118.78   70,849.89      266
=================================== ================= ============== ===========

Every signal pin is a 0.26 um square on Metal2 at the lower edge of the macro
in R0, and the pins are spread along the whole edge. The macros obstruct
Metal1 to Metal4 over their full area, so only Metal5, which is horizontal,
can carry partition signals across them. The supply pins are vertical Metal4
stripes, 2.81 um wide at a pitch of 11.24 um. VSS runs the full height, VDD
covers only the 38.8 um next to the pin edge, and VDDARRAY covers the macro
from 45.5 um to its far edge. Both VDD and VDDARRAY connect to the core
supply. The five macros of a partition cover 389,729.48 um^2.

Partition core
~~~~~~~~~~~~~~

The standard-cell area is estimated from the mix below. The share of each
class is an estimate for this datapath (multipliers, adders, pipeline
registers, full scan). Each class is costed at the area of one representative
cell in the slow Liberty view.

======================== ======= ========================== ============
class                    share   cell used for the area     area (um^2)
======================== ======= ========================== ============
scan flops               20.0%   ``sg13g2_sdfrbpq_1``       63.50
clock gates              0.5%    ``sg13g2_slgcp_1``         30.84
hold delay cells         3.5%    ``sg13g2_dlygate4sd3_1``   16.33
multiplexers             6.0%    ``sg13g2_mux2_1``          18.14
XOR and XNOR             14.0%   ``sg13g2_xor2_1``          14.52
AOI, OAI, AND, OR        20.0%   ``sg13g2_a21oi_1``         9.07
NAND, NOR, buffers       26.0%   ``sg13g2_nand2_1``         7.26
inverters                10.0%   ``sg13g2_inv_1``           5.44
======================== ======= ========================== ============

The weighted average is 20.79 um^2 per cell (estimate), so 17,000 cells with
scan occupy 353,481 um^2 (estimate). At 52% they need 679,772 um^2 of
placeable area.

The core width is set by the north row. Its macros and gaps span
2 x 416.64 + 596.48 + 2 x 10 = 1,449.76 um. A 10 um halo and a 40 um column of
logic east of ``u_hist`` bring the width to 1,500 um (3,125 sites of 0.48 um).
The macros, their 10 um halos and the gaps between them block 421,701 um^2
(389,729 um^2 of macros and 31,972 um^2 of halo and gap). The height for 52%
is (679,772 + 421,701) / 1,500 = 734.3 um, which is rounded to 194 rows of
3.78 um.

============================================= ==================
quantity                                      value
============================================= ==================
core (die and core coincide)                  1,500.00 x 733.32 um
core area                                     1,099,980 um^2
rows                                          194 of 3.78 um, 86 of them at full width
blocked by macros, halos and gaps             421,701 um^2
placeable area                                678,279 um^2
standard-cell utilization (estimate)          52.1%
cells over core less macros only (estimate)   49.8%
cells and macros over core (estimate)         67.6%
============================================= ==================

The utilization is defined as the standard-cell area over the placeable area,
and the two other ratios are given for tools that report them. The first core
of 1,500 x 700 um would be at 56.3% with this estimate.

Macro placement
~~~~~~~~~~~~~~~

Coordinates are the lower-left corner of the placed macro in the partition
core. Both rows are flush with the west edge and with their own edge of the
core, so the pin edges face each other across a central area 350.64 um deep.

================ ============ ==================== ============
instance         orientation  lower left (um)      pin edge y
================ ============ ==================== ============
``u_dl0_even``   R0           0.00, 541.98         541.98
``u_dl0_odd``    R0           426.64, 541.98       541.98
``u_hist``       R0           853.28, 614.54       614.54
``u_dl1_even``   MX           0.00, 0.00           191.34
``u_dl1_odd``    MX           426.64, 0.00         191.34
================ ============ ==================== ============

Every macro has a 10 um halo on each side that faces the core, including the
pin edge. The 10 um gaps within a row are covered by the halos of both
neighbours and carry a hard placement blockage. Placing a macro aligns its
pins to the 0.48 um routing tracks, which moves it by up to one track: in run
p7 the gaps are 9.60 um and 10.08 um, and the west macros stand 0.42 um from
the core's west edge. Beyond each halo on the pin
edge a 30 um band holds the macro's interface registers, read capture flops
and hold delay cells.

===================== =================================== ================
region                extent (um)                         area (um^2)
===================== =================================== ================
central area          x 0 to 1,500, y 201.34 to 531.98    495,960
south-east block      x 853.28 to 1,500, y 0 to 201.34    130,211
below ``u_hist``      x 853.28 to 1,500, y 531.98 to      46,926
                      604.54
east of ``u_hist``    x 1,459.76 to 1,500, y 604.54 to    5,182
                      733.32
===================== =================================== ================

The bands lie inside these regions: y 201.34 to 231.34 and y 501.98 to 531.98
for x 0 to 843.28, and y 574.54 to 604.54 for x 853.28 to 1,449.76. By the
hold padding derived below, a 512x32 macro's band holds about 89 scan flops,
114 delay cells and 45 compare gates, which is 64% of its area (estimate).
The 256x48 band is at 59% (estimate). The bands are placement regions and not
fences, so a band that overflows spills into the central area.

Partition pins
~~~~~~~~~~~~~~

Partition pins are on Metal3, which is horizontal, at a pitch of 0.84 um
(every second track). That pitch is set by the west edge, where each branch's
33 inputs must fit within its 30 um band.

====== ====================================================== ===== ========== ==============
edge   pins, in order from north to south                     count span (um)  usable (um)
====== ====================================================== ===== ========== ==============
west   ``in0_*`` level with the north band, ``in_slot``,      67    56.3       330.6
       ``in1_*`` level with the south band
east   ``reg_*`` and ``bist_*`` at the north end, then        281   236.0      733.3
       ``aln_*``, ``ref_*`` and ``rep_*`` in the middle, then
       ``clk``, ``rst_n``, ``test_mode``, ``scan_*`` at the
       south end
====== ====================================================== ===== ========== ==============

The west edge is usable only between the halos of ``u_dl0_even`` and
``u_dl1_even`` (y 201.34 to 531.98), and each group of 33 spans 27.7 um. The
east edge is free over its full height. The east pins split into 63 at the
north end, 208 in the middle and 10 at the south end.

Top
~~~

The die is built around the four partitions, which are stacked in one column
with the same orientation (R0). Its width is the 20 um west strip, the
1,500 um partition and the 160 um east column, 1,680.00 um in all. Its height
is the 40 um south strip, four partitions of 733.32 um, three 20 um channels
and the 80 um north strip, 3,113.28 um in all. The die area is 5.230 mm^2,
and the core coincides with the die.

============== ================================ ============= ============================================ ============= ============
region         extent (um)                      area (um^2)   contents                                     cells (est.)  fill (est.)
============== ================================ ============= ============================================ ============= ============
west strip     x 0 to 20, y 40 to 3,033.28      59,866        264 input registers and their buffers        550           32%
east column    x 1,520 to 1,680, y 40 to        478,925       weighting beside each partition, adder       8,500         37%
               3,033.28                                       tree, normalizer, ranking and weights,
                                                              symbol tag, register file, output register
north strip    y 3,033.28 to 3,113.28           134,400       AXI4-Lite slave, bridge, BIST controller,    2,600         40%
                                                              AXI reset synchronizer
south strip    y 0 to 40                        67,200        clock entry, core reset synchronizer, scan   350           11%
                                                              port buffers
channels       3 of 20 x 1,500                  90,000        fill only                                    0             0%
============== ================================ ============= ============================================ ============= ============

The cell counts per region add up to the 12,000 top cells of the size
estimate, costed at 20.79 um^2 each, except in the west strip, where the 264
scan flops dominate. The 66 registers of one partition's inputs and their
buffers (4,670 um^2) fill 32% of the 20 x 733 um beside it, so each group
spreads over about 150 um on either side of its pins.

================ ====================== ====================
instance         lower left (um)        orientation
================ ====================== ====================
``u_pair0``      20.00, 2,299.96        R0
``u_pair1``      20.00, 1,546.64        R0
``u_pair2``      20.00, 793.32          R0
``u_pair3``      20.00, 40.00           R0
================ ====================== ====================

The channels between partitions and the west strip are 20 um wide, under the
40 um limit for plain channels. The middle of the die (y = 1,556.64) lies 10 um
inside ``u_pair1``, and the output register and the second adder level sit
there in the east column. The longest top signal paths are about 1,150 um from
the middle of the east column to the data pins of ``u_pair0`` or ``u_pair3``,
and about 2,300 um from the north strip to the north end of ``u_pair3``'s east
edge, where the BIST and register buses enter.

Top pins
~~~~~~~~

West and east pins are on Metal3 at 1.68 um (every fourth track), north and
south pins on Metal4 at 1.92 um (every fourth track).

====== ================================================== ===== ========== ==============
edge   pins                                               count span (um)  edge (um)
====== ================================================== ===== ========== ==============
west   ``br0_*`` to ``br7_*``, 8 groups of 33, each level 264   8 x 55.4   3,919.86
       with its partition's ``in0_*`` or ``in1_*`` pins
east   ``out_i``, ``out_q``, ``out_valid``,               34    63.4       3,919.86
       ``out_sym_start`` about y = 1,959.93
north  ``s_axi_*`` (106), ``axi_aclk``, ``axi_aresetn``   108   about      1,980.00
       from x = 819.84 towards the north-east corner            1,100
south  ``test_mode``, ``scan_en``, ``scan_in[15:0]``,     34    158.4      1,980.00
       ``scan_out[15:0]`` from x = 1,459.68
south  ``clk``, ``rst_n`` at x = 1,955.04 and 1,959.84    2     4.8        1,980.00
====== ================================================== ===== ========== ==============

The table gives the pins of the built die (Floorplan). The committed pin
order tables, written from the final DEF, give every pin's position.

Clock and timing budgets
------------------------

The figures below are looked up in the Liberty views of the PDK and are not
measured on an implementation. SRAM tables are read at a clock transition of
0.192 ns and a data transition of 0.0616 ns (both table points, the second
close to the 0.06 to 0.07 ns that a delay cell drives into a macro pin), with
10 fF on ``A_DOUT``. Standard-cell
tables are read at 0.1 ns input transition, 0.19 ns clock transition and 3 to
5 fF of load. The macros' fast view is characterized at -55 C and the
standard cells' at -40 C, and the fast-corner figures pair them as they are.

Budget terms
~~~~~~~~~~~~

================================================ ============ ============ ============ ==============
term                                             setup, slow  hold, slow   hold, fast   basis
================================================ ============ ============ ============ ==============
clock uncertainty                                0.26 ns      0.05 ns      0.05 ns      requirement
derate on cell delays                            5% late      5% early     5% early     requirement
clock derate on the unshared clock path          0.15 ns      0.15 ns      0.075 ns     budget
skew of a macro's clock pin against its flops    0.15 ns      0.15 ns      0.075 ns     budget
skew of port registers against their mean        0.10 ns      0.10 ns      0.05 ns      budget
skew between top and partition registers         0.15 ns      0.15 ns      0.075 ns     budget
================================================ ============ ============ ============ ==============

The clock derate term covers 5% of up to 1.5 ns of unshared clock path on each
side of a check. Skew and clock derate scale with the clock tree's delay, which
at the fast corner is about half the slow one (``sg13g2_buf_1`` takes 0.068 ns
against 0.135 ns), so their fast values are halved. The uncertainty does not
scale.

SRAM read path
~~~~~~~~~~~~~~

Read data is captured by ``sg13g2_sdfrbpq_1`` flops at the macro's pins with
no logic in between.

================================================================ ========= ================
item                                                             ns        basis
================================================================ ========= ================
clock period                                                     8.680     requirement
setup uncertainty                                                -0.260    requirement
``A_CLK`` to ``A_DOUT``, 6.461 ns with 5% late derate            -6.784    slow Liberty
setup of ``sg13g2_sdfrbpq_1`` (D at 0.08 ns, CLK at 0.19 ns)     -0.306    slow Liberty
clock derate                                                     -0.150    budget
remaining                                                        1.180
required slack on functional SRAM paths                          -0.200    requirement
wire and skew budget                                             0.980
skew of the macro's clock pin against its capture flops          -0.150    budget
left for the ``A_DOUT`` wire and load                            0.830
================================================================ ========= ================

The clock-to-output of the 256x48 macro is 1.11 ns shorter (5.348 ns), so the
512x32 macro sets this budget. ``A_DOUT`` slows by 0.053 ns between 10 fF and
34 fF, and a 60 um wire adds less than 0.01 ns, so a capture flop can sit
anywhere in its band. The capture flops need no hold padding, because
``A_DOUT`` changes no earlier than 1.92 ns after the clock at the fast corner.

SRAM input hold
~~~~~~~~~~~~~~~

Macro inputs have ample setup margin but long hold times. A padded input must
satisfy::

    0.95 x (t_CQ + t_pad) >= t_hold + uncertainty + skew + clock derate

where t_CQ is the launching flop's clock-to-output (0.365 ns at the slow
corner, 0.173 ns at the fast corner, ``sg13g2_sdfrbpq_1`` into 3 fF) and the
three allowances add up to 0.35 ns at the slow corner and 0.20 ns at the fast
corner. Wire delay is ignored. The padding uses two cells, whose delays are
the faster of rise and fall into 3 fF:

* ``sg13g2_dlygate4sd3_1`` (sd3) takes 0.597 ns at the slow corner and
  0.279 ns at the fast corner.
* ``sg13g2_dlygate4sd1_1`` (sd1) takes 0.233 ns and 0.108 ns.

Padding needed is the derated delay that the inequality asks for. Delivered
and margin are also derated.

=========================================== ======= ======= ======= ======= ========== =============== ===============
inputs                                      t_hold  needed  t_hold  needed  cells      delivered       margin
                                            slow    slow    fast    fast    per net    slow / fast     slow / fast
=========================================== ======= ======= ======= ======= ========== =============== ===============
512x32 data, functional and BIST            0.915   0.918   0.348   0.384   2 x sd3    1.134 / 0.529   0.216 / 0.145
address, both macros, functional and BIST   0.970   0.973   0.446   0.482   2 x sd3    1.134 / 0.529   0.161 / 0.047
256x48 data, functional and BIST            1.086   1.089   0.411   0.447   2 x sd3    1.134 / 0.529   0.045 / 0.082
MEN, WEN, REN, both macros, both ports      0.532   0.536   0.294   0.329   sd3 + sd1  0.788 / 0.367   0.252 / 0.038
=========================================== ======= ======= ======= ======= ========== =============== ===============

All figures are in ns. One ``sg13g2_dlygate4sd3_1`` alone would meet a control
pin at the slow corner (0.567 ns) but not at the fast corner (0.265 ns against
0.329 ns), so the fast corner sets the second cell on control nets. Address
pins are the tightest at the fast corner and the 256x48 data pins at the slow
corner.

Only the nets that the wrapper drives are padded. The byte masks and
``A_DLY`` are tied, and one background net feeds every ``A_BIST_DIN`` bit of
a macro and is padded once, before its fanout.

===================== ========================== ========================== ==========================
macro                 padded nets                ``sg13g2_dlygate4sd3_1``   ``sg13g2_dlygate4sd1_1``
===================== ========================== ========================== ==========================
each 512x32           44 functional, 13 BIST     108                        6
256x48                59 functional, 12 BIST     136                        6
partition             299                        568                        30
===================== ========================== ========================== ==========================

The 598 delay cells take 9,711 um^2, 2.7% of the estimated cell area, and are
counted in the 17,000 cells. A padded input still has 6.05 ns of setup margin
at the slow corner: 8.680 less 0.260 uncertainty, 0.405 ns clock-to-output,
1.338 ns for two delay cells (all late-derated), 0.33 ns macro setup on
``A_MEN`` and ``A_WEN``, 0.15 ns skew and 0.15 ns clock derate. A macro clock
that arrives early against its flops helps the read path and the input hold
alike and costs only part of that margin, so the skew allowance above is
needed only in the late direction.

Port budgets
~~~~~~~~~~~~

Every top port is registered next to its pin. External delays count from the
mean clock arrival at the port registers, and all minimum port delays are
0 ns.

====================== =========== ============ ============= ===================================== ==========
ports                  clock       external     after delay   used at the registers                 left for
                                   delay (ns)   and 0.26 ns                                         pin wire
====================== =========== ============ ============= ===================================== ==========
``brN_*`` in           core_clk    3.5          4.92          0.10 skew, 0.15 derate, 0.34 setup    4.33
``out_*`` out          core_clk    3.9          4.52          0.10 skew, 0.15 derate, 0.42 CQ       3.85
``s_axi_*`` in         axi_clk     9.5          7.60          0.10 skew, 0.15 derate, 0.34 setup    7.01
``s_axi_*`` out        axi_clk     9.5          7.60          0.10 skew, 0.15 derate, 0.42 CQ       6.93
====================== =========== ============ ============= ===================================== ==========

All figures in the last three columns are in ns. The clock-to-output of 0.42 ns
is ``sg13g2_sdfrbpq_1`` at the slow corner with 5% late derate, and the setup
of 0.34 ns is the same flop at 0.1 ns transitions. The AXI ports are timed
against ``axi_clk`` with its 17.360 ns period.

With a minimum input delay of 0 ns, an input register needs at least 0.022 ns
from pin to D at the fast corner (its hold time of -0.078 ns, 0.05 ns
uncertainty and 0.05 ns skew). The input buffer (``sg13g2_buf_1``, 0.065 ns
at the fast corner) covers it, so the west strip needs no delay cells. An
output holds for 0.114 ns after the earliest register clock at the fast
corner (0.164 ns derated clock-to-output less 0.05 ns skew) against the
0.05 ns hold uncertainty.

Top-to-partition budgets
~~~~~~~~~~~~~~~~~~~~~~~~

A path between a top register and a partition register gets 8.68 ns less
0.26 ns of setup uncertainty, which is counted once, on the partition's side.
The top's side of each path is derived below from the routed top of run t9 and
the routed partition of run p7. The partition is constrained with one set of
port delays for all four instances, so each maximum is set by the instance
with the longest top wire, and each minimum by the instance with the shortest.

For an input, the top's side runs from the clock edge at the partition's
registers (their mean arrival) to the arrival at the partition pin. For an
output, it runs from the partition pin to the top's capturing register and
includes that register's setup time. Both count the same terms:

================================================ ============ ============ ===============================
term                                             slow         fast         basis
================================================ ============ ============ ===============================
repeated wire, ``sg13g2_buf_8`` every 0.9 to     0.50 ns/mm   0.07 ns/mm   16 undetoured stages of t9
1.7 mm, late derate at slow, early at fast                                 (0.18 to 0.56 ns/mm at slow)
clock-to-output of a top register with its wire  0.55 to 0.87 0.13 to 0.28 t9, per interface
setup of the capturing top register              0.40 ns                   t9 (0.32 to 0.43 ns)
hold time of the capturing top register                       -0.10 ns     t9
skew of a top port register against the          0.25 ns      0.12 ns      half of the 0.5 ns target
partition's registers                                                      spread, scaled by the tree's
                                                                           delay at fast (0.47 in t9)
5% derate on the unshared clock paths            0.30 ns      0.15 ns      t9 measured 0.34 to 0.48 and
                                                                           0.16 to 0.23 (estimate)
clock term (skew and derate)                     0.55 ns      0.27 ns
================================================ ============ ============ ===============================

The wire figure is the stage delay from the repeater's input to the next
load, over the Manhattan distance, on two-pin nets of t9 whose routed length
is within 8% of that distance. The typical stage is ``u_reg_bridge/wire2850``
(915 um on Metal4, 0.39 ns/mm with 0.23 ns slews at both ends). Stages driven
by a slow edge reach 0.56 ns/mm, so 0.50 ns/mm is used. The derate term
assumes that the top's tree brings each partition's clock pin and that
partition's port registers off one branch. In t9 the branches part at the
root, the common path credits only 0.04 ns, and the derate costs up to
0.48 ns.

A maximum is the top's need rounded up with at least 0.3 ns of margin. The
top's need is the clock-to-output, the logic and the wire of an input, or the
logic, the wire and the setup of an output, plus the clock term. The
partition's side is the rest of the period, and its margin is the setup slack
of the p7 partition against the new maximum at the slow corner. The needs of
the aligned samples, the reports and the scan outputs are the measured paths
of t9 with their clock offset replaced by the clock term. The partition margin
of the branch samples comes from the flat timing of t9, because in p7 the
slot strobe is the worst path of the west edge.

====================== ========================= ========== ========== ========== ========== ==========
interface              ports                     top wire   top need   maximum    top        partition
                                                 (mm)       (ns)       (ns)       margin     margin
====================== ========================= ========== ========== ========== ========== ==========
branch samples         ``in0_*``, ``in1_*``      0.04       1.37       2.0        0.63       3.4
slot strobe            ``in_slot``               3.05       3.03       3.5        0.47       1.75
reference stream       ``ref_i``, ``ref_q``      2.20       2.31       3.0        0.69       2.15
loop control           other ``ref_*``           0.15       1.38       3.0        1.62       2.15
register bus           ``reg_*`` inputs          2.95       2.72       3.5        0.78       1.79
functional hold        ``bist_active``           3.27       2.74       3.5        0.76       1.10
BIST command           other ``bist_*`` inputs   3.40       3.04       3.5        0.46       1.10
reset                  ``rst_n``                 0.05       1.70       2.5        0.80       0.77
scan inputs            ``scan_in*``              3.0        5.55       6.0        0.45       0.97
aligned samples        ``aln*``                  0.30       2.90       4.0        1.10       3.66
reports                ``rep_*``                 1.91       4.67       5.5        0.83       2.20
read data              ``reg_rdata*``            3.09       3.50       5.0        1.50       2.25
fail bits              ``bist_fail*``            3.10       3.70       5.0        1.30       1.44
scan outputs           ``scan_out*``             3.0        5.19       5.5        0.31       0.28
====================== ========================= ========== ========== ========== ========== ==========

The wire distances are the longest over the four instances, from the
partition's pin positions and the placed top of t9, except where t9 put a
register away from its partition. There the intended place is used: the
slot strobe counts from the valid register of branch 0 to the pin of
``u_pair3``, and the reset from the stage beside the pin (t9 placed the stage
of ``u_pair1`` 0.98 mm away, which leaves 0.33 ns of margin). ``test_mode`` is
held by case analysis in every mode, and ``scan_en`` in every mode but shift,
which times it at the 40 ns period. Both take 3.5 ns. The scan
inputs count the tester's 3.5 ns at the south pins, and the scan outputs the
top's 3.9 ns there, as measured in t9.

Some needs include logic at the top: 0.35 ns of valid gathering on the slot
strobe, 0.51 ns of test-mode selection on the reset, the fanout of
``aln_valid`` to the 64 weighting registers (1.2 to 1.9 ns in t9), the
eligibility compare of the ranking (2.3 ns in t9) and the byte merge of a
partial register write (1.0 ns). The read data need holds only with a buffer
at each ``reg_rdata`` pin. In t9 the partition's output buffer drove 0.46 pF
of top wire, against the 10 fF of its timing view, and took 1.94 ns.

The register and BIST buses fit the period without a register stage at the
top, with 0.46 to 0.78 ns of margin, as long as the top's tree meets its
spread and no hold delay cells sit on the shared source nets. In t9, four
``sg13g2_dlygate4sd3_1`` cells on ``u_bist_ctrl/running`` added 3.00 ns and
the tree put the BIST controller 1.29 ns after ``u_pair3``, so the functional
hold missed by 2.35 ns.

Minimum delays
''''''''''''''

A top register may be clocked before the partition's registers by the whole
clock term, so the minimum delays are negative. They are derived at the fast
corner and checked at the slow one, because t9 missed hold by more at slow
(-0.54 ns) than at fast (-0.33 ns).

========== =============================================== ========== ========== ==========
direction  derivation                                      fast       slow       minimum
========== =============================================== ========== ========== ==========
input      clock-to-output + shortest wire - clock term    -0.14 ns   -0.22 ns   -0.25 ns
output     shortest wire - hold time - clock term          -0.17 ns   -0.47 ns   -0.30 ns
========== =============================================== ========== ========== ==========

Every interface has one instance within 0.15 mm of its top register, so the
shortest wire is taken as zero. The partition pads its own short port paths
to meet these minimums. Against them the p7 partition misses hold at the fast
corner by up to 0.20 ns on inputs (``reg_addr[0]``) and 0.22 ns on outputs
(``rep_stb``), and meets it at the slow corner by at least 0.02 ns. Its
setup slack on every port path is at least 0.28 ns at the slow corner, which
leaves room for the delay cells. The output minimum covers the fast corner
with 0.13 ns of margin. At the slow corner the top's capturing registers on
short output paths need another 0.17 ns, which the top's own hold repair
adds.

The first budgets gave the top 3.00 ns of every path, both ways, as an
estimate before any top existed. Flat timing of run t9 missed paths into the
partitions by 2.35 ns and hold into them by 0.54 ns against that split, so the
set above replaces it. The partition's SDC and its sign-off configuration carry
the same figures (``constraints/branch_pair.sdc``, ``[[timing.port]]``), and
the partition is closed again against them (run p8).

Wire estimate and closure at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is repaired before routing on an estimate of its wires, and signed
off on their extraction. With the slow and fast corners defined, the
platform's estimate gave TopMetal1, where the top's long wires cross the
partitions, no resistance and no capacitance, and Metal5 half its extracted
capacitance; the routed top then missed setup by 1.53 ns at sign-off where
the estimate had met it (run t27). The top's estimate now takes, per layer
and corner, a least-squares fit to the extraction of the routed partition
for Metal2 to Metal5 and their vias (0.44 ohm/um and 0.14 to 0.17 fF/um,
20 ohm a via, run p12), and the LEF's values for TopMetal1 and TopMetal2,
with the capacitance times the extraction factor that sign-off applies at
the corner (1.12 slow, 0.88 fast). ``make layer-rc`` writes the fit
(``flow/dcb/layer_rc_fit.tcl``). The partition keeps the platform's values.

On that estimate the top still met setup before routing and missed it by
1.56 ns once extracted (run t28): its long parallel buses on Metal4 extract
at 0.21 fF/um against the partition's 0.14, and its worst paths run through
small cells on long nets. An ECO stage on the routed database therefore
repairs on the extraction itself, as sign-off scales it
(``flow/dcb/eco_closure.tcl``): slew and capacitance, setup, hold, a buffer
beside each small driver of a long net on a failing path, and axi_clk
matched again to core_clk at the register bridge, with the changed nets
routed again and any net that the extraction finds open routed once more.
The figures that it reaches are those of the run records and the README.

A last ECO stage works on the routed and filled database, ahead of the final
report (``flow/dcb/eco_final.tcl``). On the extraction alone, with no
estimate in between, it puts a buffer beside each driver over a slew or
capacitance limit and beside each small driver (drive strength 1 or 2) of
over 60 fF on a path within 0.05 ns of a setup miss, routes the partitions'
clock tap nets again without the trunk's non-default rule (the 0.30 um
partition pin takes no 0.40 um wire without touching the obstruction beside
it), and routes again the nets that the extraction finds open. On t29's
database it took setup from -0.824 to -0.090 ns (run t33). After its buffer
pass, the stage sizes cells up in two rounds on the paths within 0.2 ns of a
setup miss, judged on the extraction, and routes their nets again: on t33's
database one round took setup to +0.046 ns (run t35, the first SIGNOFF PASS
of the top), and on the rebuild from synthesis two rounds took it from
-0.125 to +0.080 ns (run t38, signed off for release 1.0); a third round made
it worse (t37). Since run t40 a round is kept only if the routed worst slack
rises (else its cells get their former masters back), and one runs by
default (on t40 a second lowered the routed slack and was taken back). A net over a slew or capacitance limit gets its buffer halfway to the
loads that lie over 400 um from its driver, where a buffer beside the driver
cannot mend the wire (the scan input of chain 12 runs 3.9 mm to its first
flop, run t40). Registers that still end a setup miss then get a delay cell
on their clock pin, the smallest that brings the path to +0.05 ns, where
their hold and the paths that they launch keep 0.05 ns (useful skew); the
step is kept only if the routed slack rises. The run record "Runs p16 and
t40" gives the figures. With one sizing round and the skew step the stage
takes the rebuilt top from -0.407 ns after its buffer pass to +0.003 ns,
and one ``make signoff`` from an empty build folder signs off both levels
with it (runs p17 and t42, commit d2e7628; run record "Runs t41, p17 and
t42"). About 0.4 ns of each path from axi_clk to core_clk goes to the 5%
derates on the two clocks' unshared trees of about 4.1 ns (design review
D29).

A fit to the routed top's own wires (0.23 against 0.15 pF/mm on Metal4 at
the slow corner), repeaters over the partitions sent to their drivers' side,
and an ECO estimate of 1.3 times the fitted wire for the nets that it changes
(the routed top's long nets extracted 1.25 to 1.32 times placement's
estimate) took the routed top to -0.879 ns before the ECO (run t30, against
-1.555 ns on t28), but its ECO stage diverged, and they are not in the flow;
the run record of p13 and t30 gives the causes found.

Hold inside the partition is repaired on its extraction to a margin of
0.07 ns (``flow/eco_repair.tcl``), because timed flat with the top it read
0.032 ns worse than alone (runs t29 and p12).

Antenna protection
~~~~~~~~~~~~~~~~~~

A gate is protected from the charge on its wires only from the metal layer
on which a driver or a diode joins it. The flow's antenna repair sees a
partition at the top only as its abstract, which carries no antenna values,
and an SRAM only as its LEF, whose own wire takes up to 41% of the limit. A
top wire that reaches a partition input on Metal5 thus leaves the
partition's Metal4 wire to its gates unprotected while Metal4 is made,
whatever the top joins to that wire on Metal5. Both levels therefore place
diodes (``sg13g2_antennanp``) before global routing:

========== ================================================== ======================================
level      diode beside                                       script
========== ================================================== ======================================
partition  every input port, every gate that an input port    ``flow/branch_pair/antennas.tcl``
           drives, every SRAM input pin
top        every partition input pin, every top gate that a   ``flow/dcb/partition_antennas.tcl``
           partition output drives
========== ================================================== ======================================

The partition's script runs again in its ECO stage, for gates that repair
put on an input net, and places a diode only where none of the net lies
within 100 um. Along an SRAM's pin edge the rows are crowded, and
legalization moves diodes up to 90 um from their pins (run p23). The GDS of
each level is checked with the kit's deck read in this stricter way
(verification description, Flow checks).


Power grid and IR drop
----------------------

The static drop limit of 3% applies to each rail, to the drop on VDD and to
the rise on VSS alike. The drops of the two levels add, so the limit is shared
out between them.

=========== ======= ========== ==========
level       share   at 1.08 V  at 1.20 V
=========== ======= ========== ==========
partition   1.0%    10.8 mV    12.0 mV
top         2.0%    21.6 mV    24.0 mV
total       3.0%    32.4 mV    36.0 mV
=========== ======= ========== ==========

The partition's share covers its grid from the TopMetal1 pins down to the cell
rails and the macros' supply pins. The top's share covers the path from the
die edges to the partitions' TopMetal1 pins and to the top's own cells.

Grid
~~~~

=========== ============= =========== ========== ================== =================================================
level       layer         direction   width (um) pitch per net (um) role
=========== ============= =========== ========== ================== =================================================
partition   Metal1        horizontal  0.44       7.56               cell rails on every row boundary
partition   Metal5        horizontal  2.2        37.8               over the macros only, crossing their Metal4
                                                                    VDD, VDDARRAY and VSS pins
partition   TopMetal1     vertical    2.2        75.6               partition supply pins, joined to Metal1 and Metal5
top         Metal1        horizontal  0.44       7.56               cell rails in the top's own regions
top         TopMetal1     vertical    2.2        75.6               in the top's own regions, joined to Metal1
top         TopMetal2     horizontal  10.0       75.6               across the whole die, joined to every TopMetal1
                                                                    strap, fed at the west and east die edges
=========== ============= =========== ========== ================== =================================================

Each macro must have a VDD strap on Metal5 within 38.8 um of its pin edge,
because its VDD pins end there. The other Metal5 straps over the array reach
the VDDARRAY pins. Over the macros Metal5 is also the only signal layer, and
the straps take about 12% of its tracks there. TopMetal2 carries no signals,
so its straps can be wide.

Current estimate
~~~~~~~~~~~~~~~~

The logic is estimated at 50 mW per mm^2 of placeable area (estimate). That
is about 2.5 times a count from the typical Liberty view, in which 3,400 scan
flops at 0.026 pJ of clock energy per cycle and a switching activity of 0.2
elsewhere give about 12 mW. The SRAM figures use the typical view's energy per
access (estimate) in BIST, where every macro is accessed in every cycle and
the 256x48 macro in half of them. Functional access, at about 11.6 mW per
partition, is lower. Power is taken at the typical view and divided by the
lower supply, which overstates the current.

==================================== ========= ============ ============
item                                 power     at 1.08 V    at 1.20 V
==================================== ========= ============ ============
partition logic                      33.9 mW   31.4 mA      28.3 mA
partition SRAMs in BIST              20.5 mW   19.0 mA      17.1 mA
partition total                      54.4 mW   50.4 mA      45.4 mA
top logic                            23.9 mW   22.2 mA      19.9 mA
die, four partitions and the top     241.7 mW  223.8 mA     201.4 mA
==================================== ========= ============ ============

Every figure in the table is an estimate. The partition logic is
50 mW/mm^2 x 0.678 mm^2. The SRAMs in BIST take 4 x 39.16 pJ x 115.2 MHz for
the 512x32 macros and 43.13 pJ x 57.6 MHz for the 256x48 macro, the mean of
read and write energy in each case. The top logic uses the partition's power
per um^2 of cell area (0.096 mW per 1,000 um^2) over its 249,516 um^2.

Drop estimate
~~~~~~~~~~~~~

With the current spread evenly at 46 nA/um^2 (estimate), a first-order
calculation gives the following drops per rail.

* In a partition, a Metal1 rail between two TopMetal1 straps of its net drops
  0.08 mV. Each TopMetal1-to-Metal1 via stack (about 23 ohm, with four cuts per
  level at 20 ohm per cut) carries 26 uA and drops 0.6 mV. The partition's
  drop is therefore under 1 mV against 10.8 mV.
* At the top, a TopMetal2 strap fed at both ends over L = 1,980 um drops
  J x pitch x R x L^2 / (8 x width) = 2.5 mV against 21.6 mV with R = 0.0145
  ohm per square, and 3.4 mV with the 0.0199 ohm that the sheet resistance
  reaches at 125 C. A 2.2 um strap would drop 15.4 mV at 125 C.

These are estimates. The static IR analysis of each level after placement
replaces them.
