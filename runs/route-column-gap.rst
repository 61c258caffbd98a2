Routing: the gap between a lane's macro columns
================================================

The first global route of the two-lane layout (run route-l2-gap20, the
placed database of place-l2-final with the clock tree of commit 021373f's
flow) could not be detail-routed. The route stage stopped at its own check:

::

   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill,
   up to 149% near (4104.0, 964.8) um.
   global route: 477 congested gcells

Setup read -3.353 ns on the global routes after repair, against +0.883 ns
after the tree. The worst paths were single nets of 0.5 pF and more, such
as a net in lane 1's reference multiplier whose ends stand 185 um apart
across REF0 and whose route ran about 3 mm. A map of the congested gcells put
nearly all of them in lane 1's RES channel near its mouth, in the north band
above RES0 and in the 20 um gaps between the two macro columns and beside the
core edge.

With two lanes each lane has two columns of three macros side by side, 20 um
apart. The macros block Metal2 to Metal4, so every vertical wire between the
north band, the two pin channels and the south channel must pass through
those gaps or go round through the channel mouth. Lane 1 alone has 388 nets
between its north band and its pin channels and 171 to the south channel.
A 20 um gap holds about 80 vertical tracks.

We tried the remedies that leave the floorplan alone, each judged at global
route from the same tree:

=========================================  ==============  ============  ==================
Change                                      Overflow        Die above     Setup at global
                                            (tracks)        DR fill       route, unrepaired
=========================================  ==============  ============  ==================
adjustments 0.65, 0.5, 0.15, 0.15           13,342          2.1%          -2.274
adjustments 0.3, 0.3, 0.15, 0.15            7,425           2.6%          -3.774
adjustments 0.2, 0.2, 0.1, 0.1              4,011           2.9%          -4.467
no adjustment                               3               3.5%          -3.175
soft blockages over the pin channels        32,110          7.1%          -1.286
routability-driven incremental placement    11,006          2.6%          -5.662
soft blockages at the channel mouths        12,517          2.1%          -5.129
padding on logic over the macro columns     9,774           4.7%          -1.044
=========================================  ==============  ============  ==================

Lower adjustments only move the count against a larger capacity, and the
router's own estimate of what detailed routing can fill stays over 100% in
2 to 3.5% of the die. Pushing logic out of the channels made it worse, since
the pin flops stay and their wires then cross the macros.

Wider gaps between the two columns of a lane fixed it. The floorplan places
the inner column ``macro_gap`` (20 um) from the outer one. Placing it a new
``column_gap`` away instead is a change of two lines in the macro placement
and one setting:

==============  ===========  =====================  ==============================
Column gap      Placed WNS   Global route           Setup on global routes
==============  ===========  =====================  ==============================
20 um           -0.380 ns    477 gcells over        -3.353 ns after repair
60 um           -0.188 ns    523 edges over         -2.092 ns after repair
100 um          0.000 ns     140 edges over         met
140 um          -3.700 ns    none                   met (+0.787 ns after routing)
==============  ===========  =====================  ==============================

The placed WNS of the 140 um run comes from the placer's variation in the
reference multiplier, and the repair after the tree closes it (+0.74 ns). The
logic column of each lane is 120 um narrower. The floorplan check passes on
that placement (regions 50.0 to 51.5% full, utilization 58.6%).

The change is in ``flow/macros.tcl`` and the floorplan section of
``flow/settings.tcl``, which belong to the floorplan, so it is not part of the
backend flow itself. The routed runs of the record "Routed two-lane layout" used it from a
copy of the repository. The specification's floorplan section (20 um between
back-to-back macros) needs the same update.
