Partial blockages in the datapath channels
==========================================

The two 180 um channels of each macro column are pin bands. They hold the SRAM pin flops, the write
multiplexers and, after hold repair, the hold cells. The first floorplan put a placement blockage with a
60% density limit over each channel, so that global placement would leave room there for the hold cells.

Global placement kept to the limit, but the legalizer treats a blockage with a density limit as a hard
one. It moved every cell out of the channels, the pin flops among them, to the nearest free rows in the
logic column and the north band. The moved flops then drove the SRAM pins over several hundred microns.

The blockages were removed. The halos stay hard (rows cut around each macro and a full blockage over the
same box), and the floorplan check now holds every lane and the centre to 75% of their rows instead.

==========================  ======================  ===================
Full design, LANES = 4      channel blockages 60%   no channel blockage
==========================  ======================  ===================
average displacement        22.1 um                 2.1 um
largest displacement        728.3 um                187.4 um
wire length at legalizing   +23%                    +2%
setup WNS (slow)            -3.235 ns               -0.001 ns
setup TNS (slow)            -282.938 ns             -0.001 ns
==========================  ======================  ===================

Both runs used the same netlist (168,760 cells) and outline, with ideal clocks. Hold was not compared,
since neither run has a clock tree yet. Whether the channels keep enough room for the hold cells is
open until hold repair runs after the clock tree.
