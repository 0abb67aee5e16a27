#!/usr/bin/env python3
"""Tone tests of the reference model."""

import math
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import heq_model as model

# Frequency grid
# Every tone sits on a bin of a 2048-sample period (256 frames), so a tone at absolute bin a
# is a * 4500 / 2048 MHz, falls in band a // 256 at band bin a % 256, and is periodic in one capture.
SAMPLE_RATE_MHZ = 4500.0
PERIOD = 2048
BAND_WIDTH_MHZ = 562.5
BIN_MHZ = BAND_WIDTH_MHZ / 256
DITHER_LSB = 0.5
WARM_UP_FRAMES = 16

results = []


def report(name, passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)


def megahertz(absolute_bin):
    return absolute_bin * SAMPLE_RATE_MHZ / PERIOD


def db(value):
    return 20.0 * math.log10(max(value, 1e-12))


class Source:
    """Continuous ADC stream of bin-aligned tones with optional polynomial distortion."""

    def __init__(self, tones, a2=0.0, a3=0.0, seed=1):
        self.tones = tones
        self.a2 = a2
        self.a3 = a3
        self.random = np.random.default_rng(seed)
        self.index = 0

    def take(self, frames):
        count = frames * model.FRAME
        index = np.arange(self.index, self.index + count)
        self.index += count
        x = np.zeros(count)
        for absolute_bin, amplitude, phase in self.tones:
            x += amplitude * np.cos(2 * np.pi * absolute_bin * (index % PERIOD) / PERIOD + phase)
        y = x + self.a2 * x * x + self.a3 * x * x * x
        y += self.random.normal(0.0, DITHER_LSB, count)
        quantized = np.clip(np.sign(y) * np.floor(np.abs(y) + 0.5), -2048, 2047)
        return [int(value) for value in quantized]


def spectrum(values):
    """Complex 256-point spectrum of one band over a capture (bin m at frequency m * 562.5/256 MHz)."""
    sequence = np.array([complex(i, q) for i, q in values])
    return np.fft.fft(sequence) / len(sequence)


def warmed_datapath(source):
    datapath = model.Datapath()
    datapath.run(source.take(WARM_UP_FRAMES))
    return datapath


# Test 0: the model against a second, vectorized writing of the same formulas

def round_away(v, s):
    return np.sign(v) * ((np.abs(v) + (1 << s >> 1)) >> s)


def clamp(v, low, high):
    return np.minimum(np.maximum(v, low), high)


def vector_model(samples, committed, taps):
    x = np.array(samples, dtype=np.int64).reshape(-1, 8)
    frames = x.shape[0]
    padded = np.vstack([np.zeros((7, 8), dtype=np.int64), x])
    coefficient = np.array(model.COEFF, dtype=np.int64)
    v = np.zeros((frames, 8), dtype=np.int64)
    for r in range(8):
        for p in range(8):
            v[:, r] += (-1) ** p * coefficient[8 * p + 7 - r] * padded[7 - p:7 - p + frames, r]
    w = clamp(round_away(v, 8), -32768, 32767)

    m = np.array([[((2 * k + 1) * r) % 16 for k in range(4)] for r in range(8)])
    band_i = clamp(round_away(w @ np.array(model.CT)[m], 15), -8192, 8191)
    band_q = clamp(round_away(-(w @ np.array(model.ST)[m]), 15), -8192, 8191)

    u = clamp(round_away(band_i, 4), -512, 511)
    v_q = clamp(round_away(band_q, 4), -512, 511)
    square_i = clamp(round_away(u * u - v_q * v_q, 9), -127, 127)
    square_q = clamp(round_away(2 * u * v_q, 9), -127, 127)
    square_q[:, 2:] = -square_q[:, 2:]
    power = round_away(u * u + v_q * v_q, 9)
    cube_i = clamp(round_away(u * power, 8), -127, 127)
    cube_q = clamp(round_away(v_q * power, 8), -127, 127)

    y_i = np.zeros((frames, 8), dtype=np.int64)
    y_q = np.zeros((frames, 8), dtype=np.int64)
    for br in range(8):
        zi = (square_i if br % 2 == 0 else cube_i)[:, br // 2]
        zq = (square_q if br % 2 == 0 else cube_q)[:, br // 2]
        acc_i = np.zeros(frames, dtype=np.int64)
        acc_q = np.zeros(frames, dtype=np.int64)
        for t in range(taps):
            gi, gq = committed[br][t]
            delayed_i = np.concatenate([np.zeros(t, dtype=np.int64), zi[:frames - t]])
            delayed_q = np.concatenate([np.zeros(t, dtype=np.int64), zq[:frames - t]])
            acc_i += gi * delayed_i - gq * delayed_q
            acc_q += gi * delayed_q + gq * delayed_i
        y_i[:, br] = round_away(acc_i, 4)
        y_q[:, br] = round_away(acc_q, 4)

    landing = {0: (1, 6), 1: (3, 0), 2: (5, 4), 3: (7, 2)}
    out_i = np.zeros((frames, 4), dtype=np.int64)
    out_q = np.zeros((frames, 4), dtype=np.int64)
    clamped = np.zeros((frames, 4), dtype=bool)
    for d, (cube_branch, square_branch) in landing.items():
        difference_i = 16 * band_i[:, d] - y_i[:, cube_branch] - y_i[:, square_branch]
        difference_q = 16 * band_q[:, d] - y_q[:, cube_branch] - y_q[:, square_branch]
        out_i[:, d] = clamp(round_away(difference_i, 4), -8192, 8191)
        out_q[:, d] = clamp(round_away(difference_q, 4), -8192, 8191)
        clamped[:, d] = (out_i[:, d] != round_away(difference_i, 4)) | (out_q[:, d] != round_away(difference_q, 4))
    return band_i, band_q, square_i, square_q, cube_i, cube_q, y_i, y_q, out_i, out_q, clamped


def test_vector_model():
    random = np.random.default_rng(7)
    samples = [int(value) for value in random.integers(-2048, 2048, 8 * 600)]

    # Full-scale square wave at the band 1 centre saturates the basis terms
    samples += [2047 if math.cos(2 * math.pi * 3 * i / 16) >= 0 else -2048 for i in range(8 * 200)]

    # Frames matched to the branch and transform signs drive each band to its largest Q value
    for band in range(4):
        block = [[0] * 8 for _ in range(8)]
        for r in range(8):
            wanted = -1 if model._DFT_WEIGHTS[band][r][1] < 0 else 1
            for p in range(8):
                positive = wanted * model._PFB_WEIGHTS[r][p] >= 0
                block[7 - p][r] = 2047 if positive else -2048
        samples += [value for frame in block for value in frame]

    wide = [[(int(random.integers(-32768, 32768)), int(random.integers(-32768, 32768)))
             for _ in range(model.TAPS)] for _ in range(8)]
    datapath = model.Datapath()
    datapath.commit(wide)
    frames = datapath.run(samples)
    vector = vector_model(samples, model.top8(wide), model.TAPS)

    mismatches = 0
    for n, frame in enumerate(frames):
        for b in range(4):
            mismatches += frame.band[b] != (vector[0][n, b], vector[1][n, b])
            mismatches += frame.square[b] != (vector[2][n, b], vector[3][n, b])
            mismatches += frame.cube[b] != (vector[4][n, b], vector[5][n, b])
            mismatches += frame.out[b] != (vector[8][n, b], vector[9][n, b])
            mismatches += frame.clamped[b] != bool(vector[10][n, b])
        for br in range(8):
            mismatches += frame.fir[br] != (vector[6][n, br], vector[7][n, br])

    band_peak = int(max(np.abs(vector[0]).max(), np.abs(vector[1]).max()))
    out_limit = int(np.sum(np.abs(vector[8]) >= 8191) + np.sum(np.abs(vector[9]) >= 8191))
    clamped_words = int(np.sum(vector[10]))
    basis_limit = int(np.sum(np.abs(vector[2]) == 127) + np.sum(np.abs(vector[4]) == 127))

    # Peek and the bus words
    probe = model.Datapath()
    probe.run(samples[:64])
    before = probe.peek(samples[64:72], wide)
    probe.commit(wide)
    after = probe.frame(samples[64:72]).out
    words_ok = (model.parse_tap_word(model.tap_word(wide[5])) == wide[5]
                and model.adc_beat([-1, 0, 1, -2048]) == 0x800_001_000_FFF
                and model.chan_word([(-1, 1), (0, 0), (0, 0), (0, 0)]) == (0x3FFF << 14) | 1
                and model.parse_capture_word(model.capture_word((-8192, 8191), (-127, 5), (1, -1)))
                == ((-2048, 2047), (-127, 5), (1, -1)))

    passed = mismatches == 0 and before == after and words_ok
    report("model matches vector form", passed,
           f"{len(frames)} frames, {mismatches} field mismatches, largest band value {band_peak}, "
           f"output words at the 14-bit limit {out_limit}, band outputs clamped {clamped_words}, "
           f"basis words at the 127 limit {basis_limit}, "
           f"peek {'equals' if before == after else 'differs from'} committed frame, "
           f"bus words {'ok' if words_ok else 'wrong'}")


def test_lms_complex_form():
    random = np.random.default_rng(3)
    n = np.arange(256)
    worst = 0.0
    checked = 0
    for trial in range(24):
        m = int(random.integers(0, 256))
        br = int(random.integers(0, 8))
        step = int(random.integers(0, 16))
        level = [30, 300, 2000][trial % 3]
        words = []
        for band in range(4):
            tone = np.exp(2j * np.pi * m * n / 256 + 1j * random.uniform(0, 6.3))
            error = np.round(level * tone + random.normal(0, 20, 256) * (1 + 1j))
            basis = np.round(100 * tone + random.normal(0, 8, 256) * (1 + 1j))
            error = clamp(error.real, -2048, 2047) + 1j * clamp(error.imag, -2048, 2047)
            basis = clamp(basis.real, -127, 127) + 1j * clamp(basis.imag, -127, 127)
            words.append([model.capture_word((int(e.real) * 4, int(e.imag) * 4), (int(b.real), int(b.imag)),
                                             (int(b.imag), int(b.real))) for e, b in zip(error, basis)])
        fields = model.capture_fields(words)
        error, regressor = model.bin_projections(fields, br, m)
        kernel = np.exp(-2j * np.pi * m * n / 256)
        e = np.array([complex(*value) for value in fields[model.DEST[br]][0]])
        z = np.array([complex(*value) for value in fields[br >> 1][1 + (br & 1)]])
        expected_error = np.sum(e * kernel) * 1024 / 2 ** 14
        expected_regressor = np.sum(z * kernel)
        worst = max(worst, abs(complex(*error) - expected_error) / (1 + 1e-3 * abs(expected_error)),
                    abs(complex(*regressor) - expected_regressor) / (1 + 1e-3 * abs(expected_regressor)))

        # Update from the model's own E' and P' against h_t += 2^-s E' conj(W^(mt) P')
        start = [(int(random.integers(-20000, 20000)), int(random.integers(-20000, 20000)))
                 for _ in range(model.TAPS)]
        updated = model.update_taps(start, error, regressor, m, step)
        for t in range(model.TAPS):
            gradient = complex(*error) * np.conj(np.exp(-2j * np.pi * m * t / 256) * complex(*regressor))
            expected = complex(*start[t]) + gradient / 2 ** step
            expected = complex(min(max(expected.real, -32768), 32767), min(max(expected.imag, -32768), 32767))
            # Q_t is rounded to whole LSBs, so its error reaches E' times about 0.7 LSB
            tolerance = 2 + abs(complex(*error)) * (1 + 2e-3 * abs(complex(*regressor))) / 2 ** step
            worst = max(worst, abs(complex(*updated[t]) - expected) / tolerance)
            checked += 1
    report("LMS update matches its complex form", worst <= 1.0,
           f"24 bins and branches, {checked} tap updates, worst deviation {worst:.2f} of the tolerance "
           f"(1 LSB + 0.1% for E' and P', 2 LSB + |E'| (1 + 0.2% |P'|) 2^-s for the taps)")


# Test 1: band plan

def test_band_plan():
    # Centre (band bin 128), 45 or 60 bins (98.9 or 131.8 MHz) either side, and 12 bins (26.4 MHz)
    # above it, where the neighbour band sees the worst sidelobe of the prototype (-63.9 dB)
    offsets = [-60, -45, 0, 12, 45, 60]
    for band in range(4):
        for offset in offsets:
            absolute_bin = 256 * band + 128 + offset
            source = Source([(absolute_bin, 1800.0, 0.3)], seed=absolute_bin)
            datapath = warmed_datapath(source)
            frames = datapath.run(source.take(256))
            spectra = [np.abs(spectrum([f.band[b] for f in frames])) for b in range(4)]
            peak_band = max(range(4), key=lambda b: spectra[b].max())
            peak_bin = int(np.argmax(spectra[peak_band]))
            peak = spectra[peak_band][peak_bin]
            leak = max(spectra[b].max() for b in range(4) if b != band)
            rejection = db(peak) - db(leak)
            expected_bin = absolute_bin % 256
            passed = peak_band == band and peak_bin == expected_bin and rejection >= 60.0
            report(f"band plan {megahertz(absolute_bin):.1f} MHz", passed,
                   f"expected band {band} at {expected_bin * BIN_MHZ:.1f} MHz, found band {peak_band} at "
                   f"{peak_bin * BIN_MHZ:.1f} MHz, |band| {peak:.0f}, other bands {rejection:.1f} dB lower")


# Test 2: covered harmonics fall over LMS passes (R2)

def lms_loop(source, bins, step, passes, measure, wide=None):
    """Run passes of capture, LMS and commit from `wide` (zero by default); measure(frames) gives dBc."""
    datapath = warmed_datapath(source)
    wide = wide or model.zero_wide()
    datapath.commit(wide)
    residuals = []
    loop_gain = None
    for index in range(passes + 1):
        frames = datapath.run(source.take(256))
        residuals.append(measure(frames))
        if index == passes:
            break
        capture = model.capture_words(frames)
        if loop_gain is None:
            fields = model.capture_fields(capture)
            _, regressor = model.bin_projections(fields, bins[0][1], bins[0][2])
            loop_gain = model.TAPS * (regressor[0] ** 2 + regressor[1] ** 2) / 2.0 ** (22 + step)
        wide = model.lms_pass(wide, capture, bins, step)
        datapath.commit(wide)
    return residuals, wide, loop_gain


def harmonic_measure(source_band, fundamental_bin, destination, harmonic_bin):
    def measure(frames):
        fundamental = np.abs(spectrum([f.band[source_band] for f in frames]))[fundamental_bin]
        harmonic = np.abs(spectrum([f.out[destination] for f in frames]))[harmonic_bin]
        return db(harmonic) - db(fundamental)
    return measure


def describe(residuals):
    return " ".join(f"{value:.1f}" for value in residuals)


SECOND_ORDER_AMPLITUDE = 1024.0
SECOND_ORDER_DBC = -50.0
SECOND_ORDER_A2 = 2 * 10 ** (SECOND_ORDER_DBC / 20) / SECOND_ORDER_AMPLITUDE
SECOND_ORDER_STEP = 6
PASSES = 12
trained_band0 = {}


def test_second_order():
    # One upper-half tone per band, its harmonic 2a and the branch that carries it
    cases = [
        (182, 0),   # 399.9 MHz, harmonic 799.8 MHz in band 1
        (437, 2),   # 960.2 MHz, harmonic 1920.4 MHz in band 3
        (692, 4),   # 1520.5 MHz, harmonic 3041.0 MHz aliased to 1459.0 MHz in band 2
        (947, 6),   # 2080.8 MHz, harmonic 4161.6 MHz aliased to 338.4 MHz in band 0
    ]
    for absolute_bin, br in cases:
        source_band = absolute_bin // 256
        harmonic = 2 * absolute_bin
        aliased = harmonic if harmonic < 1024 else 2 * 1024 - harmonic
        destination = aliased // 256
        harmonic_bin = aliased % 256
        bins = [(1, br, harmonic_bin)] + [(0, 0, 0)] * 15

        source = Source([(absolute_bin, SECOND_ORDER_AMPLITUDE, 0.7)], a2=SECOND_ORDER_A2, seed=absolute_bin)
        measure = harmonic_measure(source_band, absolute_bin % 256, destination, harmonic_bin)
        residuals, wide, loop_gain = lms_loop(source, bins, SECOND_ORDER_STEP, PASSES, measure)
        if br == 0:
            trained_band0["wide"] = wide
        fall = residuals[0] - residuals[-1]
        taps = " ".join(f"({i >> 8},{q >> 8})" for i, q in wide[br])
        report(f"x^2 branch {br} tone {megahertz(absolute_bin):.1f} MHz",
               fall >= 10.0 and model.DEST[br] == destination,
               f"harmonic {megahertz(aliased):.1f} MHz in band {destination} bin {harmonic_bin} "
               f"(branch sent to band {model.DEST[br]}), "
               f"amplitude {SECOND_ORDER_AMPLITUDE:.0f}, a2 {SECOND_ORDER_A2:.3g}, step {SECOND_ORDER_STEP}, "
               f"loop gain {loop_gain:.2f}, residual dBc per pass: {describe(residuals)}, fall {fall:.1f} dB, "
               f"taps {taps}")


def test_third_order():
    # Two tones in band 1 and their third-order products 2a-b and 2b-a, both in band 1
    tone_a, tone_b = 256 + 120, 256 + 136
    amplitude = 900.0
    intermod_dbc = -55.0
    a3 = 4 * 10 ** (intermod_dbc / 20) / (3 * amplitude ** 2)
    step = 3
    br = 3
    products = [(2 * tone_a - tone_b) % 256, (2 * tone_b - tone_a) % 256]
    bins = [(1, br, m) for m in products] + [(0, 0, 0)] * 14

    def measure(frames):
        fundamental = np.abs(spectrum([f.band[1] for f in frames]))[tone_a % 256]
        out = np.abs(spectrum([f.out[1] for f in frames]))
        return max(db(out[m]) for m in products) - db(fundamental)

    source = Source([(tone_a, amplitude, 0.2), (tone_b, amplitude, 1.9)], a3=a3, seed=11)
    residuals, wide, loop_gain = lms_loop(source, bins, step, PASSES, measure)
    fall = residuals[0] - residuals[-1]
    taps = " ".join(f"({i >> 8},{q >> 8})" for i, q in wide[br])
    report(f"x|x|^2 branch {br} tones {megahertz(tone_a):.1f} and {megahertz(tone_b):.1f} MHz", fall >= 10.0,
           f"products {megahertz(256 + products[0]):.1f} and {megahertz(256 + products[1]):.1f} MHz "
           f"(bins {products[0]}, {products[1]}), amplitude {amplitude:.0f} each, a3 {a3:.3g}, step {step}, "
           f"loop gain {loop_gain:.2f}, larger product dBc per pass: {describe(residuals)}, "
           f"fall {fall:.1f} dB, taps {taps}")


# Test 3: update sign, a single-bin loop on synthetic captures (R3)
# Branch 0 carries a complex exponential at bin m from band 0 into band 1, where a target of the same
# frequency is to be cancelled. Band 1 also carries random traffic, which dithers the 12-bit capture.

SYNTHETIC_REGRESSOR = 64
SYNTHETIC_TARGET = 32
SYNTHETIC_TRAFFIC = 4
SYNTHETIC_STEP = 8
SYNTHETIC_PASSES = 60

# The review's case for the update sign is at 3 taps. With 2 taps sum_t W^(2mt) = 1 + W^(2m) never has a
# negative real part, so the wrong sign cannot run away there, and the rule is tested at 3 taps.
SIGN_TAPS = 3


def flipped_lms_pass(wide, capture, bins, step, taps=SIGN_TAPS):
    """Copy of the pass with the twiddle of the wrong sign, E' conj(P') W^(mt), for the negative check."""
    fields = model.capture_fields(capture)
    new_wide = [list(branch[:taps]) for branch in wide]
    for valid, br, m in bins:
        if valid:
            error, regressor = model.bin_projections(fields, br, m)
            new_wide[br] = model.update_taps(new_wide[br], error, regressor, (-m) & 0xFF, step)
    return new_wide


def synthetic_loop(m, update, seed, taps=SIGN_TAPS):
    """Residual of the target at bin m of band 1 per pass (dB of band LSB), whether a tap reached
    the 16-bit limit, and the first pass's P'."""
    random = np.random.default_rng(seed)
    n = np.arange(256)
    phase = 2 * np.pi * m * n / 256
    regressor = SYNTHETIC_REGRESSOR * np.exp(1j * (phase + 0.4))
    target = SYNTHETIC_TARGET * np.exp(1j * (phase - 1.1))
    z = [(int(round(value.real)), int(round(value.imag))) for value in regressor]
    kernel = np.exp(-1j * phase) / 256
    wide = model.zero_wide(taps)
    bins = [(1, 0, m)] + [(0, 0, 0)] * 15
    zero = (0, 0)
    residuals = []
    first_regressor = None
    limited = False
    for index in range(SYNTHETIC_PASSES + 1):
        committed = model.top8(wide)
        traffic = random.normal(0.0, SYNTHETIC_TRAFFIC, (256, 2))
        out1 = []
        correction = []
        for k in range(256):
            history = [z[(k - t) % 256] for t in range(taps)]
            y_square = model.fir(committed[0], history)
            correction.append(complex(*y_square) / 16)
            band1 = (int(round(target[k].real + traffic[k, 0])), int(round(target[k].imag + traffic[k, 1])))
            out1.append(model.combine(band1, zero, y_square))

        # Residual of the target alone, so that the traffic does not enter the figure
        residuals.append(db(abs(np.sum((target - np.array(correction)) * kernel))))
        if index == SYNTHETIC_PASSES:
            break
        capture = [[(zero, z[k], zero) for k in range(256)], [(out1[k], zero, zero) for k in range(256)],
                   [(zero, zero, zero)] * 256, [(zero, zero, zero)] * 256]
        if first_regressor is None:
            first_regressor = model.bin_projections(model.capture_fields(capture), 0, m)[1]
        wide = update(wide, capture, bins, SYNTHETIC_STEP, taps)
        limited = limited or any(abs(part) >= 32767 for tap in wide[0] for part in tap)
    return residuals, limited, first_regressor


def converges(residuals, limited):
    return not limited and float(np.median(residuals[-10:])) <= residuals[0] - 20.0


def diverges(residuals, limited):
    # A runaway loop drives its taps into the 16-bit limit and never brings the residual down
    return limited and min(residuals[10:]) > residuals[0] - 3.0


def flipped_factor(m, regressor):
    # The wrong twiddle turns the loop factor 1 - mu into 1 - mu0 * sum_t W^(2mt), with mu0 = |P'|^2 / 2^(22+s)
    mu0 = (regressor[0] ** 2 + regressor[1] ** 2) / 2.0 ** (22 + SYNTHETIC_STEP)
    total = sum(complex(math.cos(4 * math.pi * m * t / 256), -math.sin(4 * math.pi * m * t / 256))
                for t in range(SIGN_TAPS))
    return abs(1 - mu0 * total), total


def test_update_sign():
    bins = sorted(set([0, 1, 5, 17, 25, 50, 64, 75, 110, 127, 128, 129, 150, 192, 200, 240, 250, 255]
                      + list(range(33, 43)) + list(range(86, 97))
                      + [256 - m for m in range(33, 43)] + [256 - m for m in range(86, 97)]))
    failing = []
    worst_final = -1e9
    regressors = {}
    for m in bins:
        residuals, limited, regressors[m] = synthetic_loop(m, model.lms_pass, seed=m)
        if not converges(residuals, limited):
            failing.append(m)
        worst_final = max(worst_final, float(np.median(residuals[-10:])) - residuals[0])
    loop_gain = SIGN_TAPS * (256 * SYNTHETIC_REGRESSOR) ** 2 / 2.0 ** (22 + SYNTHETIC_STEP)
    report("update sign converges at every bin", not failing,
           f"{SIGN_TAPS} taps, {len(bins)} bins (0..255 with 33..42, 86..96, 160..170, 214..223), regressor amplitude "
           f"{SYNTHETIC_REGRESSOR}, target {SYNTHETIC_TARGET} and traffic {SYNTHETIC_TRAFFIC} rms band LSB, "
           f"step {SYNTHETIC_STEP}, loop gain {loop_gain:.2f}, {SYNTHETIC_PASSES} passes, worst change of the "
           f"last 10 passes (median) {worst_final:.1f} dB, not converging: {failing or 'none'}")

    flipped, flipped_limited, _ = synthetic_loop(38, flipped_lms_pass, seed=38)
    correct, correct_limited, _ = synthetic_loop(38, model.lms_pass, seed=38)
    factor, total = flipped_factor(38, regressors[38])
    picked = [0, 5, 10, 20, 40, 60]
    report("flipped twiddle diverges at bin 38",
           diverges(flipped, flipped_limited) and not converges(flipped, flipped_limited),
           f"sum of W^(2mt) {total.real:.2f}{total.imag:+.2f}j, predicted factor {factor:.3f} per pass, "
           f"residual dB at passes {picked} flipped: {' '.join(f'{flipped[k]:.1f}' for k in picked)} "
           f"(taps {'at' if flipped_limited else 'within'} the 16-bit limit), correct: "
           f"{' '.join(f'{correct[k]:.1f}' for k in picked)} (taps "
           f"{'at' if correct_limited else 'within'} the limit)")

    # For small steps the flipped loop grows where the real part of sum_t W^(2mt) is negative
    predicted = [m for m in bins if flipped_factor(m, regressors[m])[1].real < 0]
    observed = [m for m in bins if diverges(*synthetic_loop(m, flipped_lms_pass, seed=m)[:2])]
    outside = [m for m in observed if m not in predicted]
    report("flipped twiddle runs away only where predicted", not outside and 38 in observed,
           f"predicted {len(predicted)} of {len(bins)} bins {predicted}, runaway observed at {len(observed)} "
           f"{observed}, runaway outside the prediction: {outside or 'none'}")


# Test 4: a lower-half tone, not covered by the map (R4)

def test_uncovered():
    absolute_bin = 46
    harmonic_bin = 92
    source = Source([(absolute_bin, SECOND_ORDER_AMPLITUDE, 0.7)], a2=SECOND_ORDER_A2, seed=46)

    def levels(wide):
        datapath = warmed_datapath(source)
        datapath.commit(wide)
        frames = datapath.run(source.take(256))
        fundamental = db(np.abs(spectrum([f.band[0] for f in frames]))[absolute_bin])
        harmonic = db(np.abs(spectrum([f.out[0] for f in frames]))[harmonic_bin]) - fundamental
        image = db(np.abs(spectrum([f.out[1] for f in frames]))[harmonic_bin]) - fundamental
        return harmonic, image

    harmonic_off, image_off = levels(model.zero_wide())
    trained = trained_band0.get("wide")
    if trained is None:
        report("uncovered lower-half tone", False, "no trained taps from the 399.9 MHz case")
        return
    harmonic_on, image_on = levels(trained)

    # Listing the image bin lets the loop remove the image it made, but never the harmonic
    bins = [(1, 0, harmonic_bin)] + [(0, 0, 0)] * 15
    measure = harmonic_measure(0, absolute_bin, 0, harmonic_bin)
    harmonic_passes, wide, _ = lms_loop(source, bins, SECOND_ORDER_STEP, 6, measure, trained)
    harmonic_after, image_after = levels(wide)

    figures = [harmonic_off, harmonic_on, harmonic_after, image_off, image_on, image_after] + harmonic_passes
    measured = all(math.isfinite(value) for value in figures)
    uncorrected = max(abs(value - harmonic_off) for value in [harmonic_on, harmonic_after] + harmonic_passes) < 3.0
    report(f"uncovered tone {megahertz(absolute_bin):.1f} MHz (known limitation)", measured and uncorrected,
           f"harmonic {megahertz(harmonic_bin):.1f} MHz in band 0: {harmonic_off:.1f} dBc with zero taps, "
           f"{harmonic_on:.1f} dBc with the taps trained at 399.9 MHz, {describe(harmonic_passes)} dBc over "
           f"6 passes from those taps listing branch 0 bin {harmonic_bin}; image at "
           f"{megahertz(256 + harmonic_bin):.1f} MHz in band 1: {image_off:.1f} dBc with zero taps, "
           f"{image_on:.1f} dBc with the trained taps, {image_after:.1f} dBc after the passes")


# Test 5: saturation flags and the version field

def largest_output(taps):
    """Bound on abs(out): the largest band value plus the largest output of two branches, rounded."""
    branch_high = [model.rnd(sum(max(2047 * c, -2048 * c) for c in weights), 8) for weights in model._PFB_WEIGHTS]
    branch_low = [model.rnd(sum(min(2047 * c, -2048 * c) for c in weights), 8) for weights in model._PFB_WEIGHTS]
    band = 0
    for k in range(4):
        for part in range(2):
            weights = [model._DFT_WEIGHTS[k][r][part] for r in range(8)]
            high = sum(max(w * branch_high[r], w * branch_low[r]) for r, w in enumerate(weights))
            band = max(band, model.rnd(high, 15))
    branch_output = model.rnd(taps * 2 * 128 * 127, 4)
    return model.rnd(16 * band + 2 * branch_output, 4)


class Presented:
    def __init__(self, clamped_bands):
        self.clamped = clamped_bands


def test_saturation_flags():
    # D = 16 band - y at the edges of the 14-bit range: 8191 and -8192 are reached without a clamp
    cases = [((7612, 0), (-4632, 0), (-4632, 0), (8191, 0), False),
             ((7612, 0), (-4636, 0), (-4636, 0), (8191, 0), True),
             ((0, -7612), (0, 4636), (0, 4636), (0, -8192), False),
             ((0, -7612), (0, 4644), (0, 4644), (0, -8192), True)]
    edges_ok = all(model.combine(*terms) == out and model.clamped(*terms) == flag
                   for *terms, out, flag in cases)

    flags = model.SaturationFlags()
    trace = []
    flags.edge(Presented([False, False, True, False]))
    trace.append(flags.status())
    flags.edge(command=1 << 2)
    trace.append(flags.status())
    flags.edge(Presented([False, False, True, True]), command=1 << 4)
    trace.append(flags.status())
    flags.edge(command=0b1100 << 2)
    trace.append(flags.status())
    flags.edge(Presented([True, False, False, False]))
    flags.reset()
    trace.append(flags.status())
    base = model.SaturationFlags(model.BASE_VERSION)
    base.edge(Presented([True] * 4))
    trace.append(base.status())
    expected = [0x4 << 24, 0x4 << 24, 0xC << 24, 0, 0, 0]
    identifiers = (model.identifier(version=model.BASE_VERSION), model.identifier())

    reach = [largest_output(taps) for taps in (2, 3, 4)]
    passed = edges_ok and trace == expected and identifiers == (0x48455112, 0x48455122)
    report("saturation flags", passed,
           f"edges of the 14-bit range {'ok' if edges_ok else 'wrong'}, flag trace "
           f"{' '.join('%x' % (value >> 24) for value in trace)} against "
           f"{' '.join('%x' % (value >> 24) for value in expected)}, ID {identifiers[0]:08x} and "
           f"{identifiers[1]:08x}; largest corrected value {reach[0]}, {reach[1]} and {reach[2]} "
           f"at 2, 3 and 4 taps")


def main():
    test_vector_model()
    test_lms_complex_form()
    test_band_plan()
    test_second_order()
    test_third_order()
    test_update_sign()
    test_uncovered()
    test_saturation_flags()
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
