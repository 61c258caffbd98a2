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
results. Each lane has six SRAM macros, 24 in all. The layout carries spare
cells for metal-only fixes, and `ID` holds an interface version and a metal
revision.

![Routed layout of release 2.2, run signoff-l4-r22](doc/layout.png)

The picture is run signoff-l4-r22 (release 2.2) as cell density, lanes 0 and 1
west and lanes 2 and 3 east of the 420 um centre.

## Targets and results

Figures are from release 2.2, built from the design files of commit 8398d4c
(runs signoff-l4-r22 and make-signoff-r22), unless a row names another run.
Each release's commit, how it is rebuilt, its runs and the figures of release
against release are in [runs/releases.rst](runs/releases.rst).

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
| Setup, `shift` | met | +0.975 ns, setup alone (slow, `hresetn` to the bridge) | signoff-l4-r22 |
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

The IR limit is the specification's 2% at 1.25 times full-load power. The
power budgets are judged on our own basis (`make power`), which counts every
macro access at its Liberty energy. Sign-off's timer puts those accesses at
about a quarter and counts most flip-flop clock energy twice, so it gives
145.16, 46.44 and 10.68 mW (runs signoff-l4-r22 and power-signoff-l4-r22)
where we give 156.38, 45.86 and 7.40 mW. The specification (section Power)
and the run record "Power on one basis" explain both.

## What is closed and what is open

Release 2.2, the base for tape-out, is signed off. Run signoff-l4-r22
(`signoff run signoff/lsm.toml --record` on the layout that `make final`
builds) reads `SIGNOFF PASS` with all 30 groups that have something to judge
passing, and nothing is open in `signoff/pending`. The 157 spare groups
(3,615 cells, 1.72% of the cell area) put a group within 220 um of every
logic cell, and the integration notes (section Metal-only fixes) give the
spare list and the procedure of a fix.

Everything from the specification to the GDS is closed: the model and its
sweep, the RTL (frozen at e425ed1), the testbench at four lanes (eleven runs,
passing on the RTL and both netlists), the constraints of both modes,
synthesis, the floorplan and its review, macro and pin placement, the power
grid, 20 stitched scan chains, placement, the spare groups with their checks,
clock trees with room for one more flip-flop on every leaf, routing, both ECO
rounds, the hand-off views (in `handoff/`, held by sign-off's `rebuilt`
group), the power reports with both budgets met and the integration notes.
Sign-off times this flat design itself, so there is no hierarchy script.

Known weaknesses:

- The spare checks judge the base layout only, with no list of used spares
  yet, so a fixed layout fails them until the first fix adds one. No check
  traces each revision tie cell through the read multiplexer to `reg_rdata`
  (the spare check holds that each drives a loaded net of its own). The
  revision bits' pins sit on Metal1, so a revision bump changes Metal1 and
  Via1. The groups carry no spare antenna diode.
- Lane 0's reference FFT multiplier has +0.349 ns, less than a spare gate
  130 um away costs (0.35 to 0.45 ns), so a fix inside an FFT multiplier needs
  new base layers. The averager and evaluator have 0.9 ns and more.
- The reference model stops on an S_xx of 0 updated with P = 1 at an
  averaging shift of 2 or more, where the RTL writes the word 0 (verification
  plan, known misses).
- Below the rated range (S_xx under 2^17) the margin is not resolved to
  0.1 dB, since S_xx's own average keeps no fraction there (up to 4.1 dB for
  noise-like bins at 2^6). `POWER_FLOOR` = 2^17 keeps the evaluator to the
  rated range, and its reset value 0 judges every bin.
- The flow's electrical check reads sign-off's wires but not its extraction.
  On release 2.0 its slew read up to 3 points above sign-off's, on release
  2.1 both read 20.7% (`runs/slew-margin.rst`).
- The extraction rules hold no corners, so the slow and fast SPEF are the
  nominal one with capacitance scaled by 1.12 and 0.88, marked as estimates.
- Sign-off's RTL check rests 661 of 70,957 compare points (the averager's
  cross sum) on 20,000 random cycles (342 of 37,911 with two lanes).
  `make equiv` proves both of its steps in full, but a direct proof of the
  final netlist against the RTL gives no answer since release 1.1
  (`tools/README.rst`).
- Three bridge registers leave reset on `hresetn` itself. Their recovery and
  removal are timed, but sign-off does not verify the crossing's structure
  (listed as scheme "other").
- Mutant 25 (a load gate's test pin) survives in the whole score, and 93,
  100, 107 and 110 in the control score. None changes an output seen at the
  ports, and sign-off refuses a bench that looks inside. The verification
  plan (section Mutants) names the check each would need.
- The floorplan has no region fences. On the trial outline the placer split
  lane 2's residual FFT multiplier between its channels and lane 3's logic
  column (-0.369 ns at placement). On the frozen outline every multiplier has
  at least +0.52 ns at placement, but nothing keeps a lane's cells in its
  region.
- Each lane's capture input registers sit at the macro pins in the datapath
  channel, up to about 700 um from their pins over the logic column, so the
  input ports carry hold buffers and long wires, kept inside the 20% margin
  by the second ECO round.
- With four lanes the bench has no lane at or above `LANES`, so the checks of
  unmapped lane registers and zero read-back act only in a two-lane build.
- Sign-off's power method differs from ours, so the documents scale its
  static drop to our full load.

## Building and testing

The test command is `make test`, which runs the model's self-test and
accuracy sweep and every unit testbench.

| Command | Does |
|---|---|
| `make signoff` | rebuilds every result from a clean checkout and judges it in the steps below; each step runs even where an earlier one failed, and the target fails if any did and names the row of `signoff/pending` that lists a miss; 48 minutes from a clean clone with CI's dry run beside it (runs make-signoff-r22 and make-signoff-r22b), 33 minutes alone at release 2.0 (run make-signoff-r20) |
| `make final` | the layout's final stage and GDS, about five minutes at eight threads, after synthesis and the layout through the ECO rounds (first step of `make signoff`, with the hand-off views and their check) |
| `signoff run signoff/lsm.toml -j 8` | the whole sign-off, about 30 minutes (second step; `SIGNOFF_ARGS=--record` or `--release` passes options to it, `-D build=FOLDER` judges another build folder) |
| `make margins`, `make check-floorplan`, `make check-scan`, `make spare-check`, `make scan-sim`, `make reset-check`, `make power` | the own checks of `make signoff` on the final layout: electrical margins, floorplan, scan and spare checks, scan shift on the final netlist, the four-state reset check (RTL and final netlist) and power of the three workloads with both budgets |
| `make ...-bad-input`, `make ...-bad-inputs` | each own check failing on a bad input |
| `make place`, `make early` | placement, and early sign-off on the placed layout |
| `make equiv` | synthesized netlist against the RTL, final against synthesized |
| `make power-signoff` | sign-off's power for each workload |
| `make accuracy-full` | the whole accuracy sweep, about a minute |
| `make spare-list`, `make integration-tables`, `make handoff` | the generated lists and tables of the integration notes, and the committed hand-off views renewed from the build |
| `make synth-units`, `make picture` | cells, flip-flops and area of each unit, and the layout picture |
| `make ... LANES=2` | the two-lane variant |
| `.ci/run` | CI, 25 to 35 minutes (15 steps passed in 2,045 s on a clean clone of 1d4052e beside a make signoff run): the test command, sign-off's source groups with mutants and coverage, the flow to the GDS, sign-off's layout groups (placement, macros, grid, routing, antenna, constrained, exceptions, slack), the views with the `rebuilt` group, the electrical margins, equivalence, the early run and the own checks |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
only `SIGNOFF PASS` is signed off. Synthesis, the router, the simulator and
equivalence run on the tools that [tools/README.rst](tools/README.rst) lists
with their versions and steps. Open tools draw the pictures and merge the GDS.
`build/` holds every product and is never committed.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification (formats, schedule, clocks, power, DFT, floorplan, spares).
- [doc/interface.rst](doc/interface.rst): ports, the AHB-Lite port, registers, interrupt, BIST and read-back.
- [doc/integration.rst](doc/integration.rst): pins, clocks, port budgets, resets, taps and drop, power, views, metal-only fixes.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each.
- [doc/verification.rst](doc/verification.rst): the test plan and its results.
- [handoff/](handoff/): the committed hand-off views of the release layout.
- [runs/runs.rst](runs/runs.rst): the runs table and their records.
- [runs/releases.rst](runs/releases.rst): each release's commit, runs and figures.
