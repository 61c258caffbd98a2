Kitchenet-LSM interface
=======================

This is what the neighbouring blocks and software see of ``lsm``: its ports,
the AHB-Lite register port, the register map, the interrupt, memory BIST and
the spectrum read-back. The internal design is in the Kitchenet-LSM
specification. Lane ``i`` of a per-lane bus is bits ``[i*W +: W]``. The
figures below are for ``LANES`` = 4, which this implementation builds. Bits
and register blocks of lanes at or above ``LANES`` read as 0 and ignore writes.

Ports
-----

=====================================  ====  ==========  =======  ==========================================
Port                                   Dir   Width       Clock    Use
=====================================  ====  ==========  =======  ==========================================
``clk``                                in    1                    core clock, 130 MHz
``hclk``                               in    1                    fabric clock, 50 MHz, asynchronous
``rst_n``                              in    1                    core reset, active low
``hresetn``                            in    1                    fabric reset, active low
``can_valid``                          in    LANES       clk      one sample of both streams this cycle
``can_ref_i``, ``can_ref_q``           in    12 LANES    clk      transmitted reference, two's complement
``can_res_i``, ``can_res_q``           in    12 LANES    clk      canceller residual, two's complement
``code_atten``                         out   6 LANES     clk      attenuation code
``code_step``                          out   4 LANES     clk      canceller step-size code
``code_valid``                         out   LANES       clk      one-cycle strobe with each new decision
``ahb_hsel``                           in    1           hclk     AHB-Lite slave select
``ahb_haddr``                          in    12          hclk     byte address in the 4 KB window
``ahb_htrans``                         in    2           hclk     IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``                         in    1           hclk     1 for a write
``ahb_hsize``                          in    3           hclk     only 2 (word) is accepted
``ahb_hwdata``                         in    32          hclk     write data, in the data phase
``ahb_hready``                         in    1           hclk     bus ready, from the interconnect
``ahb_hrdata``                         out   32          hclk     read data
``ahb_hreadyout``                      out   1           hclk     0 stretches the data phase
``ahb_hresp``                          out   1           hclk     0 OKAY, 1 ERROR
``irq``                                out   1           hclk     interrupt, active high, level
``test_mode``                          in    1           static   1 during scan test
``scan_en``                            in    1           shift    scan shift enable
``scan_in``                            in    20          shift    scan chain inputs
``scan_out``                           out   20          shift    scan chain outputs
=====================================  ====  ==========  =======  ==========================================

Every output leaves a flip-flop. ``code_*`` come from the lane's output
registers on ``clk``, and ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` and
``irq`` from registers on ``hclk``.

Canceller streams
~~~~~~~~~~~~~~~~~

A lane takes one sample of both streams in each cycle in which its
``can_valid`` bit is 1. The rated rate is 64/7 MS/s, which is 512 samples in
every 7,280 cycles (one every 14.21875 cycles on average). Samples may come in
any pattern, but two valid samples must be at least 8 cycles apart. A lane
ignores ``can_valid`` while it is disabled, while the core is in reset and
while BIST runs.

Codes
~~~~~

``code_atten`` is the attenuation in steps of 1/8 of a factor of two in
amplitude (0.7526 dB), 0 to 63. ``code_step`` is the canceller step-size code,
0 to 15. Both change only in the cycle in which ``code_valid`` is 1, and hold
otherwise, also while the lane is disabled and through BIST. After a core reset
``code_atten`` is 63 (47.4 dB, the safest setting) and ``code_step`` is 15, and
``code_valid`` is 0. A lane that has no qualifying bin in a block (every bin
below its power floor) makes no decision: ``code_valid`` stays 0 and the codes
hold.

AHB-Lite register port
----------------------

The port is an AHB-Lite slave on ``hclk``. It takes single 32-bit transfers at
word-aligned addresses. A transfer starts in a cycle with ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` all 1. Each transfer crosses into the core
clock domain and back, so the data phase is stretched by ``ahb_hreadyout`` = 0
for 6 to 12 ``hclk`` cycles. Bursts are taken as sequences of single
transfers.

The slave gives the two-cycle ERROR response of AHB-Lite (``ahb_hresp`` = 1
with ``ahb_hreadyout`` = 0, then ``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 1)
for:

- a transfer with ``ahb_hsize`` other than 2,
- a transfer with ``ahb_haddr[1:0]`` other than 0,
- any transfer that starts while the core is in reset, and any that is in
  progress when the core reset asserts, unless its data phase ends within two
  ``hclk`` cycles after the assertion (the core reset reaches the fabric side
  through a synchronizer).

A transfer whose data phase begins less than one ``hclk`` cycle before
``rst_n`` rises may instead wait and complete normally.

An erroneous write changes nothing, and an erroneous read returns 0. Addresses
that the map below does not name read as 0 and ignore writes, with an OKAY
response. ``ahb_hrdata`` is 0 except in the last cycle of an OKAY read.

While ``hresetn`` is 0 the slave holds ``ahb_hreadyout`` at 1 and
``ahb_hresp`` at 0 and starts no transfer. ``irq`` is 0 while ``hresetn`` is 0
and follows the interrupt status again within four ``hclk`` cycles after it
rises. A fabric reset alone leaves the
core, its registers and the running lanes untouched. A write that has crossed
into the core when ``hresetn`` falls still completes in the core, with the
address and data that the bus gave, and a write that has not crossed is
dropped whole. A core reset alone leaves the fabric side ready. After either
reset ends, the first transfer may start in the first ``hclk`` cycle. A
transfer that starts in the first cycles after the core reset ends waits in its
data phase until the core is out of reset, and then completes normally.

Resets
~~~~~~

``rst_n`` and ``hresetn`` assert asynchronously and release through two-stage
synchronizers in their own domain. Each must be held low for at least 100 ns
(5 ``hclk`` cycles and 13 ``clk`` cycles), which covers both synchronizers and
the request and acknowledge handshake between the clocks on both sides. Both
clocks run during a reset. The core reset clears every lane, the evaluator,
the register file and BIST, and sets every register to its reset value.
As AHB-Lite requires, ``hresetn`` must rise just after a rising edge of
``hclk``, at most 8.0 ns (40% of the period) after it. Three bridge
registers that accept a transfer in the first fabric cycle after the reset
leave reset with ``hresetn`` itself, and their recovery and removal are timed
against that window. ``rst_n`` may rise at any time.

Register map
------------

Offsets are bytes from the window's base. Access types: RW read and write, RO
read only, W1C write 1 to clear, W1S write 1 to start (reads 0).

Common registers
~~~~~~~~~~~~~~~~

======  ==================  ======  ==========  ===================================================
Offset  Name                Access  Reset       Fields
======  ==================  ======  ==========  ===================================================
0x000   ``ID``              RO      0x4C534D03  [31:8] ``LSM`` in ASCII, [7:4] metal revision,
                                                [3:0] interface version
0x004   ``LANE_EN``         RW      0           [LANES-1:0] lane enables
0x008   ``STATUS``          RO      0x0000000F  [3:0] lane idle, [8] BIST pending or running,
                                                [9] BIST done since reset, [10] BIST start refused,
                                                [11] read-back busy
0x00C   ``IRQ_STATUS``      W1C     0           [3:0] margin alarm, [7:4] overrun,
                                                [8] BIST done, [9] enable write held off
0x010   ``IRQ_ENABLE``      RW      0           the bits of ``IRQ_STATUS``
0x014   ``BIST_CTRL``       W1S     0           [0] start BIST
0x018   ``BIST_RESULT``     RO      0           [23:0] fail bit of each macro, ``6*lane + m``
0x020   ``RB_CTRL``         RW      0           [8:0] bin, [13:12] lane; a write starts a read-back
0x024   ``RB_SXX``          RO      0           S_xx word of the bin read back
0x028   ``RB_SXY_LO``       RO      0           S_xy word [31:0]
0x02C   ``RB_SXY_HI``       RO      0           S_xy word [63:32]
======  ==================  ======  ==========  ===================================================

The macro index ``m`` in ``BIST_RESULT`` is 0 for REF0, 1 REF1, 2 RES0,
3 RES1, 4 S_xy and 5 S_xx.

``ID`` tells host software which block it talks to. The interface version
counts changes of what the registers mean, and the metal revision counts
metal-only fixes of one layout.

==============  =========  =========  ===============================================
Release         Interface  Metal      ``ID``
==============  =========  =========  ===============================================
1.0 to 2.0      1          0          0x4C534D01
2.1             1          0          0x4C534D01, although ``RB_SXY_LO`` and
                                      ``RB_SXY_HI`` changed format
2.2             2          0          0x4C534D02
2.3             2          1          0x4C534D12, a metal-only fix of release 2.2
                                      (no margin alarm from the load block)
2.4             2          2          0x4C534D22, a metal-only fix of release 2.3
                                      (no stale first sample after an enable)
3.0             3          0          0x4C534D03, new base layers that keep the
                                      changes of releases 2.3 and 2.4
==============  =========  =========  ===============================================

Interface version 2 is the S_xy read-back format with the exponent bias of
24, which release 2.1 introduced without a new ``ID`` (section Spectrum
read-back). Host software that finds interface version 1 cannot tell release
2.1 from earlier ones by ``ID`` and must know the release by other means.
Interface version 3 has the registers and fields of version 2 with the
rules of the metal fixes of releases 2.3 and 2.4 built in: the load block
raises no margin alarm, and no sample captured before a disable is written
after the next enable. Metal revision 0 of interface version 3 is the first
layout made from new base layers after those fixes.
Each metal revision bit is driven by a tie cell of its own, so a metal-only
fix sets it by moving the bit's net to the tie-high cell beside it, and
clears it by moving the net back (integration notes, section Metal-only
fixes). A metal fix can change when an event is raised
while every register keeps its fields, as release 2.3 does, so software keys
behaviour to the pair of interface version and metal revision in the table
above. A later layout made from new base layers that keeps such a change
takes the next interface version. The metal revision has no storage and no reset, so
every read of ``ID`` that gets OKAY returns the same value. A read during a
core reset gets ERROR and 0, as for every register.

Lane registers
~~~~~~~~~~~~~~

Lane ``i`` has a block of registers at 0x100 + 0x40 i.

======  ==================  ======  ==========  ===================================================
Offset  Name                Access  Reset       Fields
======  ==================  ======  ==========  ===================================================
+0x00   ``AVG_SHIFT``       RW      3           [2:0] averaging shift m, S += (P - S) 2^-m
+0x04   ``NOM_GAIN``        RW      0           [7:0] nominal forward gain, 1/8 octave steps
+0x08   ``POWER_FLOOR``     RW      0           [31:26] exponent, [25:0] mantissa, as S_xx
+0x0C   ``MARGIN_LOW``      RW      0x0600      [15:0] attack threshold, signed, 1/256 dB
+0x10   ``MARGIN_HIGH``     RW      0x0C00      [15:0] release threshold, signed, 1/256 dB
+0x14   ``ALARM_LEVEL``     RW      0x0300      [15:0] alarm threshold, signed, 1/256 dB
+0x18   ``ATTACK``          RW      0x00040104  [5:0] attack step, [13:8] release step,
                                                [23:16] release count
+0x20   ``MARGIN``          RO      0           [15:0] margin, signed, 1/256 dB, [24:16] worst bin,
                                                [31] last block had no qualifying bin
+0x24   ``GAIN``            RO      0x00000F3F  [5:0] attenuation code, [11:8] step code,
                                                [23:16] forward gain code
+0x28   ``DECISIONS``       RO      0           [15:0] decisions since reset, wrapping
======  ==================  ======  ==========  ===================================================

Register fields not named read as 0. Configuration may be written at any
time. A lane takes ``AVG_SHIFT`` when its averager starts a block,
``POWER_FLOOR`` and the forward gain when its evaluator burst starts, and the
thresholds, steps and release count when a result reaches its gain
controller.

A disabled lane's clock is stopped, so its read-only registers show its
state when it stopped. A ``NOM_GAIN`` written to a disabled lane shows in
``GAIN[23:16]`` once the lane runs again.

``MARGIN`` keeps the last decision's margin and worst bin. Its bit 31 is set
by a block with no qualifying bin, which leaves [24:0] unchanged, and cleared
by the next decision.

Interrupt
~~~~~~~~~

``irq`` is 1 while any bit of ``IRQ_STATUS`` is set together with its bit in
``IRQ_ENABLE``. A status bit is set by its event and stays set until software
writes 1 to it. An event in the same core cycle as the clearing write sets the
bit again. ``irq`` follows the status with a delay of at most 4 ``hclk``
cycles.

=========  ====================================================================
Bit        Event
=========  ====================================================================
[3:0]      a decision of lane i with a margin below its ``ALARM_LEVEL``, except
           the decision of the block that loaded the averages
[7:4]      a block of lane i dropped because the previous one was still in work
[8]        BIST finished
[9]        ``LANE_EN`` was written while BIST was pending or running
=========  ====================================================================

Lane enable
-----------

Setting a lane's enable starts its capture at the next valid sample. The first
block after an enable loads the averages (S = P) instead of updating them.

A write to ``LANE_EN`` crosses into the core as every register write does.
The bridge raises its request at the second rising edge of ``hclk`` after the
one that ends the write's address phase, when the handshake of the previous
transfer has finished.
That is so when the write's address phase starts at least 6 ``hclk`` cycles
after the previous transfer's data phase ended; closer, the request can come
one or two ``hclk`` edges later. The core's register then takes the write at
the fourth rising edge of ``clk`` after the request. The lane acts on the new enable at the next ``clk`` edge, the
fifth after the request's ``hclk`` edge, which we call edge E. A ``clk`` edge
at the same instant as that ``hclk`` edge does not count. The synchronizer can add one
``clk`` cycle when the two edges come close together, so software must not
count on the exact cycle. A simulation without delays always gives the fifth.
An enable written during BIST is stored and applied when BIST ends, and its
edge E is the ``clk`` edge after the one at which BIST's running flag clears
(``STATUS[8]``). A write that waits in its data phase for the end of a core
reset raises its request once the bridge sees the core ready, and its edge E
follows from that request as above.

After an enable, the first block starts with the first sample whose
``can_valid`` is 1 in the cycle that begins at edge E or in a later cycle. A
sample in an earlier cycle is never taken, even when the lane was still
running its last pass with its clock on. After a disable, the block in
capture is dropped whole, no sample from the cycle that begins at edge E on
is taken, and a sample whose ``can_valid`` is 1 in the cycle before edge E,
still in the input register at edge E, is dropped with it. A block whose
last sample has ``can_valid`` 1 in the cycle two before edge E is dropped
without a trace. One whose last sample has it in the cycle three before edge E
closes at edge E, and the lane, now disabled, drops it. It sets the overrun flag if the lane was still busy with
the block before, as any closing block does. Nothing captured
before a disable is written into a block after it.

Releases up to 2.3 break the first and the last of these rules. A lane's clock stops when the lane
goes idle after a disable, and if a valid sample arrived in the last cycle
before that, the input register kept it. The next enable wrote it as sample 0
of the first block, which then closed one sample early with a stale first
sample. While the clock was still running at the enable, the sample of the
cycle before edge E became the first. Release 2.4 and later take a sample only if its
``can_valid`` cycle began at or after edge E of the latest enable and before
edge E of the next disable.

The decision of that load block sets ``MARGIN``, counts in ``DECISIONS`` and
attacks or releases as every decision does, but it raises no margin alarm.
With one block in the averages, S_xy / S_xx is the ratio of the two spectra
in each bin. It carries the part of the residual that is not correlated with
the reference at full weight, and the least distance to minus one over all
bins is then biased low, so a stable lane would raise its alarm at each
enable. The next decision, the first on averaged spectra, raises the alarm as
before. Release 2.3 brings this rule; releases up to 2.2 raise the alarm on
the load block's decision too. On those releases software can read
``DECISIONS`` when it sets a lane's enable and treat an alarm whose decision
is the first one after that as the load block's.

The rule covers the load block only. With ``AVG_SHIFT`` at 0 every update
replaces the averages (S = P), so every decision rests on one block and can
raise the alarm from the second decision on. Averaging over 2^3 blocks or
more is assumed for a meaningful alarm.
Clearing an enable aborts the block in capture, in the FFT and in the
averager. If the lane has already asked for the evaluator, the pass still
runs to its end and its result is discarded, so the codes do not change. The
lane then reports idle in ``STATUS`` and its clock stops. Clearing and setting
an enable keeps the codes, the attenuation and the release count.

Memory BIST
-----------

Writing 1 to ``BIST_CTRL[0]`` starts BIST if every bit of ``LANE_EN`` is 0;
otherwise the start is refused and ``STATUS[10]`` is set until the next
accepted start. An accepted start sets ``STATUS[8]``, waits until every lane
is idle, and then runs March C- with a solid and a checkerboard background
over all 24 macros at once. It takes 10,240 cycles plus at most 40. At the end
``BIST_RESULT`` holds a 1 for each failing macro, ``STATUS[8]`` clears,
``STATUS[9]`` and ``IRQ_STATUS[8]`` are set. Releases up to 2.4 report every
BIST after the first since a core reset as finished at once, with the first
run's result, while the macros are still under test, so software on those
releases resets the core before each further BIST. A write to ``LANE_EN`` while
``STATUS[8]`` is 1 is stored and read back, but takes effect only when BIST
ends, and it sets ``IRQ_STATUS[9]``. A start while BIST is pending or running
is ignored. BIST leaves its last pattern in the power memories, and every lane
reloads its averages at its next enable.

Spectrum read-back
------------------

Writing ``RB_CTRL`` asks lane ``RB_CTRL[13:12]`` for bin ``RB_CTRL[8:0]`` and
sets ``STATUS[11]``. The lane reads the bin from its power memories when they
are free: at once if the lane has no block in its FFT, averager or evaluator
pass, otherwise after that block's evaluator pass. The word then travels
over the spectrum bus in a gap between passes, so no pass waits for it. When
it arrives, ``RB_SXX``, ``RB_SXY_LO`` and ``RB_SXY_HI`` are loaded and
``STATUS[11]`` clears. A read-back returns the averages after the latest
update. A write to ``RB_CTRL`` while ``STATUS[11]`` is 1 is ignored. A
read-back asked for during BIST waits until BIST ends. For a lane index at or
above ``LANES`` the read-back completes at once with zeros, also during BIST.

The words are returned as stored, in the memory formats of the Kitchenet-LSM
specification (section Number formats). ``RB_SXX`` is ``{e[5:0], m[25:0]}``
with the value m 2^e. ``RB_SXY_HI[31:26]`` is the S_xy exponent field e,
``{RB_SXY_HI[25:0], RB_SXY_LO[31:29]}`` is r and ``RB_SXY_LO[28:0]`` is i,
and the value is (r + j i) 2^(e - 24). The bias of 24 is new in release 2.1,
so that an average of S_xy keeps its fraction. Release 2.0 returned the
same fields with the value (r + j i) 2^e, so software that converts a
read-back must subtract 24 from the field from release 2.1 on. For example,
``RB_SXY_HI`` = ``0x50000000`` (e = 20, r = 0) with ``RB_SXY_LO`` = ``0x20000000``
(r = 1, i = 0) is 2^-4.

Where requests meet
-------------------

======================================  ========================================================
Case                                    Outcome
======================================  ========================================================
read-back against the lane's update     served after the evaluator pass of the block in work
two lanes ask the evaluator together    round robin, starting from the lane after the one
                                        served last by a pass or a read-back (lane 0 first
                                        after reset)
configuration written while a block is  each field applies from the step named in section Lane
in capture or in work                   registers, so a threshold that reaches the gain
                                        controller before the block's result changes that
                                        block's decision
lane disabled with a decision pending   the pass finishes, its result is discarded, then idle
lane disabled during its own pass       as above; the other lanes' passes are not delayed
``LANE_EN`` written during BIST         stored, applied when BIST ends, ``IRQ_STATUS[9]`` set
BIST start with a lane enabled          refused, ``STATUS[10]`` set
block closes while the lane is busy     block dropped, ``IRQ_STATUS[4+i]`` set
status event and its W1C write          the bit stays set
AHB transfer during a core reset        ERROR response
lane disabled during its load block     the block makes no decision; the first block after the
and enabled again                       next enable loads again, and its decision raises no alarm
load block with no qualifying bin       no decision and no alarm; the next block updates the
                                        averages, and its decision can raise the alarm
load block whose pass is discarded      no decision; the next enable starts with a load block
lane disabled and enabled again before  the result is still discarded, since the lane's work
its discarded pass returns              returns to its start first (``STATUS`` need not show
                                        idle); capture starts from edge E of the enable, and the
                                        first block that completes loads
lane disabled after the result reached  the decision completes, so codes, ``DECISIONS`` and the
the gain controller                     alarm all take it; disabled in the result's own cycle, the
                                        result is discarded and none of them changes
block dropped by an overrun after the   the dropped block is never averaged; the next block
load block                              that completes updates the averages and can raise the alarm
BIST between two enables                the enable after BIST starts with a load block, whose
                                        decision raises no alarm; its first sample is the first
                                        valid one from edge E on, also for an enable written
                                        during BIST, whose edge E follows BIST's end
disable with a valid sample in the      the sample is not taken, the block in capture is
cycle before edge E                     dropped, and the sample is never written later
disable with a valid sample in the      as above; the sample lies in the cycle that begins at
cycle that begins at edge E             edge E, so it is not taken either
enable while ``can_valid`` is 1         a sample in the cycle that begins at edge E is the first
                                        of the first block; one in the cycle before is not taken
disable and enable within one block     the partial block is dropped at the disable, and the
period                                  first block after the enable starts from edge E of the
                                        enable, whether or not the lane's clock stopped between
disable between a result and its alarm  a result that reaches the gain controller before the
                                        cycle that begins at edge E completes its decision
                                        (codes, ``DECISIONS`` and the alarm); one that reaches it
                                        in that cycle or later is discarded whole; at the
                                        ports, edge E 2 or more ``clk`` cycles before the
                                        ``code_valid`` that the result would give discards it,
                                        and edge E 1 cycle before or later lets it complete;
                                        the first block after the next enable loads, and its
                                        decision raises no alarm
core reset while a lane is disabled     the lane's input registers are cleared, and the first
                                        block after the next enable starts from its edge E
fabric reset while a lane is disabled   no effect on the lane; an enable written after the reset
                                        behaves as any other
core reset                              the first block after reset and enable is a load block,
                                        whose decision raises no alarm
======================================  ========================================================
