Integration notes
=================

``lsm`` is a flat block of 6,445.44 x 1,288.98 um with four lanes (release 2.3), and the chip
places it between the echo canceller and the modulator. It runs on two
asynchronous clocks, ``clk`` at 130 MHz for the lanes and ``hclk`` at 50 MHz for
the AHB-Lite port, and has one supply. The ports, the register map and the
reset behaviour seen by software are in the Kitchenet-LSM interface document.
These notes give what the chip needs to place, clock, time and feed the block.

The pin, tap and clock tables below are generated from the hand-off views of
the final layout by ``make integration-tables``, so they follow the layout.

Placement and pins
------------------

The strip sits with its long edges north and south. The ``can_*`` and
``code_*`` pins of each lane are on the north edge above that lane's logic
column, lanes 0 to 3 from west to east in the canceller's lane order. The
AHB-Lite pins, ``irq`` and ``test_mode`` are on the south edge at the centre.
The clocks, resets and scan pins are on the west end: ``clk`` and ``hclk``
in the middle of lane 0's second macro channel, the others in its first. The abstract holds
obstructions on Metal1 to TopMetal1, and TopMetal2 belongs to the chip.
From the base of release 3.0 on, the floorplan places every signal pin on the
layer, at the place and with the shape that the committed abstract of release
2.4 gives it, so a new layout drops into the chip's floorplan unchanged.
Sign-off's frozen check holds pins and outline against release 2.4's final
layout, which ``make r24`` rebuilds from its commit.

.. include:: integration/pins.rst

Clocks
------

Both clocks must run whenever either reset is asserted. The port budgets count
from the mean arrival of the block's own clock tree at its registers, so the
insertion delay to a lane at the far end of the strip is not part of any
budget. The chip balances its tree so that a neighbour's register sees its
clock edge at the same time as the block's registers do on average. The
block's clock pin must therefore get the edge earlier by the mean arrival in
the table below. For example, with a mean ``clk`` arrival of 2.6 ns at the slow
corner, the chip's ``clk`` must reach the block's pin 2.6 ns before it reaches
the canceller's register that launches ``can_valid``.

The figures are measured in the session that writes each corner's timing
model, from an ideal edge at the clock pin. A slower edge at the pin adds to
them, and the models give that in their ``min_clock_tree_path`` and
``max_clock_tree_path`` tables, which span all the clock's sinks. The port
registers are those that an input reaches first and those that launch an
output. The specification holds each interface's port registers within 300 ps
of the mean, and the last column gives how far the furthest one lies from it.

.. include:: integration/clocks.rst

Port budgets
------------

Each budget is the share of the clock period that the chip may spend outside
the block, counted from the clock edge at the mean arrival. For an input, the
maximum is the latest the signal may reach the block's pin after that edge,
and the minimum is the earliest it may change. For an output, the maximum is
the time the chip needs from the block's pin to its capturing register, its
setup time included. A minimum of 0 means that the block holds its outputs
until the edge, and the chip's wiring must cover its capturing register's
hold time.

=================================================  =====  =========  ========  ========
Ports                                              Clock  Direction  Max (ns)  Min (ns)
=================================================  =====  =========  ========  ========
``can_*``                                          clk    in         3.1       0.0
``code_*``                                         clk    out        3.5       0.0
``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,       hclk   in         10.0      0.0
``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
``ahb_hready``
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``,  hclk   out        10.0      0.0
``irq``
``hresetn``                                        hclk   in         8.0       0.0
=================================================  =====  =========  ========  ========

The canceller's input budget of 3.1 ns leaves the block 4.6 ns of the
7.692 ns period for its input paths, which end on the capture registers of
each lane. The AHB-Lite budgets give the fabric half of the 20 ns period in
each direction. ``rst_n`` has no budget, because it is asynchronous, and
``test_mode`` is static. In functional operation the scan ports are idle, but
they are still timed, at 40% of their clock's period (3.077 ns on ``clk``, and
8.0 ns for chain 11, whose flip-flops are on ``hclk``).

The budgets hold for the load and drive that the block was closed with. Every
input is driven by an ``sg13g2_buf_4``. Outputs see 20 fF, except
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` and ``irq``, which see 50 fF.
Transitions are held to 0.75 ns. The block closes setup with an uncertainty of
0.231 ns on ``clk`` and 0.6 ns on ``hclk``, 50 ps of hold uncertainty and 5%
derates, and the chip must allow for its own on its side of each budget.

Resets
------

Both resets are active low, assert asynchronously at any time and must stay
low for the time that the interface document gives. They differ in how they
may be released.

===========  ==========================================  ==================================================
Reset        Release                                     Inside the block
===========  ==========================================  ==================================================
``rst_n``    at any time                                 two-stage synchronizers on ``clk``, one in each
                                                         lane region and one in the centre
``hresetn``  just after a rising ``hclk`` edge, within   three bridge registers directly, the rest of the
             its budget                                  fabric side through a two-stage synchronizer on
                                                         ``hclk``
===========  ==========================================  ==================================================

``rst_n`` needs no timing from the chip. The block bounds its own path from
the pin to the synchronizers by one core period (7.692 ns), and the
synchronizers release the core two ``clk`` cycles after the pin rises. The
reset must still be free of glitches, because a glitch is an assertion. A
further synchronizer on ``hclk`` carries the core reset to the fabric side, so
that the bridge can answer transfers with ERROR while the core is in reset.

``hresetn`` must be released as AHB-Lite requires, just after a rising edge of
``hclk``, because three bridge registers (``u_bridge.early_bad``,
``u_bridge.early_start`` and ``u_bridge.hreadyout``) leave reset on
``hresetn`` itself. That lets them take a transfer in the first fabric cycle
after the reset. We time ``hresetn`` as a fabric input with the budget in the
table above, so the recovery and removal of these registers are checked in
the block. The fabric should drive ``hresetn`` from a register on ``hclk`` and
time that path to the block's pin like any other AHB-Lite input. The timing
models carry the window as setup and hold arcs of ``hresetn`` against
``hclk``, so the chip's timing checks it.

Power
-----

The block has one supply, VDD, and one ground, VSS, at 1.2 V nominal, on
vertical TopMetal1 straps that alternate across the whole strip. The chip
feeds each rail through six taps near the strip's centre line, at
x = (2k + 1) W / 12 (k = 0 to 5, W the block's width), with the VDD point on
the strap 7.5 um west of that position and the VSS point on the strap 7.5 um
east of it. The chip's TopMetal2 reaches the straps there.

.. include:: integration/taps.rst

Static drop
^^^^^^^^^^^

The specification allows a static drop of 2% of the supply on each rail at 1.25
times full-load power. Static drop scales with current, so the block is
signed off against 1.6% at the workload's power. Run rest-r24
(release 2.4) gave 0.617% (7.41 mV) on VDD and 0.609% (7.31 mV) on VSS at
sign-off's own power of 145.2 mW, with the block fed at the six taps above,
as releases 2.2 and 2.3 did. Scaled to our full-load figure of 156.41 mW and then by
1.25 that becomes 0.83% (10.0 mV),
so the block takes about two fifths of the 2%. The remaining 1.17% (14.0 mV)
on each rail
is left for the chip's TopMetal2 grid, bumps and package up to the taps, at
1.25 times the block's full-load current. Drops in a hierarchy add, so the
chip must show its own share within that figure.

Power of the workloads
^^^^^^^^^^^^^^^^^^^^^^

The macros' power is counted from their accesses: at every clock edge in the
window the state of A_MEN, A_WEN and A_REN is taken, and the kit's Liberty
gives the energy of that state. The timer's own estimate weighs each state by
the product of the enables' duties and puts the accesses at about a quarter
of that. The Kitchenet-LSM specification, section Power, gives the reasons.
At the typical corner (1.20 V, 25 C), on the final layout with extracted
wires (run power-l4-r24):

==========  =============================  =========  ========  =========
Workload    Activity                       Cells      Macros    Total
==========  =============================  =========  ========  =========
Full load   four lanes fed                 111.75 mW  44.67 mW  156.41 mW
One lane    lane 0 fed, lanes 1 to 3 off   34.71 mW   11.16 mW  45.87 mW
Idle        lanes off, register port       7.40 mW    0.006 mW  7.40 mW
==========  =============================  =========  ========  =========

The metal fixes of releases 2.3 and 2.4 changed these figures by 0.03 mW at
most against release 2.2 (runs power-l4-r22 and power-l4-r23).

The full-load figure is the one to plan the chip's supply with. Glitch power
is not in these figures. Sign-off's own figures on the fixed layout are
145.2 mW at full load, 46.5 mW for one lane and 10.7 mW idle (runs rest-r24
and power-signoff-l4-r24), as for releases 2.2 and 2.3.

Scan test
---------

In scan test, ``test_mode`` and ``scan_en`` are 1, and the tester drives
``clk`` and ``hclk`` at 25 MHz and holds ``rst_n`` and ``hresetn`` high through
the shift. The reset synchronizers are bypassed then. Every scan, canceller
and AHB-Lite port has a budget of 16.0 ns of the 40 ns shift period, against
the mean arrival of its clock (``hclk`` for ``scan_in[11]``, ``scan_out[11]``
and the AHB-Lite port, ``clk`` for the rest).

Hand-off views
--------------

``make views`` writes the hand-off views from the final layout into
``build/lsm/views/``, and ``make views-check`` reads each one back. CI runs
both. The abstract, the three timing models and the constraints of both modes
of the released layout are also committed in ``handoff/``, and sign-off's
``rebuilt`` group holds them equal to a fresh build (``make handoff`` renews
them after a new layout).

====================================================  ====================================================================
File                                                  Contents
====================================================  ====================================================================
``lsm.gds``                                           the routed layout with the kit's cells and SRAMs
``lsm.lef``                                           abstract, signal pins on Metal3 and Metal4, VDD and VSS on TopMetal1
``lsm_slow.lib``, ``lsm_typ.lib``, ``lsm_fast.lib``   timing model of the ``func`` mode, one corner each
``lsm_typ.spef``                                      parasitics extracted from the final layout
``lsm_slow.spef``, ``lsm_fast.spef``                  estimates, the typical parasitics with every capacitance times 1.12
                                                      and 0.88
``lsm_func.sdc``, ``lsm_shift.sdc``                   constraints of both modes, with the reference registers fixed
``lsm.v``, ``lsm_pg.v``                               netlist without and with supply pins
``views.txt``                                         each file's corner and checksum
====================================================  ====================================================================

The extraction rules hold one nominal corner, so the slow and fast SPEF are
estimates, and each says so in a comment at its top. Sign-off takes its slow
and fast wires the same way, and wire resistance is not scaled. The slow and
fast models are timed on these estimates too.

Each timing model is written in a session of its own, with only its corner
loaded. With several corners loaded, the fast model took the slow corner's
figures in places (its minimum period of ``clk`` came out at 7.08 ns instead of
3.05 ns), which would hide hold misses at the top. Each model is written from
a copy of the ``func`` constraints without the driving-cell lines, so that no
driver delay sits in its arcs. The models leave out the exceptions inside the
block (the clock-crossing bounds). Pin names in the written constraints are
relative to the block.

The views check reads the abstract and the three models together and holds
their ports, the outline's area and the order of every clock-to-output and
minimum period from slow over typical to fast. It reads each SPEF into a
corner of its own against ``lsm.v`` and holds the wire capacitance of the port
nets at 1.12 and 0.88 times the typical figure. It links ``lsm.v`` with the
``func`` constraints at the fast corner and ``lsm_pg.v`` with the ``shift``
constraints at the slow corner, checks that each file keeps its own mode's
clocks and case analysis, and that VDD and VSS reach every cell of
``lsm_pg.v``. ``make views-bad-input`` shows the check failing on eight bad
inputs, among them a fast model written with the slow corner loaded, the slow
SPEF under the fast name and the ``func`` constraints under the ``shift`` name.

Metal-only fixes
----------------

Release 2.2 is the base on which a fix of the block's function after
tape-out is made in the metal masks only. The base is identified by its
commit and by the digest of its GDS:

==========================  =============================================================
Item                        Value
==========================  =============================================================
Commit                      8398d4c (design files; later commits change documents only)
GDS (``lsm_final.gds``)     sha256 d02436e10bd6a02cd9bc0a96a9c9ee8f3d532859ce3a9ed7564abfe13f7a1f3f
``ID``                      0x4C534D02 (interface version 2, metal revision 0)
==========================  =============================================================

Release 2.4's build (``make r24``, from its commit d27f359) rebuilds this
layout from the base commit's design files, which it takes from the
repository's history (``git archive``) into a folder of its own, with the flow
of their time and their own synthesis. The GDS comes out byte
for byte the same, since it is written without timestamps, and the build stops
if its digest differs from the one above. That takes about seven minutes at
four threads. The fix then works on the base's routed database, never on a
layout of the new RTL, and its sign-off has a ``[frozen]`` table whose start
is the base's final DEF and which keeps ``base_layers``, ``pins`` and
``outline``.

The base of release 3.0 is a new layout of the RTL with interface version 3,
which holds the changes of both fixes, so its own final layout will be the
start of any metal fix to it. The fix stages of releases 2.3 and 2.4 are in
release 2.4's commit. The lists below and the used-spare list describe
release 2.4's layout until release 3.0 is handed off.

The spare cells are listed in two generated files, ``make spare-list``
writes them from the final layout (``flow/spare_list.tcl``):

- ``integration/lsm_spares.tsv``: every spare cell with its cell, group,
  region, lower-left corner in um and orientation.
- ``integration/lsm_spare_groups.tsv``: every group's centre, and the nearest
  leaf net of ``clk`` and of ``hclk`` that has room for one more clock pin,
  with its loads and distance.

A fix proceeds as follows:

1. Write the change in the RTL and the testbench and pass the bench. Set the
   metal revision to the count of metal fixes on this layout in
   ``lsm_revision``.
2. Synthesize the changed RTL. Its netlist is what sign-off proves the fixed
   layout against.
3. Map each new gate and register onto spare cells of the groups nearest the
   logic that it joins, following the rules of the specification (section
   Spare cells): clock leaf of the same gate, reset of the same region and
   domain, no cell added, moved or resized.
4. Move each revision bit that changes to the tie cell of its new value: from
   its tie-low cell to the tie-high cell beside it (``spare_revision0`` to
   ``spare_revision3``, bits 4 to 7 of ``ID``), or back.
5. Route the changed nets on the base database with every other wire held,
   and run sign-off with the ``[frozen]`` table, which fails on any change of
   the base layers.

The spare check takes the list of the spares that the fixes use
(``integration/lsm_spares_used.tsv``, each used pin with its net and the
release that made the connection) and judges the fixed layout: listed spares
as the last release listing them leaves them, every other spare still tied
and open as in the base.

Fix of release 2.3
^^^^^^^^^^^^^^^^^^

Release 2.3 makes the decision of a lane's load block raise no margin alarm
(interface, section Lane enable). The gain controller's alarm register takes
``take & below_alarm & !load``, where ``load`` is the averager's register
``load_q``, the load setting of the block in flight. No register is added,
so no clock leaf, reset or scan chain changes, and the hold of every clock
leaf's sinks stays as in the base. The capture of the four alarm registers
changes, so the test program's capture patterns are generated again from the
fixed netlist; those of release 2.2 fail on good 2.3 parts.

In each lane one spare multiplexer gives X = S ? 0 : A0, with A1 left on its
group's tie-low and S on the lane's ``load_q``. It joins the alarm register's
D pin, or, where that net runs on Metal4 in the base, one input of the AND
gate that drives D. The placer put the four alarm registers near the
interrupt logic, at x = 3,087 to 3,516 um, while each ``load_q`` stands in
its lane's averager, up to 1.9 mm away. So the load setting reaches the
multiplexer through spare buffers: the first stands next to the register,
whose small flip-flop drives only its own loads and that buffer, and the
others at most 600 um apart. Bit 0 of the metal revision moves to
``spare_revision0``, so ``ID`` reads 0x4C534D12.

=====  ===================  ===================  ===================  ==================================
Lane   ``load_q`` (um)      Alarm register (um)  Multiplexer (um)     Joins, and buffers from ``load_q``
=====  ===================  ===================  ===================  ==================================
0      1,414.8, 444.1       3,086.6, 697.4       ``g052_mux1``        AND input ``take``; g022, g129,
                                                 3,037.4, 814.6       g031, g050
1      2,717.8, 519.8       3,109.2, 716.3       ``g059_mux1``        AND input ``below_alarm``; g036,
                                                 3,232.3, 822.1       g051
2      3,721.2, 478.2       3,516.2, 705.0       ``g065_mux0``        AND input ``below_alarm``; g071
                                                 3,423.4, 648.3
3      5,118.0, 398.8       3,481.2, 500.9       ``g064_mux0``        alarm register D; g097, g146,
                                                 3,424.8, 470.6       g143, g081
=====  ===================  ===================  ===================  ==================================

The spares are named without their ``spare_`` prefix, and each buffer is the
group's ``buf0``. The fix's script (``flow/fix.tcl``) finds each cell by
query. A multiplexer is the free one nearest the pin it joins. The first
buffer is the free one nearest the register, and each later one the free one
within 600 um of the last driver that gets nearest the multiplexer. A spare
is taken only where its pins leave room for a via beside the base's wires,
and where the route still cannot close at a spare, that spare gives way and
the fix runs again. The changed nets are the joined nets, the load settings,
the new nets and the tie nets of the used groups, and none of them ran above
Metal3 in the base. They are routed on Metal1 to Metal3 while every other net
is held as fixed wiring, and their routes are spliced into the base's DEF
(``flow/fix_splice.py``). The router's antenna cure is off, since it could
add cells, and the final layout's antenna check finds no violation.
Sign-off's ``[frozen]`` table holds the base layers, pins and outline and
every mask from Via3 up, so the fix changes Metal1, Via1, Metal2, Via2 and
Metal3 only.

The script writes the list of used spares and of the base cells' pins that
it moved, with their nets, as it makes the connections
(``integration/lsm_spares_used.tsv``), and the spare check holds the fixed
layout to it. The layout of release 2.3 is identified as follows:

==========================  =============================================================
Item                        Value
==========================  =============================================================
Design files                commit 0a9f386 (later commits change documents, records and a comment)
GDS (``lsm_final.gds``)     sha256 f921146af3734f54da272839d6e799987507b5a9c20d3d4fa3fe289042b41fd6
``ID``                      0x4C534D12 (interface version 2, metal revision 1)
Masks changed               Metal1, Via1, Metal2, Via2, Metal3
==========================  =============================================================

Fix of release 2.4
^^^^^^^^^^^^^^^^^^

Release 2.4 is the second fix, made on the routed layout of release 2.3. A
lane no longer writes a stale sample as the first of a block after an enable
(interface, section Lane enable). The capture gets a register, ``in_enabled``,
which loads the lane's enable beside the valid pin register ``in_valid``, and
a sample is written only while both are set and the lane is enabled. ``make
final`` rebuilds release 2.3 from its commit on the base of release 2.2
(``build/r23/``), checks both digests, and makes the fix on release 2.3's
final database. Both rebuilds take the commits from the clone's history, so
a shallow clone stops at once with a message naming the missing commit.

The fix needs a register because the simpler change, loading ``in_valid``
with ``can_valid & enable``, cannot be routed in lane 0. There the valid
input comes straight from the port's delay cell, about 670 um away, over
Metal4 and Metal5, and the fix routes a changed net whole. ``in_valid``'s
output can be reached in lanes 0, 2 and 3. In lane 1 it drives only an
inverter and its scan successor, over 84 um of Metal4 between two Via3
cuts, and no other net of that register lies below Metal4. That one net is
routed anew on Metal1 to Metal3, so its two Via3 cuts and its Metal4 wire go.
Sign-off's ``[frozen]`` table holds Via3 and Metal4 with every mask above
them and excepts only that net, so the fix changes Metal1 to Metal3 with
Via1 and Via2, and one net's shapes on Via3 and Metal4. Keeping that wire
and cutting only the Via1 on the inverter's pin would spare the two masks,
but the router cannot join new pins to a wire that it keeps, so this was
not done.

In each lane the fix uses two spares of one group:

- a flip-flop (sg13g2_sdfrbpq_1) as ``in_enabled``. Its clock is the leaf of
  the lane's root gate nearest ``in_valid`` that has room for one more sink,
  with no other gate between the leaf and the root gate, and the flip-flop
  is the free one nearest that leaf's driver. Its D joins the net nearest
  ``in_valid``, with room for one more load within the Liberty fanout limit
  of 8, among the nets that carry the enable itself: ``enable_q``'s output
  and every net after an even number of inverters in its buffer tree. Its
  RESET_B joins the lane's synchronized reset and its SCE the scan enable,
  each at the net of ``in_valid``'s own tree nearest it with room.
- a multiplexer with A0 left on its group's tie-low, A1 on ``in_valid`` and S
  on ``in_enabled``, whose output X = ``in_valid & in_enabled`` takes every
  functional load of ``in_valid``. It is the free one nearest the middle of
  ``in_valid``, the flip-flop and those loads.

The flip-flop joins the scan chain right after ``in_valid``: ``in_valid``
drives its SCD, and its Q drives the SCD of ``in_valid``'s old successor, so
four chains grow by one flip-flop each.

=====  ===================  ====================  ====================  ===================================
Lane   ``in_valid`` (um)    Flip-flop (um)        Multiplexer (um)      Leaf, and the enable net joined
=====  ===================  ====================  ====================  ===================================
0      468.7, 1,011.1       ``g003_flop0``        ``g003_mux1``         ``clknet_leaf_329``; ``net35860``
                            499.0, 1,007.4        512.2, 1,003.6        (``rebuffer37520``), 52.7 um
1      2,352.2, 1,064.1     ``g030_flop1``        ``g030_mux1``         ``clknet_leaf_393``; ``net7467``
                            2,245.7, 1,011.1      2,252.6, 999.8        (``rebuffer7467``), 128.5 um
2      4,486.3, 1,018.7     ``g088_flop0``        ``g088_mux1``         ``clknet_leaf_306``; ``net7500``
                            4,578.5, 1,007.4      4,591.2, 1,007.4      (``rebuffer7500``), 121.7 um
3      5,768.4, 984.7       ``g112_flop0``        ``g112_mux1``         ``clknet_leaf_113``; ``net32591``
                            5,743.4, 1,007.4      5,754.7, 1,003.6      (``fanout32591``), 18.1 um
=====  ===================  ====================  ====================  ===================================

Each leaf is driven by a clock buffer of drive 4 and had 7 sinks, and now has
8. The changed nets are 51 to 350 um long after the route (the longest is
lane 2's enable net, which had 7 loads before). Hold on every sink of the four
leaves, release 2.3 against the fix, is in the run record of release 2.4, and
sign-off times every endpoint of both modes at all three corners. No
flip-flop needed a spare buffer as a hold delay. The route keeps the router's
antenna cure off, and the final stage's antenna check and sign-off's antenna
group find no violation on the fixed layout. Bit 0 of the metal revision
goes back to its own tie-low cell, which release 2.3 left open, releasing
``spare_revision0``, and bit 1 moves to ``spare_revision1``, so ``ID`` reads
0x4C534D22.

The scan chains change, so the test program takes the new lengths below and
the place of each new flip-flop in its chain. Its capture patterns are
generated again from the fixed netlist, and it reads ``ID`` to tell a
release 2.4 part from a release 2.3 one, since both come from the same base
wafers.

=====  ====  ===========  ===========  ==========================================
Chain  Lane  Release 2.3  Release 2.4  ``in_enabled``, counted from ``scan_in``
=====  ====  ===========  ===========  ==========================================
3      0     1,103        1,104        633rd (``g003_flop0``)
7      1     1,309        1,310        1,013th (``g030_flop1``)
15     2     1,263        1,264        612th (``g088_flop0``)
19     3     1,110        1,111        289th (``g112_flop0``)
=====  ====  ===========  ===========  ==========================================

The other 16 chains keep their lengths, and the longest is 1,310.

``integration/lsm_spares_used.tsv`` lists both fixes, each row with its
release: every pin of each used spare and every pin of another cell that a
fix moved (``in_valid``'s functional loads, its old scan successor and the
revision's tie cells), with its net. No spare of a group that release 2.3
used is used again, and ``spare_revision0`` appears under release 2.4 with
its pin open. The layout of release 2.4 is identified by its GDS digest,
which the run record of release 2.4 gives with its masks.

