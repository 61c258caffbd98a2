# Kitchenet-LSM

Kitchenet-LSM is the loop-stability monitor of a four-channel DVB-T2
gap-filler, one flat block (level `lsm`) in IHP SG13G2 at 130 MHz. Each of
its four lanes captures 512-sample blocks of the transmitted reference and of
the echo canceller's residual, transforms both with a block-floating-point
FFT, and keeps averaged reference power and cross power for every bin. A
shared evaluator forms the open-loop response from the lane's forward gain
and finds its least distance to minus one, and the lane's gain controller
turns that margin into an attenuation code and a canceller step-size code. An
AHB-Lite slave on the fabric clock holds the configuration and reads back the
results. Release 2.0 builds the plan's four lanes with six SRAM macros a
lane, 24 in all. Releases 1.0 and 1.1 built the accepted two-lane variant.

![Final layout of release 2.0, run signoff-l4-r20](doc/layout.png)

The picture is the routed layout of run signoff-l4-r20 (release 2.0), drawn
as cell density: the 5:1 strip of 6,445.44 x 1,288.98 um, each lane's macro
column on its side away from the centre with its logic column beside it,
lanes 0 and 1 west and lanes 2 and 3 east of the 420 um centre.

**Release 2.0 is signed off.** The whole sign-off run signoff-l4-r20 on the
four-lane layout reads `SIGNOFF PASS`: all 30 groups that have something to
judge pass, among them the lock, the committed hand-off views, slack in both
modes at all three corners, DRC, LVS, antennas, IR, clocks, electrical,
crossings, equivalence, gate-level simulation, coverage and mutants. Both
power budgets are met (one lane 29.0% of full load, idle cells 6.7%). One
target of the specification that sign-off does not judge stays open in
`signoff/pending`: the margin's 0.1 dB resolution in the weakest bins at high
gain.

## Releases

No release is tagged; each is named by its commit. A release is rebuilt and
judged by checking out its commit and running `make signoff` with an empty
`build/` folder and the lock of its time beside the checkout.

- Release 2.0 is the landed commit that carries this README. Its design files
  (RTL, constraints, flow, synthesis script and sign-off configuration) have
  not changed since commit abb129d, whose layout the figures below come from.
  It builds `LANES` = 4. The RTL is unchanged since the freeze at commit
  3228df7 but for the default of `LANES` (commit 8330e1d), which is the RTL
  freeze of release 2.0. The four-lane outline is frozen at
  6,445.44 x 1,288.98 um (8.308 mm2), derived at 62% and 5:1 from the cell
  area of a four-lane run after the tree and repair (`runs/four-lane-floorplan.rst`).
- Release 1.1 (two lanes) is commit e148e70, with design files as at
  05f96c2. Its limits were the two-lane ones of that time (at most 180,000
  cells, die at most 4,831,000 um2), so it is rebuilt with `make signoff` in
  a clean checkout of e148e70 beside the lock of that time. Run so before
  release 2.0 began, it read `SIGNOFF PASS` with 30 groups, the lock among
  them, in 24 minutes, and every own check passed but the one-lane power,
  which two lanes can't meet (`runs/make-signoff-r11.txt` has the same run
  of 05f96c2 without the lock). That rebuild was not repeated here.
- Release 1.0 (two lanes) is commit 9612bb9 (design files as at 147b53f). Its
  record is `runs/closure-l2.rst`.

Runs made for release 2.0:

- the whole sign-off, `signoff run signoff/lsm.toml -j 8 --record`, on the
  layout that `make final` builds (run signoff-l4-r20, 32 minutes,
  `runs/signoff-l4-r20.txt`): `SIGNOFF PASS`, 30 groups passed, none failed;
- power for the three workloads on the counted-access basis of release 1.1
  (run power-l4-r20, `runs/power-l4-r20.txt`) and sign-off's own
  (runs power-signoff-l4-r20);
- `make signoff SIGNOFF_ARGS=--release` from a clean clone of 719605b
  beside the lock, with an empty `build/` folder (run make-signoff-r20,
  33 minutes, `runs/make-signoff-r20.txt`): the layout rebuilt byte for
  byte, the release run of sign-off read `SIGNOFF PASS` with 31 groups (the
  lock and the record among them), and every own check passed;
- the four-lane floorplan, its review and the layout runs
  (`runs/four-lane-floorplan.rst`, `doc/design_review.rst` findings 26 to 28).

| Figure | Release 1.1 (two lanes) | Release 2.0 (four lanes) |
|---|---|---|
| Lanes, SRAM macros | 2, 12 | 4, 24 |
| Synthesized cells (sign-off count) | 75,138 | 138,104 |
| Flip-flops | 11,572 | 21,534 |
| Cells placed | 88,518 | 161,679 |
| Cell area after the ECO | 1.454 mm2 | 2.686 mm2 |
| Die | 4,668.96 x 933.66 um (4.359 mm2) | 6,445.44 x 1,288.98 um (8.308 mm2) |
| Utilization | 62.0% | 62.1% |
| Setup slack, `func`, slow | +0.398 ns | +0.532 ns |
| Setup slack, `shift`, slow | +0.573 ns | +0.562 ns |
| Hold slack, fast | +0.110 ns | +0.089 ns |
| Wire length | 4.908 m | 8.765 m |
| IR drop at the taps (sign-off's power) | 0.288% | 0.595% |
| Full-load power (own, sign-off) | 78.78 mW, 74.60 mW | 154.75 mW, 143.64 mW |
| One lane, power and share of full load | 41.99 mW, 53.3% | 44.83 mW, 29.0% |
| Idle, power and cells' share of full-load cells | 4.97 mW, 8.8% | 7.35 mW, 6.7% |
| Worst latency | 4,766 cycles | 5,837 cycles |
| Mutants caught, all and control | 28 of 30, 18 of 20 | 29 of 30, 16 of 20 |

## Targets and results

Every figure below comes from the layout of release 2.0 that the committed
files rebuild (runs signoff-l4-r20 and power-l4-r20), unless the row names
another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lanes | 4, or 2 if synthesis runs large | 4 | signoff-l4-r20 |
| Cells | 110,000 planned, at most 220,000 | 138,104 synthesized, 161,679 placed | signoff-l4-r20 |
| Outline | 5:1, 62% after tree and repair, die at most 8,600,000 um2 | 6,445.44 x 1,288.98 um (8.308 mm2), 62.1% | signoff-l4-r20 |
| Throughput per lane | at least 64/7 MS/s | 9.1432 MS/s | bench workload |
| Latency, last sample to code | at most 7,000 cycles | 5,837 cycles, all four lanes closing together (6,024 by the schedule) | bench workload |
| Margin resolution | 0.1 dB, abs(L) -30 to +6 dB, G 0 to 90 dB | 0.057 dB worst where S_xx is at least 2^9 G; up to 3.9 dB below that for G above 48 dB (open) | model sweep, make accuracy-full |
| Setup, `func` | met at slow, typical and fast | +0.532 ns (slow) | signoff-l4-r20 |
| Hold, `func` and `shift` | met at every corner | +0.089 ns (fast) | signoff-l4-r20 |
| Setup, `shift` | met | +0.562 ns (slow) | signoff-l4-r20 |
| Recovery and removal, `hresetn` among them | met | recovery +0.562 ns (`shift`, slow), removal +0.190 ns (fast), worst of all resets | signoff-l4-r20 |
| Port register skew | within 300 ps of the mean | 0.144 ns | signoff-l4-r20 |
| Electrical margin | 10% inside slew and load limits | 10.1% slew, 31.7% load (sign-off, slow); 21.6% and 38.3% on the flow's wires (make margins) | signoff-l4-r20 |
| DRC, LVS, antennas | clean | clean (router: 0 violations) | signoff-l4-r20 |
| IR drop | 1.6% at the workload's power | 0.595% (7.14 mV) at sign-off's 143.6 mW, 0.64% at our 154.75 mW | signoff-l4-r20 |
| Full-load power | none | 154.75 mW (own), 143.64 mW (sign-off) | power-l4-r20, signoff-l4-r20 |
| Idle cell power | at most 15% of full-load cell power | 6.67% | power-l4-r20 |
| One-lane power | at most 35% of full load | 28.97% | power-l4-r20 |
| Mutants | 85% and 70% in control | 96.7% (29 of 30) and 80% (16 of 20) | signoff-l4-r20 |
| Coverage | 90% lines and branches | 99.61% and 99.46% | signoff-l4-r20 |
| Equivalence to the RTL | proved | `make equiv` proves the synthesized netlist equal to the RTL and the final netlist equal to the synthesized one, both in full; sign-off proves the final netlist equal to the synthesized one, and to the RTL except 662 of 70,957 compare points, which rest on random simulation | make equiv, signoff-l4-r20 |

The IR limit of 1.6% is the specification's 2% at 1.25 times full-load power,
since static drop scales with current. The sign-off run feeds each rail at the
six TopMetal1 taps that the chip gives, and the integration notes give the
share of the 2% that the block leaves to the chip.

The power budgets are judged on our own basis (`make power`). It takes a
steady-state window of each testbench run on the extracted final layout, the
timer's figure for the standard cells, and for each macro access the
Liberty's energy of the enable state at that clock edge (44.7 mW of macros at
full load). Sign-off takes the whole run and its own timer's figures, which
put the macro accesses at about a quarter and count most flip-flop clock
energy twice, and it gives 143.6, 45.5 and 10.6 mW where we give 154.75,
44.83 and 7.35 mW (`make power-signoff`, one run for each workload, runs
power-signoff-l4-r20). Neither counts glitch power. The run record
"Power on one basis" gives the split.

## What is closed and what is open

Closed: the specification, the reference model and its sweep, the RTL (frozen
at commit 3228df7, four lanes by default since release 2.0), the testbench at
four lanes (eleven runs, passing on the RTL and on the synthesized and final
netlists), the constraints of both modes, synthesis, the four-lane floorplan
and its review, macro and pin placement, the power grid, 20 stitched scan
chains, placement, the clock trees, routing, the two ECO rounds with their
electrical margin, the GDS, the hand-off views (committed in `handoff/` and
held by sign-off's `rebuilt` group), the power reports with both budgets met,
the integration notes and the whole sign-off run. Flat timing is sign-off's
own timing for this flat design, so there is no hierarchy script.

Open, in `signoff/pending`: nothing. The margin's 0.1 dB resolution, open
through release 2.0, is met over the rated range at every gain since the S_xy
format of release 2.1 (`make accuracy-full`).

Known weaknesses:

- Below the rated range (S_xx under 2^17, a nearly silent input) the margin
  is not resolved to 0.1 dB, because S_xx's own average keeps no fraction
  there (0.63 dB in the specification's example, up to 4.1 dB for noise-like
  bins at 2^6). `POWER_FLOOR` = 2^17 keeps the evaluator to the rated range;
  the reset value 0 judges every bin.
- Two averager cases of the S_xy review (the update that steps the exponent
  up from two mantissas of -2^28, and alignment shifts of 48 and more) are
  checked in the model's self-test only; no averager unit-bench vector
  compares the RTL on them yet.
- The flow's electrical check reads sign-off's wires (capacitance scaled as
  sign-off scales it, the kit's cut resistance) but its slew stays about
  3 points above sign-off's (`runs/slew-margin.rst`), so the ECO's 20% gives
  about 18% at sign-off.
- The extraction rules hold no corners, so the slow and fast SPEF views are
  the nominal extraction with its capacitance scaled by 1.12 and 0.88, as
  sign-off takes them, and are marked as estimates.
- Sign-off's RTL check is not a full proof: 662 of 70,957 compare points
  (the averager's cross sum, `g_lane[*].u_lane.u_averager.u_cross.sum[*]`)
  rest on 20,000 random cycles (342 of 37,911 with two lanes). `make equiv`
  proves the synthesized netlist against the RTL and the final netlist
  against the synthesized one in full. The direct proof of the final netlist
  against the RTL gives no answer since release 1.1 (`tools/README.rst`).
- Three bridge registers leave reset on `hresetn` itself. Their recovery and
  removal are timed, and the crossing stays listed as scheme "other", whose
  structure sign-off does not verify.
- One mutant survives in the whole score (25, the test pin of a load gate) and
  four in the control score (93, 100, 107 and 110). None changes an output
  that the bench can see through the ports, and sign-off refuses a bench that
  looks inside the design; the verification plan, section Mutants, names the
  check each would need.
- The floorplan has no region fences. On the trial outline the placer split
  lane 2's residual FFT multiplier between its channels and lane 3's logic
  column (-0.369 ns at placement); on the frozen outline every multiplier has
  at least +0.52 ns at placement, but nothing keeps a lane's cells in its
  region.
- The capture input registers of each lane sit at the macro pins in the
  datapath channel, up to about 700 um from their pins over the logic column,
  so the input ports carry hold buffers and long wires. The second ECO round
  keeps them inside the 20% electrical margin.
- With four lanes the bench has no lane at or above `LANES`, so the checks of
  unmapped lane registers and of zero read-back only act in a two-lane build.
- Sign-off's power method differs from ours, as said above, so its static
  drop is scaled to our full load in the documents.

## Building and testing

The test command is

    make test

which runs the model's self-test and accuracy sweep and every unit testbench.
`make signoff` rebuilds every result from a clean checkout and judges it:
synthesis, the layout through the ECO rounds and the final stage
(`make final`, about five minutes at eight threads), the hand-off views with
their check, the whole sign-off run (`signoff run signoff/lsm.toml`, about
30 minutes with `-j 8`), and then the own checks on the final
layout: the electrical margins (`make margins`), the floorplan and scan
checks, scan shift on the final netlist (`make scan-sim`), the four-state
reset check on the RTL and the final netlist, and power for the three
workloads with both budgets (`make power`). Each step runs even where an
earlier one failed, and the target fails if any did; it names the row of
`signoff/pending` that lists a miss. From a clean clone of release 2.0 it passes
every step in 33 minutes (run make-signoff-r20).

Other targets: `make place`, `make early` (early sign-off on the placed
layout), `make check-floorplan`, `make check-scan`, `make reset-check`,
`make equiv` (synthesized netlist against the RTL, final against synthesized),
`make power-signoff` (sign-off's power for each workload),
`make accuracy-full` (the whole accuracy sweep, about a minute),
`make synth-units` (cells, flip-flops and area of each unit),
`make handoff` (renews the committed hand-off views from the build),
`make integration-tables` (the generated tables of the integration notes)
and `make picture`. Each own check has a `*-bad-input` target that shows it
failing on a bad input. `signoff run signoff/lsm.toml -D build=FOLDER` judges
a layout in another build folder, and `make ... LANES=2` builds the two-lane
variant.

CI (`.ci/run`, about 25 minutes; 14 steps passed in 1,538 s on a clean clone of 4ab7238) runs the test command, the source
groups of sign-off with mutants and coverage, the flow to the GDS, the layout
groups of sign-off (placement, macros, grid, routing, antenna, constrained,
exceptions, slack), the views with sign-off's `rebuilt` group, the
electrical margins, equivalence, the early run and the own checks.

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
- `handoff/`: the committed hand-off views of the release layout.
- `runs/runs.rst`: the runs table and their records.
