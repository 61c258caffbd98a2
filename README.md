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

Release 2.4 is the second metal-only fix, on the layout of release 2.3, which
was the first on the layout of release 2.2. A lane no longer writes a stale
sample as the first of a block after an enable, and `ID` reads 0x4C534D22.

![Routed layout of release 2.4](doc/layout.png)

![Routes of the metal fix of release 2.4](doc/layout-fix.png)

The first picture is the routed layout as cell density, lanes 0 and 1 west
and lanes 2 and 3 east of the 420 um centre. The second shows only what the
fix of release 2.4 changed: its routes on Metal1 (red), Metal2 (blue) and
Metal3 (green), the spare cells it uses (orange) and the other cells whose
pins it moved (purple), over the macros (grey).

## Targets and results

Figures are from release 2.4, whose design files are those of commit
115cd24 (later commits change documents and records only). They come from
run make-signoff-r24, `make signoff` with `--record` in a clean clone of
85b449d, which rebuilt the base and release 2.3 with both digests matched,
made the fix and read `SIGNOFF PASS` with 31 groups and every own check
passing in 42 minutes (`runs/make-signoff-r24.txt`), unless a row names
another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lanes | 4, or 2 if synthesis runs large | 4 | make-signoff-r24 |
| Cells | 110,000 planned, at most 220,000 | 137,901 synthesized; the layout is release 2.2's, 166,526 placed (3,615 of them spares, 16 used by release 2.3 and 9 by release 2.4) | make-signoff-r24 |
| Outline | 5:1, 62% after tree and repair, die at most 8,308,100 um2 | 6,445.44 x 1,288.98 um (8,308,043 um2), 62.8% with the spares | make-signoff-r24 |
| Metal-only fix | base cells and places unchanged, as few masks as the routing allows | `frozen` passes on base layers, pins, outline and every mask from Via3 up but one net's shapes on Via3 and Metal4; Metal1 to Metal3 with Via1 and Via2 changed | make-signoff-r24, frozen-all-r24 |
| Throughput per lane | at least 64/7 MS/s | 9.1432 MS/s | bench workload |
| Latency, last sample to code | at most 7,000 cycles | 5,837 cycles, all four lanes closing together | bench workload |
| Margin resolution | 0.1 dB over the rated range | 0.030 dB worst at every gain code | make accuracy-full |
| Setup, `func` | met at every corner | +0.349 ns (slow, lane 0's reference FFT multiplier) | make-signoff-r24 |
| Hold, `func` and `shift` | met at every corner | +0.105 ns (fast) | make-signoff-r24 |
| Electrical margin | 10% inside slew and load limits | 20.7% slew, 28.1% load (flow, on sign-off's wires) | make-signoff-r24 (margins step) |
| DRC, LVS, antennas | clean | DRC 0, LVS clean, antenna check 0, router 0 violations | make-signoff-r24 |
| Full-load power | none | 156.41 mW | make-signoff-r24 (own power step) |
| Idle cell power | at most 15% of full-load cell power | 6.62% | make-signoff-r24 (own power step) |
| One-lane power | at most 35% of full load | 29.32% | make-signoff-r24 (own power step) |
| Equivalence to the RTL | proved | synthesized netlist against the RTL and the fixed layout against it, both in full; the bad input (release 2.3's layout) ends with a counterexample | equiv-r24 (make equiv); sign-off's equiv in make-signoff-r24 |

The power budgets are judged on our own basis (`make power`), which counts
every macro access at its Liberty energy. The specification (section Power)
and the run record "Power on one basis" explain the difference from
sign-off's figure.

## What is open

Nothing is listed in `signoff/pending`. Known weaknesses, each with its
record:

- Via3 and Metal4 change on one net, lane 1's valid register output
  (`runs/release-2.4.rst`, section Masks; design review 91).
- The test program's capture patterns must be generated again from the fixed
  netlist; the project has no pattern generator (integration notes, Fix of
  release 2.4).
- The used-spare list is written by the fix itself; the plan names the same
  cells (integration notes, Metal-only fixes).
- The spare groups carry no antenna diode (specification, Spare cells).
- Lane 0's reference FFT multiplier has less slack than a spare gate costs
  (specification, Spare cells, Timing).
- The reference model stops on an S_xx of 0 updated at an averaging shift of
  2 or more (verification plan, known misses).
- Below the rated range (S_xx under 2^17) the margin is not resolved to
  0.1 dB (`runs/release-2.1.rst`).
- The flow's electrical check reads sign-off's wires but not its extraction
  (`runs/slew-margin.rst`).
- The slow and fast SPEF are scaled estimates of the nominal one (integration
  notes, Hand-off views).
- Sign-off's RTL check leaves some compare points to random cycles, and a
  direct proof of the final netlist against the RTL gives no answer
  (`tools/README.rst`).
- Three bridge registers leave reset on `hresetn` itself, and sign-off takes
  that crossing on its reason (`signoff/lsm.toml`).
- Mutant survivors that change no port output (verification plan, section
  Mutants).
- The enable sweep sees only the simulated edge E, not a synchronizer's extra
  cycle, and only lane 3 meets a running clock with a sample just before
  edge E (verification plan, known misses).
- No region fences (`runs/four-lane-floorplan.rst`).
- The capture's input registers sit up to about 700 um from their pins, so
  the input ports carry hold buffers and long wires
  (`runs/four-lane-floorplan.rst`).
- With four lanes, the checks of unmapped lanes act only in a two-lane build
  (verification plan).
- Releases 2.1 and 2.0 were not rebuilt in this session (`runs/releases.rst`).

## Building and testing

The test command is `make test`, which runs the model's self-test and
accuracy sweep and every unit testbench. `make signoff` rebuilds every result
from a clean checkout and judges it: release 2.2 from its commit (`make base`),
release 2.3 on it (`make r23`), the fix of release 2.4 and the final files
(`make final`), the whole sign-off (`signoff run signoff/lsm.toml`) and the
project's own checks. CI (`.ci/run`) runs the test command, the sign-off
groups that need only sources, the flow to the GDS with the layout groups,
equivalence and the own checks; its dry run in a clean clone of 77c8f1e, with
an empty home and no lock beside it, passed all 15 steps in 25 minutes (run
ci-r24). `build/` holds every product and is never committed.

Release 2.3 is rebuilt by `make r23`, or as a release by checking out
27701ef and running `make signoff`. Release 2.2, the base of the metal
fixes, is rebuilt by `make base` from its design commit 8398d4c, or as a
release from a0a2d95. Release 2.1 is rebuilt from a994ad3 the same way. Each
release runs beside the lock of its time (`runs/releases.rst`).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
only `SIGNOFF PASS` is signed off. Synthesis, the router, the simulator and
equivalence run on the tools that [tools/README.rst](tools/README.rst) lists
with their versions and steps. Open tools draw the pictures and merge the GDS.

## Documents

- [doc/spec.rst](doc/spec.rst), [doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst): specification, interface, integration notes.
- [doc/design_review.rst](doc/design_review.rst), [doc/verification.rst](doc/verification.rst): review findings and the test plan.
- [runs/release-2.4.rst](runs/release-2.4.rst), [runs/releases.rst](runs/releases.rst), [runs/runs.rst](runs/runs.rst): this release, every release, the runs.
- [handoff/](handoff/): the committed hand-off views of the release layout.
