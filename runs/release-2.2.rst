Release 2.2: the tape-out base with spare cells
===============================================

After tape-out a fix of the block's function is made in the metal masks only,
on the layout of this release. So release 2.2 carries spare cells spread
through the logic and an ``ID`` register whose metal revision a metal fix can
change. Every run here used four lanes on the frozen outline of release 2.0
(6,445.44 x 1,288.98 um), with the flow pinned at its thread counts.

The change
----------

The interface came first (commit 10c41a9): ``ID`` reads 0x4C534D02, with the
interface version 2 in [3:0], for the S_xy read-back format that release 2.1
introduced without a new ``ID``, and a metal revision in [7:4]. The RTL change
(e425ed1) takes the revision from four tie-low cells in ``lsm_revision``, and
synthesis keeps each cell and its net apart (dd4129f). It is the RTL freeze of
release 2.2. The register unit bench fails with a revision bit set (read 000
is 4c534d42, expected 4c534d02). The specification's section Spare cells came
next (dba7186), and a review with only the requirements, the specification
and the interface gave findings 48 to 68 of the design review. The section
was rewritten for them before the layout changed: every clock leaf keeps room
for one flip-flop, spare flip-flops are scan flip-flops, and the rules for a
fix name its clock, reset, crossings, antennas, timing and revision.

Spare groups
------------

Each group holds two sg13g2_sdfrbpq_1, three NAND2, three NOR2, three
inverters, two 2:1 multiplexers, an AND-OR, an OR-AND, a buffer and a tie-high
cell, in three rows of up to 23.5 um, with six tie-low cells of its own that
tie its 38 inputs (at most seven each). ``flow/spares.tcl`` places them after
legalization: one at each place of a 194.2 x 183.1 um grid that touches no
macro, halo or band over a macro column, and then one more for each cluster
of logic cells that is more than 200 um from every group. The groups are kept
from repair and fixed in place.

The first plan aimed 10 um inside a 200 um reach. On the final layout a
repair buffer stood 201.9 um from its nearest group, since clock and repair
buffers are placed after the groups. Aiming 20 um inside that reach added 126
groups (241 in all, 2.7% of the cell area), because the channels' cells are
further from the grid than open logic. The reach is now 220 um with the plan
aiming at 200 um, which gave 42 more groups, 157 in all.

==========  ======  =======  ======
Region      Groups  On the   Extra
                    grid
==========  ======  =======  ======
lane 0      37      26       11
lane 1      31      21       10
centre      21      21       0
lane 2      31      21       10
lane 3      37      26       11
==========  ======  =======  ======

The spare check (``make spare-check``) on the final layout reads:

::

    groups: 157 of 17 cells and 6 ties each
    revision: 4 bits, each with a tie-high cell beside it
    grid: 115 places, 0 without a group
    reach: 162911 logic cells, the furthest 198.2 um from a group (load_slew31786), limit 220 um
    share: 3615 spare cells of 166519 (2.17%), 47316 um2 of 2746105 um2 cell area (1.72%)
    spare check: pass (build/lsm/final/lsm_final.odb)

Clock leaves with room
----------------------

The tree of release 2.1 clustered up to eight sinks a leaf, the Liberty
fanout limit, and on the first layout with spares 2,176 of 2,838 leaf nets
were full. A fix's flip-flop could then join a leaf only far from its logic:
the nearest leaf with room was up to 503 um from a group. With clusters of at
most seven every leaf has room, and the nearest leaf of ``clk`` with room is
at most 207 um from any group (the group table). The ``hclk`` leaves stand
only at the bridge, up to 973 um from the centre's groups.

Hold after the ECO
------------------

The first whole sign-off of the layout with spares failed hold by 0.016 ns at
the fast corner in both modes, at lane 1's input register
``in_res_q[0]`` from ``can_res_q[12]``. The ECO's first round had left it at
+0.112 ns, and the second round's slew repair sped the path up again, to
+0.012 ns on the ECO's reading of sign-off's wires. The second round now
repairs hold as well wherever it fell below the margin (commit 7bb76dc),
which put the path back at +0.112 ns with 256 more hold buffers.

Release 2.1 against 2.2
-----------------------

Sign-off's figures of the whole runs signoff-l4-r21 and signoff-l4-r22
(``report.json``). "Without the spares" takes the spare check's 3,615 cells
and 47,316 um2 off the release 2.2 layout. The layout built with
``NO_SPARES=1`` (run nospare-r22, sign-off's slack, electrical and placement
groups) went through another ECO, the one before its second hold repair. So
its column shows another placement, not what the spares cost.

================================  ==============  ==============  ==============  ==============
Figure                            2.1             2.2             2.2 without     ``NO_SPARES``
                                                                  the spares      layout
================================  ==============  ==============  ==============  ==============
setup, ``func``, slow             +0.476 ns       +0.349 ns       n/a             +0.145 ns
hold, fast                        +0.099 ns       +0.105 ns       n/a             +0.046 ns
slew margin, slow                 20.7%           20.1%           n/a             16.8%
cells placed                      161,219         166,526         162,911         163,854
cell area                         2.683 mm2       2.746 mm2       2.699 mm2       2.683 mm2
utilization                       62.0%           62.8%           62.2%           62.0%
================================  ==============  ==============  ==============  ==============

The release 2.2 layout also has leaf clusters of seven and the ECO's second
hold repair, which add clock and hold buffers: 1,692 more cells than
release 2.1 besides the spares. Its worst setup path moved from the
evaluator's product register (+0.476 ns) to lane 0's reference FFT
multiplier. The ``NO_SPARES`` layout put lane 0's residual multiplier at
+0.145 ns. Since it had another ECO, the two layouts show two placements,
not what the spares cost.

Worst setup slack of each unit at the slow corner (``flow/unit_slack.py`` on
sign-off's timing table of each whole run):

==========================  ============  ============
Unit                        2.1           2.2
==========================  ============  ============
capture                     +2.334        +2.108
FFT, reference              +0.546        +0.349
FFT, residual               +0.499        +0.449
FFT sequencer               +2.286        +1.787
averager                    +0.599        +0.908
averager, S_xy update       +1.059        +1.118
averager, S_xx update       +1.125        +1.085
gain controller             +2.355        +1.701
lane control                +1.542        +1.368
evaluator                   +0.476        +0.890
register file               +1.593        +1.388
bridge                      +1.648        +3.934
==========================  ============  ============

A spare gate 130 um from a path adds about 0.35 to 0.45 ns at the slow
corner (design review 56), so a fix inside an FFT multiplier needs new base
layers, while the averager, the evaluator and the control units have room.

Sign-off
--------

Run signoff-l4-r22, ``signoff run signoff/lsm.toml --record -j 8`` on the
layout that ``make final`` builds from the design files of 03b4ec5, read
``SIGNOFF PASS`` with 30 groups in 31 minutes (``signoff-l4-r22.txt``).
Spares changed nothing in DRC, LVS, antennas, structure, equivalence,
gate-level simulation or the constrained check: their open outputs and tied
inputs pass, and their held flip-flops are no unconstrained endpoints. The
RTL check again rests 661 of 70,957 compare points (the averager's cross sum)
on random cycles; ``make equiv`` proves both netlists in full (34 s and 7 s).

::

    PASS  slack        39 of 39 items passed, 529 s
    PASS  drc          3 of 3 items passed, 1834 s
    PASS  lvs          12 of 12 items passed, 1731 s
    slack      setup/func/slow_1p08V_125C: 0.34944 ns (at least 0), g_lane[0].u_lane.u_fft.u_ref.u_cmul.twiddle_re[2]$_DFF_P_/Q to g_lane[0].u_lane.u_fft.u_ref.u_cmul.out_re[14]$_DFF_P_/D
    slack      hold/func/fast_1p32V_m40C: 0.10546 ns (at least 0), ahb_haddr[6] to u_bridge.hold_addr[6]$_DFFE_PP_/D
    SIGNOFF PASS lsm: 30 passed; not applicable: frozen, levels, faults, record

Power
-----

``make power`` (run power-l4-r22): 156.38 mW at full load, 45.86 mW for one
lane (29.33%, limit 35%) and 7.40 mW idle (cells 6.62% of full-load cells,
limit 15%), against 154.41, 44.51 and 7.14 mW for release 2.1. Sign-off's own
figures are 145.16, 46.44 and 10.68 mW (runs signoff-l4-r22 and
power-signoff-l4-r22). The spares draw only leakage, since every input is
tied, so the increase comes from the added clock and hold buffers.

The base for a metal-only fix
-----------------------------

The commit of the design files is 8398d4c, and the GDS's sha256 digest is in
the integration notes (section Metal-only fixes), with the spare list, the
group table and the procedure. A fix rebuilds the base with ``make final``
from that commit and compares the digest before it starts, then works on the
base's database as an ECO script, so the RTL can move on meanwhile.

The first ``make signoff`` from a clean clone (eab82f6, run make-signoff-r22,
``make-signoff-r22.txt``) passed every step in 47 minutes and rebuilt the
routed DEF byte for byte, but its GDS differed from the development build's
in 956 bytes, the record dates of the GDS writer. Commit 1bf1cb7 writes the
GDS without them, and the same DEF now gives the same GDS (two merges a
minute apart gave the digest d02436e1...). Commit 8398d4c moved two
procedures that five flow scripts repeated into ``regions.tcl``; a rebuild
from synthesis at that commit gave the same DEF and the same digest.
A second ``make signoff`` from a clean clone (8e5b34e, run make-signoff-r22b,
``make-signoff-r22b.txt``) read ``SIGNOFF PASS`` with 31 groups and passed
every own check in 48 minutes, and its GDS, like CI's build of 1d4052e, has
the same digest.
