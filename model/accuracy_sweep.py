#!/usr/bin/env python3
"""Margin error of the evaluator over abs(L), G and bin power."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lsm_model as model  # noqa: E402

LIMIT_DB = 0.1


def words_for(power, ratio, g, h):
    """S_xx and S_xy words of a bin power and a response L, by the normalising rule."""
    # Integer stand-ins for the averaged values, then the memory formats
    exponent = max(0, math.frexp(power)[1] - 40)
    sxx_value = int(round(power / 2.0 ** exponent))
    m, e = model.normalise_unsigned(sxx_value, exponent)

    gain = g * 2.0 ** (h - 15)
    target = ratio * m * 2.0 ** e / gain
    top = max(abs(target.real), abs(target.imag))
    scale = max(0, math.frexp(top)[1] - 40) if top else 0
    r = int(round(target.real / 2.0 ** scale))
    i = int(round(target.imag / 2.0 ** scale))
    return model.sxx_word(m, e), model.sxy_word(*model.normalise_signed(r, i, scale))


def margin_db(sxx, sxy, g, h):
    d, _ = model.evaluate_bin(sxx, sxy, g, h)
    return model.margin_of(d) / 256.0, d


def sweep():
    rng = random.Random(7007)
    # Powers are S_xx values from 2^28 up. A full-load OFDM bin is near 2^34.
    # Rows below 0 dB are printed for reference and not judged.
    powers_db = [-20, -10, 0, 10, 20, 30, 40]
    codes = list(range(0, 121, 4))
    magnitudes_db = [m / 2.0 for m in range(-60, 13)]
    phases = [(k + 0.5) * 2 * math.pi / 16 for k in range(16)]

    worst = (0.0, None)
    table = {}
    for power_db in powers_db:
        power = 2.0 ** 28 * 10 ** (power_db / 10.0) * (1 + rng.random())
        for code in codes:
            g, h = model.gain_of_code(code)
            for magnitude_db in magnitudes_db:
                for phase in phases:
                    ratio = cmath.rect(10 ** (magnitude_db / 20.0), phase)
                    sxx, sxy = words_for(power, ratio, g, h)
                    got, _ = margin_db(sxx, sxy, g, h)
                    ideal = 20 * math.log10(abs(1 + ratio))
                    error = abs(got - ideal)
                    key = (power_db, min(2, code // 40))
                    table[key] = max(table.get(key, 0.0), error)
                    if power_db >= 0 and error > worst[0]:
                        worst = (error, (power_db, code, magnitude_db, math.degrees(phase),
                                         ideal, got))
    judged = len([p for p in powers_db if p >= 0])
    return table, worst, judged * len(codes) * len(magnitudes_db) * len(phases)


def finding_vectors():
    """abs(1 + L) of 0.5, 1, 1.01 and 2 with G = 1, and a bin at exactly minus one."""
    g, h = 32768, 0
    failures = 0
    print("abs(1+L)  expected dB  margin  dB")
    for value, expected in ((0.5, -6.02), (1.0, 0.0), (1.01, 0.09), (2.0, 6.02)):
        mx, ex = 1 << 24, 20
        ratio = value - 1
        sxx = model.sxx_word(mx, ex)
        if ratio == 0:
            sxy = 0
        else:
            sxy = model.sxy_word(*model.normalise_signed(int(round(ratio * mx * 2 ** 20)), 0, ex - 20))
        got, d = margin_db(sxx, sxy, g, h)
        flag = "" if abs(got - expected) <= LIMIT_DB else "  OFF"
        failures += bool(flag)
        print("%8.2f  %+11.2f  %6d  %+.3f%s" % (value, expected, model.margin_of(d), got, flag))

    sxx = model.sxx_word(1 << 24, 16)
    sxy = model.sxy_word(-(1 << 27), 0, 13)
    d, steps = model.evaluate_bin(sxx, sxy, g, h)
    margin = model.margin_of(d)
    flag = "" if (steps["case"], d, margin) == ("N=0", -32768, -32768) else "  OFF"
    failures += bool(flag)
    print("minus one: N = 0, d %d, margin %d%s" % (d, margin, flag))
    return failures


def main():
    table, worst, points = sweep()
    print("worst margin error in dB, by S_xx value in dB above 2^28 and by forward gain")
    print("power dB   G 0-29 dB  G 30-59 dB  G 60-90 dB")
    for power_db in sorted({key[0] for key in table}):
        row = [table.get((power_db, band), 0.0) for band in range(3)]
        note = "  (not judged)" if power_db < 0 else ""
        print("%8d  %10.4f  %10.4f  %10.4f%s" % tuple([power_db] + row + [note]))
    error, where = worst
    print("%d points, worst error %.4f dB at power %d dB, F %d, abs(L) %+.1f dB, "
          "phase %.1f deg (ideal %+.4f, margin %+.4f)" % ((points, error) + where))
    print()
    failures = finding_vectors()

    if error > LIMIT_DB or failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
