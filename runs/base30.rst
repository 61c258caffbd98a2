Base of release 3.0
===================

Release 3.0 is an all-layer revision whose job is power. Its base is a whole
new layout of the RTL at interface version 3 (``ID`` 0x4C534D03), which
keeps the changes of the metal fixes of releases 2.3 and 2.4 in the RTL and
puts every revision bit back on its tie-low cell. The layout is built with
release 2.2's flow: synthesis, floorplan with the frozen outline and taps,
placement with scan stitching and the spare groups, clock tree, routing and
the ECO round, whose database gives the final files. Release 2.4 is rebuilt
from its commit beside it (``make r24``, digest checked), because sign-off's
frozen check holds the new layout's pins and outline against release 2.4's
final layout and the rebuilt check compares the committed hand-off views
with release 2.4's rebuild. This is a run, not a release.

Each spare group now has an antenna diode (``sg13g2_antennanp``), tied low
like every other spare input, so a metal fix can move it onto a long new net.
That takes 158 cells and 860 um2 in all, and the groups keep six tie-low
cells, since 39 inputs still fit seven to a tie.

Pins
----

The first layout (run base30-1, commit 650b930) placed the pins with the
floorplan's own pin placer on the edges and spans of release 2.2. The placer
follows the netlist, so 174 of the 373 signal pins came out elsewhere on
their spans, and ``frozen`` failed::

    FAIL  frozen       1 of 2 items passed, 302 s
            fail pins: 174 changes: ahb_haddr[0] (was Metal4 3029.18 0.0 3029.38 0.72,
            is Metal4 3326.78 0.0 3326.98 0.72), ahb_haddr[10] ... and 169 more

The floorplan now places every signal pin on the layer, at the place and
with the shape that the committed abstract of release 2.4 (``handoff/lsm.lef``)
gives it, and stops if a port has no pin there or a pin no port. With that
(run base30-2, commit e447faa) ``frozen`` passes on pins and outline, and
setup at the slow corner lost 77 ps in the flow's own report, because the
placer no longer chooses the pins.

Results
-------

The whole sign-off on the second layout (run signoff-pre30, without
``--record``, 37 minutes at eight threads) read ``SIGNOFF PASS`` with 32
groups, ``frozen`` and ``rebuilt`` among them. After the bench with the interface's
timing windows was merged, ``make signoff SIGNOFF_ARGS=--record`` at
226b272 (run make-signoff-base30, 38 minutes) read ``SIGNOFF PASS`` with 31
groups and the same layout figures, wrote them to the record, and every own
check passed (``make-signoff-base30.txt``, ``signoff-base30.txt``). The power
check then had three workloads. With the fourth, two lanes (``lanes03``),
``make power`` gives 83.17 mW and the same three figures as before (run
power-l4-base30b, ``power-l4-base30b.txt``).

==============================  ==================  ==================  ==================
Figure                          Release 2.4         base30-1            base30-2
==============================  ==================  ==================  ==================
Setup, slow (sign-off)          +0.349 ns           n/a                 +0.432 ns
Hold, fast (sign-off)           +0.105 ns           n/a                 +0.111 ns
Setup, slow (flow, ECO round)   n/a                 +0.397 ns           +0.320 ns
Hold, fast (flow, ECO round)    n/a                 +0.092 ns           +0.115 ns
Shift setup, slow (sign-off)    +0.406 ns           n/a                 +0.712 ns
Synthesized cells               137,901             137,724             137,724
Placed cells                    166,526             n/a                 167,530
Spare cells                     3,615 (157 groups)  159 groups          3,796 (158 groups)
Router violations, DRC          0, 0                0, n/a              0, 0
Slew and load margin (flow)     20.7%, 28.1%        n/a                 21.7%, 34.8%
Wire length                     8.663 m             n/a                 8.804 m
Static drop                     0.617%              n/a                 0.610%
Power, own basis (full / one    156.41 / 45.87 /    n/a                 155.18 / 45.06 /
lane / idle)                    7.40 mW                                 7.22 mW
Frozen pins and outline         n/a                 fail, 174 pins      pass
==============================  ==================  ==================  ==================

Release 2.4's figures are those of run make-signoff-r24 and power-l4-r24,
the base's of runs signoff-pre30 and power-l4-base30
(``power-l4-base30.txt``). The spare count of base30-1 is left out, because
its check still counted cells of the core class alone and so missed the
diodes, which it now counts.

Own checks on base30-2, each passing: floorplan check, spare check (158
groups of 18 cells and 6 ties, every logic cell within 201 um of a group),
scan check (20 chains, 21,538 flops, 316 spare flops on none), scan shift
simulation, reset check on the RTL and the final netlist, electrical margins,
hand-off views and their check, power, equivalence (``make equiv``, 46 s and
6 s, run equiv-base30) and the bad inputs of the spare, scan, margin and
equivalence checks. Equivalence's bad input is now release 2.4's layout
against this RTL's netlist, and equivalence ends it with a counterexample at
``ahb_hrdata[0]`` (the interface version in ``ID``).

Not run on this base: the views' bad inputs and the power check's bad inputs,
whose scripts did not change.
