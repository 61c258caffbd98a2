No margin alarm from the load block (release 2.3)
=================================================

The first block after an enable loads the averages, so its S_xy / S_xx is the
ratio of one block's spectra. The part of the residual that is not
correlated with the reference enters every bin at full weight, and the least
distance to minus one over the bins comes out low. Release 2.2 raised the
margin alarm on that decision, so a stable lane could alarm at every enable.
Release 2.3 drops the alarm of the load block's decision in the gain
controller's alarm register (``take & below_alarm & ~res_load``, where
``res_load`` is the load setting that the averager takes at each start and
holds to the next). The decision itself is
unchanged: ``MARGIN``, ``DECISIONS`` and the codes move as before.

Case ``load_alarm`` shows the cause with real samples. Each lane runs a steady
echo path with noise at 0.28 to 0.35 of the reference's RMS for four blocks
and then a path near minus one, at ``AVG_SHIFT`` 1. The model's margins, with
the ``ALARM_LEVEL`` that the generator puts halfway between the load block and
the lowest of blocks 1 to 3:

====  ============  ===========  ===============  ===========  ===========
Lane  ALARM_LEVEL   Load block   Blocks 1 to 3    Block 4      Block 5
====  ============  ===========  ===============  ===========  ===========
0     -11.34 dB     -20.31 dB    -2.36 to +0.05   -42.23 dB    -35.52 dB
1     -20.05 dB     -25.75 dB    -14.36 to -3.40  -28.58 dB    -32.88 dB
2     -7.71 dB      -15.47 dB    +0.06 to +1.02   -35.53 dB    -43.60 dB
3     -11.32 dB     -15.39 dB    -7.26 to -1.62   -28.59 dB    -33.63 dB
====  ============  ===========  ===============  ===========  ===========

The testbench's ``load_alarm`` run feeds the case to all four lanes, and then
again after a disable and an enable, with lane 0 first disabled in the
averager of its load block. Every load block must decide without an alarm and
blocks 4 and 5 must raise it.

Release 2.2 against release 2.3
-------------------------------

We built the sign-off bench of this branch the way sign-off builds it, once
with the RTL of release 2.2 taken from the history into the build folder and
once with the present RTL, and ran every run::

   git archive 8398d4c rtl | tar -x -C build/r22
   verilator --timing ... build/r22/rtl/*.v tb/lsm_tb_ahb.sv tb/lsm_tb.sv   # as in sign-off's build.log.cmd
   build/tbrun/obj-r22/bench +test=load_alarm +period_ns=7.692

On release 2.2 the ``load_alarm`` run fails with 8 errors, one for each load
block of the two rounds:

.. code-block:: text

   [95477000] ERROR lane 0: IRQ_STATUS 00000001 after a margin of -5200 with ALARM_LEVEL -2902 on the load block
   [99575000] ERROR lane 1: IRQ_STATUS 00000002 after a margin of -6592 with ALARM_LEVEL -5134 on the load block
   [103672000] ERROR lane 2: IRQ_STATUS 00000004 after a margin of -3960 with ALARM_LEVEL -1973 on the load block
   [107790000] ERROR lane 3: IRQ_STATUS 00000008 after a margin of -3939 with ALARM_LEVEL -2899 on the load block
   [481066000] ERROR lane 1: IRQ_STATUS 00000002 after a margin of -6592 with ALARM_LEVEL -5134 on the load block
   [485143000] ERROR lane 2: IRQ_STATUS 00000004 after a margin of -3960 with ALARM_LEVEL -1973 on the load block
   [489261000] ERROR lane 3: IRQ_STATUS 00000008 after a margin of -3939 with ALARM_LEVEL -2899 on the load block
   [593098000] ERROR lane 0: IRQ_STATUS 00000001 after a margin of -5200 with ALARM_LEVEL -2902 on the load block
   BENCH FAIL: 8 errors

On release 2.3 the same run reads ``BENCH PASS``, and so does every other run.

================  ==========================================================  ========
Run               Release 2.2 RTL                                             2.3 RTL
================  ==========================================================  ========
``load_alarm``    8 errors, an alarm on each load block                       pass
``workload``,     1 error each, lane 0's load block (-5890 against 768)       pass
``one_lane``,
``lanes03``,
``readback``
``margin``        6 errors, the load blocks of cases margin, floor,           pass
                  bench_corners (lanes 1 and 2) and both weak-bin cases
``enable``        5 errors, lane 0's load blocks after each enable and BIST   pass
``resets``        7 errors, ``ID`` reads 4c534d02 (5) and the load blocks     pass
                  of lanes 0 and 3 at ``ALARM_LEVEL`` 0x7FFF
``overrun``       1 error, the load block at ``ALARM_LEVEL`` 0x7FFF           pass
``mbist``         4 errors, every lane's load block after BIST                pass
``regs``          3 errors, ``ID``                                            pass
``idle``          pass                                                        pass
================  ==========================================================  ========

The lane unit bench fails 6 of its 19 scenarios on the release 2.2 lane (the
drop and the next alarm, a disable in the load block, a discarded load pass,
an overrun after the load block, BIST between enables and a core reset), each
with ``alarm without a result below ALARM_LEVEL, on the load block``. The
scenario with a load block that has no qualifying bin passes there, as it
must, since no alarm is dropped in it.

What failed or went unchecked
-----------------------------

A bench copy with one more register write before grid A of the ``enable``
run failed on the present RTL: lane 0's block C0 decided -5333 instead of
-5119 (bin 229). The write moves the run by 177 ns against ``hclk``, and the
disable in capture of grid B then lets the lane's clock gate close in the
cycle after a valid sample. The capture's input register keeps that sample
while the gate is shut, and the enable of grid C writes it as sample 0 of the
next block, which therefore closes one sample early with a stale first
sample. This is a fault of the capture in releases 2.2 and 2.3 and has
nothing to do with the alarm rule. It is reported and left open, and the
committed ``enable`` run keeps its old timing, under which it passes.

No top-level run has a load block without a qualifying bin. The lane unit
bench covers that case.
