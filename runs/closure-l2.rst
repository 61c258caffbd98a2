Closure: the fabric reset, electrical margins and the mutant score
===================================================================

The whole sign-off run signoff-l2-hold80 (commit 3d09af0) read open on the
mutants alone. This round timed the release of the fabric reset, gave repair
an electrical margin, closed the mutant score and added ``make signoff``. The
layout was rebuilt from synthesis with ``make final``, and the whole run
signoff-l2-closure on it reads ``SIGNOFF PASS`` (29 groups pass, 5 have
nothing to judge).

Fabric reset
------------

Three bridge registers (``early_bad``, ``early_start`` and ``hreadyout``)
leave reset on ``hresetn`` itself, so that they take a transfer in the first
fabric cycle after the reset. The constraints bounded ``hresetn`` by one core
period with no hold check, so nothing related its release to the ``hclk`` edge
at those registers. ``hresetn`` is now an input on ``hclk`` in ``func``, at
most 8.0 ns and at least 0 after the edge, which is the release window that
the interface gives. The RTL stays as it is: releasing the registers from the
synchronizer would hold off the first transfer by two cycles. ``rst_n`` has
no such register and keeps its bound.

::

   slack max recovery 7.449290  u_bridge.hreadyout$_DFFE_PN1P_/RESET_B    hresetn   (slow)
   slack min removal  1.291478  u_bridge.early_start$_DFFE_PN0P_/RESET_B  hresetn   (fast)

The two synchronizer stages behind ``hresetn`` are timed the same way
(removal +1.292 ns at fast).

Electrical margin
-----------------

Lane 0's RES0 ``A_DOUT[54]`` drove 63.3 of its 64 fF at sign-off. The ECO's
repair now keeps every net 20% inside its slew and capacitance limits on the
flow's nominal wires. Sign-off's slow corner extracts about 11% more
capacitance (53.6 fF here against 47.6 fF on the flow's wires), so 20% in the
flow leaves about 10% at sign-off. The same margin after the clock tree added
150 buffers at the macro corners, and global routing then overflowed five
gcells there, so the margin is applied only in the ECO, which added 3 buffers
and resized 9 cells.

The five pins closest to each limit on the final layout (``make margins``,
slow corner, flow extraction):

==========  ======================================================  ========  =======  ======
Limit       Pin                                                     Value     Limit    Margin
==========  ======================================================  ========  =======  ======
slew        rebuffer22636/A                                         0.561 ns  0.75 ns  25.2%
slew        g_lane[1].u_lane.u_fft.u_ref.u_cmul.out_im[1] (D)       0.561 ns  0.75 ns  25.2%
slew        _114347_/A                                              0.555 ns  0.75 ns  26.0%
slew        _114339_/Y                                              0.555 ns  0.75 ns  26.0%
slew        rebuffer27609/Y                                         0.551 ns  0.75 ns  26.5%
load        g_lane[0].u_lane.u_res0.u_macro/A_DOUT[56]              47.6 fF   64 fF    25.6%
load        g_lane[0].u_lane.u_res1.u_macro/A_DOUT[58]              42.1 fF   64 fF    34.2%
load        g_lane[0].u_lane.u_ref1.u_macro/A_DOUT[58]              40.0 fF   64 fF    37.5%
load        g_lane[0].u_lane.u_ref0.u_macro/A_DOUT[56]              38.2 fF   64 fF    40.3%
load        g_lane[0].u_lane.u_res1.u_macro/A_DOUT[59]              37.8 fF   64 fF    40.9%
==========  ======================================================  ========  =======  ======

The first two slew rows are one net, as are the next two. At the fast corner
the least slew margin is 66.2% and the least load margin 25.0%. Sign-off's
worst at the slow corner is ``A_DOUT[56]`` of RES0 at 53.6 of 64 fF (16.2%)
and the D pin above at 0.636 of 0.75 ns (15.2%). No net had to be listed as
unable to keep the margin. ``make margins-bad-input`` asks for 50% and fails
on 15 pins.

Metal4 between lane 0's macro columns, from the final DEF
(``flow/metal_use.py``, the gap of 140.48 x 632.86 um, 293 tracks, 18 of
them under supply wires): the signal wire fills 60.7% of all tracks and 64.7%
of the free ones, against 62.4% and 66.5% on the layout of signoff-l2-hold80.
The 82% quoted in the last closing note was not made by a committed script
and could not be reproduced, so both layouts are measured here by the one
script.

Global route
------------

On the rebuilt layout the global route left two to five gcell edges one
track over the capacity that the 5% layer adjustment leaves, all at macro
corners (the east corner of lane 0's RES0 under its pins, the north-west
corner of lane 1's REF0), and the router reported free tracks on each. With
200 rounds instead of 50 the same two stayed. Without the adjustment the
global route had no overflow and detailed routing ended with no violation, so
the adjustment is now 0 on Metal2 to Metal5. Two faults in the routing stage
came to light on the way. The router writes a congestion report only where it
finds congestion, so a report from an earlier run stood in for a clean route,
and the report after an incremental route keeps the first route's markers.
The stage now deletes old reports and judges a fresh global route after
repair.

Mutants
-------

Grid F of the ``enable`` run (lane 3's stream and registers on lane 0)
reaches gain codes ending in 7, where mutant 5 gives 32768 in place of 60097,
so 26 of 30 mutants are now caught (86.7%, bar 85%). The four survivors and
what was tried on each are in the verification plan, section Mutants.

Before and after
----------------

Sign-off figures, slow corner for setup and fast for hold, both modes:

===================================  =====================  =====================
Figure                               signoff-l2-hold80      signoff-l2-closure
===================================  =====================  =====================
verdict                              OPEN (mutants)         PASS
setup slack, ``func``                +0.341 ns              +0.705 ns
setup slack, ``shift``               +1.428 ns              +1.243 ns
hold slack                           +0.052 ns              +0.089 ns
``hresetn`` recovery and removal     not timed              +7.449 and +1.291 ns
worst load, slow                     63.3 of 64 fF (1.1%)   53.6 of 64 fF (16.2%)
worst slew, slow                     not kept               0.636 of 0.75 ns (15.2%)
Metal4 in lane 0's column gap        62.4%                  60.7%
cells placed                         107,084                106,300
cell area                            1.757 mm2              1.748 mm2
utilization                          62.3%                  62.1%
wire length                          6.125 m                5.819 m
ECO hold buffers                     770                    1,136
IR drop at the taps                  0.390%                 0.389%
power, sign-off                      107.10 mW              104.90 mW
mutants                              25 of 30               26 of 30
===================================  =====================  =====================

The synthesized netlist changed with the constraints (89,148 to 89,284
cells), since synthesis reads them, so the whole layout moved. Setup improved
by 0.36 ns for the same reason and not from any change aimed at it. The
record check of a second whole run on the same layout, made by mistake while
checking ``make signoff``, passed against these figures (30 groups).

make signoff
------------

``make signoff`` rebuilds the layout and the views, runs the whole sign-off
and then the own checks, each even where an earlier one failed. It ran once
from a clean clone of commit 3a5da65 with ``build/`` linked to an empty
folder, in 26 minutes (excerpt ``make-signoff-3a5da65.txt``). Its layout and
power report equal those of the run above byte for byte. Sign-off read
``SIGNOFF PASS`` with the lock group not applicable, since a clean clone has
no locked copy beside it to compare with. Every own check passed but power,
which fails on the one-lane budget alone, and the target names that row of
``signoff/pending`` and exits non-zero.

Not checked
-----------

The crossing entry for ``hresetn`` stays listed as scheme "other", which
sign-off lists without verifying its structure. Its timing is now checked.
The kit's extra DRC rules and density were not run, as in every whole run.
