Routed two-lane layout and the slack, electrical and clocks groups
==================================================================

These runs take the stitched placement of commit 97c5dc2 with the column gap
of the record "Routing: the gap between a lane's macro columns" (140 um) through the backend stages: the clock
tree, routing, an ECO round and the final files. The floorplan change and the
backend scripts were not committed at the time, so every run below used a
copy of the repository with both. Each stage takes under a minute, and the
sign-off groups about six minutes with eight jobs.

First routed layout
-------------------

The first layout (route-l2-gap140-a) routed with no overflow and no router
violation, and met setup at every corner of the flow's own timing. Sign-off
still failed two groups:

::

   fail slew/func/slow_1p08V_125C: 1038 pins over; worst rebuffer3970/A 2.632 ns (at most 0.75)
   fail capacitance/func/slow_1p08V_125C: 17 pins over; worst g_lane[1].u_lane.u_res1.u_macro/A_DOUT[30] 150.1 fF (at most 64)
   fail recovery/shift/slow_1p08V_125C: -1.319 ns (at least 0), rst_n to ...u_update_xy.result_first[19]$_DFFE_PP0P_/RESET_B

The flow's timer had seen none of these, for three reasons.

1. The repairs after placement ran with ``scan_en`` and ``test_mode`` held at 0.
   Their nets were then constant, so timing repair shrank the buffers on them
   freely, and the shift mode's reset bypass (``rst_n`` straight to every reset
   pin, bounded by one core period) was not timed at all. Every repair now runs
   with both ports free.
2. The flow platform's 256x64 and 512x64 views give the output limit as
   ``max_capacitance : "6.4e-14"`` in a library counted in pF, which reads as no
   load at all, while sign-off reads 64 fF. The stages now read run-time copies
   that say 0.064, so repair buffers the outputs that need it. The 63 read
   registers that placement had left up to 200 um from their macro pin also
   move to the pin before the tree.

The second layout (route-l2-gap140-b) passed capacitance and recovery but
still had 557 pins over the slew limit, such as
``g_lane[0].u_lane.u_sxy.dout_q[41]$_DFF_P_/RESET_B`` at 2.855 ns behind an
``sg13g2_inv_1`` that drives 0.4 pF. That net is the tied-off reset of a
register without one. Placement had buffered 1,874 such tie nets like any
other, and because the router's timer reads no edge on a constant, repair
shrank those buffers too. This was the third reason:

3. Before the tree, each buffer or inverter with a constant input now becomes
   a tie cell of its output value, and repair shares and places the ties.

Sign-off also asked for a buffer at 79 switching ports (``port_buffers``). The
clock tree stage now runs ``buffer_ports`` with the mode ports free.

Final layout
------------

=============================  ================  ================  ================
Figure                          after the tree    routed            after ECO
=============================  ================  ================  ================
setup, slow (flow)              +0.739 ns         +0.787 ns         +0.787 ns
hold, fast (flow)               +0.100 ns         +0.011 ns         +0.095 ns
global route overflow                             0                 0
router violations                                 0                 0
antenna violations                                0                 0
cell area                       1.740 mm2         1.740 mm2         1.740 mm2
=============================  ================  ================  ================

The ECO round took hold to a margin of 0.05 ns on extracted wires, with 151
cells new, moved or resized and 289 nets routed again. The GDS holds 63 cell
and macro layouts from the kit, 371 port shapes on the pin datatype and 255
port labels.

Sign-off on that layout (run folder ``build/signoff/slack`` of the copy):

=============================  ==================================================
Group                           Result
=============================  ==================================================
clocks                          pass, 16 of 16 (clock slew 68 ps, port skew 0.138 ns)
electrical                      pass, 19 of 19
slack, func                     pass at all three corners: setup +0.726 ns (slow),
                                hold +0.087 ns (fast)
slack, shift                    fail: hold -1.039 ns and output hold -0.060 ns (slow)
=============================  ==================================================

The two shift items come from the shift constraints, not from the layout:

- 45 endpoints such as ``u_bridge.req$_DFFE_PP0P_/Q`` to
  ``u_bridge.u_req_sync.meta$_DFF_PP0_/D`` are ``hclk`` to ``clk`` crossings.
  The functional constraints bound them with ``set_max_delay`` and take their
  hold check away, but the shift constraints do not, so sign-off times them as
  a synchronous hold between the two trees (``hclk`` at 1.55 ns, ``clk`` at
  2.97 ns). No chain crosses the two clocks, and in shift the scan multiplexer
  ignores these D pins.
- ``scan_out[11]`` ends the chain of ``hclk`` flops, but the shift constraints
  still count its output delay from the mean arrival of ``clk``. The functional
  constraints already moved it to ``hclk``.

Not checked here: drc, lvs, antenna, routing, power and ir (the groups of a
whole sign-off run), and the fast-corner advance at the macros, which has no
limit.
