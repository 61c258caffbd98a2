Release 2.3: a metal-only fix on the release 2.2 layout
=======================================================

Release 2.3 is the first fix after tape-out, made in the metal masks only.
The decision of a lane's load block no longer raises the margin alarm
(interface, section Lane enable; the reason and the bench runs are in the
run record "No margin alarm from the load block"). The base's cells, their
places and every mask above Metal3 stay as in release 2.2.

The change
----------

The interface and specification came first (commit 50206bc), then the RTL.
The first RTL change (13382b3) dropped the alarm in the lane's status
register. On the base layout the net into that register runs partly on
Metal4 in lanes 0 and 1, and a changed net is routed again whole, so the
change moved to the gain controller's alarm register (79638c4), where every
lane offers a joining net that lies on Metal1 to Metal3. The port behaviour is
the same cycle for cycle. Commit 79638c4 is the RTL freeze of release 2.3.
The metal revision's bit 0 comes from a tie-high cell, so ``ID`` reads
0x4C534D12.

The base, rebuilt
-----------------

``make final`` takes the design files of commit 8398d4c from the history
(``git archive``), builds them with the flow and synthesis script of their
time in ``build/base/``, and stops unless the GDS has the sha256 digest
d02436e1... that the integration notes give. The rebuild took about seven
minutes at four threads (run base-r23) and matched the digest. It relies on
the commit being in the clone's history; a shallow clone without it stops
with a message. A finished base is kept while its stamp names the same
commit and digest.

The fix stage
-------------

``flow/fix.tcl`` reads the base's final DEF, finds each cell by query and
connects it (integration notes, section Fix of release 2.3). It then turns
every net that it does not change into fixed special wiring, so that neither
router moves it, routes the changed nets on Metal1 to Metal3 and writes them
out. ``flow/fix_splice.py`` puts those nets into the base's DEF in place of
their old entries and adds the new ones; the rest of the DEF is the base's
byte for byte. The final stage then writes the database, netlists and GDS as
for any release. No cell is added, moved, removed or resized, and no repair
runs. The fix uses 16 spares (4 multiplexers, 11 buffers and
``spare_revision0``), moves 5 pins of base cells, and changes 113 nets, 15 of
them new.

How it got there:

- Routing on Metal2 and Metal3 alone stopped with no access point at four
  spare pins (two buffer outputs, a multiplexer output and
  ``spare_revision0``), because the base's router had run Metal2 wires over
  the spares, whose pins were then tied or open. Metal1 was opened to the
  route, and a spare is now taken only where its pins leave room for a via
  beside the base's wires.
- With that, the route left one spacing violation at ``spare_g127_buf0``,
  the second buffer of lane 0's chain, whose input lies beside the end of
  another net's Metal2 and Via2. The script names the spares at the
  violations, and make runs the fix again with them excluded. The second try
  closed with no violation.
- That layout passed sign-off's slack, electrical and frozen groups, but CI's
  electrical margin step (``make margins``, which asks 20% where sign-off
  asks 10%) failed at 12.4%: lane 3's ``load_q``, a small flip-flop, drove
  428 um of wire to its first buffer. The first buffer of each chain is now
  the free one nearest the register. The route then closed at the first try,
  with a least slew margin of 20.9%, as in the base.

Two builds of the final fix from the same base gave the same DEF and GDS
(sha256 ce9cc330... and f921146a...).

Masks
-----

Sign-off's ``frozen`` group holds what its table names. A first run with
Metal1, Via1, Metal2, Via2 and Metal3 in the table (run fix-a, on the layout
of the second try above) failed on exactly those five layers, with 87, 87,
92, 71 and 71 changed shapes, and on nothing else. The table now holds every
mask above Metal3 (Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2,
TopMetal2) with the base layers, pins and outline, and passes all 11 items
(runs fix-frozen and fix-b). Its figures read cells_added 1 and
cells_removed 1: the netlist that it compares lists the revision's tie-high
cell without connections in the base and the tie-low cell without
connections in the fix, while the instance lists of both layouts are the
same.

Base against fix
----------------

Sign-off's figures of the base (run signoff-l4-r22) and of the fix (run
make-signoff-r23):

===============================  ==============  ==============
Figure                           Release 2.2     Release 2.3
===============================  ==============  ==============
Setup slack, ``func``, slow      +0.349 ns       +0.349 ns
Hold slack, fast                 +0.105 ns       +0.105 ns
``shift``, setup and recovery    +0.406 ns       +0.406 ns
Slew margin, slow                20.1%           20.1%
Load margin, slow                27.4%           27.4%
Flow's slew margin (margins)     20.9%           20.9%
IR drop at sign-off's power      0.617%          0.617%
Wire length                      8.654 m         8.661 m
Nets routed anew                 -               113 (15 new)
Spares used                      -               16
Masks changed                    -               Metal1, Via1, Metal2, Via2, Metal3
===============================  ==============  ==============

The worst paths are the base's, away from the fix. No clock leaf changed,
since the fix adds no flip-flop; the hold into the four alarm registers, the
only registers whose inputs changed, is in the next table.

Changed paths
-------------

``make fix-report`` times the alarm registers' inputs and the load settings
on sign-off's wires, base against fix (slack in ns):

====  =================  =================  ==================  ==================
Lane  Alarm setup, slow  Alarm hold, fast   Load setting setup  Load setting hold
====  =================  =================  ==================  ==================
0     6.156 / 3.931      0.243 / 0.243      1.317 / 1.161       0.197 / 0.229
1     5.978 / 4.890      0.248 / 0.390      1.166 / 1.088       0.209 / 0.232
2     5.983 / 5.395      0.244 / 0.382      1.329 / 1.165       0.198 / 0.235
3     5.989 / 4.291      0.218 / 0.344      1.271 / 1.148       0.209 / 0.241
====  =================  =================  ==================  ==================

The load setting's own paths in the averager lose up to 0.16 ns, since its
register now also drives the nearest spare buffer. No flip-flop was added, so
no clock leaf changed, and hold on every leaf's sinks is the base's.

Equivalence
-----------

``make equiv`` proved the synthesized netlist of the fixed RTL equal to the
RTL and the fixed layout's netlist equal to that netlist. ``make
equiv-bad-input`` runs the second proof on the base layout's netlist, which
lacks the fix; it does not pass, though it ends with no answer (exit 2,
INCONCLUSIVE) rather than with a counterexample.

Checks
------

The spare check takes the used-spare list, which the fix writes as it makes
its connections (16 spares, and 5 pins of base cells it moved), and passes
on the fixed layout. It fails with the first listed spare left out of the
list (its input off its ties and its output driving a net) and on the base
layout with the list (every listed pin still tied). The floorplan check
reads the base's placement, and the scan check traces 20 whole chains on the
fixed layout (21,534 scan flops, as before). ``make scan-sim`` shifts them on
the fixed netlist (longest 1,309, 5,926 bits compared, 0 wrong).

Power
-----

Power of the three workloads on the basis of release 2.0 (run power-l4-r23,
``power-l4-r23.txt``), base against fix:

==========  ==============  ==============
Workload    Release 2.2     Release 2.3
==========  ==============  ==============
Full load   156.38 mW       156.39 mW
One lane    45.86 mW        45.86 mW
Idle        7.40 mW         7.40 mW
One lane    29.33%          29.32%
Idle cells  6.62%           6.62%
==========  ==============  ==============

Both budgets are met (one lane at most 35% of full load, idle cells at most
15% of full-load cell power).

Sign-off's own figures of the three workloads on the fixed layout (run
power-signoff-l4-r23, ``power-signoff-l4-r23.txt``; one ``signoff run --only
power`` a workload, as ``make power-signoff`` runs them) are 145.16, 46.44
and 10.68 mW, the same to 0.01 mW as the base's (runs signoff-l4-r22 and
power-signoff-l4-r22).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of a1cd477 beside the
lock, with an empty ``build/`` folder and an empty ``HOME`` (run
make-signoff-r23, ``make-signoff-r23.txt``), took 53 minutes alone on the
machine. It rebuilt the base from commit 8398d4c and matched its digest,
made the fix (GDS sha256 f921146a..., as in the development builds), and
its sign-off step read ``SIGNOFF PASS`` with 31 groups, among them
``frozen``, the lock, ``rebuilt``, ``equiv``, ``rtl``, ``gatesim`` with run
``load_alarm`` on the fixed netlist, DRC, LVS and the die area goal
(``signoff-l4-r23.txt``). Every own check passed: margins, floorplan, scan,
spares, scan shift, reset checks and power.

A first whole run of the layout from the second try, with CI's dry run
beside it, was ended by the machine's memory limit during DRC and LVS (the
sign-off process held 17 GB). Whole runs are therefore made alone.

CI's dry run on a clean clone of efffe82 (run ci-r23b, whose fix script is
the restructured one of 0a9f386) passed all 15 steps in 1,802 s alone on the
machine, and its GDS has the same digest, f921146a....

The CI run of that submission failed 13 of its 15 steps with "No space left
on device": build folders of earlier runs had filled the machine's disk. They
were removed, and CI now prints the free disk before and after its steps
(d8c74e6). CI's dry run on a clean clone of d8c74e6 (run ci-r23c) passed all
15 steps in 1,750 s alone on the machine, with the GDS digest f921146a...; the
free disk fell from 98.5 to 88.1 GB during the run.
