First sample after an enable (release 2.4)
==========================================

When a disable lets a lane's clock gate close in the cycle after a valid
sample, the capture's valid pin register of releases 2.2 and 2.3 keeps that
sample while the gate is shut. The next enable writes it as sample 0 of the
first block, which then closes one sample early with a stale first sample.
While the lane's clock still runs at an enable, for example because a
discarded pass is still under way, the sample of the cycle before edge E
becomes the first in the same way. The fault was first seen on a bench copy
whose one extra register write moved the ``enable`` run by 177 ns (run
record "No margin alarm from the load block"). Release 2.4 keeps the lane's
enable beside the valid pin register, so a sample counts only if the lane
was enabled when the register took it. The interface states the cycle at
which a ``LANE_EN`` write acts (edge E) and which samples the first block
after an enable takes (section Lane enable).

The new run ``enable_sweep`` moves the writes of a disable and of the enable
after it across every cycle of one sample spacing, with samples flowing on
all four lanes, and judges every first block against the model. The
verification plan, section Enable sweep, describes it.

Edge E against the RTL
----------------------

The bench computes edge E of each write from its own bus timing: the
address phase at hclk edge S + 1, the request at S + 3, and the fifth clk
edge after it. A throw-away copy of the RTL that printed each lane's enable
register showed it changing at exactly the computed edge for all 17 writes
of the run, with the request edge from 0.03 to 0.99 of a clk period after
the last clk edge. Bench copies that take the fourth or the sixth edge
instead fail on the patched RTL (3 and 51 errors), so the run holds the
interface to the cycle.

The interface raises the request at the second edge of the data phase "when
the handshake of the previous transfer has finished", and gives no cycle
count for that. The same copy, printing the bridge's request, showed that
in the ``regs`` and ``enable_sweep`` runs every transfer whose address phase
came a cycle or more after the previous data phase ended raised its request
at the second edge. Transfers whose address phase overlaps the previous
data phase often did not. In the ``idle`` run, whose transfers follow each
other that way, 345 of 445 requests came one or two ``hclk`` edges late, and
edge E with them. The sweep starts each write at least 6 ``hclk``
cycles after the last transfer ended.

Release 2.3 against release 2.4
-------------------------------

We built the sign-off bench twice, once with the branch's RTL (release 2.3)
and once with a copy carrying the patch of release 2.4, and ran every run.
On release 2.3 the sweep fails with 78 errors. Its first failing lines are
load blocks whose decision is exactly the one that the model gives for the
block with a filler sample first (``info.txt`` of case ``bench_sweep``):

.. code-block:: text

   ERROR lane 3: MARGIN 008aeec7 after decision 3, expected margin -4490 bin 138 (enable 1, first sample 5 cycles after edge E, clock stopped)
   ERROR lane 1 block 6: codes atten 63 step 12, expected 63 11 (enable 3, first sample 7 cycles after edge E, clock stopped)
   ERROR lane 1: MARGIN 00b3e6a7 after decision 5, expected margin -6063 bin 179 (enable 3, first sample 7 cycles after edge E, clock stopped)
   ERROR lane 1: MARGIN 0008f173 after decision 9, expected margin -3608 bin 8 (enable 5, first sample 5 cycles after edge E, clock stopped)
   ERROR lane 3: MARGIN 0160f21a after decision 10, expected margin -3483 bin 352 (enable 7, first sample 7 cycles after edge E, clock running)

=======  ====  ===============================  =====================  ===============  ===================
Enable   Lane  Offsets (disable, enable)        Clock at the enable    Expected         Got (model with a
                                                                                        filler sample first)
=======  ====  ===============================  =====================  ===============  ===================
1        3     7, 5                             stopped                -4490, bin 138   -4409 (-4409)
3        1     result of disable 3, 7           stopped                -6063, bin 179   -6489 (-6489)
5        1     7, 5                             stopped                -3608, bin 8     -3725 (-3725)
7        3     5, 7                             running                -3483, bin 352   -3558 (-3558)
=======  ====  ===============================  =====================  ===============  ===================

The disable offset counts the cycles from the edge at which the lane's last
sample entered the input register to edge E, and the enable offset the
cycles from edge E to the cycle of the first sample. Offset 7 at a disable
puts a sample in the cycle that begins at edge E, which the input register
takes at the next edge, just before the gate closes. Offset 7 at an enable
puts a sample in the cycle before edge E. On lane 1 at enable 3 the gate
closed after the discarded result of disable 3 with a sample in the register.

A lane whose first block closed one sample early stays one sample out of
step, so its later blocks, its result times and then the order in which the
lanes are served move too. The remaining 73 errors follow from these, for
example ``disable 2: STATUS 00000008, lane 3 idle with its pass pending``
and ``lane 0 block 7: latency 14809 cycles``, and the switch of the decided
results is no longer single (``switch 4 times``). With the patch every run
passes:

================  =============================================  ============
Run               Release 2.3 RTL                                2.4 RTL
================  =============================================  ============
``enable_sweep``  78 errors, from the four load blocks above     pass
every other run   pass                                           pass
================  =============================================  ============

The other runs use the ``ID`` of their release. The sweep takes 1.3 s in
sign-off's bench for 1,041 us of simulated time (135,350 cycles).

The capture unit bench fails both of its new cases on release 2.3, each
block holding the held or early sample first and every later sample one
place on, and passes all 16 cases with the patch (``make unit-test`` passes
whole):

.. code-block:: text

   block after an enable next to a sample: sample 0 written as 985ea80007ff, sent cc5b2a35ce37
   block after an enable next to a sample: FAIL, 512 samples differ
   block after the clock stopped on a sample: sample 0 written as e4374262a64c, sent 4485db3fa800
   block after the clock stopped on a sample: FAIL, 512 samples differ
   capture: 12 passed, 4 failed

Disable between a result and its alarm
--------------------------------------

Seven disables move edge E from 5 cycles before the edge at which a lane
raises ``code_valid`` to 1 cycle after it. With the patch of release 2.4 the
result is discarded when edge E comes 2 or more cycles before
``code_valid``, and decided from 1 cycle before on, with ``code_valid``, the
codes, ``MARGIN``, ``DECISIONS`` and the alarm all following it. The patch
does not touch this path, but on release 2.3 the lanes are out of step by
then and the outcomes no longer line up.

=======  ====  ===================================  ===========
Disable  Lane  Edge E against code_valid (cycles)   Result
=======  ====  ===================================  ===========
2        0     -5                                   discarded
3        1     -4                                   discarded
4        2     -3                                   discarded
5        3     -2                                   discarded
6        0     -1                                   decided
7        1     0                                    decided
8        2     +1                                   decided
=======  ====  ===================================  ===========

The interface says that a disable after the result reached the gain
controller lets the decision complete, and that one in the result's own
cycle discards it, but it does not say how that cycle lies against
``code_valid``. The run therefore checks that the outcome switches once
inside the sweep. The switch between 2 cycles and 1 cycle before
``code_valid`` is what the RTL gives.

What failed or went unchecked
-----------------------------

The run was seen to fail on bench copies with a wrong edge E (one cycle
early or late), a disable range that misses the switch, writes all placed
in one quarter of the clk period, too few filler samples, an enable
planned too close to its disable and one started within 6 ``hclk`` cycles
of the last transfer, and on an RTL copy whose ``MARGIN`` takes
discarded results (16 errors, ``disable 2: lane 0 MARGIN 00e8f892, expected
0060fc88``).

The synchronizer of a real part can add one clk cycle when the request
comes close to a clk edge. Simulation without delays always gives the fifth
edge, so the run covers only that case. Lane 0 is served first in every
round, so its clock is never running at an enable. Lanes 1 to 3 meet that
case, and lane 3 is the only one to meet it with a sample in the cycle
before edge E.
