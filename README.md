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

![Placed layout, run place-l2-scan](doc/layout.png)

The picture is the placed layout of run place-l2-scan (commit 1cb8605; the run table names the commit of each figure): the
5:1 strip, each lane's two macro columns at its outer end and the logic
between them and the centre. **The design is not signed off.** It has been
synthesized, scan-stitched and placed; the clock tree, routing and the whole
sign-off run are the next work.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lanes | 4, or 2 if synthesis runs large | 2 | syn-l4, 6e71ed7 |
| Cells (synthesized) | about 110,000 planned | 89,160 (1.389 mm2; 1.594 mm2 after scan) | place-l2-final |
| Core clock | 130 MHz (7.692 ns) | placed WNS -0.006 ns, TNS -0.013 ns with scan chains, ideal clocks (limit -0.385) | place-l2-scan |
| Throughput per lane | at least 64/7 MS/s | 9.1432 MS/s | bench workload, 6e71ed7 |
| Latency, last sample to code | at most 7,000 cycles | 4,766 cycles | bench, 6e71ed7 |
| Margin resolution | 0.1 dB, abs(L) -30 to +6 dB, G 0 to 90 dB | 0.024 dB worst | model sweep |
| Outline | 5:1, 62% utilization after tree and repair | 5,028 x 1,005 um (5.001:1), 58.5% placed | place-l2-final |
| Region density | at most 75% | 49.4 to 51.0% | place-l2-final |
| Setup and hold, slow and fast, OCV | met after routing | not run (no clock tree yet) | |
| IR drop | 1.6% at the workload's power | not run | |
| Idle and one-lane power | 15% and 35% of full load | not run | |
| DRC, LVS, antennas | clean | not run | |
| Mutants | 85% and 70% | 83.3% (open) and 85% | signoff mutants, after 4e7b83b |
| Coverage | 90% lines and branches | 99.61% and 99.45% (RTL not frozen yet) | signoff coverage, after 4e7b83b |
| Equivalence to the RTL | proved | synthesized and placed netlists proved | make equiv, 4e7b83b |

The IR limit of 1.6% is the requirement's 2% at 1.25 times full-load power,
since static drop scales with current.

## What is closed and what is open

Closed: the specification, the reference model and its sweep, the RTL of every
unit at full size, the testbench (eleven runs, all passing on the RTL), the
constraints of both modes, synthesis, floorplan, macro and pin placement, the
power grid, the scan flop swap and 20 stitched chains (scan check and shift
simulation pass), placement within 5% of the period, the early
sign-off run (lock, sdc, constrained, exceptions all pass) and the floorplan
check.

Open, each listed in `signoff/pending` where sign-off judges it: mutants
(83.3%, survivors in the list), and everything that needs a routed layout.
Flat timing is sign-off's own timing for this flat design, so there is no
hierarchy script.

## Building and testing

The test command is

    make test

which runs the model's self-test and accuracy sweep and every unit testbench.
`make place` synthesizes and places the design in `build/lsm/`, `make early`
runs the early sign-off on the placed layout, `make check-floorplan` holds it
to the floorplan targets, `make check-scan` and `make scan-sim` check and
shift the scan chains, `make equiv` proves the synthesized and placed
netlists equal to the RTL, and `make picture` draws it. CI (`.ci/run`) runs all
of these and `signoff run signoff/lsm.toml --only lock,design,bench,mutants`.

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis tool, router and simulator named in `tools/`, whose
`README.rst` gives their versions and the step each one runs. Open tools draw
the pictures. `build/` holds every product and is never committed.

## Documents

- `doc/spec.rst`: the specification, with the number formats, schedule,
  clocking, power, DFT and floorplan.
- `doc/interface.rst`: ports, the AHB-Lite port, the register map, interrupt,
  BIST and read-back.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the test plan and its results.
- `runs/runs.rst`: the runs table and their records.
