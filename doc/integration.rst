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

The hand-off views are the routed GDS, a LEF abstract, a Liberty timing model
for each corner, the Verilog netlist, the SPEF and the SDC of both modes. The
flow writes them once the layout is routed, each Liberty view in a session of
its own from an SDC without the driving-cell lines, so that the fast view
keeps its own delays. The layout is placed but not yet routed, so none of
these views exists yet (see the README).
