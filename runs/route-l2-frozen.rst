Frozen outline and the whole sign-off runs
==========================================

Three layouts were taken to the GDS in this round, each from synthesis with
``make final`` (about two and a half minutes), and two whole sign-off runs
were read.

First whole run
---------------

The layout of commit 7301fd7 (the 140 um column gap, die 5,028.00 x
1,005.48 um) went through ``signoff run`` whole as run signoff-l2-gap140
(19 minutes with eight jobs). Every group passed but two:

::

   FAIL  slack   fail setup/shift/slow_1p08V_125C: -11.876 ns (at least 0), scan_in[11] to
                 u_bridge.early_bad$_DFFE_PN0P_/SCD; 1 of 28175 endpoints miss
   ERROR record  runs/signoff.csv has no row for lsm: run once with --record, and commit it

Chain 11 holds the ``hclk`` flops, but its input was still counted from
``clk``. The new shift bound on the clock crossings (one core period) then
covered that port with its 16 ns budget. Commit c5bd736 counts ``scan_in[11]``
from ``hclk`` in both modes. On the rebuilt layout the slack group passed in
both modes at all three corners (setup +0.519 ns, hold +0.068 ns).

Outline at 62%
--------------

The outline had been sized from the planned cell area and two growth factors
(scan 1.15, tree and repair 1.175), which gave 1.877 mm2 of cells and a placed
utilization of 59%. The rebuilt layout measured 1.738 mm2 of cells after the
tree and repair, against 1.389 mm2 synthesized, a growth of 1.25. The outline
is now frozen from that figure at 62% and 5:1 (commit 5b8912d):

==============================  ======================  ======================
Figure                          sized from the plan     frozen from the layout
==============================  ======================  ======================
die                             5,028.00 x 1,005.48 um  4,914.72 x 982.80 um
core rows                       264                     258
placed utilization              58.6%                   61.3%
utilization, sign-off           59.2%                   62.2%
cell area after ECO             1.740 mm2               1.753 mm2
global route overflow           0                       0
router violations               0                       0
setup slack, slow, sign-off     +0.519 ns               +0.341 ns
==============================  ======================  ======================

The region densities stayed between 53.5% and 56.3%, and the macro clock
advance between 0.943 and 1.157 ns at the slow corner. Detailed routing
needed eleven passes (1,873 violations after the first, none after the tenth).

Whole run on the frozen outline
-------------------------------

Run signoff-l2-frozen (21 minutes, ``--record``) reads ``SIGNOFF OPEN``:
28 groups pass and only the mutants stay open, as listed. Its figures:

===============================  ===========================================
Figure                           Value
===============================  ===========================================
setup slack, func                +0.341 ns slow, +2.744 typical, +3.361 fast
hold slack, func                 +0.232 ns slow, +0.115 typical, +0.017 fast
setup and hold slack, shift      +1.436 ns and +0.017 ns
clock latency and skew           2.821 ns, 0.353 ns; port skew 0.165 ns
power at the workload            107.08 mW (macros 4.88 mW, clock 26.43 mW)
static IR drop                   0.390% (4.68 mV), limit 1.6%
cells placed                     106,532
DRC, LVS, antennas               clean
===============================  ===========================================

The worst fast-corner figure, 17 ps, is a removal check, not a data hold:
lane 1's reset synchronizer output to the reset pin of
``u_ctrl.st_bist_done_q``, whose clock comes through the lane's root gate
while the synchronizer sits on the centre's branch. The ECO round repairs
data hold to 50 ps on the flow's own extraction. A trial with a hold margin
of 80 ps (849 cells new, moved or resized, against 239) gave that path 52 ps
in sign-off's slack group, so the ECO round now uses 80 ps (commit 3d09af0).
``runs/signoff-l2-frozen.txt`` has the verdict lines of the run.

Hold margin of 80 ps
--------------------

Run signoff-l2-hold80 took the layout of commit 3d09af0, whose ECO round
repairs hold to 80 ps, through the whole sign-off again (20 minutes). It
reads ``SIGNOFF OPEN`` with the mutants alone open, as before. Only the hold
figures and the area moved:

===============================  ==================  ==================
Figure                           signoff-l2-frozen   signoff-l2-hold80
===============================  ==================  ==================
hold slack, fast                 +0.017 ns           +0.052 ns
hold slack, slow                 +0.232 ns           +0.274 ns
setup slack, slow                +0.341 ns           +0.341 ns
cell area                        1.753 mm2           1.757 mm2
utilization                      62.2%               62.3%
cells placed                     106,532             107,084
power at the workload            107.08 mW           107.10 mW
static IR drop                   0.390%              0.390%
===============================  ==================  ==================

``runs/signoff.csv`` now holds this run's figures, and
``runs/signoff-l2-hold80.txt`` its verdict lines.

