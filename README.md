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
lane. Four lanes first synthesized to 168,760 cells (`runs/trial-synthesis.rst`);
after the area recovery of release 1.1 they synthesize to 138,128
(`runs/area-recovery.rst`).

![Final layout of release 1.1, run signoff-l2-r11](doc/layout.png)

The picture is the routed layout of run signoff-l2-r11 (release 1.1), drawn
as cell density: the 5:1 strip of 4,668.96 x 933.66 um, each lane's two macro
columns at its outer end, and the logic between them and the centre.

**Release 1.1 is signed off.** The whole sign-off run signoff-l2-r11 on its
layout reads `SIGNOFF PASS`: all 29 groups that have something to judge pass,
among them slack in both modes at all three corners, DRC, LVS, antennas, IR,
clocks, electrical, crossings, equivalence, gate-level simulation, coverage
and mutants. Two targets of the specification that sign-off does not judge
stay open in `signoff/pending`: one lane's power, which two lanes can't meet
(53.3% of full load against 35%), and the margin's 0.1 dB resolution in the
weakest bins at high gain.

## Releases

No release is tagged; each is named by its commit. A release is rebuilt and
judged by checking out its commit and running `make signoff` with an empty
`build/` folder.

- Release 1.1 is the landed commit that carries this README. Its design files
  (RTL, constraints, flow, synthesis script and sign-off configuration) are
  those of commit 05f96c2, from which `make signoff` ran. It holds the area
  recovery: the same function in 75,150 synthesized cells for two lanes instead of 89,296, and a
  four-lane synthesis of 138,128 cells instead of 165,191. The RTL freeze was
  lifted for this job, with that reason, and is declared again at commit
  3228df7, the last commit that changed `rtl/`. The outline was derived again
  at 62% and 5:1 from the new cell area after the tree and repair.
- Release 1.0 is commit 9612bb9 (design files as at 147b53f). Its record is
  `runs/closure-l2.rst`; `make signoff` of 3a5da65 rebuilt it byte for byte
  and read `SIGNOFF PASS` (`runs/make-signoff-3a5da65.txt`).

Runs made for release 1.1 (`runs/area-recovery.rst`):

- the whole sign-off, `signoff run signoff/lsm.toml -j 8 --record`, on the
  layout that `make final` builds (run signoff-l2-r11,
  `runs/signoff-l2-r11.txt`): `SIGNOFF PASS`, 29 groups passed, none failed;
- power for the three workloads on the counted-access basis of release 1.0
  (run power-l2-r11) and sign-off's own (runs power-signoff-l2-r11);
- `make signoff` from a clean clone of 05f96c2 with an empty `build/` folder
  (run make-signoff-r11, 25 minutes, `runs/make-signoff-r11.txt`): the layout
  rebuilt byte for byte, the whole sign-off read `SIGNOFF PASS` (the lock
  check has nothing to compare in a clone on its own), and every
  own check passed except power, which fails on the one-lane budget listed
  in `signoff/pending`;
- the four-lane placement trial (run place-l4-r11,
  `runs/place-lanes4-r11.txt`, picture `doc/layout-lanes4-trial.png`).

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Synthesized cells, two lanes (sign-off count) | 89,284 | 75,138 |
| Flip-flops, two lanes | 14,091 | 11,572 |
| Synthesized cells, four lanes | 165,191 | 138,128 |
| Cells placed | 106,300 | 88,518 |
| Cell area after the ECO | 1.748 mm2 | 1.454 mm2 |
| Die | 4,914.72 x 982.80 um (4.830 mm2) | 4,668.96 x 933.66 um (4.359 mm2) |
| Utilization | 62.1% | 62.0% |
| Setup slack, `func`, slow | +0.705 ns | +0.398 ns |
| Setup slack, `shift`, slow | +1.243 ns | +0.573 ns |
| Hold slack, fast | +0.089 ns | +0.110 ns |
| Wire length | 5.819 m | 4.908 m |
| IR drop at the taps | 0.389% | 0.288% |
| Full-load power (own, sign-off) | 100.90 mW, 104.90 mW | 78.78 mW, 74.60 mW |
| One lane, power and share of full load | 53.19 mW, 52.7% | 41.99 mW, 53.3% |
| Idle, power and cells' share of full-load cells | 5.19 mW, 6.6% | 4.97 mW, 8.8% |
| Mutants caught | 26 of 30 | 28 of 30 |

## Targets and results

Every figure below comes from the layout of release 1.1 that the committed
files rebuild (runs signoff-l2-r11 and power-l2-r11), unless the row names
another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lanes | 4, or 2 if synthesis runs large | 2 | syn-l4, trial synthesis |
| Cells | 90,000 planned for two lanes, at most 180,000 | 75,138 synthesized, 88,518 placed | signoff-l2-r11 |
| Four-lane synthesis | at most 140,000 (area recovery goal) | 138,128 | syn-l4-r11 |
| Outline | 5:1, 62% after tree and repair, die at most 4,831,000 um2 | 4,668.96 x 933.66 um (4.359 mm2), 62.0% | signoff-l2-r11 |
| Throughput per lane | at least 64/7 MS/s | 9.1432 MS/s | bench workload |
| Latency, last sample to code | at most 7,000 cycles | 4,766 cycles | bench |
| Margin resolution | 0.1 dB, abs(L) -30 to +6 dB, G 0 to 90 dB | 0.057 dB worst where S_xx is at least 2^9 G; up to 3.9 dB below that for G above 48 dB (open) | model sweep, make accuracy-full |
| Setup, `func` | met at slow, typical and fast | +0.398 ns (slow) | signoff-l2-r11 |
| Hold, `func` and `shift` | met at every corner | +0.110 ns (fast) | signoff-l2-r11 |
| Setup, `shift` | met | +0.573 ns | signoff-l2-r11 |
| Recovery and removal, `hresetn` among them | met | recovery +2.297 ns (slow), removal +0.208 ns (fast), worst of all resets | signoff-l2-r11 |
| Port register skew | within 300 ps of the mean | 0.122 ns | signoff-l2-r11 |
| Electrical margin | 10% inside slew and load limits | 16.8% slew, 26.8% load (sign-off, slow) | signoff-l2-r11 |
| DRC, LVS, antennas | clean | clean (router: 0 violations) | signoff-l2-r11 |
| IR drop | 1.6% at the workload's power | 0.288% (3.45 mV) | signoff-l2-r11 |
| Full-load power | none | 78.78 mW (own), 74.60 mW (sign-off) | power-l2-r11, signoff-l2-r11 |
| Idle cell power | at most 15% of full-load cell power | 8.8% | power-l2-r11 |
| One-lane power | at most 35% of full load | 53.3% (open, never below 50% with two lanes) | power-l2-r11 |
| Mutants | 85% and 70% in control | 93.3% (28 of 30) and 90% | signoff-l2-r11 |
| Coverage | 90% lines and branches | 99.61% and 99.46% | signoff-l2-r11 |
| Equivalence to the RTL | proved | `make equiv` proves the synthesized netlist equal to the RTL and the final netlist equal to the synthesized one, both in full; sign-off proves the final netlist equal to the synthesized one, and the synthesized one to the RTL except 342 of 37,911 compare points, which rest on random simulation | make equiv, signoff-l2-r11 |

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
energy twice, and it gives 74.60, 41.30 and 7.35 mW where we give 78.78, 41.99
and 4.97 mW (`make power-signoff`, one run for each workload, runs
power-signoff-l2-r11). Neither counts glitch power. The run record "Power on one
basis" gives the split.

## What is closed and what is open

Closed: the specification, the reference model and its sweep, the RTL (frozen
again at commit 3228df7 after the area recovery), the testbench (eleven runs,
passing on the RTL and on the synthesized and final netlists), the
constraints of both modes, synthesis, floorplan, macro and pin placement, the
power grid, 20 stitched scan chains, placement, the clock trees, routing, the
ECO round with its electrical margin, the GDS, the hand-off views, the power
reports, the integration notes, the whole sign-off run, and the area recovery
with its four-lane synthesis of 138,128 cells. Flat timing is sign-off's own
timing for this flat design, so there is no hierarchy script.

Open, in `signoff/pending`:

- One-lane power: 53.3% of full load against 35%. One of two lanes draws the
  shared part (5.2 mW) plus one lane (36.8 mW), so with two lanes built it is
  never below half. The budget was set for the plan's four lanes, for which
  the measured split gives an estimate of about 27.6%. The four-lane build is
  the next job.
- Margin resolution: 0.1 dB is missed in the weakest bins when G is above
  48 dB. At G = 90 dB bins from S_xx = 2^17 (the rounding noise of a busy
  input) to 2^24 can be off by up to 3.9 dB, because S_xy is an integer at
  exponent 0. A `POWER_FLOOR` of 2^9 times the largest G in use keeps every
  judged bin within 0.1 dB (the specification, section Margin accuracy).

Known weaknesses:

- The extraction rules hold no corners, so the slow and fast SPEF views are
  the nominal extraction with its capacitance scaled by 1.12 and 0.88, as
  sign-off takes them, and are marked as estimates.
- Sign-off's RTL check is not a full proof: 342 of 37,911 compare points (the
  averager's cross sum, `g_lane[*].u_lane.u_averager.u_cross.sum[*]`) rest on
  20,000 random cycles. `make equiv` proves the synthesized netlist against
  the RTL and the final netlist against the synthesized one in full. The
  direct proof of the final netlist against the RTL gives no answer since
  release 1.1 (`tools/README.rst`).
- Three bridge registers leave reset on `hresetn` itself. Their recovery and
  removal are timed, and the crossing stays listed as scheme "other", whose
  structure sign-off does not verify.
- Two mutants survive in the whole score (24, the test pin of one FFT load
  gate stuck at 1, and 32) and two in the control score (98 and 101). The
  locked testbench can't reach them; the verification plan, section Mutants,
  names the test each needs.
- In the four-lane placement trial the FFT multiplier's second stage is the
  worst path (-0.842 ns before the tree and repair, two long nets of lane 2).
  The four-lane build must watch it.
- The margin run passes without its floor case when that case file is
  missing (the verification plan). The bench is locked in this job.
- Sign-off's power method differs from ours, as said above. In release 1.1
  its full-load figure is 4% below ours, so its static drop stands for our
  full load only when scaled up by that much (0.304%).

## Building and testing

The test command is

    make test

which runs the model's self-test and accuracy sweep and every unit testbench.
`make signoff` rebuilds every result from a clean checkout and judges it:
synthesis, the layout through the ECO round and the final stage
(`make final`, about two minutes at eight threads), the hand-off views with their check, the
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
`make equiv` (synthesized netlist against the RTL, final against synthesized),
`make power-signoff` (sign-off's power for each workload),
`make accuracy-full` (the whole accuracy sweep, about a minute),
`make synth-units` (cells, flip-flops and area of each unit; `LANES=4` for
four lanes),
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
