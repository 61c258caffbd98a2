#!/usr/bin/env python3
"""Self-test of the reference model against floating-point arithmetic.

With --break NAME the model is damaged on purpose first (twiddle, log, window,
round or load_alarm), and some tests must then fail.
"""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lsm_model as model  # noqa: E402

RESULTS = []


def test(function):
    RESULTS.append(function)
    return function


def dft(samples):
    size = len(samples)
    turns = [cmath.exp(-2j * math.pi * t / size) for t in range(size)]
    values = [complex(re, im) for re, im in samples]
    return [sum(values[n] * turns[(n * k) % size] for n in range(size)) for k in range(size)]


def fft_error(samples, out, exponent):
    """RMS error of the FFT output against the float DFT, relative to its RMS."""
    ideal = dft(samples)
    got = model.natural_order(out)
    error = sum(abs(complex(*got[k]) * 2 ** exponent - ideal[k]) ** 2 for k in range(512))
    power = sum(abs(v) ** 2 for v in ideal)
    return math.sqrt(error / power)


# FFT

@test
def fft_matches_dft_on_random_blocks():
    rng = random.Random(11)
    for bits in (12, 9, 5):
        top = 1 << (bits - 1)
        block = [(rng.randint(-top, top - 1) * 16, rng.randint(-top, top - 1) * 16)
                 for _ in range(512)]
        out, exponent, _, _ = model.fft(block, model.peak(block))
        error = fft_error(block, out, exponent)
        assert error < 2e-3, "relative error %.2e at %d bits" % (error, bits)


@test
def fft_matches_dft_on_tone_and_impulse():
    tone = [(int(round(30000 * math.cos(2 * math.pi * 77 * n / 512))),
             int(round(30000 * math.sin(2 * math.pi * 77 * n / 512)))) for n in range(512)]
    out, exponent, _, _ = model.fft(tone, model.peak(tone))
    assert fft_error(tone, out, exponent) < 1e-3
    spectrum = model.natural_order(out)
    assert max(range(512), key=lambda k: abs(complex(*spectrum[k]))) == 77

    impulse = [(0, 0)] * 512
    impulse[0] = (-32768, -32768)
    out, exponent, _, _ = model.fft(impulse, 32768)
    assert fft_error(impulse, out, exponent) < 1e-3


@test
def fft_checker_rejects_a_wrong_output():
    rng = random.Random(12)
    block = [(rng.randint(-2048, 2047) * 16, rng.randint(-2048, 2047) * 16) for _ in range(512)]
    out, exponent, _, _ = model.fft(block, model.peak(block))
    wrong = list(out)
    wrong[model.bin_position(5)] = (wrong[model.bin_position(5)][0] + 300, 0)
    assert fft_error(block, wrong, exponent) > 2e-3


@test
def fft_dc_full_scale_is_exact():
    block = [(-32768, -32768)] * 512
    out, exponent, shifts, _ = model.fft(block, 32768)
    spectrum = model.natural_order(out)
    assert shifts == [3, 2, 2, 2, 1] and exponent == 10
    assert spectrum[0] == (-16384, -16384)
    assert all(value == (0, 0) for value in spectrum[1:])


@test
def twiddle_table_matches_cosine():
    for t, (wr, wi) in enumerate(model.TWIDDLE):
        assert abs(wr - 32767 * math.cos(2 * math.pi * t / 512)) <= 0.5
        assert abs(wi + 32767 * math.sin(2 * math.pi * t / 512)) <= 0.5
    assert model.TWIDDLE[0] == (32767, 0) and model.TWIDDLE[128] == (0, -32767)


@test
def bin_order_is_digit_reversed():
    positions = {model.bin_position(k) for k in range(512)}
    assert positions == set(range(512))
    assert model.bin_position(1) == 128 and model.bin_position(4) == 32
    assert model.bin_position(256) == 1 and model.bin_position(511) == 511


# Averager

@test
def window_is_circular_three_tap():
    rng = random.Random(13)
    spectrum = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(512)]
    for k in (0, 1, 255, 511):
        x = [complex(*spectrum[j % 512]) for j in (k - 1, k, k + 1)]
        ideal = 2 * x[1] - x[0] - x[2]
        assert complex(*model.window(spectrum, k)) == ideal


@test
def products_match_complex_math():
    rng = random.Random(14)
    ref = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(512)]
    res = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(512)]
    for k in (0, 17, 511):
        wx, wy, p, c = model.bin_products(ref, res, k)
        assert p == wx[0] ** 2 + wx[1] ** 2
        assert c == (wy[0] * wx[0] + wy[1] * wx[1], wy[1] * wx[0] - wy[0] * wx[1])
        ideal = complex(*wy) * complex(*wx).conjugate()
        assert abs(complex(*c) - ideal) <= 1e-6 * abs(ideal)


@test
def normalise_edge_cases():
    assert model.normalise_unsigned(0, 20) == (0, 0)
    assert model.normalise_unsigned(1, 0) == (1, 0)
    assert model.normalise_unsigned((1 << 25) - 1, 0) == ((1 << 25) - 1, 0)
    assert model.normalise_unsigned(1 << 25, 0) == (1 << 24, 1)
    assert model.normalise_unsigned((1 << 26) - 1, 0) == (1 << 25, 1)
    assert model.normalise_unsigned(3, 26) == (3 << 23, 3)
    assert model.normalise_unsigned(5, -2) == (1, 0)
    assert model.normalise_unsigned(6, -2) == (2, 0)

    assert model.normalise_signed(0, 0, 9) == (0, 0, 0)
    assert model.normalise_signed(-1, 1, 0) == (-1, 1, 0)
    assert model.normalise_signed((1 << 29) - 1, 0, 0) == (model.SXY_MANT_MAX, 0, 1)
    assert model.normalise_signed(-(1 << 29) + 1, 0, 0) == (-(1 << 28) + 1, 0, 1)
    assert model.normalise_signed(-(1 << 29), 0, 0) == (-(1 << 27), 0, 2)
    assert model.normalise_signed(-3, 7, 0) == (-3, 7, 0)


@test
def update_follows_the_average():
    rng = random.Random(15)
    for _ in range(2000):
        old_value = rng.randint(1, 1 << 40)
        new_value = rng.randint(1, 1 << 40)
        shift = rng.randint(0, 7)
        old_word = model.sxx_word(*model.normalise_unsigned(old_value, 0))
        ms, es = model.sxx_fields(old_word)
        word = model.update_sxx(old_word, new_value, 0, shift, False)
        m, e = model.sxx_fields(word)
        ideal = ms * 2 ** es + (new_value - ms * 2 ** es) / 2 ** shift
        assert abs(m * 2 ** e - ideal) <= 2 ** (e + 1) + 2 ** max(es, e), (old_value, new_value)

    # Load ignores the old word; shift 0 gives the new value when exponents match
    assert model.update_sxx(12345, 1 << 30, 4, 3, True) == model.sxx_word(1 << 24, 10)
    old = model.sxx_word(1 << 24, 14)
    assert model.update_sxx(old, 3 << 29, 4, 0, False) == model.sxx_word(3 << 23, 10)
    assert model.update_sxy(0, (0, 0), 7, 2, False) == 0


def sxy_value(word):
    r, i, e = model.sxy_fields(word)
    return complex(r, i) * 2.0 ** (e - model.SXY_BIAS)


@test
def sxy_average_keeps_its_fraction():
    # C of 1 loaded, then seven updates by 0 at 2^-1: the exact average 2^-7
    word = model.update_sxy(0, (1, 0), 0, 1, True)
    assert sxy_value(word) == 1
    for _ in range(7):
        word = model.update_sxy(word, (0, 0), 0, 1, False)
    assert sxy_value(word) == 2.0 ** -7

    # Least exponent: a value below 2^4 is held to 2^-24
    assert model.normalise_signed(3, -1, 0) == (3, -1, 0)
    word = model.update_sxy(model.sxy_word(1, 0, 0), (0, 0), 0, 1, False)
    assert sxy_value(word) == 2.0 ** -24

    # Largest C at the largest block exponents stays inside the field
    top = (1 << 35) - 1
    _, _, e = model.normalise_signed(top, -top, 26 + model.SXY_BIAS)
    assert e == 26 + model.SXY_BIAS + 34 - 27 <= 63


# Evaluator

def float_d(sxx, sxy, g, h):
    mx, ex = model.sxx_fields(sxx)
    yr, yi, ey = model.sxy_fields(sxy)
    ratio = g * 2.0 ** (h - 15) * complex(yr, yi) * 2.0 ** (ey - model.SXY_BIAS) / (mx * 2.0 ** ex)
    return math.log2(abs(1 + ratio)) if ratio != -1 else -math.inf


@test
def evaluator_matches_float_math():
    rng = random.Random(16)
    checked = 0
    while checked < 5000:
        mx = rng.randint(1, 1 << 25)
        ex = rng.randint(0, 63)
        g = rng.randint(1, 65535)
        h = rng.randint(0, 31)
        ratio = cmath.rect(10 ** rng.uniform(-2, 1), rng.uniform(-math.pi, math.pi))
        value = ratio * mx * 2.0 ** ex / (g * 2.0 ** (h - 15))
        ey = max(-model.SXY_BIAS, math.frexp(max(abs(value.real), abs(value.imag)))[1] - 28)
        if ey + model.SXY_BIAS > 63 or abs(1 + ratio) < 0.05:
            continue
        r = int(round(value.real / 2.0 ** ey))
        i = int(round(value.imag / 2.0 ** ey))
        sxx = model.sxx_word(mx, ex)
        sxy = model.sxy_word(r, i, ey + model.SXY_BIAS)
        ideal = float_d(sxx, sxy, g, h) * 1024
        d, _ = model.evaluate_bin(sxx, sxy, g, h)
        if -32768 < ideal < 32767:
            assert abs(d - ideal) <= 6, (mx, ex, r, i, ey, g, h, d, ideal)
            checked += 1


@test
def evaluator_special_cases():
    one = (32768, 0)
    d, steps = model.evaluate_bin(model.sxx_word(1 << 24, 16), model.sxy_word(-(1 << 27), 0, 13 + model.SXY_BIAS), *one)
    assert (d, steps["case"]) == (-32768, "N=0")
    d, steps = model.evaluate_bin(model.sxx_word(77, 3), 0, *one)
    assert (d, steps["case"]) == (0, "T=0")
    d, _ = model.evaluate_bin(model.sxx_word(1, 0), model.sxy_word(model.SXY_MANT_MAX, 0, 63), 65535, 31)
    assert d == 32767
    d, steps = model.evaluate_bin(model.sxx_word(1 << 25, 63), model.sxy_word(1, 0, 0), *one)
    assert steps["delta"] <= -40 and steps["Tr"] == 0 and abs(d) <= 3
    assert model.margin_of(-32768) == -32768 and model.margin_of(32767) == 32767
    assert model.margin_of(1024) == 1541 and model.margin_of(-1024) == -1541


def averaged_margin(blocks, avg_shift, code):
    """Margin in dB of one bin after averaging (P, C) blocks, and the exact average's margin."""
    g, h = model.gain_of_code(code)
    sxx = sxy = 0
    exact_p, exact_c = 0.0, 0j
    for n, (p, c) in enumerate(blocks):
        sxx = model.update_sxx(sxx, p, 0, avg_shift, n == 0)
        sxy = model.update_sxy(sxy, (int(c.real), int(c.imag)), 0, avg_shift, n == 0)
        weight = 1.0 if n == 0 else 2.0 ** -avg_shift
        exact_p += weight * (p - exact_p)
        exact_c += weight * (c - exact_c)
    d, _ = model.evaluate_bin(sxx, sxy, g, h)
    exact = 20 * math.log10(abs(1 + g * 2.0 ** (h - 15) * exact_c / exact_p))
    return model.margin_of(d) / 256.0, exact, sxx


@test
def sxy_update_ends_of_the_exponent():
    # Both mantissas of a part at -2^28: the average is -2^36 and the word steps one exponent up
    c = (-(1 << 31) + 1, 0)
    word = model.update_sxy(0, c, 0, 3, True)
    assert model.sxy_fields(word) == (-(1 << 28), 0, 27)
    assert model.sxy_fields(model.update_sxy(word, c, 0, 3, False)) == (-(1 << 27), 0, 28)

    # A full-scale block onto a word at field 0, and the reverse: shifts of 48 leave 0
    small = model.sxy_word(model.SXY_MANT_MAX, -(1 << 28), 0)
    top = (1 << 34) + 12345, -(1 << 34)
    word = model.update_sxy(small, top, 26, 0, False)
    assert word == model.update_sxy(0, top, 26, 0, True)
    r, i, e = model.sxy_fields(model.update_sxy(0, top, 26, 0, True))
    assert e - 0 >= 48
    # at AVG_SHIFT 0 the word becomes the new C, which the shift of 57 leaves at 0
    word = model.update_sxy(model.sxy_word(r, i, e), (1, -1), 0, 0, False)
    assert word == 0


@test
def averaged_margin_in_the_rated_range():
    # S_xx stands up to 2^(m_avg - 1) from its exact average, which the rated range absorbs. C of a
    # block is an integer, dithered so that its mean is L P / G.
    rng = random.Random(21)
    worst = 0.0
    for code in (0, 64, 120):
        g, h = model.gain_of_code(code)
        gain = g * 2.0 ** (h - 15)
        for magnitude_db in (-30, -1, 0, 6):
            for degrees in (0, 90, 168.75, 180):
                ratio = cmath.rect(10 ** (magnitude_db / 20.0), math.radians(degrees))
                if abs(1 + ratio) < 0.196:
                    continue
                blocks = []
                for p in [1 << 17] + [(1 << 17) + 63] * 300:
                    target = ratio * p / gain
                    blocks.append((p, complex(math.floor(target.real + rng.random()),
                                              math.floor(target.imag + rng.random()))))
                got, exact, _ = averaged_margin(blocks, 7, code)
                worst = max(worst, abs(got - exact))
    assert worst <= 0.1, worst


@test
def averaged_margin_below_the_rated_range():
    # The specification's case: S_xx keeps 1000 while its average is 1063, 0.63 dB low
    ratio = cmath.rect(0.9, math.radians(168.75))
    blocks = [(1000, complex(-883, 176))] + [(1063, complex(-938, 187))] * 2000
    got, exact, sxx = averaged_margin(blocks, 7, 0)
    assert model.sxx_fields(sxx) == (1000, 0)
    assert 0.6 <= exact - got <= 0.66, (got, exact)
    assert abs(exact - 20 * math.log10(abs(1 + ratio))) < 0.02


@test
def log_table_matches_log2():
    for x in list(range(1, 5000)) + [(1 << 33) - 1, 1 << 26, 3 << 30]:
        assert abs(model.lg(x) - 1024 * math.log2(x)) <= 3.4, x


@test
def floor_compares_exact_values():
    floor = model.sxx_word(1 << 25, 21)
    assert model.qualifies(model.sxx_word(1 << 21, 25), floor)
    assert not model.qualifies(model.sxx_word((1 << 21) - 1, 25), floor)
    assert not model.qualifies(model.sxx_word(0, 40), 0)
    assert model.qualifies(model.sxx_word(1, 0), 0)


@test
def pass_picks_lowest_bin_on_ties():
    sxx = [model.sxx_word(1 << 24, 10)] * 512
    sxy = [model.sxy_word(-(1 << 26), 0, 10 + model.SXY_BIAS)] * 512
    novalid, worst, d_min, margin, _ = model.evaluate_pass(sxx, sxy, 32768, 0, 0)
    assert not novalid and worst == 0
    novalid, _, _, _, _ = model.evaluate_pass([0] * 512, sxy, 32768, 0, 0)
    assert novalid


# Gain controller

@test
def gain_controller_attack_release_and_step():
    settings = model.lane_settings(nom_gain=63, attack_step=20, release_step=24, release_count=2)
    controller = model.GainController()
    history = []
    for margin in (3840, 3840, 3584, None, 4096, 512, -5120, 1600):
        decision, alarm = controller.result(settings, margin or 0, novalid=margin is None)
        history.append((controller.atten, controller.step, decision, alarm))
    assert history == [(63, 11, True, False), (39, 11, True, False), (39, 11, True, False),
                       (39, 11, False, False), (15, 10, True, False), (35, 15, True, True),
                       (55, 15, True, True), (55, 15, True, False)]
    assert controller.gain(63) == (8, 32768, 1)
    assert controller.gain(10) == (0, 32768, 0)
    assert model.gain_of_code(255) == (60097, 31)
    for k, value in enumerate(model.GAIN_TABLE):
        assert value == model.rnd(32768 * 2 ** (k / 8))


# Lane

@test
def lane_margin_vectors():
    settings = model.lane_settings(avg_shift=0, nom_gain=63, attack_step=0, release_step=0)
    lane = model.Lane(settings)
    ref = (2000, -1200)
    margins = []
    for ratio in (-1, -0.5, 0, 0.01, 1):
        block = [(ref, (int(ref[0] * ratio), int(ref[1] * ratio)))] * 512
        margins.append(lane.block(block)["margin"] / 256.0)
    assert margins[0] == -128.0
    for got, expected in zip(margins[1:], (-6.0206, 0.0, 0.0864, 6.0206)):
        assert abs(got - expected) <= 0.1, margins
    record = lane.block([((0, 0), (0, 0))] * 512)
    assert record["novalid"] and record["atten"] == 63


@test
def load_block_raises_no_alarm():
    settings = model.lane_settings(avg_shift=1, nom_gain=63, attack_step=0, release_step=0)
    ref = (2000, -1200)
    low = [(ref, (-1000, 600))] * 512
    silent = [((0, 0), (0, 0))] * 512
    lane = model.Lane(settings)

    # -6 dB against an ALARM_LEVEL of 3 dB: the load block keeps quiet, the update alarms
    records = [lane.block(low), lane.block(low)]
    assert all(r["margin"] < settings["alarm_level"] and not r["novalid"] for r in records)
    assert [(r["load"], r["alarm"]) for r in records] == [(True, False), (False, True)]

    # A load block with no qualifying bin uses up the load
    lane.enable()
    records = [lane.block(silent), lane.block(low)]
    assert records[0]["novalid"] and [(r["load"], r["alarm"]) for r in records] == [(True, False), (False, True)]

    lane.enable()
    record = lane.block(low)
    assert record["load"] and not record["alarm"] and record["margin"] < settings["alarm_level"]


def damage(name):
    if name == "twiddle":
        model.TWIDDLE[37] = (model.TWIDDLE[37][0] + 40, model.TWIDDLE[37][1])
    elif name == "log":
        model.LOG_TABLE[128] += 6
    elif name == "window":
        model.window = lambda spectrum, k: (2 * spectrum[k][0], 2 * spectrum[k][1])
    elif name == "round":
        model.rsh = lambda x, s: x >> s if s > 0 else x
    elif name == "load_alarm":
        model.lane_alarm = lambda alarm, load: alarm
    else:
        raise SystemExit("unknown damage %s" % name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--break", dest="damage", help="damage the model before testing")
    options = parser.parse_args()
    if options.damage:
        damage(options.damage)

    passed = failed = 0
    for function in RESULTS:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error))
        else:
            passed += 1
            print("ok   %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
