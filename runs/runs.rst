Runs
====

Every run of the flow that decided something, newest last. Timing is at the
slow corner (1.08 V, 125 C) in ``func`` mode with 5% derates and the
specification's uncertainty. Until the clock tree is built every figure uses
ideal clocks, so hold is only indicative. Cell area excludes the macros
(1.205 mm2 for two lanes, 2.410 mm2 for four). The records below give the
paths and the reasons.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - syn-l4
     - 1b71678
     - 4
     - synthesis
     - -1.73 (tool estimate)
     - -934
     - n/a
     - n/a
     - n/a
     - 2.651
   * - place-l4-blockage
     - 1b71678
     - 4
     - placement
     - -3.235
     - -282.938
     - n/a
     - n/a
     - n/a
     - n/a
   * - place-l4
     - 1b71678
     - 4
     - placement
     - -0.001
     - -0.001
     - -0.683
     - 165 edges
     - not run
     - 3.164
   * - place-l2-first
     - 1b71678
     - 2
     - placement
     - -0.479
     - -2.208
     - -0.681
     - not read
     - not run
     - 1.713
   * - place-l2-wrappers
     - 76400f8
     - 2
     - placement
     - -3.012
     - -81.691
     - -0.683
     - congested
     - not run
     - n/a
   * - place-l2-nomargin
     - 76400f8
     - 2
     - placement
     - -1.443
     - -15.807
     - -0.683
     - congested
     - not run
     - n/a
   * - place-l2-cmul
     - 8e1f859
     - 2
     - placement
     - -0.801
     - -5.908
     - -0.681
     - congested
     - not run
     - n/a
   * - place-l2-groups
     - 8e1f859
     - 2
     - placement
     - -2.407
     - -77.215
     - -0.688
     - not read
     - not run
     - n/a
   * - place-l2-density
     - 8e1f859
     - 2
     - placement
     - -3.523
     - -9.808
     - -0.681
     - not read
     - not run
     - n/a
   * - place-l2-slew
     - 8e1f859
     - 2
     - placement
     - -1.599
     - -10.269
     - -0.681
     - not read
     - not run
     - n/a
   * - place-l2-final
     - 6e71ed7
     - 2
     - placement
     - -0.380
     - -1.265
     - -0.681
     - 2,821 gcells
     - not run
     - 1.707
   * - cts-l2
     - 021373f and the uncommitted backend flow
     - 2
     - clock tree
     - 0.000
     - 0.000
     - +0.100
     - n/a
     - n/a
     - 1.743
   * - route-l2-gap20
     - 021373f and the uncommitted backend flow
     - 2
     - global route, stopped
     - -3.353
     - -49.367
     - -0.176
     - 477 gcells
     - not run
     - 1.743
   * - route-l2-gap140-a
     - 97c5dc2, the uncommitted backend flow and a 140 um column gap
     - 2
     - ECO, sign-off groups
     - 0.000
     - 0.000
     - +0.107
     - 0
     - 0
     - 1.755
   * - route-l2-gap140-b
     - as route-l2-gap140-a
     - 2
     - ECO, sign-off groups
     - 0.000
     - 0.000
     - +0.097
     - 0
     - 0
     - 1.750
   * - route-l2-gap140
     - as route-l2-gap140-a
     - 2
     - final files, sign-off groups
     - 0.000
     - 0.000
     - +0.095
     - 0
     - 0
     - 1.740
   * - place-l2-scan
     - (this commit)
     - 2
     - placement with scan chains
     - -0.006
     - -0.013
     - -0.701
     - 2,926 gcells
     - not run
     - n/a
   * - signoff-l2-gap140
     - 7301fd7
     - 2
     - whole sign-off
     - -11.876 (shift)
     - -11.876
     - +0.087
     - 0
     - 0
     - 1.740
   * - route-l2-sdc
     - c5bd736
     - 2
     - final files, sign-off slack
     - +0.519
     - 0.000
     - +0.068
     - 0
     - 0
     - 1.738
   * - signoff-l2-frozen
     - 5b8912d
     - 2
     - whole sign-off, frozen outline
     - +0.341
     - 0.000
     - +0.017
     - 0
     - 0
     - 1.753
   * - signoff-l2-hold80
     - 3d09af0
     - 2
     - whole sign-off, ECO hold margin 80 ps
     - +0.341
     - 0.000
     - +0.052
     - 0
     - 0
     - 1.757
   * - signoff-l2-closure
     - 1267f25 (layout), 888f160 (record)
     - 2
     - whole sign-off, hresetn timed, 20% repair margin
     - +0.705
     - 0.000
     - +0.089
     - 0
     - 0
     - 1.748
   * - syn-l4-r11
     - 3228df7
     - 4
     - synthesis, area recovery (138,128 cells)
     - -1.39 (tool estimate)
     - -1,013
     - n/a
     - n/a
     - n/a
     - 2.158
   * - cts-l2-r11-outline
     - 3228df7
     - 2
     - clock tree on the release 1.0 outline, to size the new one
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - 1.442
   * - signoff-l2-r11
     - 1a6e52e (layout), 41fb626 (record)
     - 2
     - whole sign-off, release 1.1
     - +0.398
     - 0.000
     - +0.110
     - 0
     - 0
     - 1.454
   * - place-l4-r11
     - 3228df7
     - 4
     - placement trial, floorplan for more than two lanes
     - -0.842
     - -14.779
     - -0.681
     - 16 edges
     - not run
     - 2.607
   * - place-l4-band
     - 0d4cb9f (band only)
     - 4
     - placement, north band over the columns kept free, trial outline
     - -0.369
     - -0.948
     - -0.685
     - 9 edges
     - not run
     - 2.599
   * - cts-l4-trial
     - 0d4cb9f (band only)
     - 4
     - clock tree on the trial outline, to size the frozen one
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - 2.663
   * - route-l4-first
     - 0d4cb9f (outline only)
     - 4
     - frozen outline, to the ECO round and GDS
     - +0.411
     - 0.000
     - +0.112
     - not read
     - 0
     - not read
   * - route-l4
     - 0d4cb9f
     - 4
     - frozen outline, pads and channel delay, to the ECO round and GDS
     - +0.624
     - 0.000
     - +0.117
     - 0
     - 0
     - 2.685
   * - signoff-l4-layout
     - 0d4cb9f
     - 4
     - sign-off, 21 layout, timing and logic groups (all pass)
     - +0.393
     - 0.000
     - +0.084
     - 0
     - 0
     - 2.685
   * - route-l4-pins
     - dea31cb
     - 4
     - clocks in lane 0's second channel, to the ECO round and GDS
     - +0.617
     - 0.000
     - +0.107
     - 0
     - 0
     - not read
   * - route-l4-eco2
     - abb129d
     - 4
     - two ECO rounds, to GDS (layout of signoff-l4-r20)
     - +0.618
     - 0.000
     - +0.107
     - 0
     - 0
     - not read
   * - signoff-l4-r20
     - abb129d (layout), 719605b (record)
     - 4
     - whole sign-off, release 2.0
     - +0.532
     - 0.000
     - +0.089
     - 0
     - 0
     - 2.686
   * - make-signoff-r20
     - 719605b
     - 4
     - make signoff with the release run of sign-off, from a clean clone
     - +0.532
     - 0.000
     - +0.089
     - 0
     - 0
     - 2.686
   * - rtl-r21
     - 1ebf25c
     - 4
     - RTL change of release 2.1 and its RTL freeze: the S_xy exponent biased
       by 24 in the averager's normaliser and the evaluator's alignment, since
       the integer S_xy missed the margin's 0.1 dB by up to 3.9 dB in weak
       bins at G = 90 dB (design review 41 to 47, ``release-2.1.rst``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - place-l4-r21
     - 1ebf25c
     - 4
     - placement, release 2.1
     - 0.000
     - 0.000
     - -0.681
     - not read
     - n/a
     - n/a
   * - r21-slack
     - 1ebf25c
     - 4
     - to GDS with the ECO of release 2.0; sign-off's slack and electrical
       groups
     - +0.476
     - 0.000
     - +0.101
     - 0
     - 0
     - n/a
   * - signoff-l4-r21
     - c674e3f
     - 4
     - make signoff SIGNOFF_ARGS=--record from a clean clone: the whole
       sign-off of release 2.1, with the ECO on sign-off's wires
     - +0.476
     - 0.000
     - +0.099
     - 0
     - 0
     - 2.683
   * - rtl-r22
     - e425ed1
     - 4
     - RTL change of release 2.2 and its RTL freeze: ``ID`` reads
       0x4C534D02 with an interface version and a metal revision from four
       tie cells, since host software could not tell release 2.1's S_xy
       format by ``ID`` (design review 47 and 48 to 68, ``release-2.2.rst``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-fn
     - c2da852
     - 4
     - sign-off's bench, coverage and mutants groups on the RTL of release
       2.2 with the new averager vectors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - place-l4-r22
     - 2906413
     - 4
     - placement with 157 spare groups, release 2.2
     - 0.000
     - 0.000
     - n/a
     - 10 edges over by one track, all with free tracks
     - n/a
     - n/a
   * - r22-try1
     - uncommitted, before 3fc07a1
     - 4
     - first whole sign-off with spares (176 groups of plain flip-flops,
       leaf clusters of 8): tie nets named like their cells stopped the
       netlist readers; DRC and LVS passed
     - +0.115
     - 0.000
     - +0.107
     - 0
     - 0
     - 2.737
   * - signoff-l4-r22
     - 03b4ec5
     - 4
     - whole sign-off of release 2.2 with --record, after the ECO's second
       hold repair (the run before it failed hold by 0.016 ns at one input
       register)
     - +0.349
     - 0.000
     - +0.105
     - 0
     - 0
     - 2.746
   * - make-signoff-r22
     - eab82f6
     - 4
     - make signoff from a clean clone beside the lock: every step passing,
       the DEF byte for byte, the GDS apart only in record dates
     - +0.349
     - 0.000
     - +0.105
     - 0
     - 0
     - 2.746
   * - make-signoff-r22b
     - 8e5b34e
     - 4
     - make signoff from a clean clone beside the lock with the GDS written
       without timestamps: every step passing, GDS digest d02436e1...
     - +0.349
     - 0.000
     - +0.105
     - 0
     - 0
     - 2.746
   * - nospare-r22
     - db38883
     - 4
     - the flow with ``NO_SPARES=1`` and the ECO before its second hold
       repair, sign-off's slack, electrical and placement groups
     - +0.145
     - 0.000
     - +0.046
     - 0
     - 0
     - 2.683
   * - rtl-r23
     - 79638c4
     - 4
     - RTL change of release 2.3 and its RTL freeze: the gain controller's
       alarm register takes !load, the averager's load setting held from
       one start to the next, so the load block's decision raises no alarm;
       ID 0x4C534D12. Reason: a stable lane alarmed at each enable, since
       the load block's margin rests on one block's spectra (design review
       69 to 81, release-2.3.rst, load-alarm.rst)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-fn-r23
     - 073226c
     - 4
     - sign-off's bench, coverage and mutants groups on the first RTL of
       release 2.3 (the term in the lane control), with run load_alarm; the
       same run fails on release 2.2's RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - base-r23
     - 8398d4c, built at b9f25de
     - 4
     - release 2.2 rebuilt from its design commit by make base, GDS digest
       d02436e1... matched
     - +0.349
     - 0.000
     - +0.105
     - 0
     - 0
     - 2.746
   * - fix-a
     - 52c6c8a
     - 4
     - metal fix at its second try, with the frozen table holding Metal1 to
       Metal3: frozen fails on exactly those five layers; slack,
       electrical, antenna pass
     - +0.349
     - 0.000
     - +0.105
     - 0
     - 0
     - 2.746
   * - fix-frozen
     - 0da2dbd
     - 4
     - the same layout with the frozen table holding every mask from Via3
       up: frozen passes 11 of 11; CI's margins step later failed on it at
       12.4% of slew margin
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - fix-b
     - 6777a28
     - 4
     - metal fix with each chain's first buffer next to its register:
       frozen, slack, electrical, clocks, antenna, placement, routing and
       structure pass; margins 20.9%
     - +0.349
     - 0.000
     - +0.105
     - 0
     - 0
     - 2.746
   * - make-signoff-r23
     - a1cd477
     - 4
     - make signoff SIGNOFF_ARGS=--record from a clean clone beside the
       lock: the base rebuilt with its digest checked, the fix, SIGNOFF
       PASS with 31 groups (frozen and the lock among them), every own
       check passing
     - +0.349
     - 0.000
     - +0.105
     - 0
     - 0
     - 2.746
   * - rtl-r24
     - 33321d1
     - 4
     - RTL change of release 2.4 and its RTL freeze: the capture keeps the
       enable beside its valid pin register (in_enabled) and writes a sample
       only when both were set; ID 0x4C534D22. Reason: a sample held while a
       lane's clock was stopped became the first of the next block
       (release-2.4.rst, design review 82 to 102)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-fn-r24
     - 56a99e9 with the RTL of 33321d1
     - 4
     - sign-off's design, bench, coverage and mutants groups with run
       enable_sweep (mbist folded into regs): twelve runs in 9.7 s, lines
       99.61%, branches 99.46%, mutants 29 of 30 and 16 of 20, the same five
       survivors; enable_sweep fails on release 2.3's RTL (78 errors)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - equiv-r24
     - 38f3a2d
     - 4
     - make equiv on the fixed layout (both proofs in full, 36 s and 9 s)
       and make equiv-bad-input on release 2.3's layout (a counterexample,
       exit 1, 75 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - fix-r24a
     - b74cf48
     - 4
     - first complete fix on release 2.3: slack passes, electrical fails on
       fanout (two reset nets at 9 loads), the scan check on a scan-enable
       net at 9 loads; frozen with every mask named fails on Metal1 to
       Metal4 with Via1 to Via3
     - +0.349
     - 0.000
     - +0.105
     - 0
     - 0
     - 2.746
   * - frozen-all-r24
     - 115cd24
     - 4
     - the final fix with every mask named in the frozen table: fails on
       exactly Metal1, Via1, Metal2, Via2, Metal3, and on Via3 and Metal4
       with lane 1's valid output alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - layout-r24
     - 115cd24
     - 4
     - the final fix (joins with room, each multiplexer from its flip-flop's
       group): placement, structure, antenna, frozen, electrical, slack,
       clocks and routing pass; margins 20.7%
     - +0.349
     - 0.000
     - +0.105
     - 0
     - 0
     - 2.746
   * - rest-r24
     - 115cd24
     - 4
     - every other group of sign-off on the same layout: lock, design,
       equiv, rtl, crossings, power, ir, drc, lvs and the rest pass (goals
       has nothing to judge in that selection); IR 0.617% at 145.20 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 2.746
   * - power-l4-r24
     - 115cd24
     - 4
     - make power on the fixed layout: 156.41 / 45.87 / 7.40 mW, one lane
       29.32%, idle cells 6.62%; sign-off's own 145.20 / 46.45 / 10.68 mW
       (power-signoff-l4-r24)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - gatesim-r24
     - f7cd9f0
     - 4
     - sign-off's bench and gatesim groups after the merge of the sweep:
       every run, enable_sweep among them, on the synthesized and the fixed
       netlist from four starts (24 of 24)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - make-signoff-r24
     - 85b449d
     - 4
     - make signoff SIGNOFF_ARGS=--record from a clean clone beside the
       lock, 42 minutes: the base and release 2.3 rebuilt with both digests
       matched, the fix of release 2.4, SIGNOFF PASS with 31 groups (frozen
       and the lock among them), every own check passing
     - +0.349
     - 0.000
     - +0.105
     - 0
     - 0
     - 2.746
   * - ci-r24
     - 77c8f1e
     - 4
     - CI's script in a clean clone, empty home, no lock beside it: the test
       command, source groups, the chain to the fixed GDS, the layout groups
       with frozen, rebuilt, views, equivalence and the own checks; 15 of 15
       steps pass in 1,491 s
     - +0.349
     - 0.000
     - +0.105
     - 0
     - 0
     - 2.746
   * - base30-1
     - 650b930
     - 4
     - base of release 3.0, ID 0x4C534D03: the whole layout from the RTL
       with release 2.2's flow and a diode in each spare group, to the ECO
       round; the pin placer moved 174 pins and frozen fails on them
     - +0.397
     - 0.000
     - +0.092
     - 0
     - 0
     - 2.751
   * - base30-2
     - e447faa
     - 4
     - the same with every signal pin placed from release 2.4's abstract;
       frozen passes on pins and outline
     - +0.320
     - 0.000
     - +0.115
     - 0
     - 0
     - 2.747
   * - power-l4-base30
     - e447faa
     - 4
     - make power on base30-2: 155.18 / 45.06 / 7.22 mW, one lane 29.03%,
       idle cells 6.53%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-pre30
     - 4e7dce0
     - 4
     - whole sign-off of base30-2 without --record, 37 minutes at eight
       threads: SIGNOFF PASS with 32 groups, frozen and rebuilt against
       release 2.4 among them; own checks and equivalence (equiv-base30)
       passing
     - +0.432
     - 0.000
     - +0.111
     - 0
     - 0
     - 2.747
   * - ci-30a
     - 5df21e3
     - 4
     - CI's script in a clean clone: release 2.4's rebuild found an empty
       archive of releases 2.2 and 2.3 (git run from inside the clone's
       build folder archives only that folder); stopped after the flow step
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-30b
     - e841ad9
     - 4
     - CI's script in a clean clone, empty home, no lock beside it, with
       release 2.4's rebuild given the repository's git folder: 15 of 15
       steps pass in 2,001 s, 186 s of it waiting for release 2.4
     - +0.432
     - 0.000
     - +0.111
     - 0
     - 0
     - 2.747
   * - ci-30c
     - b905ee7
     - 4
     - CI's script in a clean clone, empty home, no lock beside it, with
       release 2.4 built beside the flow: 15 of 15 steps pass in 1,639 s
     - +0.432
     - 0.000
     - +0.111
     - 0
     - 0
     - 2.747
   * - bench30
     - e20a4f1
     - 4
     - the bench with the interface's timing windows: sign-off's bench,
       coverage and mutants groups, twelve runs in 13.2 s, 99.61% lines,
       99.46% branches, mutants 29 of 30 and 16 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - make-signoff-base30
     - 226b272
     - 4
     - make signoff SIGNOFF_ARGS=--record on base30-2 beside the lock, 38
       minutes: SIGNOFF PASS with 31 groups (lock, frozen and rebuilt among
       them), every own check passing; the record of later whole runs
     - +0.432
     - 0.000
     - +0.111
     - 0
     - 0
     - 2.747
   * - power-l4-base30b
     - 0e6c826
     - 4
     - make power with four workloads on base30-2: 155.18 / 83.17 / 45.06 /
       7.22 mW, every check passing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - power-breakdown-r24, power-breakdown-base30
     - 409bcf2
     - 4
     - power split by unit and kind for four workloads (lanes03 added):
       156.42 / 84.59 / 45.87 / 7.40 mW and 155.19 / 83.17 / 45.06 /
       7.22 mW, both splits within 0.001% of the total
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - power-glitch-r24
     - 409bcf2
     - 4
     - lane 0's FFT datapaths with the layout's typical delays against zero
       delay over 1,500 cycles of a pass: 10.40 and 10.04 mW against 6.83
       and 6.91 mW, toggles 1.91 times
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - bench36, bench36-bad
     - 0928c45
     - 4
     - three BIST runs in a row in ``regs``: sign-off's design and bench
       groups, twelve runs pass in 9.5 s. On the RTL of aef0a69 ``regs``
       fails with 45 errors (second run 33 cycles, third 10,068)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - base30-3
     - c9e0060
     - 4
     - the base of release 3.0 laid out whole again from the RTL with the
       BIST mend, release 2.2's flow unchanged, to the ECO round
     - +0.092
     - 0.000
     - +0.111
     - 0
     - 0
     - 2.746
   * - early36
     - 1d4acc5
     - 4
     - make early on base30-3's placed layout: lock, constrained,
       exceptions and sdc pass (SIGNOFF PARTIAL), 106 s at four threads
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - layout36
     - 878ecce
     - 4
     - sign-off's layout groups on base30-3, frozen among them: 13 pass,
       15 minutes at eight threads; equivalence of both netlists (equiv36)
     - +0.186
     - 0.000
     - +0.107
     - 0
     - 0
     - 2.746
   * - reset-lane3
     - 6f53a4e
     - 4
     - the reset check with the design's lane count on the RTL and on
       base30-3's final netlist passes; it fails on bit 0 of lane 3's
       ``code_atten`` made unknown, which the two-lane check passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - make-signoff-base30-3
     - 99c4722
     - 4
     - make signoff SIGNOFF_ARGS=--record on base30-3 beside the lock, 36
       minutes: SIGNOFF PASS with 31 groups (lock, frozen and rebuilt among
       them), every own check passing; power 156.23 / 83.77 / 44.98 /
       7.49 mW (power-l4-base30-3); the record of later whole runs
     - +0.186
     - 0.000
     - +0.107
     - 0
     - 0
     - 2.746
   * - ci-36
     - f7d2d06
     - 4
     - CI's script in a clean clone, empty home, no lock beside it, with the
       early sign-off run after the flow and the reset check of every lane:
       16 of 16 steps pass in 2,047 s (early run 120 s)
     - +0.186
     - 0.000
     - +0.107
     - 0
     - 0
     - 2.746

"Overflow" is the congestion estimate of a global route after placement, at
a layer adjustment of 0.3, up to place-l2-final, and the overflow of the
routing stage's own global route after that. From the clock tree on, hold is
the flow's worst hold slack over both corners (the fast one binds), after the
ECO round where there is one, and "DRC" is the router's violation count. From
signoff-l2-gap140 on, WNS and hold are sign-off's worst over both modes and
all three corners, and cell area is sign-off's.

Records
-------

- Trial synthesis and the lane count: the first synthesis of four lanes and
  the choice of two.
- Partial blockages in the datapath channels.
- Two-lane placement closure: from -3.0 ns to -0.38 ns.
- Clock tree and the macro clock advance: the macros' clock 0.9 to 1.2 ns
  ahead of their lane.
- Routing, the gap between a lane's macro columns: the global route that
  stopped, and the wider gap.
- Routed two-lane layout and the slack, electrical and clocks groups.
- Scan stitching after global placement: the 20 scan chains, the scan check
  and the scan shift simulation.
- Frozen outline and the whole sign-off runs: the first whole run, the outline
  at 62% and the run that reads open only on the mutants.
- Closure: the fabric reset timed on ``hclk``, the electrical margin, the
  global route without reserve and the mutant score, with the run that reads
  ``SIGNOFF PASS``.
- Power on one basis: counted macro accesses against the timer, and sign-off's
  figure for each workload.
- Report excerpts: ``place-lanes4.txt``, ``floorplan-check-lanes4.txt``
  (with the check failing on a turned macro), ``place-lanes2-first.txt``,
  ``place-lanes2-final.txt``, ``early-lanes2.txt``, ``signoff-l2-frozen.txt``,
  ``signoff-l2-hold80.txt``, ``power-l2-frozen.txt``, ``power-l2-hold80.txt``,
  ``signoff-l2-closure.txt``, ``power-basis.txt``, ``power-l2-closure.txt``,
  ``make-signoff-3a5da65.txt`` (``make signoff`` from a clean clone, 26
  minutes: sign-off passes, and every own check but the one-lane power budget,
  which is listed open) and ``release-1.0.txt`` (``signoff run --release`` on
  the final layout, ``SIGNOFF PASS``).
- Area recovery and release 1.1: the cells of each unit and their causes,
  the changes with the cells each saved, the four-lane synthesis of 138,128
  cells, the outline derived again, the release's sign-off and power, and the
  four-lane placement trial. Excerpts ``signoff-l2-r11.txt``,
  ``power-l2-r11.txt``, ``place-lanes4-r11.txt`` and
  ``make-signoff-r11.txt``.
- Four-lane floorplan: the multiplier path of the trial and the north band,
  the frozen four-lane outline, and the macro clock advance at four lanes.
- Release 2.0: excerpts ``signoff-l4-r20.txt`` (the whole sign-off of the
  four-lane layout), ``power-l4-r20.txt`` (power of the three workloads,
  ours and sign-off's) and ``make-signoff-r20.txt`` (``make signoff`` with
  the release run of sign-off from a clean clone, 33 minutes, every step
  passing).
- Slew margin (``slew-margin.rst``): why the flow read twice sign-off's slew
  margin (nominal capacitance and a via resistance of 0.002 ohm), and the
  ECO and ``make margins`` on sign-off's wires.
- Release 2.1 (``release-2.1.rst``): the biased S_xy format, its accuracy,
  the changed units' slack before and after, and the release's sign-off.
  Excerpts ``signoff-l4-r21.txt`` and ``make-signoff-r21.txt``.
- Release 2.2 (``release-2.2.rst``): the ``ID`` fields, the spare groups,
  leaf clusters of seven, the ECO's second hold repair, release 2.1 against
  2.2 with the spares' share and the ``NO_SPARES`` layout, each unit's slack,
  and the base for a metal-only fix. Excerpts ``signoff-l4-r22.txt``,
  ``power-l4-r22.txt``, ``make-signoff-r22.txt`` and
  ``make-signoff-r22b.txt``.
- Releases (``releases.rst``): the commit of each release and how it is
  rebuilt, the runs made for each, and the figures of release against
  release.
- Release 2.3 (``release-2.3.rst``): the metal fix on the release 2.2
  layout, its tries, the masks it changed, the changed paths base against
  fix, equivalence, checks and power, with ``load-alarm.rst`` for the bench.
  Excerpts ``signoff-l4-r23.txt`` (the sign-off step of make-signoff-r23),
  ``make-signoff-r23.txt``, ``power-l4-r23.txt`` and
  ``power-signoff-l4-r23.txt`` (sign-off's power of each workload).
- Release 2.4 (``release-2.4.rst``): the second metal fix, on the release
  2.3 layout, its chain of rebuilds, tries, masks, the changed paths and the
  four leaves, equivalence (``release-2.4-equiv.txt``), checks and power.
  Excerpts ``layout-r24.txt``, ``frozen-all-r24.txt``, ``rest-r24.txt``,
  ``power-l4-r24.txt``, ``power-signoff-l4-r24.txt``, ``signoff-l4-r24.txt``
  (the sign-off step of make-signoff-r24) and ``make-signoff-r24.txt``.
- Base of release 3.0 (``base30.rst``): the whole new layout at interface
  version 3, its pins held to release 2.4's, the spare groups' diode, and
  the sign-off. Excerpts ``power-l4-base30.txt``, ``signoff-base30.txt``
  (the sign-off step of make-signoff-base30) and
  ``make-signoff-base30.txt``.
- Power breakdown (``power-breakdown.rst``): release 2.4 and the base of
  release 3.0 by unit and kind, activity, macro accesses, glitches and slack
  by unit, with the reports ``power-breakdown-r24.txt``,
  ``power-breakdown-base30.txt``, ``power-breakdown-glitch-r24.txt`` and
  ``power-breakdown-slack-r24.txt``.
- BIST runs in a row: the ``regs`` run's three BIST runs from one reset,
  failing on the RTL before the mend of BIST's done and passing after it.
- Base of release 3.0 with the BIST mend (``base30-3.rst``): the layout of
  the mended RTL, its sign-off and its figures against base30-2. Excerpts
  ``signoff-base30-3.txt`` (the sign-off step of make-signoff-base30-3),
  ``make-signoff-base30-3.txt`` and ``power-l4-base30-3.txt``, with
  ``bist-repeat.rst`` for the bench's BIST runs in a row.
- ``signoff.csv``: the figures of run make-signoff-base30-3 (the base of
  release 3.0 with the BIST mend), which later whole runs are compared with.
