Release 2.1: the biased S_xy format
===================================

Release 2.0 resolved the margin to 0.1 dB only where S_xx was at least 2^9 G.
At G = 90 dB the weakest rated bins, S_xx from 2^17 to 2^24, were off by up to
3.9 dB, because an S_xy word at exponent 0 is an integer and its averages lost
their fraction. Release 2.1 stores the S_xy exponent 24 above its value, so an
average keeps 24 bits of fraction. The macros, the word layout and the
schedule are unchanged. Every run here used four lanes on the frozen outline
of release 2.0 (6,445.44 x 1,288.98 um), with the flow pinned at its thread
counts.

The change
----------

The specification changed first (commit 4fd859f), then the model (727247a),
then the RTL (1ebf25c): the averager's S_xy normaliser takes its exponent
24 higher, and the evaluator's alignment subtracts 64 in place of 40. Nothing
else in ``rtl/`` changed, and 1ebf25c is the RTL freeze of release 2.1. The
review of the change (design review 41 to 47) found that below 2^17 the
margin is still limited by S_xx's own integer average, so the resolution is
stated for the rated range, and ``POWER_FLOOR`` = 2^17 keeps the evaluator to
it.

==============================================  ==============  ==============
Figure (``make accuracy-full``)                 Release 2.0     Release 2.1
==============================================  ==============  ==============
worst error, rated range (S_xx >= 2^17)         3.9 dB          0.030 dB
where                                           2^17.7, 90 dB   2^51, 90.3 dB
worst error, S_xx < 2^17, words built directly  123 dB          0.050 dB
==============================================  ==============  ==============

The quick sweep in ``make test`` runs the release 2.0 format too
(``--sxy-bias 0``) and requires it to fail: it reads 2.97 dB at S_xx 2^17.9
and G 90.3 dB.

Timing of the changed units
---------------------------

Worst setup slack at the slow corner of the endpoints in the averager and the
evaluator's datapath. Placement figures come from ``flow/unit_slack.tcl`` on
the placed layout (ideal clocks, placement parasitics), sign-off figures from
``flow/unit_slack.py`` on sign-off's timing table of the whole run.

==========================  =============  =============  =============  =============
Unit                        Placed, 2.0    Placed, 2.1    Sign-off, 2.0  Sign-off, 2.1
==========================  =============  =============  =============  =============
averager                    +0.441         +0.615         +0.784         +0.599
averager, S_xy update       +0.625         +0.622         +0.895         +1.059
averager, S_xx update       +1.086         +1.036         +1.029         +1.125
evaluator datapath          +0.542         +0.521         +0.933         +0.476
==========================  =============  =============  =============  =============

The two constants move no path by more than placement's own spread.The evaluator's
datapath is the worst path of release 2.1 at sign-off (``g_mant[3]`` to
``tr1[43]``, the product G S_xy ahead of the changed alignment). Its start and
end are not touched by the change; in release 2.0 the same register had
+0.933 ns. The path has the same slack, +0.476 ns, on this layout with the
ECO of release 2.0 (sign-off's slack and electrical groups, run r21-slack), so
the difference lies in placement and routing of the multiplier's cells and
not in the ECO.

Layout and sign-off
-------------------

The flow ran on the frozen outline with the ECO of ``runs/slew-margin.rst``,
which reads the wires as sign-off does. Global routing left no overflow and
the router no violation. ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone of c674e3f beside the lock rebuilt the same layout (DEF and netlist
identical to the development build) and ran the whole sign-off with
``--record`` (run signoff-l4-r21, excerpt ``signoff-l4-r21.txt``)::

   SIGNOFF PASS lsm: 30 passed; not applicable: frozen, levels, faults, record
   figures: ... synth_cells=1.3806e+05 die_area_um2=8.308e+06 cell_area_um2=2.6834e+06
   wire_length_um=8.7646e+06 power_mw=143.22 setup_slack_ns=0.39368 hold_slack_ns=0.098899

========================================  ==============  ==============
Figure                                    Release 2.0     Release 2.1
========================================  ==============  ==============
synthesized cells (sign-off count)        138,104         138,060
cell area after the ECO                   2.686 mm2       2.683 mm2
utilization                               62.1%           62.0%
setup, ``func``, slow                     +0.532 ns       +0.476 ns
``shift``, slow, setup and recovery       +0.562 ns       +0.394 ns
hold, fast                                +0.089 ns       +0.099 ns
slew margin at sign-off, slow             10.1%           20.7%
load margin at sign-off, slow             31.7%           34.2%
wire length                               8.765 m         8.765 m
IR drop (sign-off's power)                0.595%          0.606%
sign-off's full-load power                143.6 mW        143.2 mW
RTL check, compare points on random runs  662 of 70,957   661 of 70,957
========================================  ==============  ==============

The ``shift`` row is sign-off's figure ``setup_slack_shift_slow_1p08V_125C_ns``,
the worst of setup and recovery. In release 2.1 it is a setup path from the
fabric reset (``hresetn`` to the bridge's ``early_bad``), which the change
does not touch. In release 2.0 it was a recovery, and setup alone read
+0.824 ns there (``signoff-l4-r20.txt``). The die area goal (at most
8,308,100 um2) passes with 8,308,043 um2.

What was not run
----------------

No averager unit-bench vector compares the RTL with the model on the S_xy
carry and the long alignment shifts (design review 44 and 45); the model's
self-test covers them. The top-level bench was not run in the four-state
simulator on the new cases, only in the sign-off bench.
