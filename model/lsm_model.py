"""Bit-exact reference model of a Kitchenet-LSM lane and the evaluator."""

import math

POINTS = 512
WORDS = 256

SXX_MANT_BITS = 26
SXY_MANT_BITS = 29
SXY_MANT_MAX = (1 << (SXY_MANT_BITS - 1)) - 1
# An S_xy word's exponent field is its exponent plus SXY_BIAS, so averages keep a fraction.
SXY_BIAS = 24
GUARD_BITS = 8

GAIN_TABLE = (32768, 35734, 38968, 42495, 46341, 50535, 55109, 60097)


def rsh(x, s):
    if s <= 0:
        return x
    return (x + (1 << (s - 1))) >> s


def msb(x):
    return x.bit_length() - 1


def rnd(x):
    magnitude = math.floor(abs(x) + 0.5)
    return magnitude if x >= 0 else -magnitude


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate16(x):
    return max(-32768, min(32767, x))


# Tables

TWIDDLE = [(rnd(32767 * math.cos(2 * math.pi * t / POINTS)),
            -rnd(32767 * math.sin(2 * math.pi * t / POINTS)))
           for t in range(POINTS)]

LOG_TABLE = [rnd(1024 * math.log2(1 + (i + 0.5) / 256)) for i in range(256)]


# Buffer words and bin order

def pack_sample(sample):
    re, im = sample
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def pack_words(samples):
    return [pack_sample(samples[2 * w]) | (pack_sample(samples[2 * w + 1]) << 32)
            for w in range(WORDS)]


def bin_position(k):
    return (128 * (k & 3) + 32 * ((k >> 2) & 3) + 8 * ((k >> 4) & 3)
            + 2 * ((k >> 6) & 3) + (k >> 8))


def natural_order(buffer):
    return [buffer[bin_position(k)] for k in range(POINTS)]


# Capture

def capture(samples12):
    """12-bit (re, im) samples to 16-bit buffer samples and their peak."""
    buffer = [(re * 16, im * 16) for re, im in samples12]
    return buffer, peak(buffer)


def peak(buffer):
    return max(max(abs(re), abs(im)) for re, im in buffer)


# FFT

def radix4_shift(m):
    if m <= 4096:
        return 0
    if m <= 8192:
        return 1
    if m <= 16384:
        return 2
    return 3


def rotate(z, t):
    wr, wi = TWIDDLE[t]
    return (rsh(z[0] * wr - z[1] * wi, 15), rsh(z[0] * wi + z[1] * wr, 15))


def scale(z, s):
    return (rsh(z[0], s), rsh(z[1], s))


def check_word_range(buffer):
    for re, im in buffer:
        assert -32768 <= re <= 32767 and -32768 <= im <= 32767, "FFT overflow"


def fft(buffer, first_peak):
    """In-place block-floating-point FFT of one stream.

    Returns the buffer after the last pass, the block exponent, the five shifts
    and the buffer after every pass.
    """
    x = list(buffer)
    shifts = []
    stages = []
    m = first_peak

    for span in (128, 32, 8, 2):
        s = radix4_shift(m)
        length = 4 * span
        for base in range(0, POINTS, length):
            for q in range(span):
                n = base + q
                a, b, c, d = x[n], x[n + span], x[n + 2 * span], x[n + 3 * span]
                t0 = (a[0] + c[0], a[1] + c[1])
                t1 = (a[0] - c[0], a[1] - c[1])
                t2 = (b[0] + d[0], b[1] + d[1])
                t3 = (b[0] - d[0], b[1] - d[1])
                y0 = (t0[0] + t2[0], t0[1] + t2[1])
                y2 = (t0[0] - t2[0], t0[1] - t2[1])
                y1 = (t1[0] + t3[1], t1[1] - t3[0])
                y3 = (t1[0] - t3[1], t1[1] + t3[0])
                x[n] = scale(y0, s)
                for k, y in ((1, y1), (2, y2), (3, y3)):
                    x[n + k * span] = rotate(scale(y, s), k * q * POINTS // length)
        check_word_range(x)
        shifts.append(s)
        stages.append(list(x))
        m = peak(x)

    s = 0 if m <= 16383 else 1
    for pair in range(0, POINTS, 2):
        a, b = x[pair], x[pair + 1]
        x[pair] = scale((a[0] + b[0], a[1] + b[1]), s)
        x[pair + 1] = scale((a[0] - b[0], a[1] - b[1]), s)
    check_word_range(x)
    shifts.append(s)
    stages.append(list(x))

    return x, sum(shifts), shifts, stages


# Memory words

def normalise_unsigned(v, b):
    if v == 0:
        return 0, 0
    e = max(0, b + msb(v) - 24)
    m = v << (b - e) if b >= e else rsh(v, e - b)
    assert 0 < m < (1 << SXX_MANT_BITS) and e < 64
    return m, e


def normalise_signed(r, i, b):
    v = max(abs(r), abs(i))
    if v == 0:
        return 0, 0, 0
    e = max(0, b + msb(v) - 27)
    if b >= e:
        mr, mi = r << (b - e), i << (b - e)
    else:
        mr, mi = rsh(r, e - b), rsh(i, e - b)

    # A positive mantissa can round up to 2^28, one past the 29-bit range.
    mr = min(mr, SXY_MANT_MAX)
    mi = min(mi, SXY_MANT_MAX)
    assert -(1 << 28) <= mr and -(1 << 28) <= mi and e < 64
    return mr, mi, e


def sxx_word(m, e):
    return (e << 26) | m


def sxx_fields(word):
    return word & ((1 << 26) - 1), (word >> 26) & 63


def sxy_word(r, i, e):
    mask = (1 << SXY_MANT_BITS) - 1
    return (e << 58) | ((r & mask) << 29) | (i & mask)


def sxy_fields(word):
    return signed(word >> 29, 29), signed(word, 29), (word >> 58) & 63


# Averager

def window(spectrum, k):
    left = spectrum[(k - 1) % POINTS]
    centre = spectrum[k]
    right = spectrum[(k + 1) % POINTS]
    return (2 * centre[0] - left[0] - right[0], 2 * centre[1] - left[1] - right[1])


def bin_products(ref_spectrum, res_spectrum, k):
    wx = window(ref_spectrum, k)
    wy = window(res_spectrum, k)
    p = wx[0] * wx[0] + wx[1] * wx[1]
    c = (wy[0] * wx[0] + wy[1] * wx[1], wy[1] * wx[0] - wy[0] * wx[1])
    return wx, wy, p, c


def update_sxx(old_word, p, bp, avg_shift, load):
    mp, ep = normalise_unsigned(p, bp)
    if load:
        return sxx_word(mp, ep)
    ms, es = sxx_fields(old_word)
    ew = max(es, ep)
    a = rsh(ms << GUARD_BITS, ew - es)
    b = rsh(mp << GUARD_BITS, ew - ep)
    u = a + rsh(b - a, avg_shift)
    return sxx_word(*normalise_unsigned(u, ew - GUARD_BITS))


def update_sxy(old_word, c, bc, avg_shift, load):
    pr, pi, ep = normalise_signed(c[0], c[1], bc + SXY_BIAS)
    if load:
        return sxy_word(pr, pi, ep)
    sr, si, es = sxy_fields(old_word)
    ew = max(es, ep)
    ar = rsh(sr << GUARD_BITS, ew - es)
    ai = rsh(si << GUARD_BITS, ew - es)
    br = rsh(pr << GUARD_BITS, ew - ep)
    bi = rsh(pi << GUARD_BITS, ew - ep)
    ur = ar + rsh(br - ar, avg_shift)
    ui = ai + rsh(bi - ai, avg_shift)
    return sxy_word(*normalise_signed(ur, ui, ew - GUARD_BITS))


def average(ref_buffer, res_buffer, exp_ref, exp_res, sxx, sxy, avg_shift, load):
    """Windowed powers of one block folded into the S_xx and S_xy memories."""
    ref_spectrum = natural_order(ref_buffer)
    res_spectrum = natural_order(res_buffer)
    new_sxx = []
    new_sxy = []
    for k in range(POINTS):
        _, _, p, c = bin_products(ref_spectrum, res_spectrum, k)
        new_sxx.append(update_sxx(sxx[k], p, 2 * exp_ref, avg_shift, load))
        new_sxy.append(update_sxy(sxy[k], c, exp_ref + exp_res, avg_shift, load))
    return new_sxx, new_sxy


# Evaluator

def lg(x):
    top = msb(x)
    if top >= 8:
        fraction = (x >> (top - 8)) & 0xFF
    else:
        fraction = (x << (8 - top)) & 0xFF
    return 1024 * top + LOG_TABLE[fraction]


def rsh_limited(x, s):
    return 0 if s >= 40 else rsh(x, s)


def qualifies(sxx, power_floor):
    mx, ex = sxx_fields(sxx)
    mf, ef = sxx_fields(power_floor)
    if mx == 0:
        return False
    return mf == 0 or (mx << ex) >= (mf << ef)


def evaluate_bin(sxx, sxy, g, h):
    """d of one bin, log2 abs(1 + L) in units of 2^-10, with its steps.

    The bin must have a nonzero S_xx mantissa.
    """
    mx, ex = sxx_fields(sxx)
    yr, yi, ey = sxy_fields(sxy)
    steps = {}

    sa = 25 - msb(mx)
    a = mx << sa
    steps["A"] = a

    tr = g * yr
    ti = g * yi
    if tr == 0 and ti == 0:
        steps["case"] = "T=0"
        return 0, steps

    pt = msb(max(abs(tr), abs(ti)))
    st = 29 - pt
    if st >= 0:
        tr, ti = tr << st, ti << st
    else:
        tr, ti = rsh(tr, -st), rsh(ti, -st)

    delta = (ey - SXY_BIAS + h - 15 - st + 29) - (ex - sa + 25)
    if delta <= 0:
        ar = a << 4
        tr, ti = rsh_limited(tr, -delta), rsh_limited(ti, -delta)
    else:
        ar = rsh_limited(a << 4, delta)
    steps.update(st=st, delta=delta, Ar=ar, Tr=tr, Ti=ti)

    nr = ar + tr
    ni = ti
    if nr == 0 and ni == 0:
        steps["case"] = "N=0"
        return -32768, steps

    pn = msb(max(abs(nr), abs(ni)))
    sn = pn - 15
    if sn > 0:
        nr, ni = rsh(nr, sn), rsh(ni, sn)
    else:
        nr, ni = nr << -sn, ni << -sn
    q = nr * nr + ni * ni
    steps.update(sn=sn, Nr=nr, Ni=ni, Q=q, case="normal")

    d = (lg(q) - 2 * lg(a)) // 2 + 1024 * (sn + max(0, delta) - 4)
    return saturate16(d), steps


def margin_of(d_min):
    return saturate16(rsh(d_min * 24660, 14))


def evaluate_pass(sxx, sxy, g, h, power_floor):
    """One evaluator pass: (novalid, worst bin, d_min, margin, per-bin list).

    The per-bin list holds (qualify, d) with d None where S_xx is zero. A
    novalid pass reports bin 0, d_min 0 and margin 0.
    """
    bins = []
    best = None
    for k in range(POINTS):
        qualify = qualifies(sxx[k], power_floor)
        d = None
        if sxx_fields(sxx[k])[0] != 0:
            d, _ = evaluate_bin(sxx[k], sxy[k], g, h)
        bins.append((qualify, d))
        if qualify and (best is None or d < best[1]):
            best = (k, d)
    if best is None:
        return True, 0, 0, 0, bins
    return False, best[0], best[1], margin_of(best[1]), bins


# Gain controller

def gain_of_code(code):
    return GAIN_TABLE[code & 7], code >> 3


class GainController:
    def __init__(self):
        self.reset()

    def reset(self):
        self.atten = 63
        self.step = 15
        self.count = 0

    def gain_code(self, nom_gain):
        return max(0, nom_gain - self.atten)

    def gain(self, nom_gain):
        """(F, g, h) for the next evaluator pass."""
        code = self.gain_code(nom_gain)
        g, h = gain_of_code(code)
        return code, g, h

    def result(self, settings, margin, novalid=False, discard=False):
        """Apply one result; returns (decision, alarm)."""
        if discard or novalid:
            return False, False

        if margin < settings["margin_low"]:
            self.atten = min(63, self.atten + settings["attack_step"])
            self.count = 0
        elif margin > settings["margin_high"]:
            self.count += 1
            if self.count >= max(1, settings["release_count"]):
                self.atten = max(0, self.atten - settings["release_step"])
                self.count = 0
        else:
            self.count = 0

        level = (margin - settings["margin_low"]) // 512
        self.step = 15 - max(0, min(15, level))
        return True, margin < settings["alarm_level"]


def lane_alarm(alarm, load):
    """The decision of the block that loaded the averages raises no alarm (release 2.3)."""
    return alarm and not load


# Lane registers

LANE_BASE = 0x100
LANE_STRIDE = 0x40

DEFAULT_SETTINGS = {
    "avg_shift": 3,
    "nom_gain": 0,
    "power_floor": 0,
    "margin_low": 0x0600,
    "margin_high": 0x0C00,
    "alarm_level": 0x0300,
    "attack_step": 4,
    "release_step": 1,
    "release_count": 4,
}


def lane_settings(**changes):
    settings = dict(DEFAULT_SETTINGS)
    for name, value in changes.items():
        assert name in settings, name
        settings[name] = value
    return settings


def register_writes(lane, settings):
    """AHB writes (byte address, data) that give a lane these settings."""
    base = LANE_BASE + LANE_STRIDE * lane
    attack = (settings["attack_step"] | (settings["release_step"] << 8)
              | (settings["release_count"] << 16))
    return [
        (base + 0x00, settings["avg_shift"]),
        (base + 0x04, settings["nom_gain"]),
        (base + 0x08, settings["power_floor"]),
        (base + 0x0C, settings["margin_low"] & 0xFFFF),
        (base + 0x10, settings["margin_high"] & 0xFFFF),
        (base + 0x14, settings["alarm_level"] & 0xFFFF),
        (base + 0x18, attack),
    ]


# Lane

def split_blocks(samples):
    assert len(samples) % POINTS == 0
    return [samples[n:n + POINTS] for n in range(0, len(samples), POINTS)]


class Lane:
    """One lane from reset: capture, FFT, averager, its evaluator pass and gain."""

    def __init__(self, settings):
        self.settings = settings
        self.controller = GainController()
        self.sxx = [0] * POINTS
        self.sxy = [0] * POINTS
        self.load = True
        self.last_margin = 0
        self.last_bin = 0

    def enable(self):
        """A new enable: the next block loads the averages, the codes stay."""
        self.load = True

    def block(self, samples):
        settings = self.settings
        code, g, h = self.controller.gain(settings["nom_gain"])

        ref_buffer, ref_peak = capture([sample[0] for sample in samples])
        res_buffer, res_peak = capture([sample[1] for sample in samples])
        ref_out, exp_ref, ref_shifts, _ = fft(ref_buffer, ref_peak)
        res_out, exp_res, res_shifts, _ = fft(res_buffer, res_peak)
        load = self.load
        self.sxx, self.sxy = average(ref_out, res_out, exp_ref, exp_res, self.sxx, self.sxy,
                                     settings["avg_shift"], load)
        self.load = False

        novalid, worst, d_min, margin, bins = evaluate_pass(
            self.sxx, self.sxy, g, h, settings["power_floor"])
        decision, alarm = self.controller.result(settings, margin, novalid)
        alarm = lane_alarm(alarm, load)
        if decision:
            self.last_margin = margin
            self.last_bin = worst

        return {
            "novalid": novalid,
            "worst_bin": self.last_bin,
            "margin": self.last_margin,
            "d_min": d_min,
            "atten": self.controller.atten,
            "step": self.controller.step,
            "gain_code": code,
            "g": g,
            "h": h,
            "alarm": alarm,
            "load": load,
            "exp_ref": exp_ref,
            "exp_res": exp_res,
            "peaks": (ref_peak, res_peak),
            "shifts": (ref_shifts, res_shifts),
            "bins": bins,
            "ideal_margin": float_ratio_margin(self.sxx, self.sxy, g, h, settings["power_floor"]),
        }


def run_lane(settings, samples):
    """Run one lane from reset over a stream of (ref, res) 12-bit samples.

    Returns the per-block records and the final S_xx and S_xy memories.
    """
    lane = Lane(settings)
    records = [lane.block(block) for block in split_blocks(samples)]
    return records, lane.sxx, lane.sxy


def expected_word(record):
    """The 64-bit line of a lane's .exp file."""
    return ((int(record["novalid"]) << 63) | (record["worst_bin"] << 48)
            | ((record["margin"] & 0xFFFF) << 32) | (record["atten"] << 24)
            | (record["step"] << 16) | (record["gain_code"] << 8))


# Float references

def float_ratio_margin(sxx, sxy, g, h, power_floor):
    """Ideal margin in dB of one pass from the stored words, in floating point."""
    worst = None
    gain = g * 2.0 ** (h - 15)
    for k in range(POINTS):
        if not qualifies(sxx[k], power_floor):
            continue
        mx, ex = sxx_fields(sxx[k])
        yr, yi, ey = sxy_fields(sxy[k])
        value = abs(1 + gain * complex(yr, yi) * 2.0 ** (ey - SXY_BIAS) / (mx * 2.0 ** ex))
        db = -math.inf if value == 0 else 20 * math.log10(value)
        if worst is None or db < worst:
            worst = db
    return worst
