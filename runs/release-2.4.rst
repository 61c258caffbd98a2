Release 2.4: a second metal-only fix, on the release 2.3 layout
===============================================================

Release 2.4 is the second fix after tape-out, made in the metal masks only
on the routed layout of release 2.3. A lane no longer writes a stale sample
as the first of a block after an enable (interface, section Lane enable). The
base's cells and their places stay as in release 2.2, and ``ID`` reads
0x4C534D22.

The change
----------

The fault is the one that the run record "No margin alarm from the load
block" left open. When a disable let a lane's clock gate close in the cycle
after a valid sample, the capture's valid pin register kept that sample, and
the next enable wrote it as sample 0 of its first block. The interface came
first (commit 222347b): the write of ``LANE_EN`` takes effect at edge E, the
fifth ``clk`` edge after the bridge's request, the first block starts with
the first valid sample in the cycle that begins at edge E, and nothing
captured before a disable is written after it. Its table of where requests
meet got the new cases. The bench's new run is in the verification plan.

The first RTL change loaded ``in_valid`` with ``can_valid & enable``. That
cannot be made in metal in lane 0, whose ``in_valid`` input comes straight
from the port's delay cell over Metal4 and Metal5, about 670 um. So the
capture keeps the enable beside the valid register instead (``in_enabled``),
and a sample is written only while both are set and the lane is enabled
(commit 33321d1, the RTL freeze of release 2.4). The port behaviour of both
forms is the same. Metal revision 2 puts bit 0 back on its tie-low cell and
bit 1 on a tie-high cell.

The chain, rebuilt
------------------

``make final`` rebuilds three layouts, each from committed files:

=================  ==============================================  ======================  ================
Step               What it does                                    Check                   Time (4 threads)
=================  ==============================================  ======================  ================
``make base``      release 2.2 from commit 8398d4c (git archive),  GDS sha256 d02436e1...  about 7 minutes
                   with the flow of its time, in ``build/base/``
``make r23``       release 2.3 from commit 27701ef on that base,   GDS sha256 f921146a...  about 3 minutes
                   in ``build/r23/``
``make fix``       the fix of release 2.4 on release 2.3's final   spare, scan, frozen     about 2 minutes
                   database, then the final stage                  checks, sign-off
=================  ==============================================  ======================  ================

Each rebuild relies on its commit being in the clone's history. A depth-1
clone stops at once with "base: commit 8398d4c... is not in this clone's
history". A finished base or release 2.3 is kept while its stamp names the
same commit and digest, and release 2.3 finds the base through a link in its
own build folder, so it never builds the base again. Release 2.3 stays
buildable by itself: its commit's ``make signoff`` rebuilds its base and fix
as before.

The fix stage
-------------

``flow/fix.tcl`` reads release 2.3's final DEF and the list of the spares
that release 2.3 used, which it never takes again. In each lane it takes a
spare flip-flop as ``in_enabled`` and a spare multiplexer that gives
``in_valid & in_enabled`` to every functional load of ``in_valid``. The
integration notes (section Fix of release 2.4) give each cell, leaf and net
joined. Only the changed nets are routed again, on Metal1 to Metal3, while
every other wire is held, and their routes are spliced into release 2.3's
DEF. No cell is added, moved, removed or resized, and no repair runs. The
fix uses 8 spares of four groups and ``spare_revision1``, releases
``spare_revision0``, moves 20 pins of other cells and changes 54 nets, 8 of
them new.

How it got there:

- The fix first stopped at lane 0 (valid input on held layers), which led to
  the register above. With the register, lane 1 stopped: its ``in_valid``
  drives an inverter and its scan successor over Metal4, and every other
  net of that register lies above Metal3 too. That net is now routed anew on
  Metal1 to Metal3, the one exception to the held layers.
- The first complete layout failed sign-off's ``electrical`` group on fanout:
  two reset nets that the new flip-flops joined had 9 loads against 8. The
  scan check failed on a scan-enable net with 9 loads. The fix now joins
  only nets with room for one more load.
- The reviewer found the multiplexer of lanes 1 and 2 on the far side of
  ``in_valid`` from the flip-flop, with up to 260 um of wire on small
  flip-flops' outputs. The multiplexer is now the free one nearest the
  middle of ``in_valid``, the flip-flop and the loads, which put it in the
  flip-flop's own group in every lane.

Each try routed at the first attempt with no violation, in under a minute.

Masks
-----

Run frozen-all-r24 named every mask in sign-off's ``[frozen]`` table and
failed on exactly Metal1, Via1, Metal2, Via2 and Metal3 (52, 52, 54, 46 and
46 changed nets) and on Via3 and Metal4, where the only change is lane 1's
``in_valid``: its two Via3 cuts and 84 um of Metal4 go. Via4 and every mask
above passed, as did the base layers, pins and outline. The committed table
holds Via3, Metal4 and every mask above them, and excepts that one net,
so every other shape on Via3 and Metal4 is held (run layout-r24, 12 of 12
items passing).

Keeping that wire and cutting only the Via1 on the inverter's pin would leave
Via3 and Metal4 as they are (design review finding 91). The router cannot
join new pins to a wire that it keeps, so that was not done, and it is
listed as open.

Release 2.3 against 2.4
-----------------------

Sign-off's figures of release 2.3 (run make-signoff-r23) and of the fixed
layout (run layout-r24, ``signoff run --only`` of the layout groups; the
whole run make-signoff-r24 gave the same figures):

==================================  ==============================  ==========================================================
Figure                              Release 2.3                     Release 2.4
==================================  ==============================  ==========================================================
Setup slack, ``func``, slow         +0.349 ns                       +0.349 ns
Hold slack, fast                    +0.105 ns                       +0.105 ns
Slew margin (flow, make margins)    20.9%                           20.7%
Load margin (flow, make margins)    28.1%                           28.1%
Wire length                         8.661 m                         8.663 m
Nets routed anew                    113 (15 new)                    54 (8 new)
Spares used                         16                              8 and ``spare_revision1``
Masks changed                       Metal1 to Metal3, Via1, Via2    Metal1 to Metal3, Via1, Via2; Via3 and Metal4 on one net
==================================  ==============================  ==========================================================

The worst paths are the base's, away from the fix. Sign-off's ``frozen``
figures read two cells added and two removed. They are the revision's tie
cells whose output went from open to connected (``u_bit0`` and
``spare_revision1``) and back (``u_bit1`` and ``spare_revision0``), as the
netlists that the check writes show, while the instance lists of both
layouts are the same.

Changed paths
-------------

``make fix-report`` times the capture's changed paths on sign-off's wires,
release 2.3 against 2.4 (slack in ns; ``in_enabled`` is new):

====  ================  ===============  ===================  ==================
Lane  ``in_valid``      ``in_valid``     ``in_enabled``       ``in_enabled``
      setup, slow       hold, fast       in/out setup, slow   in/out hold, fast
====  ================  ===============  ===================  ==================
0     3.960 / 3.606     0.218 / 0.198    3.847 / 3.592        0.908 / 0.203
1     3.874 / 3.467     0.191 / 0.191    3.941 / 3.437        0.794 / 0.224
2     3.735 / 3.294     0.215 / 0.191    4.687 / 3.215        0.619 / 0.223
3     4.399 / 4.107     0.221 / 0.134    3.889 / 3.922        0.943 / 0.140
====  ================  ===============  ===================  ==================

``in_valid``'s paths lose 0.29 to 0.44 ns of setup through the multiplexer
and keep ample slack.

Every sink of the four leaves that the new flip-flops joined, release 2.3
against 2.4 (clock arrival at the sinks, in ns, and the worst slack over the
leaf's sinks):

======================  =====  ===============  ===============  ===============  ===============
Leaf                    Sinks  Arrival, slow    Arrival, fast    Hold, fast       Hold, slow
======================  =====  ===============  ===============  ===============  ===============
``clknet_leaf_329``     7 / 8  3.686 / 3.703    1.618 / 1.625    0.171 / 0.164    0.508 / 0.489
``clknet_leaf_393``     7 / 8  3.622 / 3.659    1.622 / 1.637    0.177 / 0.162    0.516 / 0.468
``clknet_leaf_306``     7 / 8  3.777 / 3.804    1.615 / 1.625    0.172 / 0.161    0.495 / 0.461
``clknet_leaf_113``     7 / 8  3.728 / 3.744    1.630 / 1.636    0.171 / 0.134    0.384 / 0.292
======================  =====  ===============  ===============  ===============  ===============

Each leaf's insertion delay grows by 0.017 to 0.037 ns at the slow corner
and 0.006 to 0.015 ns at the fast one. The least hold, 0.134 ns, is the new
flip-flop of lane 3 itself, so no spare buffer was needed as a hold delay.
Sign-off times every endpoint of both modes at three corners, and its worst
hold stays at the base's +0.105 ns.

Equivalence
-----------

``make equiv`` proves the synthesized netlist of release 2.4's RTL equal to
the RTL (6,626 compare points, 36 s) and the fixed layout's netlist equal to
that netlist (71,229 points, 9 s). The spare flip-flops pair with the four
``in_enabled`` registers by behaviour, without a map. ``make
equiv-bad-input`` runs the second proof on release 2.3's layout and now ends
with a counterexample (exit 1, 75 s), at the write enable of lane 0's SRAM,
where release 2.3's bad input ended with no answer. The target passes only
on that verdict. ``release-2.4-equiv.txt`` has the figures and
``tools/equiv-r24.txt`` the checker's lines.

Checks
------

The spare check reads the used-spare list of both fixes, each row with its
release, and passes on the fixed layout. ``make spare-bad-inputs`` shows it
failing on each bad input: the first spare of release 2.4 left out of the
list (its pins off its ties), the first spare of release 2.3 listed again
for release 2.4 on the same nets ("used again", and nothing else), and
release 2.3's layout with the list (the spares of release 2.4 still tied).

The scan check traces 20 whole chains with 21,538 scan flip-flops (21,534 in
release 2.3), the four new ones placed by the list. Chains 3, 7, 15 and 19
grow by one, to 1,104, 1,310, 1,264 and 1,111. ``make scan-sim`` shifts every
chain on the fixed netlist (longest 1,310, 5,942 bits compared, 0 wrong), and
``make scan-bad-inputs`` shows the shift failing with release 2.3's chain
table on the fixed netlist (chain 3 from cycle 1,108). The flow's electrical
margins are 20.7% slew and 28.1% load.

Power
-----

Power of the three workloads on the basis of release 2.0 (run power-l4-r24,
``power-l4-r24.txt``), release 2.3 against 2.4:

==========  ==============  ==============
Workload    Release 2.3     Release 2.4
==========  ==============  ==============
Full load   156.39 mW       156.41 mW
One lane    45.86 mW        45.87 mW
Idle        7.40 mW         7.40 mW
One lane    29.32%          29.32%
Idle cells  6.62%           6.62%
==========  ==============  ==============

Both budgets are met (one lane at most 35% of full load, idle cells at most
15% of full-load cell power).

Sign-off's own power on the fixed layout is 145.20 mW at full load (run
rest-r24), 46.45 mW for one lane and 10.68 mW idle (run power-signoff-l4-r24,
``power-signoff-l4-r24.txt``), against 145.16, 46.44 and 10.68 mW for
release 2.3. The static drop is 0.617% (7.41 mV) on VDD and 0.609% on VSS at
145.20 mW, as in release 2.3, which is 0.83% at 1.25 times our full load.

Sign-off of the layout
----------------------

Before the whole run, the groups not in run layout-r24 ran on the same
layout (run rest-r24, ``rest-r24.txt``): the lock, design, size, equivalence
with the synthesized netlist of the fixed RTL (21,542 of 21,542 registers
proved), the RTL check (20,881 of 21,542 registers proved, the rest on 64
random runs with no difference), crossings, macros, grid, power, IR, DRC,
LVS, corners, parasitics, constraints, exceptions and ``rebuilt`` all pass.
``goals`` fails there only because that selection leaves out the groups that
measure its figures.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of 85b449d
beside the lock, with an empty ``build/`` folder, an empty home and the
machine to itself (run make-signoff-r24, ``make-signoff-r24.txt``, and its
sign-off step ``signoff-l4-r24.txt``). It took 2,523 s (42 minutes) in all:
the base rebuilt from commit 8398d4c in 4 minutes with its digest matched,
release 2.3 on it from commit 27701ef in 1.5 minutes with its digest
matched, the fix and the final stage in 1.1 minutes, the hand-off views and
their check in 1.7 minutes, sign-off at eight threads in 30 minutes and the
own checks in the rest. The fixed GDS has the digest 054424fc..., as the
development build's.

Sign-off read ``SIGNOFF PASS`` with 31 groups passing, among them the lock,
``frozen`` (12 of 12 items, Via3 and Metal4 with their one excepted net),
``goals`` with the die area, ``equiv`` (21,542 of 21,542 registers proved
against the synthesized netlist of the release 2.4 RTL), ``rtl`` (20,966 of
21,542 registers proved, the rest on 64 random runs of 20,000 cycles with no
difference), ``gatesim`` (24 of 24, the sweep among them), DRC, LVS,
antennas and IR (0.617%). ``levels``, ``faults`` and ``record`` have nothing
to judge. Every own check passed: margins (20.7% slew, 28.1% load),
floorplan, scan (20 whole chains, 21,538 scan flip-flops), the spare check,
``scan-sim`` (longest chain 1,310, 0 wrong of 5,942 bits), both reset checks
and power (156.41 / 45.87 / 7.40 mW, one lane 29.32%, idle cells 6.62%). The
recorded figures are in ``signoff.csv``: 137,901 synthesized cells, setup
+0.349 ns, hold +0.105 ns, wire length 8.663 m and 145.20 mW.

CI's script (``.ci/run``) then ran in a clean clone of 77c8f1e with an empty
home, no lock beside it and the machine to itself (run ci-r24): the test
command, sign-off's groups that need only sources, the chain rebuilt to the
fixed GDS, the layout groups with ``frozen``, ``rebuilt``, the hand-off views,
equivalence and the own checks, all 15 steps passing in 1,491 s.
