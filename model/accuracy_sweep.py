#!/usr/bin/env python3
"""Margin error of the evaluator over abs(L), G and bin power."""

import argparse
import cmath
import math
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lsm_model as model  # noqa: E402

LIMIT_DB = 0.1

# log2 S_xx of a full-scale 12-bit input, and of the input's own rounding noise in a bin
TOP_OCTAVE = 51
NOISE_OCTAVE = 17

# Split of the report by log2(S_xx / G); the release 2.0 format resolved 0.1 dB only above it
RESOLVED_OCTAVES = 9

QUICK = {"rows_per_octave": 1, "code_step": 8, "magnitude_step_db": 1.0}
FULL = {"rows_per_octave": 2, "code_step": 1, "magnitude_step_db": 0.5}

CODE_BANDS = ((0, 23), (24, 47), (48, 71), (72, 95), (96, 120))


def words_for(power, ratio, g, h):
    """S_xx and S_xy words of a bin power and a response L, by the normalising rule."""
    # Integer stand-ins for the averaged values, then the memory formats
    exponent = max(0, math.frexp(power)[1] - 40)
    sxx_value = max(1, int(round(power / 2.0 ** exponent)))
    m, e = model.normalise_unsigned(sxx_value, exponent)

    gain = g * 2.0 ** (h - 15)
    target = ratio * m * 2.0 ** e / gain
    top = max(abs(target.real), abs(target.imag))
    scale = max(-model.SXY_BIAS, math.frexp(top)[1] - 40) if top else 0
    r = int(round(target.real / 2.0 ** scale))
    i = int(round(target.imag / 2.0 ** scale))
    return model.sxx_word(m, e), model.sxy_word(*model.normalise_signed(r, i, scale + model.SXY_BIAS))


def margin_db(sxx, sxy, g, h):
    d, _ = model.evaluate_bin(sxx, sxy, g, h)
    return model.margin_of(d) / 256.0, d


def band_of(code):
    return next(n for n, (low, high) in enumerate(CODE_BANDS) if low <= code <= high)


def sweep_row(job):
    """Worst errors of one bin power over every gain code, abs(L) and phase."""
    power, settings = job
    codes = range(0, 121, settings["code_step"])
    steps = int(round(36 / settings["magnitude_step_db"]))
    magnitudes_db = [-30 + 36.0 * n / steps for n in range(steps + 1)]
    phases = [(k + 0.5) * 2 * math.pi / 16 for k in range(16)]

    bands = [0.0] * len(CODE_BANDS)
    ratios = {}
    worst = []
    for code in codes:
        g, h = model.gain_of_code(code)
        mx, ex = model.sxx_fields(words_for(power, 1, g, h)[0])
        value = mx * 2.0 ** ex
        octaves = math.log2(value / (g * 2.0 ** (h - 15)))
        key = math.floor(2 * octaves) / 2.0
        band = band_of(code)
        for magnitude_db in magnitudes_db:
            for phase in phases:
                ratio = cmath.rect(10 ** (magnitude_db / 20.0), phase)
                sxx, sxy = words_for(power, ratio, g, h)
                got, _ = margin_db(sxx, sxy, g, h)
                ideal = 20 * math.log10(abs(1 + ratio))
                error = abs(got - ideal)

                ratios[key] = max(ratios.get(key, 0.0), error)
                bands[band] = max(bands[band], error)
                worst.append((error, octaves >= settings["resolved"], value, code, magnitude_db,
                              math.degrees(phase), ideal, got))
    rated = max((w for w in worst if w[2] >= 2.0 ** NOISE_OCTAVE), default=None)
    rated_weak = max((w for w in worst if not w[1] and w[2] >= 2.0 ** NOISE_OCTAVE), default=None)
    below = max((w for w in worst if w[2] < 2.0 ** NOISE_OCTAVE), default=None)
    return power, bands, ratios, rated, rated_weak, below, len(worst)


def powers(settings, seed):
    """Bin powers from 1 to 2^TOP_OCTAVE, at random within each step."""
    rng = random.Random(seed)
    rows = settings["rows_per_octave"]
    steps = [2.0 ** ((n + rng.random()) / rows) for n in range(TOP_OCTAVE * rows)]
    return steps + [2.0 ** TOP_OCTAVE]


def describe(point):
    error, _, value, code, magnitude_db, phase, ideal, got = point
    return ("%.4f dB at S_xx 2^%.2f, F %d (G %.1f dB), abs(L) %+.1f dB, phase %.1f deg "
            "(ideal %+.4f, margin %+.4f)" % (error, math.log2(value), code, code * 6.0206 / 8,
                                             magnitude_db, phase, ideal, got))


def report(results, settings):
    lines = []
    lines.append("worst margin error in dB by bin power (log2 S_xx) and forward gain")
    header = "  S_xx " + "".join("  G %2.0f-%2.0f dB" % (low * 6.0206 / 8, high * 6.0206 / 8)
                                 for low, high in CODE_BANDS)
    lines.append(header)
    for power, bands, _, _, _, _, _ in results:
        lines.append("%6.2f " % math.log2(power) + "".join("%13.4f" % b for b in bands))

    ratios = {}
    for result in results:
        for key, error in result[2].items():
            ratios[key] = max(ratios.get(key, 0.0), error)
    low, high = -2, settings["resolved"] + 4
    lines.append("")
    lines.append("worst margin error in dB by log2(S_xx / G), half-octave steps")
    lines.append("  below %d %10.4f" % (low, max(e for k, e in ratios.items() if k < low)))
    for key in sorted(k for k in ratios if low <= k < high):
        lines.append("%8.1f %10.4f" % (key, ratios[key]))
    top = max(e for k, e in ratios.items() if k >= high)
    lines.append("%3d and up %8.4f" % (high, top))

    rated = max(r[3] for r in results if r[3])
    rated_weak = max(r[4] for r in results if r[4])
    below = max(r[5] for r in results if r[5])
    points = sum(r[6] for r in results)
    lines.append("")
    lines.append("%d points, S_xx 2^0 to 2^%d, F 0 to 120 in steps of %d, abs(L) -30 to +6 dB "
                 "in %.1f dB steps, 16 phases, S_xy exponent bias %d"
                 % (points, TOP_OCTAVE, settings["code_step"], settings["magnitude_step_db"],
                    model.SXY_BIAS))
    lines.append("rated range, S_xx >= 2^%d at every G: worst %s" % (NOISE_OCTAVE, describe(rated)))
    lines.append("of which S_xx < 2^%d G: worst %s" % (settings["resolved"], describe(rated_weak)))
    lines.append("below the rated range, S_xx < 2^%d: worst %s" % (NOISE_OCTAVE, describe(below)))
    return lines, rated[0]


def finding_vectors():
    """abs(1 + L) of 0.5, 1, 1.01 and 2 with G = 1, and a bin at exactly minus one."""
    g, h = 32768, 0
    failures = 0
    lines = ["abs(1+L)  expected dB  margin  dB"]
    for value, expected in ((0.5, -6.02), (1.0, 0.0), (1.01, 0.09), (2.0, 6.02)):
        mx, ex = 1 << 24, 20
        ratio = value - 1
        sxx = model.sxx_word(mx, ex)
        if ratio == 0:
            sxy = 0
        else:
            sxy = model.sxy_word(*model.normalise_signed(int(round(ratio * mx * 2 ** 20)), 0,
                                                            ex - 20 + model.SXY_BIAS))
        got, d = margin_db(sxx, sxy, g, h)
        flag = "" if abs(got - expected) <= LIMIT_DB else "  OFF"
        failures += bool(flag)
        lines.append("%8.2f  %+11.2f  %6d  %+.3f%s" % (value, expected, model.margin_of(d), got, flag))

    sxx = model.sxx_word(1 << 24, 16)
    sxy = model.sxy_word(-(1 << 27), 0, 13 + model.SXY_BIAS)
    d, steps = model.evaluate_bin(sxx, sxy, g, h)
    margin = model.margin_of(d)
    flag = "" if (steps["case"], d, margin) == ("N=0", -32768, -32768) else "  OFF"
    failures += bool(flag)
    lines.append("minus one: N = 0, d %d, margin %d%s" % (d, margin, flag))
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", action="store_true",
                        help="every gain code, abs(L) in 0.5 dB steps, two powers an octave")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--output", help="also write the report to this file")
    parser.add_argument("--sxy-bias", type=int, default=model.SXY_BIAS,
                        help="S_xy exponent bias of the model (0 is the format of release 2.0, which must fail)")
    options = parser.parse_args()
    model.SXY_BIAS = options.sxy_bias

    settings = dict(FULL if options.full else QUICK, resolved=RESOLVED_OCTAVES)
    jobs = [(power, settings) for power in powers(settings, 7007)]
    if options.jobs > 1:
        with multiprocessing.Pool(options.jobs) as pool:
            results = pool.map(sweep_row, jobs, chunksize=1)
    else:
        results = [sweep_row(job) for job in jobs]

    lines = []
    if options.full:
        lines.append("# generated by model/accuracy_sweep.py --full (make accuracy-full)")
        lines.append("# fails if any bin of the rated range (S_xx from 2^%d up, every G) is off by more than %.1f dB"
                     % (NOISE_OCTAVE, LIMIT_DB))
    vectors, failures = finding_vectors()
    lines += vectors + [""]
    table, worst_inside = report(results, settings)
    lines += table

    passed = worst_inside <= LIMIT_DB and not failures
    lines.append("PASS" if passed else "FAIL")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
