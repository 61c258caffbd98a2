Integration notes
=================

These notes are for the chip team that places ``lsm`` between the echo
canceller and the modulator. The block is a 5:1 strip of 4,914.72 x
982.80 um with two lanes. Its ports, registers and timing budgets are in
the Kitchenet-LSM interface document.

Placement and pins
------------------

The strip sits with its long edges north and south. The ``can_*`` and
``code_*`` pins of lane 0 are on the north edge above the west half and those
of lane 1 above the east half, in the canceller's lane order. The AHB-Lite
pins, ``irq`` and ``test_mode`` are on the south edge at the centre. The
clocks, resets and scan pins are on the west end. Pins on the north and south
edges are on Metal4, those on the west end on Metal3.

Clocks and resets
-----------------

``clk`` (130 MHz) and ``hclk`` (50 MHz) are asynchronous and both must run
during a reset. Each reset must be held for at least 100 ns. The block's port
budgets count from the mean arrival of its own clock tree at the port
registers, so the chip's tree must balance ``clk`` and ``hclk`` at the block's
clock pins against the neighbours' registers, allowing for the block's
insertion delay that its timing view gives. In scan test, ``test_mode`` and
``scan_en`` are 1, and ``clk`` and ``hclk`` are both driven by the tester at
25 MHz.

Power
-----

The block has one supply, VDD, and one ground, VSS. TopMetal2 belongs to the
chip. The chip must feed each rail through six taps on the block's TopMetal1
straps at x = (2k + 1) W / 12 (k = 0 to 5, W the block's width) near the
strip's centre line, where a VDD strap stands 7.5 um west and a VSS strap
7.5 um east of each tap position. The block's own static drop is held to 1.6%
of the supply at the workload's power, which is the requirement's 2% at 1.25
times full-load power. Drops in a hierarchy add, so the chip's TopMetal2 grid
and bumps come on top and must be budgeted by the chip.

Hand-off views
--------------

``make views`` writes the hand-off views from the final layout into
``build/lsm/views/``, and ``make views-check`` reads each one back:

===================================================  ====================================================================
File                                                 Contents
===================================================  ====================================================================
``lsm.gds``                                          the routed layout with the kit's cells and SRAMs
``lsm.lef``                                          abstract, signal pins on Metal3 and Metal4, VDD and VSS on TopMetal1
``lsm_slow.lib``, ``lsm_typ.lib``, ``lsm_fast.lib``  timing model of the ``func`` mode, one corner each
``lsm_slow.spef`` and the others                     parasitics of the final layout
``lsm_func.sdc``, ``lsm_shift.sdc``                  constraints of both modes, reference registers fixed
``lsm.v``, ``lsm_pg.v``                              netlist without and with supplies
``views.txt``                                        each file's corner and checksum
===================================================  ====================================================================

Each model is written from a copy of the ``func`` constraints without the
driving-cell lines, so that no driver delay sits in its arcs. The models
leave out the exceptions inside the block (the clock-crossing bounds). The
extraction rules hold one nominal corner. As sign-off does, the slow and
fast views take that extraction with every capacitance scaled by 1.12 and
0.88, and the typical view takes it as it is. Wire resistance is not scaled. Pin names in
the written constraints are relative to the block.

