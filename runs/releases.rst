Releases
========

Releases 1.0 and 1.1 built the accepted two-lane variant. Releases 2.0 to 2.2
build the plan's four lanes with six SRAM macros a lane, 24 in all. Release
2.1 stores S_xy with a biased exponent, so the margin is resolved to 0.1 dB
over the whole rated range. That resolution was open through release 2.0 and
is met at every gain since (``make accuracy-full``). Release 2.2 is the base
for tape-out. It carries spare cells for metal-only fixes and an ``ID``
register with an interface version and a metal revision. Release 2.3 is the
first metal-only fix on its layout, and release 2.4 the second, on the layout
of release 2.3.

No release is tagged, so each is named by its commit. A release is rebuilt and
judged by checking out its commit and running ``make signoff`` with an empty
``build/`` folder and the lock of its time beside the checkout.

Base of release 3.0
-------------------

Release 3.0 is an all-layer revision for power and is not released yet;
release 2.4 stays the latest release until it is signed off. Its base on
main is a whole new layout of the RTL at interface version 3 (``ID``
0x4C534D03) with release 2.2's flow, its pins and outline held to release
2.4's by sign-off's frozen check (``base30.rst``). ``make r24`` rebuilds
release 2.4 from its commit d27f359 inside the build folder, with release
2.2 and release 2.3 under it, and checks its GDS digest (10 minutes at four
threads from an empty folder).

Release 2.4
-----------

Release 2.4 is the second metal-only fix: a lane no longer writes a stale
sample as the first of a block after an enable, and ``ID`` reads 0x4C534D22.
Its RTL freeze is commit 33321d1 and its design files are those of commit
115cd24. ``make final`` rebuilds the base from commit 8398d4c and release 2.3
from commit 27701ef on it, checks both GDS digests and makes the fix on
release 2.3's layout, so release 2.4 is rebuilt, with the whole chain, by
``make signoff`` in a clean checkout beside the lock. The record is
``release-2.4.rst``.

Runs made for release 2.4:

- The bench's new sweep run on the RTL of release 2.3 (fails) and on the new
  RTL (passes), and sign-off's bench, coverage and mutants groups
  (verification plan).
- Release 2.3 rebuilt on the base with its digest matched, the fix's tries
  (``release-2.4.rst``), sign-off's layout groups on the fixed layout (run
  layout-r24, ``layout-r24.txt``) and ``frozen`` with every mask named (run
  frozen-all-r24, ``frozen-all-r24.txt``).
- Equivalence and its bad input (runs equiv-r24 and equiv-bad-r24,
  ``release-2.4-equiv.txt``).
- Power for the three workloads (run power-l4-r24, ``power-l4-r24.txt``).
- ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 85b449d beside
  the lock (run make-signoff-r24, 42 minutes, ``make-signoff-r24.txt``,
  ``signoff-l4-r24.txt``): both digests matched, ``SIGNOFF PASS`` with 31
  groups, every own check passing.
- The review of the fix (design review findings 82 to 102).

Release 2.3
-----------

Release 2.3 is the first metal-only fix of release 2.2: the decision of the
block that loaded a lane's averages no longer raises the margin alarm, and
``ID`` reads 0x4C534D12. Its design files are those of commit 0a9f386, and
later commits change documents, records and one comment of the placement
script. Its RTL freeze is commit
79638c4. ``make final`` rebuilds the base from commit 8398d4c (below), checks
its GDS digest and makes the fix on it, so release 2.3 is rebuilt, with its
base, by ``make signoff`` in a clean checkout beside the lock. The record is
``release-2.3.rst``; the bench runs are in ``load-alarm.rst``.

Runs made for release 2.3:

- The bench of the new run ``load_alarm`` on the RTL of release 2.2 (fails,
  8 errors) and on the new RTL (passes), and sign-off's bench, coverage and
  mutants groups on the first RTL (run signoff-fn-r23) and on the RTL freeze
  (CI's run ci-r23), verification plan.
- The base rebuilt from its commit with the digest matched (run base-r23), the
  fix's routes (``release-2.3.rst``), sign-off's ``frozen`` group holding
  Metal1 to Metal3 (run fix-a, failing on exactly those five layers) and
  holding every mask from Via3 up (runs fix-frozen and fix-b, passing).
- ``make signoff SIGNOFF_ARGS=--record`` in a clean clone beside the lock
  (run make-signoff-r23, ``make-signoff-r23.txt``, ``signoff-l4-r23.txt``).
- Power for the three workloads (run power-l4-r23, ``power-l4-r23.txt``) and
  sign-off's own (run power-signoff-l4-r23, ``power-signoff-l4-r23.txt``).
- The review of the fix (design review findings 69 to 81).

Release 2.2
-----------

Release 2.2 is commit a0a2d95, the last landed commit whose README is that of
release 2.2, and the base of release 2.3. Its design files (RTL, constraints, flow, synthesis script,
hand-off views and sign-off configuration) are those of commit 8398d4c, whose
layout the figures of the README and of the table below come from. The
commits from 8398d4c to a0a2d95 change documents and records only. Run
signoff-l4-r22 judged the same routed layout built at 03b4ec5, whose GDS
still carried record dates. Commit 1bf1cb7 writes the GDS without them, and
8398d4c shares two procedures of the flow scripts. A rebuild from synthesis
at 8398d4c gives the same DEF and the GDS digest of the integration notes.
The RTL freeze is commit e425ed1 (the ``ID`` fields). A later metal-only fix
starts from the GDS with the sha256 digest given in the integration notes
(``release-2.2.rst``).

The whole sign-off run signoff-l4-r22 (``signoff run signoff/lsm.toml
--record`` on the layout that ``make final`` builds) reads ``SIGNOFF PASS``.
All 30 groups that have something to judge pass, among them the lock, the
committed hand-off views, the die area goal of the frozen outline, slack in
both modes at all three corners, DRC, LVS, antennas, IR, clocks, electrical,
crossings, equivalence, gate-level simulation, coverage and mutants. The
layout holds 157 spare groups (3,615 cells, 1.72% of the cell area), and every
logic cell has a group within 220 um. Nothing is left in ``signoff/pending``.
The integration notes give the spare list and the procedure of a metal-only
fix (section Metal-only fixes).

Runs made for release 2.2:

- The whole sign-off ``signoff run signoff/lsm.toml -j 8 --record`` on the
  layout that ``make final`` builds (run signoff-l4-r22, 31 minutes,
  ``signoff-l4-r22.txt``), reading ``SIGNOFF PASS`` with 30 groups. The first
  whole run of the layout with spares, before the ECO's second hold repair,
  failed hold by 0.016 ns at one input register (``release-2.2.rst``).
- ``make signoff`` in a clean clone of eab82f6 beside the lock, with an empty
  ``build/`` folder (run make-signoff-r22, 47 minutes with CI's dry run beside
  it, ``make-signoff-r22.txt``). It rebuilt the layout with a DEF identical to
  the development build's, the whole sign-off read ``SIGNOFF PASS`` with 31
  groups (the lock and the record among them), and every own check passed.
  Its GDS differed from the development build's only in record dates, which
  led to 1bf1cb7.
- ``make signoff`` again in a clean clone of 8e5b34e (run make-signoff-r22b,
  48 minutes with CI's dry run beside it, ``make-signoff-r22b.txt``), with
  ``SIGNOFF PASS`` with 31 groups, every own check passing, and the GDS digest
  of the integration notes, which the development build and CI's build of
  1d4052e also gave.
- Power for the three workloads (run power-l4-r22, ``power-l4-r22.txt``) and
  sign-off's own (runs power-signoff-l4-r22).
- A layout without spares (``NO_SPARES=1``, run nospare-r22, sign-off's slack,
  electrical and placement groups), built with the ECO before its second hold
  repair.
- The review of the spare plan and the ``ID`` fields (design review findings
  48 to 68), the averager unit vectors of review 44 and 45, and sign-off's
  bench, coverage and mutants groups on the new RTL (run signoff-fn,
  verification plan).

Release 2.1
-----------

Release 2.1 is commit a994ad3, with design files as at c674e3f. It is rebuilt
with ``make signoff`` in a clean checkout of a994ad3 beside the lock, which is
unchanged since. Its RTL freeze is commit 1ebf25c, which biases the S_xy
exponent by 24 (``release-2.1.rst``). That rebuild was not repeated in the
session of release 2.2.

Runs made for release 2.1:

- ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of c674e3f beside the
  lock, with an empty ``build/`` folder (run make-signoff-r21). It rebuilt the
  layout (DEF and netlist identical to the development build), ran the whole
  sign-off ``signoff run signoff/lsm.toml -j 8 --record`` (run
  signoff-l4-r21, 33 minutes, ``signoff-l4-r21.txt``) reading ``SIGNOFF PASS``
  with 30 groups, and ran the own checks (``make-signoff-r21.txt``).
- Power for the three workloads on the basis of release 2.0 (run
  power-l4-r21, the power step of make-signoff-r21, ``power-l4-r21.txt``) and
  sign-off's own (runs power-signoff-l4-r21).
- ``make accuracy-full`` (``model/accuracy_full.txt``) and the review of the
  format change (design review findings 41 to 47).
- The slew margin of the flow against sign-off's (``slew-margin.rst``).

Release 2.0
-----------

Release 2.0 is commit 5ebce9a, with design files as at abb129d. It is rebuilt
with ``make signoff`` in a clean checkout of 5ebce9a beside the lock. The
present lock's die goal (at most 8,308,100 um2) is its own outline, so it
still passes there. It builds ``LANES`` = 4. The RTL is unchanged since the
freeze at commit 3228df7 but for the default of ``LANES`` (commit 8330e1d),
which is the RTL freeze of release 2.0. The four-lane outline is frozen at
6,445.44 x 1,288.98 um (8.308 mm2), derived at 62% and 5:1 from the cell area
of a four-lane run after the tree and repair (``four-lane-floorplan.rst``).

Runs made for release 2.0:

- The whole sign-off, ``signoff run signoff/lsm.toml -j 8 --record``, on the
  layout that ``make final`` builds (run signoff-l4-r20, 32 minutes,
  ``signoff-l4-r20.txt``), with ``SIGNOFF PASS``, 30 groups passed and none
  failed.
- Power for the three workloads on the counted-access basis of release 1.1
  (run power-l4-r20, ``power-l4-r20.txt``) and sign-off's own (runs
  power-signoff-l4-r20).
- ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of 719605b beside
  the lock, with an empty ``build/`` folder (run make-signoff-r20, 33 minutes,
  ``make-signoff-r20.txt``). The layout was rebuilt byte for byte, the release
  run of sign-off read ``SIGNOFF PASS`` with 31 groups (the lock and the
  record among them), and every own check passed.
- The four-lane floorplan, its review and the layout runs
  (``four-lane-floorplan.rst``, design review findings 26 to 28).

Releases 1.1 and 1.0
--------------------

Release 1.1 (two lanes) is commit e148e70, with design files as at 05f96c2.
Its limits were the two-lane ones of that time (at most 180,000 cells, die at
most 4,831,000 um2), so it is rebuilt with ``make signoff`` in a clean
checkout of e148e70 beside the lock of that time. Run so before release 2.0
began, it read ``SIGNOFF PASS`` with 30 groups, the lock among them, in 24
minutes. Every own check passed but the one-lane power, which two lanes can't
meet. ``make-signoff-r11.txt`` has the same run of 05f96c2 without the lock.
That rebuild was not repeated for release 2.2.

Release 1.0 (two lanes) is commit 9612bb9, with design files as at 147b53f.
Its record is ``closure-l2.rst``.

Release against release
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (two lanes)
     - 2.0
     - 2.1
     - 2.2
     - 2.3
     - 2.4
   * - Lanes, SRAM macros
     - 2, 12
     - 4, 24
     - 4, 24
     - 4, 24
     - 4, 24
     - 4, 24
   * - Synthesized cells (sign-off's ``synth_cells``)
     - 75,138
     - 138,104
     - 138,057
     - 137,709
     - 138,100 (the layout keeps 2.2's cells)
     - 137,901 (the layout keeps 2.2's cells)
   * - Flip-flops
     - 11,572
     - 21,534
     - 21,534
     - 21,534, and 314 spares
     - 21,534, and 314 spares
     - 21,538 synthesized; in the layout 21,534 and 4 of the 314 spares
   * - Cells placed (sign-off's ``placed_cells``)
     -
     -
     - 161,219
     - 166,526, of them 3,615 spares
     - 166,526, of them 3,615 spares (16 used)
     - 166,526, of them 3,615 spares (25 used, 9 by release 2.4)
   * - Cell area after the ECO
     - 1.454 mm2
     - 2.686 mm2
     - 2.683 mm2
     - 2.746 mm2, 2.699 mm2 without the spares
     - 2.746 mm2
     - 2.746 mm2
   * - Die
     - 4,668.96 x 933.66 um (4.359 mm2)
     - 6,445.44 x 1,288.98 um (8.308 mm2)
     - the same
     - the same
     - the same
     - the same
   * - Utilization
     - 62.0%
     - 62.1%
     - 62.0%
     - 62.8%, 62.2% without the spares
     - 62.8%
     - 62.8%
   * - Setup slack, ``func``, slow
     - +0.398 ns
     - +0.532 ns
     - +0.476 ns
     - +0.349 ns
     - +0.349 ns
     - +0.349 ns
   * - ``shift`` at slow, setup and recovery together (sign-off's figure
       ``setup_slack_shift_slow_1p08V_125C_ns``)
     - +0.573 ns
     - +0.562 ns
     - +0.394 ns
     - +0.406 ns
     - +0.406 ns
     - +0.406 ns
   * - ``shift`` at slow, setup alone (sign-off's item
       ``setup/shift/slow_1p08V_125C``)
     - not recorded apart (see below)
     - +0.824 ns
     - +0.394 ns
     - +0.975 ns
     - +0.975 ns
     - +0.975 ns
   * - Hold slack, fast
     - +0.110 ns
     - +0.089 ns
     - +0.099 ns
     - +0.105 ns
     - +0.105 ns
     - +0.105 ns
   * - Slew margin at sign-off, slow
     -
     - 10.1%
     - 20.7%
     - 20.1%
     - 20.1%
     - 20.1%
   * - Wire length
     - 4.908 m
     - 8.765 m
     - 8.765 m
     - 8.654 m
     - 8.661 m
     - 8.663 m
   * - IR drop at the taps (sign-off's power)
     - 0.288%
     - 0.595%
     - 0.606%
     - 0.617%
     - 0.617%
     - 0.617%
   * - Full-load power (own, sign-off)
     - 78.78 mW, 74.60 mW
     - 154.75 mW, 143.64 mW
     - 154.41 mW, 143.22 mW
     - 156.38 mW, 145.16 mW
     - 156.39 mW, 145.16 mW
     - 156.41 mW, 145.20 mW
   * - One lane, power and share of full load
     - 41.99 mW, 53.3%
     - 44.83 mW, 29.0%
     - 44.51 mW, 28.8%
     - 45.86 mW, 29.3%
     - 45.86 mW, 29.3%
     - 45.87 mW, 29.3%
   * - Idle, power and cells' share of full-load cells
     - 4.97 mW, 8.8%
     - 7.35 mW, 6.7%
     - 7.14 mW, 6.5%
     - 7.40 mW, 6.6%
     - 7.40 mW, 6.6%
     - 7.40 mW, 6.6%
   * - Margin error over the rated range
     - 3.9 dB
     - 3.9 dB
     - 0.030 dB
     - 0.030 dB
     - 0.030 dB
     - 0.030 dB
   * - Worst latency
     - 4,766 cycles
     - 5,837 cycles
     - 5,837 cycles
     - 5,837 cycles
     - 5,837 cycles
     - 5,837 cycles
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - ``ID``
     - 0x4C534D01
     - 0x4C534D01
     - 0x4C534D01
     - 0x4C534D02
     - 0x4C534D12
     - 0x4C534D22

Figures of releases 2.1 to 2.4 are sign-off's own (``report.json`` of runs
signoff-l4-r21, signoff-l4-r22, make-signoff-r23 and make-signoff-r24). The README of release 2.1 gave 138,060
synthesized cells and 161,242 cells from rounded prints and another count.
The figures without the spares take the spare check's cells and area off the
same layout.

Sign-off reports ``shift`` mode at the slow corner in two ways. Its figure
``setup_slack_shift_slow_1p08V_125C_ns`` takes the worst of setup and
recovery, and its item ``setup/shift/slow_1p08V_125C`` is setup alone. Each
row above holds one of them for every release. The figures come from these
records:

- Release 2.2: the figure (+0.406 ns, the recovery of the targets table) and
  the item (+0.975 ns, ``hresetn`` to the bridge's ``early_bad``) are both in
  ``signoff-l4-r22.txt``.
- Release 2.1: the item reads +0.394 ns on the same path
  (``signoff-l4-r21.txt``). That excerpt does not print the ``shift`` figure
  itself, but its ``setup_slack_ns``, the worst of the mode figures, reads
  +0.394 ns where ``func`` reads +0.476 ns. The README of release 2.1 gave the
  ``shift`` recovery as +0.526 ns, so figure and item agree.
- Release 2.0: the README of release 2.0 gave +0.562 ns both as the ``shift``
  setup and as the ``shift`` recovery at slow, while ``signoff-l4-r20.txt``
  has the item at +0.824 ns (``rst_n`` to lane 3's root clock gate). So
  +0.562 ns is the figure, set by recovery.
- Release 1.1: ``area-recovery.rst`` gives +0.573 ns without saying which of
  the two it is, and the excerpt ``signoff-l2-r11.txt`` prints neither. The
  README of release 1.1 gave the worst recovery of that run as +2.297 ns, so
  the figure is set by setup there.

The layout built without spares (``NO_SPARES=1``, run nospare-r22) placed
163,854 cells in 2.683 mm2 (62.0%) and read +0.145 ns of setup in lane 0's
residual FFT multiplier, +0.046 ns of hold and a 16.8% slew margin. It went
through another ECO, the one before the second hold repair, so set beside
release 2.2 it shows two placements and not what the spares cost.
