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
revision. Release 2.3 is the first such fix, on the layout of release 2.2:
the decision of the block that loads a lane's averages no longer raises the
margin alarm, and `ID` reads 0x4C534D12.

![Routed layout of release 2.3, run make-signoff-r23](doc/layout.png)

![Routes of the metal fix of release 2.3](doc/layout-fix.png)

The first picture is the routed layout of release 2.3 as cell density, lanes
0 and 1 west and lanes 2 and 3 east of the 420 um centre. The second shows
only what the metal fix changed: its routes on Metal1 (red), Metal2 (blue) and
Metal3 (green), the spare cells it uses (orange) and the base cells whose pins
it moved (purple), over the macros (grey).

## Targets and results

Figures are from release 2.3, the metal fix on the release 2.2 layout, whose
design files are those of commit 0a9f386. They come from `make signoff` in a
clean clone of a1cd477 (run make-signoff-r23) unless a row names another
run; commit 0a9f386 changes only the structure of the fix's script, and its
rebuild gives the same DEF and GDS (sha256 f921146a...). Later commits change
documents, records and one comment of the placement script. Each release's commit,
how it is rebuilt, its runs and the figures of release against release are in
[runs/releases.rst](runs/releases.rst), and the fix itself in
[runs/release-2.3.rst](runs/release-2.3.rst). Release 2.2, the base, is
rebuilt by `make base` from its design commit 8398d4c, and as a whole release
by checking out a0a2d95 and running `make signoff`; releases 2.1 (a994ad3)
and 2.0 (5ebce9a) are rebuilt the same way, each beside the lock of its time.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lanes | 4, or 2 if synthesis runs large | 4 | make-signoff-r23 |
| Cells | 110,000 planned, at most 220,000 | 138,100 synthesized from the fixed RTL; the layout is release 2.2's, 166,526 placed (3,615 of them spares, 16 used by the fix) | make-signoff-r23 |
| Outline | 5:1, 62% after tree and repair, die at most 8,308,100 um2 (the frozen outline) | 6,445.44 x 1,288.98 um (8,308,043 um2), 62.8% with the spares | make-signoff-r23 |
| Metal-only fix | base cells, places and masks above Metal3 unchanged | sign-off's `frozen` passes on base layers, pins, outline and every mask from Via3 up; Metal1, Via1, Metal2, Via2 and Metal3 changed | make-signoff-r23, fix-a |
| Throughput per lane | at least 64/7 MS/s | 9.1432 MS/s | bench workload |
| Latency, last sample to code | at most 7,000 cycles | 5,837 cycles, all four lanes closing together (6,024 by the schedule) | bench workload |
| Margin resolution | 0.1 dB, abs(L) -30 to +6 dB, G 0 to 90 dB | 0.030 dB worst over the rated range (S_xx from 2^17 up) at every gain code; S_xx's averaging adds up to 0.053 dB at 2^17 (model self-test) | make accuracy-full, make test |
| Setup, `func` | met at slow, typical and fast | +0.349 ns (slow, lane 0's reference FFT multiplier, as in release 2.2) | make-signoff-r23 |
| Hold, `func` and `shift` | met at every corner | +0.105 ns (fast, `ahb_haddr[6]` to the bridge) | make-signoff-r23 |
| Setup and recovery, `shift` | met | +0.406 ns, sign-off's figure with recovery (slow); setup alone +0.975 ns (`hresetn` to the bridge) | make-signoff-r23 |
| Port register skew | within 300 ps of the mean | 0.097 ns | make-signoff-r23 |
| Electrical margin | 10% inside slew and load limits | 20.1% slew, 27.4% load (sign-off, slow); 20.9% and 28.1% on sign-off's wires in the flow (make margins) | make-signoff-r23 |
| DRC, LVS, antennas | clean | clean (router: 0 violations), spares' open outputs and tied inputs included | make-signoff-r23 |
| IR drop | 1.6% at the workload's power | 0.617% (7.41 mV) at sign-off's 145.16 mW, 0.66% at our 156.39 mW | make-signoff-r23 |
| Full-load power | none | 156.39 mW (own, 156.38 in release 2.2), 145.16 mW (sign-off) | power-l4-r23, make-signoff-r23 |
| Idle cell power | at most 15% of full-load cell power | 6.62% | power-l4-r23 |
| One-lane power | at most 35% of full load | 29.32% | power-l4-r23 |
| Mutants | 85% and 70% in control | 96.7% (29 of 30) and 80% (16 of 20) | make-signoff-r23 |
| Coverage | 90% lines and branches | 99.61% and 99.46% | make-signoff-r23 |
| Equivalence to the RTL | proved | `make equiv` proves the synthesized netlist of the fixed RTL equal to the RTL and the fixed layout equal to it, both in full, and fails on the base layout (`make equiv-bad-input`); sign-off proves the fixed netlist equal to the synthesized one, and to the RTL except 662 of 70,957 compare points, which rest on random simulation | make equiv, make-signoff-r23 |

The IR limit is the specification's 2% at 1.25 times full-load power. The
power budgets are judged on our own basis (`make power`), which counts every
macro access at its Liberty energy. Sign-off's timer puts those accesses at
about a quarter and counts most flip-flop clock energy twice. The
specification (section Power) and the run record "Power on one basis" explain
both.

## What is closed and what is open

Release 2.3 is signed off. Run make-signoff-r23 (`make signoff
SIGNOFF_ARGS=--record` in a clean clone beside the lock) reads `SIGNOFF PASS`
with all 31 groups that have something to judge passing, `frozen` and the
lock among them, and every own check passes. Nothing is open in
`signoff/pending`. The base is rebuilt from its commit (8398d4c) by
`make final`, and its GDS digest is checked against the integration notes
before the fix starts.

Everything from the specification to the GDS is closed: the model and its
sweep, the RTL (frozen at 79638c4 for release 2.3), the testbench at four
lanes (twelve runs, passing on the RTL and both netlists, with `load_alarm`
failing on release 2.2's RTL), the constraints of both modes, synthesis, the
base layout of release 2.2 with its spare groups, the metal fix with its
used-spare list and checks, the hand-off views (in `handoff/`, held by
sign-off's `rebuilt` group), the power reports with both budgets met, the
reviews (design review 69 to 81 for the fix) and the integration notes.
Sign-off times this flat design itself, so there is no hierarchy script.

Known weaknesses:

- The capture keeps a stale sample when a lane's clock gate closes in the
  cycle after a valid sample, and the next enable writes it as sample 0 of
  its first block. A bench copy with one more register write in the `enable`
  run showed it (run record "No margin alarm from the load block"). It is in
  releases 2.2 and 2.3, open, and the committed run keeps the timing under
  which it passes.
- The alarm registers capture differently in release 2.3, so the test
  program's capture patterns must be generated again from the fixed netlist.
  The project has no pattern generator; `make scan-sim` checks shift only.
- No test sweeps a disable across the cycles between a result and its alarm;
  the lane unit bench asserts that the load setting holds there.
- `make equiv-bad-input` fails on the base layout's netlist by no answer
  (exit 2, inconclusive), not by a counterexample.
- Sign-off's `frozen` table lists the masks that must stay (every one from
  Via3 up), since the check holds what it names. The changed masks (Metal1 to
  Metal3 with Via1 and Via2) are those that a run holding them reported
  (run fix-a).
- The used-spare list is written by the fix itself; the spare check holds
  the layout to it, and equivalence holds the function, but no independent
  plan names the spares. No check traces each revision tie cell through the
  read multiplexer to `reg_rdata`. The groups carry no spare antenna diode.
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
- Sign-off's RTL check is not a full proof (662 of 70,957 compare points, the averager's cross sum, rest on random
  cycles). `make equiv` proves both of its steps in full, but a direct proof
  of the final netlist against the RTL gives no answer since release 1.1
  (`tools/README.rst`).
- Three bridge registers leave reset on `hresetn` itself. Their recovery and
  removal are timed, but sign-off does not verify the crossing's structure
  (listed as scheme "other").
- Mutant 25 (a load gate's test pin) survives in the whole score, and 93,
  100, 107 and 110 in the control score. None changes an output seen at the
  ports, and sign-off refuses a bench that looks inside. The verification
  plan (section Mutants) names the check each would need.
- The floorplan has no region fences; nothing keeps a lane's cells in its
  region, though every multiplier met timing on the frozen outline.
- Each lane's capture input registers sit at the macro pins in the datapath
  channel, up to about 700 um from their pins, so the input ports carry hold
  buffers and long wires, kept inside the 20% margin by the second ECO round.
- With four lanes the bench has no lane at or above `LANES`, so the checks of
  unmapped lane registers and zero read-back act only in a two-lane build.
- Sign-off's power method differs from ours, so the documents scale its
  static drop to our full load.
- Release 2.1 and 2.0 were not rebuilt in this session.

## Building and testing

The test command is `make test`, which runs the model's self-test and
accuracy sweep and every unit testbench.

| Command | Does |
|---|---|
| `make signoff` | rebuilds every result from a clean checkout and judges it in the steps below; each step runs even where an earlier one failed, and the target fails if any did and names the row of `signoff/pending` that lists a miss; 53 minutes from a clean clone at release 2.3, the base rebuilt and its digest checked (run make-signoff-r23) |
| `make final` | the release layout: the base (release 2.2) rebuilt from its commit with its GDS digest checked (`make base`, about seven minutes at four threads, kept while its commit and digest stand), synthesis of the fixed RTL, the metal fix (`make fix`, about two minutes) and the final stage with the GDS (first step of `make signoff`, with the hand-off views and their check) |
| `signoff run signoff/lsm.toml -j 8` | the whole sign-off, about 30 minutes (second step; `SIGNOFF_ARGS=--record` or `--release` passes options to it, `-D build=FOLDER` judges another build folder) |
| `make margins`, `make check-floorplan`, `make check-scan`, `make spare-check`, `make scan-sim`, `make reset-check`, `make power` | the own checks of `make signoff` on the final layout: electrical margins, floorplan, scan and spare checks, scan shift on the final netlist, the four-state reset check (RTL and final netlist) and power of the three workloads with both budgets |
| `make ...-bad-input`, `make ...-bad-inputs` | each own check failing on a bad input |
| `make fix-report`, `make fix-picture` | the paths that the fix changed, base against fix, and the picture of its routes |
| `make place`, `make early`, `FINAL_LAYOUT=build/lsm/eco/lsm_eco.odb make final` | a new layout of this RTL from synthesis (placement, early sign-off on it, the final stage after the ECO rounds); release 2.3 is the fix on the base, not such a layout |
| `make equiv`, `make equiv-bad-input` | synthesized netlist against the RTL, final against synthesized, and the second proof failing on the base layout |
| `make power-signoff` | sign-off's power for each workload |
| `make accuracy-full` | the whole accuracy sweep, about a minute |
| `make spare-list`, `make integration-tables`, `make handoff` | the generated lists and tables of the integration notes, and the committed hand-off views renewed from the build |
| `make synth-units`, `make picture` | cells, flip-flops and area of each unit, and the layout picture |
| `make ... LANES=2` | the two-lane variant |
| `.ci/run` | CI, about 30 minutes (15 steps passed in 1,750 s on a clean clone of d8c74e6, alone on the machine, run ci-r23c; a run writes about 10 GB under `build/`, and it prints the free disk first): the test command, sign-off's source groups with mutants and coverage beside the base's rebuild, the flow to the GDS, sign-off's layout groups (placement, macros, grid, routing, antenna, constrained, exceptions, slack, frozen), the views with the `rebuilt` group, the electrical margins, equivalence and the own checks; the early run is left out, since the release's placement is the base's |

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
- [runs/release-2.3.rst](runs/release-2.3.rst): the metal fix of release 2.3.
- [runs/runs.rst](runs/runs.rst): the runs table and their records.
- [runs/releases.rst](runs/releases.rst): each release's commit, runs and figures.
