Slew margin: the flow's wires against sign-off's
================================================

Every net is to end 10% inside its slew and capacitance limits at sign-off.
The ECO round repairs slew and load to a 20% margin, and ``make margins``
checks that margin on the final layout. On the release 2.0 layout (run
signoff-l4-r20) ``make margins`` read 21.6% where sign-off read 10.1%, both at
the same pin and the slow corner:

::

   flow      margin slew        slow    21.6%  rebuffer19261/A (0.5882 of 0.7500)
   sign-off  slew/func/slow_1p08V_125C: 0 pins over; worst rebuffer19261/A 0.6739 ns (at most 0.75)

Cause
-----

The timer and the constraints agree. A flow session that reads sign-off's own
slow SPEF (``parasitics/slow_1p08V_125C.spef`` of the run) gives 0.6743 ns at
that pin, and the derates of the SDC do not touch slews. The difference lies
in the wires, in two places:

- The flow timed both corners on one nominal extraction. Sign-off extracts
  with the same rules file and then scales every capacitance by 1.12 at the
  slow corner and 0.88 at the fast one (the ``*C_UNIT`` line of its SPEF files).
- ``setRC.tcl`` gives its via figures in kilohms, and ``set_layer_rc -via``
  writes them into the database's cut layers. Every via then had 0.002 ohm in
  the flow's extraction, and the saved database kept 2 ohm. Sign-off sets the
  kit's values (20 ohm for Via1 to Via4) before it extracts.

The two steps at the worst pin, on the release 2.0 layout:

==============================================  ==========  ========
Wires                                           Slew (ns)   Margin
==============================================  ==========  ========
nominal extraction, database cuts (the flow)    0.5882      21.6%
capacitance times 1.12                          0.6527      13.0%
and the kit's cut resistance                    0.6755      9.9%
sign-off's own SPEF in the flow's session       0.6743      10.1%
sign-off                                        0.6739      10.1%
==============================================  ==========  ========

The earlier setting assumed that sign-off's slow corner costs about 11% of
capacitance, and so a 20% margin on nominal wires was meant to leave about 10%.
Slew on a long wire grows faster than its capacitance, and the missing via
resistance took another 3 points.

Fix
---

``read_signoff_wires`` in ``flow/read_layout.tcl`` reads the wires as
sign-off does. It sets the kit's cut resistances, extracts, writes the nominal
SPEF, and reads it back once per corner with the capacitance unit scaled by
that corner's factor (``corner_cap_scale`` and ``cut_resistance`` in the ECO
section of ``flow/settings.tcl``). Both ECO rounds, the ECO's own reports and
``make margins`` now use it, so repair and check judge the slow corner at 1.12
and the fast one at 0.88 of nominal capacitance. The required margin stays at
20% for slew and load. Hold repair and the antenna rounds are unchanged, but
hold is now also judged on the fast corner's scaled wires. Each reading adds a
few seconds for the SPEF of 250 MB, written once and read back for each corner.
The ECO stage took about a minute on four pinned cores.

The new check fails on the release 2.0 layout, which is the bad input we used.
It exits with an error and reads within 0.2 points of sign-off:

::

   margin slew        slow     9.9%  rebuffer19261/A (0.6755 of 0.7500)
   least slew margin 9.9% (at least 20%)
   least capacitance margin 31.9% (at least 20%)
   Error: margins.tcl, 45 margins: 5 pins inside the slew or capacitance margin

``make margins-bad-input`` (50% required) also fails on the new layout, with
11 pins inside the margin.

Results
-------

The ECO, the final stage and ``make margins`` were rerun on a copy of the
release 2.0 build (``make -o build/lsm/route/lsm_routed.odb margins``). Sign-off
was then run with ``--only electrical,parasitics,slack`` (run folder
``build/signoff-electrical``). All three groups pass.

========================================  ==========================  ==========================
Figure                                    Release 2.0                 After the fix
========================================  ==========================  ==========================
make margins, slew (its own wires)        21.6%, nominal              20.8%, sign-off's
make margins, load                        38.3%, nominal              31.9%, sign-off's
sign-off slew, slow corner                10.1% (rebuffer19261/A,     17.9% (load_slew34151/A,
                                          0.6739 ns)                  0.6154 ns)
sign-off load, slow corner                31.7% (A_DOUT[63] of        31.7% (same pin, 43.7 fF)
                                          lane 2's REF1, 43.7 fF)
sign-off slew, fast corner                69.1% (0.1175 of 0.38 ns)   70.3% (0.1130 of 0.38 ns)
sign-off setup, slow                      +0.532 ns                   +0.532 ns
sign-off hold, fast                       +0.089 ns                   +0.104 ns
ECO slew repairs, rounds 1 and 2          7 and 5                     17 and 6
ECO hold buffers                          2,020                       2,471
design area (cells and macros)            5,096,150 um2               5,099,810 um2
========================================  ==========================  ==========================

Sign-off's worst slew margin is 2.9 points below the flow's (20.8%). The
remaining gap is the extractor: on the net ``net33907`` (port buffer
``input33907`` to ``load_slew34151``) sign-off extracts 4% more wire
capacitance (94.5 fF against 90.8 fF) and reads 0.6151 ns where the flow reads
0.5919 ns. At the release's worst pin the two agreed to 0.2%. We therefore
state a tolerance of 3 points between ``make margins`` and sign-off on slew.
Load agrees to 0.2 points. Extraction options closer to sign-off's (coupling
threshold 0.1 fF, resistor limit 50 ohm, coupling reach 10 tracks, context
depth 5) moved nothing.

Not checked
-----------

- Only the electrical, parasitics and slack groups ran on the new layout.
  The final stage's router check (0 violations) and antenna check (0 nets)
  passed, but routing, drc, lvs, equiv, gatesim, clocks, power, ir and rebuilt
  were not run.
- The ECO's clock report now reads two macro clock advances outside the 0.9 to
  1.2 ns band: lane 2's REF0 and REF1 at 1.231 and 1.232 ns. They read 1.189
  and 1.190 ns on nominal wires. The band was drawn on nominal wires, and the
  tree is unchanged.
- The hold margin of 80 ps was found on nominal wires. On the fast corner's
  scaled wires it cost 451 more hold buffers, and it was not tuned again.
- The ECO now saves the kit's cut resistance in the database. The views stage
  extracts from the final database, so its SPEF and timing models change, and
  the committed hand-off views must be renewed. The route and power stages
  still extract nominal wires.
