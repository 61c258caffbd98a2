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
averager                    +0.441         +0.615         +0.784         {AVG}
averager, S_xy update       +0.625         +0.622         +0.895         {XY}
averager, S_xx update       +1.086         +1.036         +1.029         {XX}
evaluator datapath          +0.542         +0.521         +0.933         {EV}
==========================  =============  =============  =============  =============

The two constants move no path by more than placement's own spread. {UNITNOTE}
