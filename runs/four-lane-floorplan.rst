Four-lane floorplan
===================

Release 2.0 builds ``LANES`` = 4. The placement trial of release 1.1
(place-l4-r11) placed the 138,128 synthesized cells on an outline sized from
the plan, at 58%, with WNS -0.842 ns at placement in lane 2's reference FFT
multiplier. This record covers the cause of that path, the outline derived
from a four-lane clock-tree run, and the macro clock advance at four lanes.
Every run here used the release 1.1 RTL with ``LANES`` = 4, eight threads and
ideal clocks up to placement.

The multiplier path
-------------------

The worst path of place-l4-r11 started at ``twiddle_re[2]`` of lane 2's
reference multiplier, placed in the north band above REF0, and ended at
``out_re[0]`` in the channel below REF0. Two nets on it carried 0.137 and
0.146 pF, and a ``buf_1`` that placement repair put on the second took
1.035 ns::

     2    0.137    0.379    0.400    4.272 v rebuffer29598/Y (sg13g2_inv_2)
     3    0.146    0.951    0.771    6.179 ^ _229945_/Y (sg13g2_nor2b_2)
     1    0.141    0.895    1.035    7.214 ^ rebuffer31607/X (sg13g2_buf_1)

Their pins lie 170 um apart, but the macros block Metal2 to Metal4 and the
only signal layer above them, Metal5, runs east to west, so a wire from the
band to the channel goes round the 784 um column. With one column a lane, the
band over the column had room for about 60,000 um2 of cells, and the placer
filled it with whatever was short of room in the channels. The band over the
macro column now holds a placement blockage, and each lane's pins stand over
its logic column, where its input registers and capture control sit
(``flow/macros.tcl``, ``flow/pins.tcl``, commit 0d4cb9f). With two lanes
nothing changes.

=======================================  ==============  ================
Trial outline, 6,596.64 x 1,319.22 um    place-l4-r11    place-l4-band
=======================================  ==============  ================
worst slack                              -0.842 ns       -0.369 ns
total negative slack                     -14.779 ns      -0.948 ns
lane 2 reference multiplier, worst       -0.842 ns       +0.648 ns
gcell edges over at the estimate         16              9
=======================================  ==============  ================

The worst path of place-l4-band was then lane 2's residual multiplier
(-0.369 ns), whose cells the placer had split between lane 2's channels and
lane 3's logic column, which the channels open onto at their east end. On the
frozen outline below, every multiplier has at least +0.523 ns at placement
(lane 0's residual one) and none of lane 2's cells left its lane. The channels
are still open at both ends, so we list the split as a weakness of the
floorplan: no fence keeps a lane's cells inside its region.

The outline
-----------

A clock-tree run of place-l4-band on the trial outline (run cts-l4-trial)
gave 2,662,853 um2 of cells after the tree and repair, against 2,158,053 um2
synthesized (growth 1.234). With 2,410,178 um2 of macros the core is
8.182 mm2 at 62%, which at 5:1 gives 339 rows, a core of 6,407.04 x
1,281.42 um and a die of 6,445.44 x 1,288.98 um (8.308 mm2, against the
ceiling of 8.6 mm2 set before the freeze). ``flow/settings.tcl`` holds the
frozen cell area of each built lane count. Other lane counts are sized from
their synthesized area times 1.234, where they were sized from the plan's
area a lane before.

The macro clock advance
-----------------------

The first pass on the frozen outline (run route-l4-first) routed with no
router violation, with positive slack at both corners, but
eight macros missed the 0.9 to 1.2 ns advance after the ECO round (12 at the
tree), all in the inner lanes and the middle channels::

    g_lane\[1\].u_lane.u_ref0.u_macro         REF0    0.859    0.363 outside
    g_lane\[1\].u_lane.u_sxx.u_macro          S_XX    0.793    0.353 outside
    g_lane\[2\].u_lane.u_sxy.u_macro          S_XY    0.798    0.338 outside

The registers of all four lanes arrive within 0.02 ns of each other, but the
tree reaches the root gates of lanes 1 and 2 about 0.25 ns later than those
of lanes 0 and 3, and their macro branches start at the gate. In every lane
the middle channel's node also stands nearest the root and led the other two
by about 0.18 ns. Two changes followed (commit 0d4cb9f). The lane and centre
pads are ``sg13g2_dlygate4sd3_1`` instead of ``sd2_1``, which moves every
register 0.2 ns later and leaves the tree's balance alone, and the existing
step that puts delay cells ahead of an early lane's branch root then takes
lanes 0 and 3 back to the aim. A new step puts a delay cell ahead of a
channel's node whose macros lead the aim by more than 0.1 ns. The tree's
report then shows no figure outside its limits, and slow-corner setup after
the tree rose from +0.335 to +0.654 ns.

================================  ================  ================
Frozen outline                    route-l4-first    route-l4
================================  ================  ================
macro advance at the tree         0.837 to 1.265    1.003 to 1.110
figures outside after the ECO     8                 0
setup, slow, after the ECO        +0.411 ns         +0.624 ns
hold, fast, after the ECO         +0.112 ns         +0.117 ns
global route                      not read          0 over
router violations                 0                 0
================================  ================  ================

Setup and hold here are the flow's own, on its nominal extraction. The flow
from floorplan to GDS takes 3.5 minutes at eight threads.

Clock pins and the electrical margin
------------------------------------

The review of the four-lane floorplan (finding 28) found ``clk`` in front of
lane 0's RES0, whose column stands at the west end. The clocks now enter in
the middle of lane 0's second channel and the other west pins in its first
(commit dea31cb). The layout closed as before (run route-l4-pins: setup
+0.617 ns, hold +0.107 ns, no overflow, no router violation), with the mean
``clk`` arrival at the registers 0.07 ns later at the slow corner.

``make margins`` then failed on that layout. Two input buffers of ``can_*``
ports drove about 670 um of wire to a hold buffer at their capture register
(0.704 ns of slew against 0.75 ns, a margin of 6.1% against 20%)::

    margin slew        slow     6.1%  hold43470/A (0.7043 of 0.7500)
    margin slew        slow     6.2%  input33943/X (0.7034 of 0.7500)

The capture registers sit at the macro pins in the channel below REF0, and
the ECO's hold repair put the hold buffers beside them after its slew repair
had run. A second repair after the hold repair found nothing to do, since the
new nets had no extracted wires yet, and one on placement estimates left
15.8%. The ECO now runs two rounds, the second repairing slew and load on the
extracted wires of the first (commit abb129d). It changed 5 cells and 10
nets, and the least slew margin rose to 21.6%.

=============================  ================  ================
Frozen outline                 route-l4-pins     route-l4-eco2
=============================  ================  ================
least slew margin (slow)       6.1%              21.6%
least load margin              38.3%             38.3%
setup, slow, after the ECO     +0.617 ns         +0.618 ns
hold, fast, after the ECO      +0.107 ns         +0.107 ns
=============================  ================  ================
