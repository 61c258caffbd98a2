Power on one basis
==================

The one-lane budget counts the macros, and our own analysis and sign-off
disagreed on them by a factor of 4.5 (22.3 mW against 4.88 mW at full load).
These runs settle which figure the budgets use. They judge the layout of run
signoff-l2-hold80 (commit 3d09af0), copied from ``build/lsm`` at commit
8027486 into ``build/h3-power/lsm``. ``make power`` on that copy gave the
figures of power-l2-hold80 again to the last digit, so the copy is the same
layout.

What the Liberty gives
----------------------

The kit's typical Liberty (1.20 V, 25 C) puts almost all of a macro's energy on
the A_CLK pin. Its rising edge has one energy for each state of A_MEN, A_WEN
and A_REN, and the falling edge has none. The other pins are small, and their
energy hardly depends on A_MEN.

================================  ===========  ===========  =====================  ============
Master                            Read (pJ)    Write (pJ)   A_DIN or A_BM bit,     Leakage (nW)
                                                            rise and fall (pJ)
================================  ===========  ===========  =====================  ============
RM_IHPSG13_1P_256x64_c2_bm_bist   49.634       63.437       0.235 and 0.099        198.0
RM_IHPSG13_1P_512x64_c2_bm_bist   68.897       80.016       0.226 and 0.103        396.0
RM_IHPSG13_1P_512x32_c2_bm_bist   36.010       42.316       0.113 and 0.051        198.0
================================  ===========  ===========  =====================  ============

A write with A_REN also high would take 72.6, 91.4 and 47.6 pJ, and an edge
with A_MEN low 0.3 to 2.1 pJ, but the design never produces these states. In
every window the macros see only three states: idle, read (A_MEN and A_REN)
and write (A_MEN and A_WEN).

Counted edges against the timer
-------------------------------

The timer knows only the duty of each enable, so it weighs each state by the
product of the duties. Lane 0's u_ref1 macro at full load shows what that
does. Of its 21,840 clock edges in the window, 3,588 are reads and 3,238
writes, so A_MEN is high on 31.3% of them, A_REN on 16.4% and A_WEN on 14.8%.
The product puts a read on 4.4% of the edges instead of 16.4% and a write on
3.9% instead of 14.8%, and adds a read-and-write state that never occurs.
That gives 5.29 pJ an edge, which is exactly the timer's figure for this
macro (0.687 mW), where the counted states give 17.56 pJ.

We therefore keep the counted basis and make it the only one. The bound
module in ``tb/power`` counts, at every A_CLK edge in the window, the state of
the three enables. ``flow/power.tcl`` takes the clock pins out of the timer's
macro figure and adds the Liberty's energy of each counted edge. The report
now lists the Liberty figures and each master's counted energy beside the
timer's estimate:

=========  ================================  =========  ======  ======  ============  ==========
Workload   Master                            Instances  Reads   Writes  Counted (mW)  Timer (mW)
=========  ================================  =========  ======  ======  ============  ==========
full load  RM_IHPSG13_1P_256x64_c2_bm_bist   8          21,528  21,504  14.481        3.719
full load  RM_IHPSG13_1P_512x64_c2_bm_bist   2          6,144   3,072   3.983         0.830
full load  RM_IHPSG13_1P_512x32_c2_bm_bist   2          6,144   3,072   2.091         0.442
=========  ================================  =========  ======  ======  ============  ==========

The access energy is 20.55 mW counted against 4.99 mW from the timer, 4.1
times as much. A new check compares the counted edges of every macro with
half the toggles of its clock net in the SAIF, so that the counts and the
activity must come from the same run and window.

Figures
-------

``make power`` and one ``signoff run signoff/lsm.toml --only power`` for each
workload, with ``-D workload=`` set to ``workload``, ``one_lane`` or ``idle``
and its own ``--out`` (``make power-signoff`` runs all three). Our windows
start once every fed lane has decided on its first block and span three block
periods. Sign-off takes the whole run.

==========  ==================================  ========  ========  =========  ===================================
Workload    Our window                          Cells     Macros    Total      Sign-off, whole run
==========  ==================================  ========  ========  =========  ===================================
Full load   21,840 cycles (167.99 us) from      80.95 mW  22.28 mW  103.23 mW  107.10 mW, 4.88 of it macros,
            100 us                                                             42,828 cycles (329.44 us)
One lane    21,840 cycles (167.99 us) from      43.33 mW  11.15 mW  54.48 mW   57.84 mW, 2.49 of it macros,
            100 us                                                             42,317 cycles (325.50 us)
Idle        8,000 cycles (61.54 us) from 5 us   5.14 mW   0.003 mW  5.14 mW    7.63 mW, 0.004 of it macros,
                                                                               9,528 cycles (73.29 us)
==========  ==================================  ========  ========  =========  ===================================

On our basis idle standard-cell power is 6.34% of full load (at most 15%)
and one lane is 52.77% (at most 35%). On sign-off's figures they would be
7.47% and 54.01%.

One lane is the row that stays open. One of two lanes draws the shared part
plus one lane, which can never be less than half of full load, whatever the
lanes draw. The measured split is 5.72 mW shared and 48.76 mW a lane. For
four lanes that split gives an estimate of 27.1% for one active lane (from
this run, not measured).

Where sign-off differs
----------------------

We moved from our figure to sign-off's one step at a time. Two of the steps
are one-off checks whose scripts were not kept. One ran ``flow/power.tcl``
with sign-off's SPEF in place of our extraction, the other ran the same
script in the open timer that sign-off uses, on sign-off's database and SPEF
with our activity. Each row keeps the changes of the rows above it.

==========================================  =========  =========  ========
Step                                        Full load  One lane   Idle
==========================================  =========  =========  ========
Our basis                                   103.23 mW  54.48 mW   5.14 mW
Sign-off's SPEF                             102.66 mW  54.15 mW   5.07 mW
Macro access energy from the enables'       87.10 mW   46.36 mW   5.07 mW
duties
Sign-off's timer, same window and activity  113.63 mW  60.95 mW   7.36 mW
Whole run in sign-off's simulator           107.10 mW  57.84 mW   7.63 mW
(sign-off's figure)
==========================================  =========  =========  ========

The step to sign-off's timer adds 26.5 mW at full load, all of it in the
flip-flops (sequential internal power 39.7 mW against 66.3 mW, with clock
tree, logic and macros within 0.1 mW). The clock pin of both scan flip-flops
in the netlist (sg13g2_sdfrbpq_1 and _2) has one internal-power group for
each state and one without a condition, whose values repeat those of a
state. Our timer's figure matches the group of the state alone. Sign-off's
timer adds the unconditioned group to it, so an edge counts about twice.
Lane 0's ``u_ref0.bist_ren_q`` (sg13g2_sdfrbpq_1, data held low, clock
running) draws 3.37 uW in our timer and 6.16 uW in sign-off's. With the unconditioned
group removed from a copy of the Liberty, sign-off's timer also gives
3.38 uW.

So sign-off's full-load figure is close to ours only because two errors
nearly cancel. Its macros are about a quarter of the counted accesses
(-15.6 mW) and its flip-flops count their clock energy twice (+26.5 mW).
The whole run, with its start-up, first block and tail, lowers its figure by
another 6.5 mW. Its idle and one-lane figures carry the same flip-flop error,
so its ratios are not a better basis either. Because sign-off's full-load
figure is above ours, its static-drop check (0.390% against 1.6%) stays on
the safe side.

Checks seen failing
-------------------

``make power-bad-input`` ran after the change and each case failed as it
should:

=================================================  ========================================
Bad input                                          Check that failed
=================================================  ========================================
full load taken from the idle run                  idle cells / full-load cells, 100.00%
idle SAIF with every other net dropped             annotated pins, 49.87%
idle limit of 3%                                   idle cells / full-load cells, 6.34%
full-load SAIF with the one-lane access counts     macro clock edges against the SAIF,
                                                   21,840 edges apart
=================================================  ========================================

``make power`` itself still exits non-zero on the one-lane budget.

What is left out
----------------

- Glitch power. Both simulations run without cell delays, and sign-off says
  so in a note.
- Nets that the four-state simulator never saw at 0 or 1 in the window count
  as held low with no toggles (1,879 at full load, 15,750 with one lane and
  29,480 idle).
- BIST accesses. The macros' A_BIST_CLK shares the clock net but is left to
  the timer, and no workload runs BIST.
- Start-up, the first block after an enable and the tail of each run, which
  sign-off's whole-run figures include.
- Any corner but typical. Leakage is 0.025 mW at 25 C and was not assessed
  hot.
- ``hclk`` runs at the testbench's 19.988 ns.

The top-level testbench was being edited during these runs. The first
one-lane sign-off run read a version whose one-lane run also loaded
read-back cases (151,874 cycles, 52.83 mW), so it was discarded and
repeated. The repeated runs and the three of ``make power-signoff`` read a
version that differs from commit 009fe67 in one comment, and all gave the
figures above. They are figures of the signoff-l2-hold80 layout. The layout
that is being rebuilt with the new constraint and repair margins still needs
``make power`` and ``make power-signoff``.
