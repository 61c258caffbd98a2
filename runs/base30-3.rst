Base of release 3.0 with the BIST mend
======================================

Every BIST after the first since a core reset was reported finished about
45 cycles after its start, with the first run's result, while the lanes'
engines still ran March C- over their macros. A lane's idle flag rose on the
same edge as its copy of the engine's one-cycle done, and with every enable
at 0 the lane's root clock gate then closed before that copy could clear.
The stale level ended the next run in the register file one cycle after its
start. Commit c9e0060 mends both ends: the idle flag waits for the input of
every status register as well as its output, and the register file counts a
lane's done only on its rise. ``runs/bist-repeat.rst`` has the bench's three
runs in a row, which fail on the RTL before the mend with 45 errors.

The same commit's RTL is laid out whole with the flow of the base (run
base30-3, ``make final`` at four threads, about five minutes), as the base
itself was. No constraint or layout script changed. The work also restored
the early sign-off run to CI and made the reset check watch every lane, and
neither changes the layout.

Results
-------

``make early`` on the placed layout (run early36, 106 s at four threads)
passed lock, constrained, exceptions and sdc. The layout groups of sign-off
(run layout36, 15 minutes at eight threads) passed, equivalence proved the
synthesized netlist against the RTL in 25 s and the layout's netlist against
the synthesized one in 3 s (run equiv36). ``make signoff
SIGNOFF_ARGS=--record`` at 99c4722 beside the lock (run
make-signoff-base30-3, 36 minutes) read ``SIGNOFF PASS`` with 31 groups,
``frozen`` and ``rebuilt`` among them, and every own check passed
(``make-signoff-base30-3.txt``, ``signoff-base30-3.txt``,
``power-l4-base30-3.txt``). The record in ``signoff.csv`` now holds this
run's figures. The GDS has sha256 c49b3bc0cb15..., the same in the
development build and in CI's dry run on a clean clone (run ci-36, 16 of 16
steps in 2,047 s).

==============================  ==================  ==================
Figure                          base30-2            base30-3
==============================  ==================  ==================
Setup, slow (sign-off)          +0.432 ns           +0.186 ns
Hold, fast (sign-off)           +0.111 ns           +0.107 ns
Setup, slow (flow, ECO round)   +0.320 ns           +0.092 ns
Shift setup, slow (sign-off)    +0.712 ns           +1.304 ns
Synthesized cells (sign-off)    137,700             138,271
Scan flops                      21,538              21,542
Placed cells                    167,530             167,721
Spare cells                     3,796 (158 groups)  3,844 (158 groups)
Router violations, DRC          0, 0                0, 0
Slew and load margin (flow)     21.7%, 34.8%        20.2%, 32.3%
Wire length                     8.804 m             8.735 m
Static drop                     0.610%              0.629%
Sign-off power                  143.92 mW           145.04 mW
Power, own basis (full / two    155.18 / 83.17 /    156.23 / 83.77 /
lanes / one lane / idle)        45.06 / 7.22 mW     44.98 / 7.49 mW
Idle cells / full-load cells    6.53%               6.71%
Bench, coverage                 99.61%, 99.46%      99.61%, 99.46%
Mutants, all and control        29/30, 16/20        29/30, 16/20
==============================  ==================  ==================

base30-2's figures are those of runs make-signoff-base30 and
power-l4-base30b.

The worst setup path is now in lane 1's residual FFT datapath
(``local_index[0]`` to ``u_re[16]``), which the RTL change did not touch. The new layout placed
that lane's FFT differently and the path lost 246 ps, which leaves it met
with 2.4% of the period to spare. Synthesis gives 571 cells more than for
base30-2. Four of them are the register file's new registers, and we did not
trace the rest to a unit; the synthesis report estimates the clock missed by
0.02 ns on the layout, so its timing repair may account for them. The idle
power rose by 0.27 mW (3.8%), more than the four new registers on the free
clock can draw, and that rise is not traced either. Both are left to the
power work of release 3.0, whose plan starts from a breakdown of this base.

The mutant survivors are the same five places as before (25, 93, 99, 107
and 110); the draw numbers one of them 99 instead of 100.

Not run on this layout: the bad inputs of the views, power, spare, scan,
margin and equivalence checks, whose scripts did not change, and the power
breakdown. The reset check's bad inputs ran on the RTL (``make
reset-check-bad-input`` and ``make reset-check-bad-lane3``, both failing as
they must).
