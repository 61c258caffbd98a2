# Kitchenet-LSM

Kitchenet-LSM is the loop-stability monitor of a DVB-T2 gap-filler, one flat
block (level `lsm`) in IHP SG13G2 at 130 MHz. Each lane captures 512-sample
blocks of the transmitted reference and of the echo canceller's residual,
transforms both with a block-floating-point FFT, and keeps averaged reference
power and cross power for every bin. A shared evaluator forms the open-loop
response from the lane's forward gain and finds its least distance to minus
one, and the lane's gain controller turns that margin into an attenuation code
and a canceller step-size code. An AHB-Lite slave on the fabric clock holds
the configuration and reads back the results. The plan has four lanes; this
implementation builds the accepted two-lane variant, with six SRAM macros a
lane, because four lanes synthesized to 168,760 cells (see
`runs/trial-synthesis.rst`).

![Final layout, run signoff-l2-closure](doc/layout.png)

The picture is the routed layout of run signoff-l2-closure (the flow of
commit 1267f25, unchanged since), drawn as cell density: the 5:1 strip of
4,914.72 x 982.80 um, each lane's two macro columns at its outer end, and the
logic between them and the centre.

**The design is signed off.** The whole sign-off run signoff-l2-closure on
that layout reads `SIGNOFF PASS`: all 29 groups that have something to judge
pass, among them slack in both modes at all three corners, DRC, LVS,
antennas, IR, clocks, electrical, crossings, equivalence, gate-level
simulation, coverage and mutants. Two targets of the specification that
sign-off does not judge stay open in `signoff/pending`: one lane's power,
which two lanes can't meet (52.7% of full load against 35%), and the margin's
0.1 dB resolution in the weakest bins at high gain.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its design files are those of
commit 147b53f; the commits since change documents and records only. Two
runs were made for it:

- `make signoff` from a clean clone of commit 3a5da65 with an empty build
  folder (26 minutes, `runs/make-signoff-3a5da65.txt`): the layout rebuilt
  byte for byte, the whole sign-off read `SIGNOFF PASS`, and every own check
  passed except power, which fails on the one-lane budget listed in
  `signoff/pending`.
- `signoff run signoff/lsm.toml --release` on the final layout (run
  release-1.0, `runs/release-1.0.txt`): `SIGNOFF PASS`, 30 groups passed, none
  failed.

For the closure round, which of its aims hold: the whole run reads
`SIGNOFF PASS`; the release of `hresetn` is timed and met at slow and fast
(recovery +7.449 ns, removal +1.291 ns); the electrical margins are reported
and every net keeps at least 10% at sign-off; `make signoff` exists and ran
once from a clean clone. The run record "Closure: the fabric reset,
electrical margins and the mutant score" gives the before-and-after table.

## Targets and results

Every figure below comes from the layout that the flow of commit 1267f25
builds (runs signoff-l2-closure and power-l2-closure), which the committed
files rebuild exactly, unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lanes | 4, or 2 if synthesis runs large | 2 | syn-l4, 6e71ed7 |
| Cells | 90,000 planned for two lanes, at most 180,000 | 89,284 synthesized, 106,300 placed | signoff-l2-closure |
| Outline | 5:1, 62% after tree and repair, die at most 4,831,000 um2 | 4,914.72 x 982.80 um (4.830 mm2), 62.1% | signoff-l2-closure |
| Throughput per lane | at least 64/7 MS/s | 9.1432 MS/s | bench workload |
| Latency, last sample to code | at most 7,000 cycles | 4,766 cycles | bench |
| Margin resolution | 0.1 dB, abs(L) -30 to +6 dB, G 0 to 90 dB | 0.057 dB worst where S_xx is at least 2^9 G; up to 3.9 dB below that for G above 48 dB (open) | model sweep, make accuracy-full |
| Setup, `func` | met at slow, typical and fast | +0.705 ns (slow) | signoff-l2-closure |
| Hold, `func` and `shift` | met at every corner | +0.089 ns (fast) | signoff-l2-closure |
| Setup, `shift` | met | +1.243 ns | signoff-l2-closure |
| `hresetn` release | timed on `hclk` | recovery +7.449 ns (slow), removal +1.291 ns (fast) | signoff-l2-closure |
| Port register skew | within 300 ps of the mean | 0.189 ns | signoff-l2-closure |
| Electrical margin | 10% inside slew and load limits | 15.2% slew, 16.2% load (sign-off, slow) | signoff-l2-closure, make margins |
| DRC, LVS, antennas | clean | clean (router: 0 violations) | signoff-l2-closure |
| IR drop | 1.6% at the workload's power | 0.389% (4.66 mV) | signoff-l2-closure |
| Full-load power | none | 100.9 mW (own), 104.9 mW (sign-off) | power-l2-closure, signoff-l2-closure |
| Idle cell power | at most 15% of full-load cell power | 6.6% | power-l2-closure |
| One-lane power | at most 35% of full load | 52.7% (open, never below 50% with two lanes) | power-l2-closure |
| Mutants | 85% and 70% in control | 86.7% (26 of 30) and 85% | signoff-l2-closure |
| Coverage | 90% lines and branches | 99.61% and 99.45% | signoff-l2-closure |
| Equivalence to the RTL | proved | synthesized and final netlists proved | signoff-l2-closure, make equiv |

The IR limit of 1.6% is the specification's 2% at 1.25 times full-load power,
since static drop scales with current. The sign-off run feeds each rail at the
six TopMetal1 taps that the chip gives, and the integration notes give the
share of the 2% that the block leaves to the chip.

The power budgets are judged on our own basis (`make power`). It takes a
steady-state window of each testbench run on the extracted final layout, the
timer's figure for the standard cells, and for each macro access the
Liberty's energy of the enable state at that clock edge (22.3 mW of macros at
full load). Sign-off takes the whole run and its own timer's figures, which
put the macro accesses at about a quarter and count most flip-flop clock
energy twice, so it gives 104.9, 56.6 and 7.7 mW where we give 100.9, 53.2
and 5.2 mW (`make power-signoff`, one run for each workload, runs
power-signoff-l2-closure). Neither counts glitch power. The run record "Power on one
basis" gives the split.

## What is closed and what is open

Closed: the specification, the reference model and its sweep, the RTL (frozen
at commit 8e1f859), the testbench (eleven runs, passing on the RTL and on the
synthesized and final netlists), the constraints of both modes, synthesis,
floorplan, macro and pin placement, the power grid, 20 stitched scan chains,
placement, the clock trees, routing, the ECO round with its electrical
margin, the GDS, the hand-off views, the power reports, the integration notes
and the whole sign-off run. Flat timing is sign-off's own timing for this flat
design, so there is no hierarchy script.

Open, in `signoff/pending`:

- One-lane power: 52.7% of full load against 35%. One of two lanes draws the
  shared part (5.5 mW) plus one lane (47.7 mW), so with two lanes built it is
  never below half. The budget was set for the plan's four lanes, for which
  the measured split gives an estimate of about 27%.
- Margin resolution: 0.1 dB is missed in the weakest bins when G is above
  48 dB. At G = 90 dB bins from S_xx = 2^17 (the rounding noise of a busy
  input) to 2^24 can be off by up to 3.9 dB, because S_xy is an integer at
  exponent 0. A `POWER_FLOOR` of 2^9 times the largest G in use keeps every
  judged bin within 0.1 dB (the specification, section Margin accuracy).

Known weaknesses:

- The extraction rules hold no corners, so the slow and fast SPEF views are
  the nominal extraction with its capacitance scaled by 1.12 and 0.88, as
  sign-off takes them, and are marked as estimates.
- Three bridge registers leave reset on `hresetn` itself. Their recovery and
  removal are timed, and the crossing stays listed as scheme "other", whose
  structure sign-off does not verify.
- Four mutants survive (2, 10, 25 and 29). Each was given a directed attempt,
  and none can change an output by our reading (the verification plan,
  section Mutants).
- Parts of the averager's shared update datapath are unused in the S_xx
  instance.
- Sign-off's power method differs from ours, as said above.

## Building and testing

The test command is

    make test

which runs the model's self-test and accuracy sweep and every unit testbench.
`make signoff` rebuilds every result from a clean checkout and judges it:
synthesis, the layout through the ECO round and the final stage
(`make final`, about four minutes), the hand-off views with their check, the
whole sign-off run (`signoff run signoff/lsm.toml`, about 20 minutes with
`-j 8`), and then the own checks on the final layout: the electrical margins
(`make margins`), the floorplan and scan checks, scan shift on the final
netlist (`make scan-sim`), the four-state reset check on the RTL and the
final netlist, and power for the three workloads (`make power`). Each step
runs even where an earlier one failed, and the target fails if any did; it
names the row of `signoff/pending` that lists a miss. Today it ends failing
on the one-lane power budget alone.

Other targets: `make place`, `make early` (early sign-off on the placed
layout), `make check-floorplan`, `make check-scan`, `make reset-check`,
`make equiv` (synthesized and final netlists against the RTL),
`make power-signoff` (sign-off's power for each workload),
`make accuracy-full` (the whole accuracy sweep, about a minute),
`make integration-tables` (the generated tables of the integration notes)
and `make picture`. Each own check has a `*-bad-input` target that shows it
failing on a bad input. `signoff run signoff/lsm.toml -D build=FOLDER` judges
a layout in another build folder.

CI (`.ci/run`, about 20 minutes) runs the test command, the source groups of
sign-off with mutants and coverage, the flow to the GDS, the layout groups of
sign-off (placement, macros, grid, routing, antenna, constrained, exceptions,
slack), the views, the electrical margins, equivalence, the early run and the
own checks.

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis tool, router and simulator named in `tools/`, whose
`README.rst` gives their versions and the step each one runs. Open tools draw
the pictures and merge the GDS. `build/` holds every product and is never
committed.

## Documents

- `doc/spec.rst`: the specification, with the number formats, schedule,
  clocking, power, DFT and floorplan.
- `doc/interface.rst`: ports, the AHB-Lite port, the register map, interrupt,
  BIST and read-back.
- `doc/integration.rst`: the pin table, clock arrival and port registers at
  each corner, port budgets, reset release, taps and static drop, power and
  the hand-off views.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the test plan and its results.
- `runs/runs.rst`: the runs table and their records.
