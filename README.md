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
results. Releases 2.0 to 2.2 build the plan's four lanes with six SRAM
macros a lane, 24 in all. Release 2.1 stores S_xy with a biased exponent so
that the margin is resolved to 0.1 dB over the whole rated range, and release
2.2 is the base for tape-out: it carries spare cells for metal-only fixes and
an `ID` register with an interface version and a metal revision. Releases 1.0
and 1.1 built the accepted two-lane variant.

![Final layout of release 2.2, run signoff-l4-r22](doc/layout.png)

The picture is the routed layout of run signoff-l4-r22 (release 2.2), drawn
as cell density: the 5:1 strip of 6,445.44 x 1,288.98 um, each lane's macro
column on its side away from the centre with its logic column beside it,
lanes 0 and 1 west and lanes 2 and 3 east of the 420 um centre.

**Release 2.2 is signed off.** The whole sign-off run signoff-l4-r22
(`signoff run signoff/lsm.toml --record` on the layout that `make final`
builds) reads `SIGNOFF PASS`: all 30 groups
that have something to judge pass, among them the lock, the committed
hand-off views, the die area goal of the frozen outline, slack in both modes
at all three corners, DRC, LVS, antennas, IR, clocks, electrical, crossings,
equivalence, gate-level simulation, coverage and mutants. The layout holds
157 spare groups (3,615 cells, 1.72% of the cell area), and every logic cell
has a group within 220 um. Nothing is left in `signoff/pending`. The
integration notes give the spare list and the procedure of a metal-only fix
(section Metal-only fixes).

## Releases

No release is tagged; each is named by its commit. A release is rebuilt and
judged by checking out its commit and running `make signoff` with an empty
`build/` folder and the lock of its time beside the checkout.

- Release 2.2 is the landed commit that carries this README. Its design files
  (RTL, constraints, flow, synthesis script, hand-off views and sign-off
  configuration) are those of commit 8398d4c, whose layout the figures below
  come from; later commits change documents and records only. Run
  signoff-l4-r22 judged the same routed layout built at 03b4ec5, whose GDS
  still carried record dates. Commit 1bf1cb7 writes the GDS without them,
  and 8398d4c shares two procedures of the flow scripts; a rebuild from
  synthesis at 8398d4c gives the same DEF and the GDS digest of the
  integration notes. Its RTL freeze is commit e425ed1 (the
  `ID` fields), and its GDS has the sha256 digest given in the integration
  notes, which a later metal-only fix starts from (`runs/release-2.2.rst`).
- Release 2.1 is commit a994ad3, with design files as at c674e3f. It is
  rebuilt with `make signoff` in a clean checkout of a994ad3 beside the lock,
  which is unchanged since. Its RTL freeze is commit 1ebf25c, which biases
  the S_xy exponent by 24 (`runs/release-2.1.rst`). That rebuild was not
  repeated in the session of release 2.2.
- Release 2.0 is commit 5ebce9a, with design files as at abb129d. It is
  rebuilt with `make signoff` in a clean checkout of 5ebce9a beside the lock;
  the present lock's die goal (at most 8,308,100 um2) is its own outline, so
  it still passes there. It builds `LANES` = 4. The RTL is unchanged since the freeze at commit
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

Runs made for release 2.2:

- the whole sign-off `signoff run signoff/lsm.toml -j 8 --record` on the
  layout that `make final` builds (run signoff-l4-r22, 31 minutes,
  `runs/signoff-l4-r22.txt`), reading `SIGNOFF PASS` with 30 groups; the
  first whole run of the layout with spares (before the ECO's second hold
  repair) failed hold by 0.016 ns at one input register
  (`runs/release-2.2.rst`);
- `make signoff` in a clean clone of eab82f6 beside the lock, with an empty
  `build/` folder (run make-signoff-r22, 47 minutes with CI's dry run beside
  it, `runs/make-signoff-r22.txt`): the layout (DEF identical to the
  development build), the whole sign-off reading `SIGNOFF PASS` with 31
  groups (the lock and the record among them), and every own check passing;
  its GDS differed from the development build's only in record dates, which
  led to 1bf1cb7;
- `make signoff` again in a clean clone of 8e5b34e (run make-signoff-r22b,
  48 minutes with CI's dry run beside it, `runs/make-signoff-r22b.txt`):
  `SIGNOFF PASS` with 31 groups, every own check passing, and the GDS digest
  of the integration notes, which the development build and CI's build of
  1d4052e also gave;
- power for the three workloads (run power-l4-r22, `runs/power-l4-r22.txt`)
  and sign-off's own (runs power-signoff-l4-r22);
- the layout without spares for comparison (`NO_SPARES=1`, run nospare-r22,
  sign-off's slack, electrical and placement groups);
- the review of the spare plan and the `ID` fields (`doc/design_review.rst`
  findings 48 to 68), the averager unit vectors of review 44 and 45, and
  sign-off's bench, coverage and mutants groups on the new RTL (run
  signoff-fn, `doc/verification.rst`).

Runs made for release 2.1:

- `make signoff SIGNOFF_ARGS=--record` in a clean clone of c674e3f beside the
  lock, with an empty `build/` folder (run make-signoff-r21): the layout
  (DEF and netlist identical to the development build), the whole sign-off
  `signoff run signoff/lsm.toml -j 8 --record` (run signoff-l4-r21, 33
  minutes, `runs/signoff-l4-r21.txt`) reading `SIGNOFF PASS` with 30 groups,
  and the own checks (`runs/make-signoff-r21.txt`);
- power for the three workloads on the basis of release 2.0 (run
  power-l4-r21, the power step of make-signoff-r21, `runs/power-l4-r21.txt`)
  and sign-off's own (runs power-signoff-l4-r21);
- `make accuracy-full` (`model/accuracy_full.txt`) and the review of the
  format change (`doc/design_review.rst` findings 41 to 47);
- the slew margin of the flow against sign-off's (`runs/slew-margin.rst`).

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

| Figure | Release 1.1 (two lanes) | Release 2.0 | Release 2.1 | Release 2.2 |
|---|---|---|---|---|
| Lanes, SRAM macros | 2, 12 | 4, 24 | 4, 24 | 4, 24 |
| Synthesized cells (sign-off's `synth_cells`) | 75,138 | 138,104 | 138,057 | 137,709 |
| Flip-flops | 11,572 | 21,534 | 21,534 | 21,534, and 314 spares |
| Cells placed (sign-off's `placed_cells`) | | | 161,219 | 166,526, of them 3,615 spares |
| Cell area after the ECO | 1.454 mm2 | 2.686 mm2 | 2.683 mm2 | 2.746 mm2, 2.699 mm2 without the spares |
| Die | 4,668.96 x 933.66 um (4.359 mm2) | 6,445.44 x 1,288.98 um (8.308 mm2) | the same | the same |
| Utilization | 62.0% | 62.1% | 62.0% | 62.8%, 62.2% without the spares |
| Setup slack, `func`, slow | +0.398 ns | +0.532 ns | +0.476 ns | +0.349 ns |
| Setup slack, `shift`, slow | +0.573 ns | +0.562 ns | +0.394 ns | +0.975 ns |
| Hold slack, fast | +0.110 ns | +0.089 ns | +0.099 ns | +0.105 ns |
| Slew margin at sign-off, slow | | 10.1% | 20.7% | 20.1% |
| Wire length | 4.908 m | 8.765 m | 8.765 m | 8.654 m |
| IR drop at the taps (sign-off's power) | 0.288% | 0.595% | 0.606% | 0.617% |
| Full-load power (own, sign-off) | 78.78 mW, 74.60 mW | 154.75 mW, 143.64 mW | 154.41 mW, 143.22 mW | 156.38 mW, 145.16 mW |
| One lane, power and share of full load | 41.99 mW, 53.3% | 44.83 mW, 29.0% | 44.51 mW, 28.8% | 45.86 mW, 29.3% |
| Idle, power and cells' share of full-load cells | 4.97 mW, 8.8% | 7.35 mW, 6.7% | 7.14 mW, 6.5% | 7.40 mW, 6.6% |
| Margin error over the rated range | 3.9 dB | 3.9 dB | 0.030 dB | 0.030 dB |
| Worst latency | 4,766 cycles | 5,837 cycles | 5,837 cycles | 5,837 cycles |
| Mutants caught, all and control | 28 of 30, 18 of 20 | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 |
| `ID` | 0x4C534D01 | 0x4C534D01 | 0x4C534D01 | 0x4C534D02 |

Figures of releases 2.1 and 2.2 are sign-off's own (`report.json` of runs
signoff-l4-r21 and signoff-l4-r22); the README of release 2.1 gave 138,060
synthesized cells and 161,242 cells from rounded prints and another count.
The figures without the spares take the spare check's cells and area off the
same layout. A layout built without spares (`NO_SPARES=1`, run nospare-r22)
placed 163,854 cells in 2.683 mm2 (62.0%) and read +0.145 ns of setup in lane
0's residual FFT multiplier, +0.046 ns of hold (with the ECO before its second hold repair) and a 16.8%
slew margin, so
the spares cost no timing that placement's own spread does not hide.

## Targets and results

Every figure below comes from the layout of release 2.2 that the committed
files rebuild (runs signoff-l4-r22 and make-signoff-r22), unless the row
names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lanes | 4, or 2 if synthesis runs large | 4 | signoff-l4-r22 |
| Cells | 110,000 planned, at most 220,000 | 137,709 synthesized, 166,526 placed (3,615 of them spares) | signoff-l4-r22 |
| Outline | 5:1, 62% after tree and repair, die at most 8,308,100 um2 (the frozen outline) | 6,445.44 x 1,288.98 um (8,308,043 um2), 62.8% with the spares, 62.2% without | signoff-l4-r22 |
| Throughput per lane | at least 64/7 MS/s | 9.1432 MS/s | bench workload |
| Latency, last sample to code | at most 7,000 cycles | 5,837 cycles, all four lanes closing together (6,024 by the schedule) | bench workload |
| Margin resolution | 0.1 dB, abs(L) -30 to +6 dB, G 0 to 90 dB | 0.030 dB worst over the rated range (S_xx from 2^17 up) at every gain code, with abs(1 + L) at least 0.196; S_xx's averaging adds up to 0.053 dB at 2^17 (model self-test) | make accuracy-full, make test |
| Setup, `func` | met at slow, typical and fast | +0.349 ns (slow, lane 0's reference FFT multiplier) | signoff-l4-r22 |
| Hold, `func` and `shift` | met at every corner | +0.105 ns (fast, `ahb_haddr[6]` to the bridge) | signoff-l4-r22 |
| Setup, `shift` | met | +0.975 ns (slow, `hresetn` to the bridge) | signoff-l4-r22 |
| Recovery and removal, `hresetn` among them | met | recovery +0.406 ns (`shift`, slow), removal +0.223 ns (fast), worst of all resets | signoff-l4-r22 |
| Port register skew | within 300 ps of the mean | 0.096 ns | signoff-l4-r22 |
| Electrical margin | 10% inside slew and load limits | 20.1% slew, 27.4% load (sign-off, slow); 20.9% and 28.1% on sign-off's wires in the flow (make margins) | signoff-l4-r22 |
| DRC, LVS, antennas | clean | clean (router: 0 violations), spares' open outputs and tied inputs included | signoff-l4-r22 |
| IR drop | 1.6% at the workload's power | 0.617% (7.41 mV) at sign-off's 145.2 mW, 0.66% at our 156.38 mW | signoff-l4-r22 |
| Full-load power | none | 156.38 mW (own), 145.16 mW (sign-off) | power-l4-r22, signoff-l4-r22 |
| Idle cell power | at most 15% of full-load cell power | 6.62% (sign-off's figures: idle 7.4% of full load) | power-l4-r22, power-signoff-l4-r22 |
| One-lane power | at most 35% of full load | 29.33% (sign-off's figures: 32.0%) | power-l4-r22, power-signoff-l4-r22 |
| Mutants | 85% and 70% in control | 96.7% (29 of 30) and 80% (16 of 20) | signoff-l4-r22 |
| Coverage | 90% lines and branches | 99.61% and 99.46% | signoff-l4-r22 |
| Equivalence to the RTL | proved | `make equiv` proves the synthesized netlist equal to the RTL and the final netlist equal to the synthesized one, both in full; sign-off proves the final netlist equal to the synthesized one, and to the RTL except 661 of 70,957 compare points, which rest on random simulation | make equiv (release 2.2 layout), signoff-l4-r22 |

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
energy twice, and it gives 145.16, 46.44 and 10.68 mW where we give 156.38,
45.86 and 7.40 mW (`runs/power-l4-r22.txt`; sign-off's one-lane and idle
figures from its power group run once for each workload, as
`make power-signoff` does, runs power-signoff-l4-r22). Neither counts glitch
power. The run record
"Power on one basis" gives the split.

## What is closed and what is open

Closed: the specification, the reference model and its sweep (the margin's
0.1 dB over the rated range since release 2.1), the RTL (frozen at commit
e425ed1 for release 2.2), the testbench at
four lanes (eleven runs, passing on the RTL and on the synthesized and final
netlists), the constraints of both modes, synthesis, the four-lane floorplan
and its review, macro and pin placement, the power grid, 20 stitched scan
chains, placement, the spare groups with their list and checks, the clock trees with
room for one more flip-flop on every leaf, routing, the two ECO rounds with
their electrical margin, the GDS, the hand-off views (committed in `handoff/` and
held by sign-off's `rebuilt` group), the power reports with both budgets met,
the integration notes and the whole sign-off run. Flat timing is sign-off's
own timing for this flat design, so there is no hierarchy script.

Open, in `signoff/pending`: nothing. The margin's 0.1 dB resolution, open
through release 2.0, is met over the rated range at every gain since the S_xy
format of release 2.1 (`make accuracy-full`).

Known weaknesses:

- The spare checks judge the base layout only. They take no list of used
  spares yet, so a fixed layout fails them until the first fix adds one.
  No check traces each metal revision tie cell through the read multiplexer
  to `reg_rdata`; the spare check holds that each drives a loaded net of its
  own, and the revision bits' pins sit on Metal1, so a revision bump changes
  Metal1 and Via1. The groups carry no spare antenna diode.
- The tightest path, lane 0's reference FFT multiplier, has +0.349 ns, less
  than a spare gate 130 um away costs (0.35 to 0.45 ns), so a fix inside the
  FFT's multiplier would need new base layers; the averager and evaluator
  have 0.9 ns and more (`runs/release-2.2.rst`).
- The reference model stops on an S_xx of 0 updated with P = 1 at an
  averaging shift of 2 or more, where the RTL writes the word 0
  (verification plan, known misses).

- Below the rated range (S_xx under 2^17, a nearly silent input) the margin
  is not resolved to 0.1 dB, because S_xx's own average keeps no fraction
  there (0.63 dB in the specification's example, up to 4.1 dB for noise-like
  bins at 2^6). `POWER_FLOOR` = 2^17 keeps the evaluator to the rated range;
  the reset value 0 judges every bin.
- The flow's electrical check reads sign-off's wires (capacitance scaled as
  sign-off scales it, the kit's cut resistance), but its extraction is not
  sign-off's own: on the release 2.0 layout its slew read up to 3 points
  above sign-off's (`runs/slew-margin.rst`). On release 2.1 both read 20.7%.
- The extraction rules hold no corners, so the slow and fast SPEF views are
  the nominal extraction with its capacitance scaled by 1.12 and 0.88, as
  sign-off takes them, and are marked as estimates.
- Sign-off's RTL check is not a full proof: 661 of 70,957 compare points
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
layout: the electrical margins (`make margins`), the floorplan, scan and
spare checks, scan shift on the final netlist (`make scan-sim`), the four-state
reset check on the RTL and the final netlist, and power for the three
workloads with both budgets (`make power`). Each step runs even where an
earlier one failed, and the target fails if any did; it names the row of
`signoff/pending` that lists a miss. From a clean clone it passes
every step in 48 minutes with CI's dry run beside it (release 2.2, runs
make-signoff-r22 and make-signoff-r22b; release 2.0 took 33 minutes alone, run make-signoff-r20).

Other targets: `make place`, `make early` (early sign-off on the placed
layout), `make check-floorplan`, `make check-scan`, `make reset-check`,
`make equiv` (synthesized netlist against the RTL, final against synthesized),
`make power-signoff` (sign-off's power for each workload),
`make accuracy-full` (the whole accuracy sweep, about a minute),
`make spare-check` and `make spare-list` (the spare check and the generated
spare lists of the integration notes),
`make synth-units` (cells, flip-flops and area of each unit),
`make handoff` (renews the committed hand-off views from the build),
`make integration-tables` (the generated tables of the integration notes)
and `make picture`. Each own check has a `*-bad-input` target that shows it
failing on a bad input. `signoff run signoff/lsm.toml -D build=FOLDER` judges
a layout in another build folder, and `make ... LANES=2` builds the two-lane
variant.

CI (`.ci/run`, about 25 to 35 minutes; 15 steps passed in 2,045 s on a clean
clone of 1d4052e, beside a make signoff run) runs the test command, the source
groups of sign-off with mutants and coverage, the flow to the GDS, the layout
groups of sign-off (placement, macros, grid, routing, antenna, constrained,
exceptions, slack), the views with sign-off's `rebuilt` group, the
electrical margins, equivalence, the early run and the own checks, the spare
check among them.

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
