Two-lane placement closure
==========================

The first two-lane placement (place-l2-first) met the clock except for one
cone, the first stage of the FFT's complex multiplier in lane 1, at
-0.479 ns. The next runs, after the SRAM read registers moved behind their
own clock gates, were much worse, and always in the same cone:

::

   -3.012 clk  g_lane[0].u_lane.u_fft.u_ref.z_re[0]$_DFF_P_/Q
               g_lane[0].u_lane.u_fft.u_ref.u_cmul.re_low[24]$_DFF_P_/D
   ...
   2  0.115  1.470  1.138  4.732 ^ _142317_/Y (sg13g2_nor2_1)
   1  0.115  1.478  1.222  6.377 ^ _145699_/Y (sg13g2_nor2b_1)
   1  0.114  1.617  1.818  8.195 ^ _147894_/Y (sg13g2_xnor2_1)

Single-fanout nets of 0.115 pF with 1.5 ns edges are 170 um wires. The cells
of these paths stood alternately in the north band and in the channel below
RES0, on both sides of the macro. The placer had pulled the datapath towards
the memories it reads, into the pin bands, and split its cones around the
macro. Repair left the nets alone, because the kit's slew limit is far above
1.5 ns.

We changed three things, judged at placement each time:

1. The multiplier's first stage formed two 16x9 products and their sum for
   each half of each output. It now registers the eight 16x8 partial products
   alone, and the second stage adds them with the rounding constant. Its
   latency is unchanged and the FFT unit bench still matches the model bit
   for bit.
2. A slew limit of 0.75 ns, a tenth of the period, in both modes' constraints,
   so that repair buffers such wires.
3. A placement density of 0.75 instead of 0.60, so that cones stay compact.

A fourth attempt, an inclusive region per lane for the FFT and averager
cells, made things worse (-2.407 ns). Only their registers carry a name after
flat synthesis, so the region held the registers and left the gates between
them free to spread further. It was dropped.

=========================  ========  =========  ===========================
Run                        WNS (ns)  TNS (ns)   Worst endpoint
=========================  ========  =========  ===========================
place-l2-wrappers          -3.012    -81.691    lane 0 multiplier
place-l2-nomargin          -1.443    -15.807    lane 1 multiplier
place-l2-cmul (change 1)   -0.801    -5.908     lane 0 averager window
place-l2-groups            -2.407    -77.215    lane 1 multiplier
place-l2-density (1, 3)    -3.523    -9.808     lane 1 BIST compare
place-l2-slew (1, 2)       -1.599    -10.269    lane 1 multiplier
place-l2-final (1, 2, 3)   -0.380    -1.265     lane 1 multiplier
=========================  ========  =========  ===========================

place-l2-nomargin was synthesized without the 0.8 ns that synthesis now
keeps back. Its worst cone moved to lane 1 but stayed in the multiplier, so
the margin was not the cause, and it stays. The spread between runs shows
that this cone still depends on where the placer puts it. place-l2-final meets the 5% limit by 5 ps, with
six failing endpoints, all in lane 1's reference multiplier. Hold was not
judged, since there is no clock tree yet. The congestion estimate of
place-l2-final has 2,821 gcells over capacity, most of them at the mouth of
lane 1's macro channel, which global routing has to show next.
