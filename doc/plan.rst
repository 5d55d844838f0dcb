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

=========== ============== ========= ================= =====================
level       module         instances cells (estimate)  macros
=========== ============== ========= ================= =====================
top         ``dcb``        1         12,000            four partitions
partition   ``branch_pair`` 4        17,000 each       4 x 512x32, 1 x 256x48
=========== ============== ========= ================= =====================

The partition is instantiated with no parameter override. Its sizes and the
interpolator tap count ``TAPS`` are set in the package ``dcb_pkg``. ``TAPS``
may be 4, 5 or 6.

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
the AXI protocol logic. Each reset pin is sampled by a three-flop synchronizer in
its own clock domain at the top, for assertion as well as release, so every
flop in the block sees its reset change only at a clock edge of its domain and
all reset paths are timed. This keeps a reset edge from reaching part of a
crossing register in one cycle and the rest in the next. Assertion and release
therefore take effect at the third rising edge of the domain's clock after the
pin changes. The AXI slave takes the core reset from the first stage, so that
its ready outputs are low before the core logic enters reset, whichever
``core_clk`` edge the reset arrives at. In ``test_mode`` the synchronizer outputs follow the reset pins
directly, so that reset is controllable during scan.

The partitions receive the synchronized core reset on their ``rst_n`` pin and
have no synchronizer of their own. Configuration registers belong to the core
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
   for which max(|x|, |y|) << s stays below 2^31, so that small inputs keep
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
BIST. Every unit of both levels works on this slot count. Below, x_b(t) is the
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
step for eligibility once that count has reached 1,152.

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
weights and reference).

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
parts and S(f - 1) = 0. The history macro uses all four phases of a slot: read
and write for branch 0 in phases 0 and 1, read and write for branch 1 in phases
2 and 3.

Peak search and report
~~~~~~~~~~~~~~~~~~~~~~

Over window k the partition keeps the largest ``q(t) = mag(Sr(t), Si(t))``,
the first slot at which it occurs, and S at that slot. At the end of the window
it reports for each branch:

* quality q, 31 bits unsigned;
* peak index p = (peak slot) mod 1,152, 11 bits;
* valid, which is 1 when the window starts at least 1,152 slots after the
  latest restart f and no slot of the window was held for BIST (the moving sum
  is then exact for the whole window); a report that is not valid has q = 0;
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
once. A boundary with no such window changes only D and the phase offset.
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
the reference's. kt and kp are taken at slot B - 2.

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
  branch number first. The first min(K, |E|) are kept.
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
weighted products of its pair. The four pair sums are added in two pipelined
levels that converge at the middle of the east column.

Symbol tag and reference stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the reference is locked, ``out_sym_start`` marks output slot B + 128
for every boundary B, the first sample of the FFT window of the reference
branch's symbol. It travels with the data through the same fixed latency.
Successive tags are as far apart as the boundaries: 1,151, 1,152 or 1,153
samples while D is unchanged and the lock holds.

The top returns the reference branch's output z_ref(t) to every partition each
slot (``ref_i``, ``ref_q``), and zero when there is no reference.

Output
~~~~~~

The output stream is continuous. Once the slot counter has started,
``out_valid`` is high for one cycle in every slot, with zero data where no
branch contributes.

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
