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

Release 2.4 is the latest release: the second metal-only fix, on the layout
of release 2.3, which was the first on the layout of release 2.2. A lane no
longer writes a stale sample as the first of a block after an enable, and
`ID` reads 0x4C534D22. It is rebuilt from its commit d27f359 (below).

Main holds the base of release 3.0, an all-layer revision whose job is power.
The base is a whole new layout of the RTL at interface version 3 (`ID`
0x4C534D03), which keeps both fixes, built with release 2.2's flow on
release 2.4's outline, pins and taps. Its RTL also mends memory BIST: on
every release up to 2.4 each BIST after the first since a core reset is
reported finished at once, with the first run's result, while the macros are
still under test (interface, section Memory BIST). It is a run, not a release:
the power changes come next, after the breakdown of where the power goes and
the plan ([doc/power-plan.rst](doc/power-plan.rst)).

![Routed layout of the base of release 3.0](doc/layout-base30.png)

![Routed layout of release 2.4](doc/layout.png)

The pictures show the routed layouts as cell density, lanes 0 and 1 west and
lanes 2 and 3 east of the 420 um centre, the base of release 3.0 first.

## Targets and results

Release 2.4's figures come from run make-signoff-r24, `make signoff` with
`--record` in a clean clone of 85b449d (design files of commit 115cd24),
which read `SIGNOFF PASS` with 31 groups and every own check passing
(`runs/make-signoff-r24.txt`). The base's come from run
make-signoff-base30-3, `make signoff` with `--record` at commit 99c4722
beside the lock (design files of c9e0060, layout base30-3), which read
`SIGNOFF PASS` with 31 groups, `frozen` and `rebuilt` against release 2.4
among them, and every own check passing, equivalence included
(`runs/make-signoff-base30-3.txt`, `runs/signoff-base30-3.txt`,
`runs/power-l4-base30-3.txt`, `runs/base30-3.rst`).

| Target | Limit | Release 2.4 | Base of release 3.0 |
|---|---|---|---|
| Lanes | 4, or 2 if synthesis runs large | 4 | 4 |
| Cells | 110,000 planned, at most 220,000 | 137,901 synthesized, 166,526 placed (3,615 spares) | 138,271 synthesized, 167,721 placed (3,844 spares, a diode in each group) |
| Outline | 5:1, 62% after tree and repair, die at most 8,308,100 um2 | 6,445.44 x 1,288.98 um (8,308,043 um2), 62.8% | the same, 62.8%; pins and outline held to release 2.4's by `frozen` |
| Throughput per lane | at least 64/7 MS/s | 9.1432 MS/s | 9.1432 MS/s |
| Latency, last sample to code | at most 7,000 cycles | 5,837 cycles, all four lanes closing together | 5,837 cycles |
| Margin resolution | 0.1 dB over the rated range | 0.030 dB worst at every gain code (make accuracy-full) | the same RTL numerics |
| Setup, `func` | met at every corner | +0.349 ns (slow) | +0.186 ns (slow) |
| Hold, `func` and `shift` | met at every corner | +0.105 ns (fast) | +0.107 ns (fast) |
| Electrical margin | 10% inside slew and load limits | 20.7% slew, 28.1% load (flow) | 20.2% slew, 32.3% load (flow) |
| DRC, LVS, antennas | clean | clean, router 0 violations | clean, router 0 violations |
| Static drop | within the block's share (integration notes, Static drop) | 0.617% | 0.629% |
| Full-load power | none (release 3.0: 10% below release 2.4) | 156.41 mW | 156.23 mW |
| Two-lane power (lanes 0 and 3) | none (release 3.0: 10% below release 2.4) | 84.59 mW (run power-breakdown-r24) | 83.77 mW |
| Idle cell power | at most 15% of full-load cell power | 6.62% | 6.71% |
| One-lane power | at most 35% of full load | 45.87 mW, 29.32% | 44.98 mW, 28.79% |
| Equivalence to the RTL | proved | both netlists in full | both netlists in full |

The power budgets are judged on our own basis (`make power`), which counts
every macro access at its Liberty energy. The specification (section Power)
and the run record "Power on one basis" explain the difference from
sign-off's figure (145.20 mW for release 2.4, 145.04 mW for the base).

Half of the power is clock: at full load on release 2.4 the clock gates,
buffers and wires draw 29.66 mW and the register clock pins 50.42 mW, while
a lane's root gate stays open all block although its FFT works in about
3,150 of the 7,280 cycles and its averager in about 1,050 (run
power-breakdown-r24, `runs/power-breakdown.rst`). Glitches, which the
zero-delay basis leaves out, add about 2.9 mW a lane in the FFT datapaths
(run power-glitch-r24). The plan ranks eleven changes, and its first two
(gating the averager between passes and the configuration and status
registers) are estimated to reach the 10% aim at every workload; the design
review of the plan (findings 103 to 117) gives each change's hazards and
tests, and no RTL has changed for power yet.

## What is open

Nothing is listed in `signoff/pending`. Known weaknesses, each with its
record:

- Release 3.0's power aim (10% below release 2.4 at full load, two lanes
  and one lane) is not reached yet: the base only lays the ground, and the
  changes follow the plan.
- The new layout of the base (base30-3) synthesizes to 571 cells more than
  base30-2, of which 4 are new registers, and its idle power is 0.27 mW
  higher; neither is traced to a unit (`runs/base30-3.rst`).
- Releases up to 2.4 report every BIST after the first since a core reset as
  finished at once; software on them must reset the core before each further
  BIST (interface, section Memory BIST).
- The bench may not reach inside the design, so no macro fault is injected,
  and a stale `BIST_RESULT` with fail bits set is not shown by any test
  (`runs/bist-repeat.rst`).
- The plan's savings are estimates from release 2.4's breakdown with assumed
  factors; the design review asks for them per register on the base, with
  the new gates' own power. Why S_xx and FFT registers change outside their
  working windows, and why lane 3's S_xx update draws 0.68 mW more than the
  other lanes', is not yet traced (design review 107), and the breakdown's
  register probe and the SAIF differ by 59 register changes at full load
  (`runs/power-breakdown.rst`).
- Glitches were measured in lane 0's FFT datapaths alone, with the wires into
  clock pins and the cells driving the datapaths without delay; a simulation
  of the whole layout with delays had not reached the window after 25
  minutes (`runs/power-breakdown.rst`, section Glitches).
- The review of the plan worked its cases from the documents; no simulation
  was run for it.
- Release 2.4: Via3 and Metal4 change on one net, lane 1's valid register
  output (`runs/release-2.4.rst`, section Masks; design review 91).
- Release 2.4: the test program's capture patterns must be generated again
  from the fixed netlist; the project has no pattern generator (integration
  notes, Fix of release 2.4).
- Release 2.4: the used-spare list is written by the fix itself; the plan
  names the same cells (integration notes, Metal-only fixes).
- Release 2.4's spare groups carry no antenna diode; the base of release 3.0
  has one in each group (specification, Spare cells).
- Release 2.4: lane 0's reference FFT multiplier has less slack than a spare
  gate costs (specification, Spare cells, Timing).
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
  cycle, judges a discarded result against a predicted `code_valid`, and
  assumes that lanes whose updates close 2 cycles apart ask for the evaluator
  in that order (verification plan, known misses).
- Where the interface gives no delay (STATUS, MARGIN, GAIN, DECISIONS and
  IRQ_STATUS after an event, a read-back of an idle lane, the first cycles
  after a core reset), the bench takes a bound of its own, each named with
  its reason in the verification plan (section Timing windows).
- No region fences (`runs/four-lane-floorplan.rst`).
- The capture's input registers sit up to about 700 um from their pins, so
  the input ports carry hold buffers and long wires
  (`runs/four-lane-floorplan.rst`).
- With four lanes, the checks of unmapped lanes act only in a two-lane build
  (verification plan).
- Releases 2.1 and 2.0 were not rebuilt in this session (`runs/releases.rst`).
- The stages of the metal-only fixes of releases 2.3 and 2.4 stay in
  `eco/release-2.4/` as they were; they run at commit d27f359, and neither
  make nor CI reads them there.

## Building and testing

The test command is `make test`, which runs the model's self-test and
accuracy sweep and every unit testbench. `make signoff` rebuilds every result
from a clean checkout and judges it: release 2.4 from its commit (`make r24`),
the whole layout of this RTL to the final files (`make final`), the hand-off
views, the whole sign-off (`signoff run signoff/lsm.toml`) and the project's
own checks. CI (`.ci/run`) runs the test command, the sign-off groups that
need only sources, release 2.4's rebuild, the flow to the GDS, the early
sign-off run on the placed layout (`make early`), the layout groups,
equivalence and the own checks, among them the four-state reset check on the
RTL and on the final netlist with every lane watched. Its dry run in a
clean clone of f7d2d06, with an empty home and no lock beside it, passed all
16 steps in 34 minutes (run ci-36). `build/` holds every product and is never committed.

Release 2.4 is rebuilt by `make r24`, which takes commit d27f359 from the
history into `build/r24/`, builds there release 2.2, release 2.3 and the fix
with the flow of their time and checks the GDS digest. As a release it is
rebuilt and judged by checking out d27f359 and running `make signoff` with an
empty `build/` beside the lock of its time, which took 42 minutes at eight
threads (run make-signoff-r24). Release 2.3 is rebuilt the same way from
27701ef, release 2.2 from a0a2d95 and release 2.1 from a994ad3
(`runs/releases.rst`).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
only `SIGNOFF PASS` is signed off. Synthesis, the router, the simulator and
equivalence run on the tools that [tools/README.rst](tools/README.rst) lists
with their versions and steps. Open tools draw the pictures and merge the GDS.

## Documents

- [doc/spec.rst](doc/spec.rst), [doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst): specification, interface, integration notes.
- [doc/design_review.rst](doc/design_review.rst), [doc/verification.rst](doc/verification.rst): review findings and the test plan.
- [runs/base30-3.rst](runs/base30-3.rst), [runs/base30.rst](runs/base30.rst), [runs/release-2.4.rst](runs/release-2.4.rst), [runs/releases.rst](runs/releases.rst), [runs/runs.rst](runs/runs.rst): the base of release 3.0 with the BIST mend and before it, the latest release, every release, the runs.
- [doc/power-plan.rst](doc/power-plan.rst), [runs/power-breakdown.rst](runs/power-breakdown.rst): where the power goes and the plan of release 3.0.
- [handoff/](handoff/): the committed hand-off views of release 2.4.
