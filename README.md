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

![Final layout, run signoff-l2-hold80](doc/layout.png)

The picture is the routed layout of run signoff-l2-hold80 (commit 3d09af0),
drawn as cell density: the 5:1 strip of 4,914.72 x 982.80 um, each lane's two
macro columns at its outer end, and the logic between them and the centre.

**The design is not signed off.** The whole sign-off run on that layout reads
`SIGNOFF OPEN`: 28 groups pass, among them slack in both modes at all three
corners, DRC, LVS, antennas, IR, clocks, electrical, crossings, equivalence,
gate-level simulation and coverage. Two items stay open, each in
`signoff/pending`: the mutant score (83.3% against 85%) and the one-lane power
budget, which two lanes can't meet (52.8% against 35%).

## Targets and results

Every figure below comes from the layout of commit 3d09af0 (runs
signoff-l2-hold80 and power-l2-hold80), which the committed files rebuild
exactly, unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lanes | 4, or 2 if synthesis runs large | 2 | syn-l4, 6e71ed7 |
| Cells | about 110,000 planned, at most 220,000 | 89,148 synthesized, 107,084 placed | signoff-l2-hold80 |
| Throughput per lane | at least 64/7 MS/s | 9.1432 MS/s | bench workload |
| Latency, last sample to code | at most 7,000 cycles | 4,766 cycles | bench |
| Margin resolution | 0.1 dB, abs(L) -30 to +6 dB, G 0 to 90 dB | 0.024 dB worst | model sweep |
| Outline | 5:1, 62% after tree and repair | 4,914.72 x 982.80 um, 62.3% | signoff-l2-hold80 |
| Setup, `func` | met at slow, typical and fast | +0.341 ns (slow) | signoff-l2-hold80 |
| Hold, `func` and `shift` | met at every corner | +0.052 ns (fast) | signoff-l2-hold80 |
| Setup, `shift` | met | +1.428 ns | signoff-l2-hold80 |
| Macro clock advance | 0.9 to 1.2 ns before the lane | 0.943 to 1.157 ns (slow) | ECO stage report of that layout |
| Port register skew | within 300 ps of the mean | 0.166 ns | signoff-l2-hold80 |
| DRC, LVS, antennas | clean | clean (router: 0 violations) | signoff-l2-hold80 |
| IR drop | 1.6% at the workload's power | 0.390% (4.68 mV) | signoff-l2-hold80 |
| Full-load power | none | 107.10 mW (sign-off), 103.2 mW (own) | signoff-l2-hold80, power-l2-hold80 |
| Idle cell power | at most 15% of full load | 6.3% | power-l2-hold80 |
| One-lane power | at most 35% of full load | 52.8% (open) | power-l2-hold80 |
| Mutants | 85% and 70% in control | 83.3% (open) and 85% | signoff-l2-hold80 |
| Coverage | 90% lines and branches | 99.61% and 99.45% | signoff-l2-hold80 |
| Equivalence to the RTL | proved | synthesized and final netlists proved | signoff-l2-hold80, make equiv |

The IR limit of 1.6% is the requirement's 2% at 1.25 times full-load power,
since static drop scales with current. The sign-off run feeds each rail at the
six TopMetal1 taps that the chip gives.

The two power figures differ in method. Sign-off takes the whole workload run
and the timer's figure for the macros (4.88 mW). Our own `make power` takes a
steady-state window after the first decision and adds the macros' clock-edge
energy from counted accesses (22.3 mW of macros in total). Both leave glitch
power out.

## What is closed and what is open

Closed: the specification, the reference model and its sweep, the RTL (frozen
at commit 8e1f859), the testbench (eleven runs, passing on the RTL and on the
synthesized and final netlists), the constraints of both modes, synthesis,
floorplan, macro and pin placement, the power grid, 20 stitched scan chains,
placement, the clock trees, routing, the ECO round, the GDS, the hand-off
views, the power reports and the whole sign-off run apart from the two open
items. Flat timing is sign-off's own timing for this flat design, so there is
no hierarchy script.

Open, each in `signoff/pending`:

- Mutants: 25 of 30 caught (the bar is 85%). By our reading none of the five
  survivors changes an output, and the prover could not settle them; they are
  listed with their reasons in the verification plan.
- One-lane power: the requirement's 35% assumes four lanes. The measured
  shared part and lane give about 27% for four lanes, but with two built one
  lane is half the load.

Known weaknesses: the extraction rules hold no corners, so the slow and fast
SPEF views are the nominal extraction with its capacitance scaled by 1.12 and
0.88, as sign-off takes them; three bridge registers
leave reset with `hresetn` itself, a crossing listed with its reason but not
verified; parts of the averager's shared update datapath are unused in the
S_xx instance; the accuracy sweep covers S_xx from 2^28 to 2^41.

## Building and testing

The test command is

    make test

which runs the model's self-test and accuracy sweep and every unit testbench.
`make all` rebuilds every result in `build/lsm/` from the committed files:
synthesis, the layout through the final stage (`make final`, about two and a
half minutes), the hand-off views with their check (`make views views-check`)
and the power reports (`make power`, which exits non-zero on the open
one-lane budget). Other targets: `make place`, `make early` (early sign-off
on the placed layout), `make check-floorplan`, `make check-scan`,
`make scan-sim` (scan shift on the final netlist), `make reset-check`,
`make equiv` (synthesized and final netlists against the RTL) and
`make picture`. Each own check has a `*-bad-input` target that shows it
failing on a bad input.

`signoff run signoff/lsm.toml` is the whole sign-off, about 21 minutes with
`-j 8`; `-D build=FOLDER` judges a layout in another build folder. CI
(`.ci/run`, about 21 minutes) runs the test command, the source groups of
sign-off with mutants and coverage, the flow to the GDS, the layout groups
of sign-off (placement, macros, grid, routing, antenna, constrained,
exceptions, slack), the views, equivalence, the early run and the own checks.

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
- `doc/integration.rst`: placement, clocks, power and the hand-off views.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the test plan and its results.
- `runs/runs.rst`: the runs table and their records.
