"""Bit-exact reference model of the Pintlehook-HEQ data path, tap words and LMS pass."""

import math

import numpy as np

TAPS = 2
FRAME = 8
BANDS = 4
BRANCHES = 8
CAPTURE_DEPTH = 256

DEST = [1, 0, 3, 1, 2, 2, 0, 3]
CONJUGATE_SQUARE = [False, False, True, True]

# ID version field: 1 for the base design, 2 once the saturation flags are in (ECO 1)
BASE_VERSION = 1
VERSION = 2
STATUS_SAT_SHIFT = 24
COMMAND_CLEAR_SHIFT = 2


def _round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def _table(scale, period, function, length):
    values = []
    for index in range(length):
        exact = scale * function(2.0 * math.pi * index / period)

        # A value this close to a half would round by floating-point noise
        assert abs(abs(exact) % 1.0 - 0.5) > 1e-6
        values.append(_round_half_away(exact))
    return values


def _prototype():
    index = np.arange(64)
    response = np.sinc((index - 31.5) / 8.0) * np.kaiser(64, 6.0)
    scaled = response * 2047.0 / response.max()
    return [_round_half_away(float(value)) for value in scaled]


# Fixed tables
COEFF = _prototype()
CT = _table(2048, 16, math.cos, 16)
ST = _table(2048, 16, math.sin, 16)
WC = _table(1024, 256, math.cos, 256)
WS = _table(1024, 256, math.sin, 256)

_LISTED_COEFF = [
    0, -2, -5, -9, -13, -15, -13, -6, 7, 26, 48, 69, 83, 84, 67, 28,
    -33, -109, -191, -263, -307, -304, -238, -98, 117, 399, 730, 1082, 1422, 1716, 1932, 2047,
    2047, 1932, 1716, 1422, 1082, 730, 399, 117, -98, -238, -304, -307, -263, -191, -109, -33,
    28, 67, 84, 83, 69, 48, 26, 7, -6, -13, -15, -13, -9, -5, -2, 0,
]
assert COEFF == _LISTED_COEFF
assert CT == [2048, 1892, 1448, 784, 0, -784, -1448, -1892, -2048, -1892, -1448, -784, 0, 784, 1448, 1892]
assert ST == [0, 784, 1448, 1892, 2048, 1892, 1448, 784, 0, -784, -1448, -1892, -2048, -1892, -1448, -784]

# Branch r, delay p: sign and coefficient of the polyphase sum
_PFB_WEIGHTS = [[(-1) ** p * COEFF[8 * p + 7 - r] for p in range(8)] for r in range(FRAME)]

# Band k, branch r: transform weights (cos, -sin)
_DFT_WEIGHTS = [[(CT[((2 * k + 1) * r) % 16], -ST[((2 * k + 1) * r) % 16]) for r in range(FRAME)]
                for k in range(BANDS)]

# Destination band d: (cube branch, square branch) subtracted there
SOURCES = [(2 * d + 1, next(br for br in range(0, BRANCHES, 2) if DEST[br] == d)) for d in range(BANDS)]
assert SOURCES == [(1, 6), (3, 0), (5, 4), (7, 2)]


def rnd(v, s):
    """Round v / 2**s to nearest, ties away from zero (int or numpy int64 array)."""
    if s == 0:
        return v
    return (v + (1 << (s - 1)) - (v < 0)) >> s


def sat(v, bits):
    """Clamp v to the signed range of the given width."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(v, np.ndarray):
        return np.clip(v, low, high)
    return low if v < low else high if v > high else v


def sym8(v):
    """Clamp to [-127, 127], the symmetric range of the basis terms."""
    if isinstance(v, np.ndarray):
        return np.clip(v, -127, 127)
    return -127 if v < -127 else 127 if v > 127 else v


def signed(value, bits):
    """Read the low bits of value as a two's complement number."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def basis(band_sample, conjugate=False):
    """(square, cube) of one band sample, each an (I, Q) pair of 8-bit values."""
    u = sat(rnd(band_sample[0], 4), 10)
    w = sat(rnd(band_sample[1], 4), 10)
    square_i = sym8(rnd(u * u - w * w, 9))
    square_q = sym8(rnd(2 * u * w, 9))
    if conjugate:
        square_q = -square_q
    magnitude = rnd(u * u + w * w, 9)
    cube = (sym8(rnd(u * magnitude, 8)), sym8(rnd(w * magnitude, 8)))
    return (square_i, square_q), cube


def fir(taps_used, history):
    """y of one branch: committed taps [(I8, Q8)] against basis history [z[n], z[n-1], ...]."""
    acc_i = 0
    acc_q = 0
    for (gi, gq), (zi, zq) in zip(taps_used, history):
        acc_i += gi * zi - gq * zq
        acc_q += gi * zq + gq * zi
    return rnd(acc_i, 4), rnd(acc_q, 4)


def _difference(band_sample, y_cube, y_square):
    return (16 * band_sample[0] - (y_cube[0] + y_square[0]),
            16 * band_sample[1] - (y_cube[1] + y_square[1]))


def combine(band_sample, y_cube, y_square):
    """Corrected 14-bit output of one band."""
    d_i, d_q = _difference(band_sample, y_cube, y_square)
    return sat(rnd(d_i, 4), 14), sat(rnd(d_q, 4), 14)


def clamped(band_sample, y_cube, y_square):
    """True when the combiner clamps I or Q of this band, that is when rnd(D, 4) leaves the 14-bit
    range. An output of exactly 8191 or -8192 that needed no clamp gives False."""
    return any(sat(rnd(d, 4), 14) != rnd(d, 4) for d in _difference(band_sample, y_cube, y_square))


def top8(wide):
    """Committed tap set from a wide set: the top 8 bits of every 16-bit I and Q."""
    return [[(i >> 8, q >> 8) for (i, q) in branch] for branch in wide]


def zero_wide(taps=TAPS):
    """A wide tap set of zeros, as after core reset."""
    return [[(0, 0)] * taps for _ in range(BRANCHES)]


class Frame:
    """Results of one frame: band, square (conjugated for bands 2 and 3), cube, fir (y per branch), out,
    and clamped, one bool per band that is True when the combiner clamped its I or Q."""

    __slots__ = ("band", "square", "cube", "fir", "out", "clamped")

    def __init__(self, band, square, cube, fir_outputs, out, clamped_bands):
        self.band = band
        self.square = square
        self.cube = cube
        self.fir = fir_outputs
        self.out = out
        self.clamped = clamped_bands


class Datapath:
    """Analysis bank, basis generators, branch FIRs and combiner with their history registers."""

    def __init__(self, taps=TAPS):
        assert 2 <= taps <= 4
        self.taps = taps
        self.reset()

    def reset(self):
        """Core reset: clear the filter bank and basis history and the committed taps."""
        self.samples = [[0] * 8 for _ in range(FRAME)]
        self.history = [[(0, 0)] * (self.taps - 1) for _ in range(BRANCHES)]
        self.committed = [[(0, 0)] * self.taps for _ in range(BRANCHES)]

    def commit(self, wide):
        """Load the committed set from wide[br][t] = (I16, Q16)."""
        assert len(wide) == BRANCHES and all(len(branch) == self.taps for branch in wide)
        self.committed = top8(wide)

    def _front(self, samples):
        bands = []
        branch_words = []
        for r in range(FRAME):
            weights = _PFB_WEIGHTS[r]
            delayed = self.samples[r]
            total = weights[0] * samples[r]
            for p in range(1, 8):
                total += weights[p] * delayed[p - 1]
            # never beyond 16 bits (|w| <= 25,984), so no saturation
            branch_words.append(rnd(total, 8))

        for k in range(BANDS):
            sum_i = 0
            sum_q = 0
            for w, (cosine, minus_sine) in zip(branch_words, _DFT_WEIGHTS[k]):
                sum_i += w * cosine
                sum_q += w * minus_sine
            # never beyond 14 bits (|band| <= 7,612), so no saturation
            bands.append((rnd(sum_i, 15), rnd(sum_q, 15)))

        squares = []
        cubes = []
        for k in range(BANDS):
            square, cube = basis(bands[k], CONJUGATE_SQUARE[k])
            squares.append(square)
            cubes.append(cube)
        return bands, squares, cubes

    def _back(self, bands, squares, cubes, committed):
        outputs = []
        for br in range(BRANCHES):
            z = squares[br >> 1] if br % 2 == 0 else cubes[br >> 1]
            outputs.append(fir(committed[br], [z] + self.history[br]))
        landing = [(bands[d], outputs[SOURCES[d][0]], outputs[SOURCES[d][1]]) for d in range(BANDS)]
        out = [combine(*terms) for terms in landing]
        clamped_bands = [clamped(*terms) for terms in landing]
        return outputs, out, clamped_bands

    def frame(self, samples):
        """Process x[8n..8n+7] (12-bit ints) and return the Frame; history shifts once."""
        bands, squares, cubes = self._front(samples)
        outputs, out, clamped_bands = self._back(bands, squares, cubes, self.committed)

        # Shift history
        for r in range(FRAME):
            self.samples[r] = [samples[r]] + self.samples[r][:7]
        for br in range(BRANCHES):
            z = squares[br >> 1] if br % 2 == 0 else cubes[br >> 1]
            self.history[br] = [z] + self.history[br][:self.taps - 2]
        return Frame(bands, squares, cubes, outputs, out, clamped_bands)

    def peek(self, samples, wide):
        """out[4] that this frame would give with `wide` committed instead; state is unchanged."""
        bands, squares, cubes = self._front(samples)
        return self._back(bands, squares, cubes, top8(wide))[1]

    def run(self, samples):
        """Process a flat sample sequence (a multiple of 8 long) and return the list of Frames."""
        assert len(samples) % FRAME == 0
        return [self.frame(samples[start:start + FRAME]) for start in range(0, len(samples), FRAME)]


# Registers

def identifier(taps=TAPS, version=VERSION):
    """Value of the ID register."""
    return 0x48455100 | (version << 4) | taps


class SaturationFlags:
    """Sticky saturation flags, STATUS.sat[3:0]. Version 1 has none: they read 0 and COMMAND bits 5:2
    do nothing."""

    def __init__(self, version=VERSION):
        self.version = version
        self.flags = 0

    def reset(self):
        """Core reset."""
        self.flags = 0

    def edge(self, frame=None, command=0):
        """One core_clk edge. frame is the Frame whose chan_strobe cycle begins on this edge, command
        the data of a COMMAND write performed on it. A band that is set and cleared on the same edge
        stays set."""
        if self.version < 2:
            return
        clear = (command >> COMMAND_CLEAR_SHIFT) & 0xF
        setting = 0
        if frame is not None:
            setting = sum(1 << band for band in range(BANDS) if frame.clamped[band])
        self.flags = (self.flags & ~clear) | setting

    def status(self):
        """The flags' bits of a STATUS read."""
        return self.flags << STATUS_SAT_SHIFT


# Bus words

def adc_beat(four_samples):
    """48-bit adc_data word, lane 0 (the oldest sample) in bits 11:0."""
    word = 0
    for lane, sample in enumerate(four_samples):
        assert -2048 <= sample <= 2047
        word |= (sample & 0xFFF) << (12 * lane)
    return word


def chan_word(out4):
    """112-bit chan_data word, band b in bits 28b+27:28b as {I14, Q14}."""
    word = 0
    for band, (i, q) in enumerate(out4):
        word |= (((i & 0x3FFF) << 14) | (q & 0x3FFF)) << (28 * band)
    return word


def capture_word(out, square, cube):
    """64-bit capture buffer word of one band: top 12 bits of out, square and cube."""
    return (((out[0] >> 2) & 0xFFF) << 44 | ((out[1] >> 2) & 0xFFF) << 32
            | (square[0] & 0xFF) << 24 | (square[1] & 0xFF) << 16
            | (cube[0] & 0xFF) << 8 | (cube[1] & 0xFF))


def parse_capture_word(word):
    """(e, square, cube) from a capture word; e is the top 12 bits of out as signed values."""
    error = (signed(word >> 44, 12), signed(word >> 32, 12))
    square = (signed(word >> 24, 8), signed(word >> 16, 8))
    cube = (signed(word >> 8, 8), signed(word, 8))
    return error, square, cube


def capture_words(frames):
    """Capture buffers of all four bands from 256 Frames: words[band][n]."""
    return [[capture_word(f.out[b], f.square[b], f.cube[b]) for f in frames] for b in range(BANDS)]


def tap_word(taps_of_branch, taps=TAPS):
    """128-bit tap store word: tap t in bits 32t+31:32t as {I16, Q16}; fields t >= taps are zero."""
    word = 0
    for t, (i, q) in enumerate(taps_of_branch[:taps]):
        assert -32768 <= i <= 32767 and -32768 <= q <= 32767
        word |= (((i & 0xFFFF) << 16) | (q & 0xFFFF)) << (32 * t)
    return word


def parse_tap_word(word, taps=TAPS):
    """[(I16, Q16)] * taps from a tap store word."""
    return [(signed(word >> (32 * t + 16), 16), signed(word >> (32 * t), 16)) for t in range(taps)]


# LMS pass

def _capture_record(record, band):
    if isinstance(record, (int, np.integer)):
        return parse_capture_word(int(record))
    if isinstance(record, tuple) and len(record) == 3:
        out, square, cube = record
    else:
        out, square, cube = record.out, record.square, record.cube
        if len(out) == BANDS:
            out, square, cube = out[band], square[band], cube[band]
    return (out[0] >> 2, out[1] >> 2), tuple(square), tuple(cube)


def capture_fields(capture):
    """Normalize capture[band] (256 capture words, Frames or (out, square, cube) tuples) to
    fields[band] = (e list, square list, cube list)."""
    fields = []
    for band in range(BANDS):
        records = [_capture_record(record, band) for record in capture[band]]
        assert len(records) == CAPTURE_DEPTH
        fields.append(tuple([record[part] for record in records] for part in range(3)))
    return fields


def project(values, m):
    """Exact projection sum_n v[n] * (Wc[k] - j Ws[k]), k = m*n mod 256, as (I, Q)."""
    sum_i = 0
    sum_q = 0
    for n, (vi, vq) in enumerate(values):
        k = (m * n) & 0xFF
        cosine = WC[k]
        sine = WS[k]
        sum_i += vi * cosine + vq * sine
        sum_q += vq * cosine - vi * sine
    return sum_i, sum_q


def bin_projections(fields, br, m):
    """(E', P') of one bin-list entry: error of the destination band, regressor of branch br."""
    errors = fields[DEST[br]][0]
    regressors = fields[br >> 1][1 + (br & 1)]
    error_i, error_q = project(errors, m)
    regressor_i, regressor_q = project(regressors, m)
    error = (sat(rnd(error_i, 14), 16), sat(rnd(error_q, 14), 16))
    regressor = (sat(rnd(regressor_i, 10), 16), sat(rnd(regressor_q, 10), 16))
    return error, regressor


def update_taps(branch_taps, error, regressor, m, step):
    """h_t += 2^-step * E' * conj(W^(m t) P') for one branch; returns the new list."""
    new_taps = []
    for t, (hi, hq) in enumerate(branch_taps):
        k = (m * t) & 0xFF
        qi = sat(rnd(regressor[0] * WC[k] + regressor[1] * WS[k], 10), 16)
        qq = sat(rnd(regressor[1] * WC[k] - regressor[0] * WS[k], 10), 16)
        gi = error[0] * qi + error[1] * qq
        gq = error[1] * qi - error[0] * qq
        new_taps.append((sat(hi + rnd(gi, step), 16), sat(hq + rnd(gq, step), 16)))
    return new_taps


def lms_pass(wide, capture, bins, step, taps=TAPS):
    """One LMS pass over a 256-frame capture; returns the new wide set (input unchanged).

    capture[band] holds 256 capture words, Frames or (out, square, cube) tuples.
    bins is the bin list: up to 16 (valid, br, m) entries, used in order.
    """
    assert 0 <= step <= 15 and len(bins) <= 16
    fields = capture_fields(capture)
    new_wide = [list(branch[:taps]) for branch in wide]
    for valid, br, m in bins:
        if not valid:
            continue
        assert 0 <= br < BRANCHES and 0 <= m < 256
        error, regressor = bin_projections(fields, br, m)
        new_wide[br] = update_taps(new_wide[br], error, regressor, m, step)
    return new_wide
