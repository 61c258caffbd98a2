Scan stitching after global placement
=====================================

The floorplan stage swaps every flop for its scan twin with SCD on its own Q. The placement stage now
stitches the 20 chains right after timing-driven global placement, before repair and legalization, so
that repair buffers the long hops like any other net. Each flop goes to the region that it was placed in
(lane 0, centre or lane 1), except the 94 flops on ``hclk``, which get chain 11 of their own. Each region
is cut by y into bands of equal count, one band a chain, and each band is walked in an even number of
east and west strips, so every chain starts and ends at the west end of its band, nearest the scan pins.
Where a band would end on a synchronizer's first stage, the last other flop is moved to the end. The
``scan_out`` ports move from the RTL's tie onto the last flops, and the tie buffers (22 cells) are
removed.

Chains
------

The wire is the stitch's own estimate, the Manhattan length from ``scan_in`` through every flop to
``scan_out``.

==========  ==========  ======  ===========  ==================
Chains      Region      Clock   Flops        Wire a chain (mm)
==========  ==========  ======  ===========  ==================
0 to 7      lane 0      clk     775 to 776   13.8 to 20.7
8 to 10     centre      clk     588          13.3 to 15.4
11          centre      hclk    94           7.5
12 to 19    lane 1      clk     753 to 754   18.4 to 27.3
==========  ==========  ======  ===========  ==================

All 14,091 scan flops are on a chain, and no chain is inverted. Lane 1's chains are longest, because
their pins are on the west edge, some 2,750 um away. Placement spreads logic over the region borders, so
about 540 evaluator flops lie in the lane regions and are stitched there.

Before and after
----------------

Both runs start from the same floorplan database of place-l2-final, and the run without stitching gave
that run's numbers again. Clocks are ideal, so hold is only indicative.

==============================  ==============  ==============
Placed layout                   without chains  with chains
==============================  ==============  ==============
legalized HPWL                  4,952,353 um    5,184,143 um
buffers from repair_design      1,652           1,814
design area                     2,912,314 um2   2,913,962 um2
func setup WNS                  -0.380 ns       -0.387 ns
func setup TNS                  -1.265 ns       -1.308 ns
func hold, worst                -0.681 ns       -0.704 ns
shift setup WNS                 -0.268 ns       -0.463 ns
congestion hot spots (GRT)      2,821           3,387
==============================  ==============  ==============

The chains add 4.7% to the wire. The worst func path is the same as before (``z_im[6]`` into the
complex multiplier of lane 1's reference FFT), whose Q now also drives the next flop's SCD 19 um away.
The shift setup WNS is not on a scan path. Every shift miss is on the bypassed reset from ``rst_n`` to
the capture registers of lane 1 under the 7.692 ns bound, whose buffers repair placed differently. The
scan paths themselves have at least 20 ns of setup slack and 0.415 ns of hold slack in shift mode.

Checks
------

``make check-scan`` passes on the placed DEF::

    enables: 14111 of 14091 scan flops and 20 clock gates on scan_en
    scan_en: 2665 buffers in 41 levels, at most 8 loads a net
    chains: 20 whole, 14091 of 14091 scan flops on them
    scan check: pass

``make scan-bad-inputs`` cuts the first SCD in a copy of the DEF, and the check fails::

    FAIL SCD of g_lane\[0\].u_lane.u_gain.atten\[5\]$_DFFE_PP1P_ comes from no net
    FAIL chain 1 is cut at g_lane\[0\].u_lane.u_gain.atten\[5\]$_DFFE_PP1P_, 179 flops before scan_out[1]
    FAIL 19 whole chains, not 20
    scan check: 4 failures in .../scan/lsm_cut.def

Copies edited by hand in the database failed as well: an ``hclk`` flop swapped with a ``clk`` flop
(foreign clock, chains 8 and 11 crossed), ``scan_out[11]`` moved onto ``u_irq_sync.meta``, one SCE on
the tie cell, chain 1 hung behind chain 0 (1,551 flops), and six more SCE pins on the ``scan_en``
port (10 loads).

``make scan-sim`` shifts a random pattern through the placed netlist with ``test_mode`` and ``scan_en``
at 1 and compares each chain from exactly its length on::

    scan shift: 20 chains, longest 776, 840 cycles, 2709 bits compared, 0 wrong
    scan shift: 10080 macro samples, 12 macros each cycle
    scan shift: pass

With chain 5 listed one flop longer, the bench fails (34 of 64 bits wrong). With ``test_mode`` at 0, the
macro checks fail at once, since A_MEN, A_BIST_EN and A_BIST_MEN are then unknown, and 1,358 compared
bits are wrong because the resets are no longer bypassed.

Open
----

- The first stitched run was 2 ps past the placement target of -0.385 ns (-0.387 ns, TNS -1.308 ns).
  An incremental timing-driven global placement after the stitch, before repair, took it to
  -0.006 ns and TNS -0.013 ns (run place-l2-scan, 2,926 gcells over capacity in the congestion
  estimate), and the scan and floorplan checks still pass on it.
- Hold on the shift paths was not checked with a clock tree.
- Repair built the ``scan_en`` tree from its fanout limit alone, 41 levels deep. With the shift
  constraints and ``scan_en`` timed from the clock edge, it reaches the last flop after 11.74 ns, which
  leaves 26.6 ns at the 40 ns period but would not serve a faster capture.
- The bench ran in the simulator only, not in Verilator. It also passed without the 1 ns clock-to-Q
  delays, which are there for simulators that order zero-delay events less carefully.
- ``scan_out[11]`` comes from an ``hclk`` flop, but both constraint files time every ``scan_out``
  against ``clk``.
