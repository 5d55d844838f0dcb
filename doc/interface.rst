Hollyhock-DCB interface
=======================

This document gives what is seen at the ports and registers of both levels.
Cycle numbers count rising edges of ``core_clk`` unless an AXI clock is named.
The datapath rules (slots, boundaries, arithmetic) are those of the
specification.

Top level ports
---------------

============================== ===== ========= =====================================
port                           width direction description
============================== ===== ========= =====================================
``clk``                        1     in        core clock, 115.2 MHz
``rst_n``                      1     in        core reset, active low
``axi_aclk``                   1     in        AXI clock, 57.6 MHz, edges aligned
``axi_aresetn``                1     in        AXI reset, active low
``test_mode``                  1     in        scan and test mode
``scan_en``                    1     in        scan shift enable
``scan_in``                    16    in        scan chain inputs
``scan_out``                   16    out       scan chain outputs
``brN_i``, ``brN_q`` (N 0-7)   16    in        branch sample, two's complement
``brN_valid``                  1     in        sample strobe, one cycle in four
``out_i``, ``out_q``           16    out       combined sample
``out_valid``                  1     out       one cycle in every slot
``out_sym_start``              1     out       first sample of an FFT window
``s_axi_awaddr``               12    in        write address
``s_axi_awvalid``              1     in
``s_axi_awready``              1     out
``s_axi_wdata``                32    in
``s_axi_wstrb``                4     in        byte strobes
``s_axi_wvalid``               1     in
``s_axi_wready``               1     out
``s_axi_bresp``                2     out       OKAY (00) or SLVERR (10)
``s_axi_bvalid``               1     out
``s_axi_bready``               1     in
``s_axi_araddr``               12    in        read address
``s_axi_arvalid``              1     in
``s_axi_arready``              1     out
``s_axi_rdata``                32    out
``s_axi_rresp``                2     out       OKAY (00) or SLVERR (10)
``s_axi_rvalid``               1     out
``s_axi_rready``               1     in
============================== ===== ========= =====================================

The west edge carries the 264 branch pins, the east edge the 34 output pins,
the north edge the AXI port with its clock and reset, and the south edge
``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the scan chains.

Branch inputs
~~~~~~~~~~~~~

All eight ``brN_valid`` pulse in the same cycle, once every four cycles. The
first cycle after a core reset in which any ``brN_valid`` is high starts the
slot counter (phase 0 of slot 0). A branch whose valid is low in phase 0 of a
slot, or was high in phase 1, 2 or 3 of the slot before, is out of step in
that slot: its sample is taken as zero and its bit in ``STATUS.ERR`` is set. There is no backpressure.

Output
~~~~~~

``out_valid`` is high for one cycle in every slot with ``out_i`` and
``out_q``, from the output of slot 0 onwards, which is presented 27 cycles
after the first branch valid of a core reset. The output sample of slot t is presented
27 cycles after the cycle in which the branch samples of slot t were
presented, and with d = 0 and mu = 0 it is made from the branch samples of
slot t - D, so a sample crosses the block in 27 + 4D cycles. ``out_sym_start`` is high with ``out_valid`` on the first
sample of each FFT window while the reference is locked. That sample is the
one 1,024 slots before the output boundary that follows it. Tags are 1,151 to
1,153 slots apart while the lock holds and D is unchanged, and never less
than 1,024 slots apart. A boundary that follows the one before it by less
than 1,024 slots, which only a first lock or a change of D can give, has no
tag. Outputs are low while
the core is in reset.

AXI4-Lite port
~~~~~~~~~~~~~~

The slave has one transaction in progress at a time. It accepts a write when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, asserting
``s_axi_awready`` and ``s_axi_wready`` together for one cycle, and answers on
the B channel. It accepts a read on the AR channel and answers on the R
channel. Address bits 1 and 0 are ignored (0x005 reads CTRL).

The slave samples the valids at an ``axi_clk`` edge, raises ready at the next
edge, and the handshake falls at the edge after that. The choice between a
read and a write is made among the requests sampled at the first of these
three edges. When a read and a write are both sampled there, the one of the
kind not served last is accepted first, so that neither can starve the other.
A request that arrives one edge after the other therefore loses to it, even
when it is of the kind not served last. After an AXI reset a read waiting
together with a write is accepted first.

Byte strobes are honoured for every register. Addresses that hold no register
read as zero and ignore writes, with response OKAY.

A register write is in effect in the core domain no later than the cycle in
which ``s_axi_bvalid`` rises: a write to a top register takes effect at the
second ``core_clk`` edge after the ``axi_clk`` edge at which it was
accepted. A read of a top register returns its value in the second core
cycle after the accepting edge. The response rises at a fixed ``axi_clk``
edge after the accepting edge, so that the master first samples it high one
edge later:

============================================== ===========================
access                                         edge after acceptance at
                                               which ``s_axi_bvalid`` or
                                               ``s_axi_rvalid`` rises
============================================== ===========================
top register, read or write                    2
partition register, write of both bytes        2
partition register, read                       3
partition register, write of one byte          4
partition register, write of neither byte      2
============================================== ===========================

An address from 0x400 to 0x7FC answers as a partition register, whether or
not it holds one. Any other address without a register answers as a top
register.

The ready outputs (``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``) are
low while either reset is asserted, so no transfer is accepted while the logic
behind the port is in reset. For the core reset they take the second stage of
its synchronizer and fall at or before the ``axi_clk`` edge at which the core
logic enters reset. For the AXI reset they fall with ``axi_aresetn``, as
``s_axi_bvalid`` and ``s_axi_rvalid`` do (Resets).

Resets
~~~~~~

Each reset pin is synchronized in its own domain for assertion and release, so
it takes effect at the fourth rising edge of its clock after the pin changes.
The AXI reset is released at the sixth edge after ``axi_aresetn`` rises. The
AXI outputs ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` fall as soon as ``axi_aresetn`` falls,
are low at every ``axi_clk`` edge while it is low, and stay low until the AXI
reset has been released. The master's valids must be low at the pins by the
first ``axi_clk`` edge after ``axi_aresetn`` falls. A request is then taken
only at an edge at which its ready is high at the pins, so a request withdrawn
in an AXI reset is never performed and one shown after a reset waits until the
ready rises. A request still shown at that first edge, with its ready high
before the fall, is taken there as if the pin had fallen just after the edge.

* A core reset alone clears the datapath, the slot counter, every configuration
  and status register, the BIST controller and the partitions. Outputs are low
  during it. An AXI transaction that has been accepted and not answered when
  the core reset takes effect is answered with SLVERR (read data zero); a write
  so answered may or may not have been performed. New transactions are not
  accepted until the core reset ends. After it ends the slot counter waits for
  the next branch valid.
* An AXI reset alone clears only the AXI protocol state: pending handshakes
  and responses are dropped. A write whose address and data handshakes both
  completed before the AXI reset took effect is performed in the core domain;
  its response is lost. Configuration, status and the data flow are unchanged.
* An access in the first cycle after a reset ends is served normally: the first
  AXI request accepted after either reset completes with OKAY, and the first
  branch valid after a core reset starts slot 0.

Registers
---------

All registers are in the core domain. Reset values apply after a core reset.
Bits outside the named fields read as zero and ignore writes.

============ ======== ====== ========== ====================================================
address      name     access reset      fields
============ ======== ====== ========== ====================================================
0x000        ID       RO     0x44434201 block identifier
0x004        CTRL     RW     0x00000208 [3:0] K, best branches kept (1 to 8);
                                        [11:8] MARGIN, reference change margin m
0x008        DELAY    RW     0x00000040 [9:0] D, alignment delay in samples
0x00C        STATUS   mixed  0          [7:0] ERR, branch out of step (sticky, write 1 to clear);
                                        [15:8] ELIG, branch eligible at the last update;
                                        [16] NONE, all weights zero at the last update; [17] LOCK;
                                        [20:18] REF, reference branch, 0 while LOCK is 0;
                                        [24] CFG_ERR, rejected write (sticky, write 1 to clear)
0x010        REFPEAK  RO     0          [10:0] P, reference peak index in effect
0x014        BISTCTL  WO     0          [0] START, write 1 to start a BIST run; reads zero
0x018        BISTSTA  RO     0          [0] DONE; [1] RUNNING; [2] FAIL, any fail bit set
0x01C        BISTFAIL RO     0          [19:0] fail bit 5N + M of partition N, macro M
0x020-0x03C  WEIGHTb  RO     0          [15:0] w of branch b in effect, at 0x020 + 4b
0x040-0x05C  QUALb    RO     0          [30:0] q of branch b used at the last update
0x060        RECIP    RO     0          [18:0] reciprocal in effect, 0 while all weights are zero
0x400-0x7FC  PAIRp    mixed             partition p register a at 0x400 + 0x100 p + 4a, bits [15:0]
============ ======== ====== ========== ====================================================

Macro M of a partition is 0 ``dl0_even``, 1 ``dl0_odd``, 2 ``dl1_even``,
3 ``dl1_odd``, 4 ``hist``.

The range of K and D is checked on the value after the byte strobes are
applied. A write that would give K outside 1 to 8, or D outside the accepted
range (33 to 989 for TAPS = 4), is ignored as a whole, MARGIN included, and
sets ``CFG_ERR``. When hardware sets an ERR bit in the cycle in which a write
clears it, the bit stays set. K and MARGIN are used from the next
window whose last slot follows the write. D takes effect at the next output
boundary, with the tap caches reloaded.

A write of 1 to ``BISTCTL.START`` while no run is in progress clears DONE and
the fail bits and starts a run. A start while a run is in progress is ignored.
The run may start while traffic flows: the datapath is held within 8 cycles of
the write's response, its outputs are zero until the restart, and it restarts
at the first window start after the hold is released, as after a core reset
but with the configuration kept. ``DONE`` is set and ``RUNNING`` cleared when
the hold is released.

Partition registers
~~~~~~~~~~~~~~~~~~~

Each partition holds 16-bit registers for its two branches at address
a = 32 br + i, where br is the local branch (0 or 1) and i the index below.
Registers stay accessible during BIST.

===== ====== ====== ====== ============================================
index name   access reset  fields
===== ====== ====== ====== ============================================
0     LOOP   RW     0x0022 [2:0] kt, timing gain; [6:4] kp, phase gain
1     PEAK   RO     0      [10:0] p of the latest ready window
2     QUALH  RO     0      [14:0] q[30:16] of the latest ready window, also when
                           the report is not valid (STATE[0] = 0)
3     QUALL  RO     0      [15:0] q[15:0]
4     ANGLE  RO     0      a of the latest ready window
5     DELTA  RO     0      d in effect, 1/32 sample, sign-extended
6     THETA  RO     0      phase offset in effect; undefined while the datapath
                           is held for BIST, cleared by the restart
7     INC    RO     0      phase increment in effect, bits 15:0 of 17
8     STATE  RO     0      [0] report valid; [1] output not forced to zero
===== ====== ====== ====== ============================================

Other indices read zero and ignore writes.

Partition ports
---------------

Cycle s(t) is the cycle in which ``in_slot`` is high for slot t.

================= ===== ==== ==============================================================
port              width dir  description
================= ===== ==== ==============================================================
``clk``           1     in   core clock
``rst_n``         1     in   synchronized core reset, active low
``test_mode``     1     in   test mode
``scan_en``       1     in   scan shift enable
``scan_in``       3     in   scan chain inputs
``scan_out``      3     out  scan chain outputs
``in_slot``       1     in   high in cycle s(t), once per slot
``in0_i``         16    in   branch 0 sample, valid in cycle s(t)
``in0_q``         16    in
``in0_valid``     1     in   branch 0 in step in slot t
``in1_i``         16    in   branch 1 sample
``in1_q``         16    in
``in1_valid``     1     in
``aln0_i``        16    out  branch 0 output z(t), valid in cycle s(t) + 15
``aln0_q``        16    out
``aln1_i``        16    out  branch 1 output z(t)
``aln1_q``        16    out
``aln_valid``     1     out  high in cycle s(t) + 15
``rep_stb``       1     out  high in cycle s(t_end + 32) of each window
``rep_valid``     2     out  report valid, per branch
``rep_q0``        31    out  quality of branch 0
``rep_q1``        31    out
``rep_peak0``     11    out  peak index of branch 0
``rep_peak1``     11    out
``ref_i``         16    in   reference output z_ref(t), valid in cycle s(t) + 17
``ref_q``         16    in
``ref_sym``       1     in   high in cycle s(B - 2) for each output boundary B
``ref_upd``       1     in   a new window is used at this boundary
``ref_lock``      1     in   reference locked
``ref_peak``      11    in   P in effect from boundary B
``ref_delay``     10    in   D in effect from boundary B
``reg_sel``       1     in   this partition is addressed
``reg_addr``      6     in   register address
``reg_wdata``     16    in   write data
``reg_wr``        1     in   write strobe, one cycle
``reg_rd``        1     in   read strobe, one cycle
``reg_rdata``     16    out  read data in the second cycle after reg_rd, else zero
``bist_active``   1     in   functional hold
``bist_en``       1     in   macros' A_BIST_EN
``bist_men``      1     in   BIST operation enable
``bist_wen``      1     in   BIST write
``bist_ren``      1     in   BIST read
``bist_addr``     9     in   BIST address
``bist_data``     1     in   data background, all zeros or all ones
``bist_cmp``      1     in   compare this read against the background
``bist_clear``    1     in   clear the fail bits
``bist_fail``     5     out  sticky fail bit per macro
================= ===== ==== ==============================================================

The rep outputs hold their values from ``rep_stb`` to the next ``rep_stb``.
The ref inputs other than ``ref_i`` and ``ref_q`` are valid in the
``ref_sym`` cycle and held until the next one. A BIST command presented in
cycle k is registered by the partition and reaches the macros' BIST ports in
cycle k + 1; a compare covers the data that the read returns, and its result
is in ``bist_fail`` by cycle k + 4.
