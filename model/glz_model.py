#!/usr/bin/env python3
import argparse
import math
import sys
import time
from dataclasses import dataclass

import numpy as np

BINS = 256                   # the base; the long-range derivative has 512
BIN_COUNTS = (256, 512)
CHIRPS = 4
RECEIVERS = 4
GROUP_WORDS = BINS * CHIRPS
CUBE_WORDS = 2 * BINS

# ID register by bin count
LANE_ID = {256: 0x474C5A02, 512: 0x474C5A82}

TRIM_FRACTION_BITS = 18
ACC_BITS = 30
LATENCY_EDGES = 25


# ROUNDING AND SATURATION

def rhe(value, shift):
    """value / 2^shift rounded to nearest, ties to even (ints or int64 arrays)."""
    if shift == 0:
        return value
    # Adding half - 1 plus the quotient's low bit breaks a tie towards the even quotient.
    if isinstance(value, (int, np.integer)):
        value = int(value)
    return (value + (1 << (shift - 1)) - 1 + ((value >> shift) & 1)) >> shift


def rhe_reference(value, shift):
    quotient = value >> shift
    rest = value - (quotient << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(value):
    return np.minimum(np.maximum(value, -32768), 32767)


def sat12(value):
    return np.minimum(np.maximum(value, -2047), 2047)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# WORD PACKING

def pack_word(i_values, q_values):
    """Four receivers' 16-bit I and Q into one 128-bit word."""
    word = 0
    for r in range(RECEIVERS):
        lane = ((int(q_values[r]) & 0xFFFF) << 16) | (int(i_values[r]) & 0xFFFF)
        word |= lane << (32 * r)
    return word


def unpack_word(word):
    i_values = []
    q_values = []
    for r in range(RECEIVERS):
        lane = (word >> (32 * r)) & 0xFFFFFFFF
        i_values.append(to_signed(lane & 0xFFFF, 16))
        q_values.append(to_signed(lane >> 16, 16))
    return i_values, q_values


# BAND COMBINER

def rotate(i_part, q_part, m):
    """Multiply by (-j)^m."""
    m %= 4
    if m == 0:
        return i_part, q_part
    if m == 1:
        return q_part, -i_part
    if m == 2:
        return -i_part, -q_part
    return -q_part, i_part


# Rows k, columns n: (-j)^(kn). Its entries are 0, +-1 and +-j, and every sum stays far below
# 2^53, so the complex product below is exact.
COMBINER = np.array([[(-1j) ** ((k * n) % 4) for n in range(CHIRPS)] for k in range(4)])


def combine(chirp_i, chirp_q):
    """B_k = sum_n x_n (-j)^(kn); inputs and outputs indexed [chirp or band, bin, receiver]."""
    x = np.asarray(chirp_i, dtype=np.float64) + 1j * np.asarray(chirp_q, dtype=np.float64)
    bands = np.tensordot(COMBINER, x, axes=(1, 0))
    band_i = np.rint(bands.real).astype(np.int64)
    band_q = np.rint(bands.imag).astype(np.int64)
    assert np.abs(band_i).max() <= 1 << 17 and np.abs(band_q).max() <= 1 << 17
    return band_i, band_q


def combine_by_rotation(chirp_i, chirp_q):
    """The same sum written out with swaps and sign changes, as the hardware forms it."""
    chirp_i = np.asarray(chirp_i, dtype=np.int64)
    chirp_q = np.asarray(chirp_q, dtype=np.int64)
    band_i = np.zeros_like(chirp_i)
    band_q = np.zeros_like(chirp_q)
    for k in range(4):
        for n in range(CHIRPS):
            term_i, term_q = rotate(chirp_i[n], chirp_q[n], k * n)
            band_i[k] += term_i
            band_q[k] += term_q
    return band_i, band_q


def empty_bands(tx0_band, tx1_band):
    ea, eb = [band for band in range(4) if band not in (tx0_band, tx1_band)]
    return ea, eb


def cube_words(band_i, band_q, tx0_band, tx1_band):
    words = []
    for band in (tx0_band, tx1_band):
        values_i = sat16(rhe(band_i[band], 2))
        values_q = sat16(rhe(band_q[band], 2))
        for b in range(band_i.shape[1]):
            words.append(pack_word(values_i[b], values_q[b]))
    return words


# CORRELATOR

@dataclass
class Accumulators:
    power: list              # P(t), t = 0, 1
    leak: dict               # (e, t) -> (re, im), e in 'a', 'b'


def correlate(band_i, band_q, tx0_band, tx1_band, corr_rx):
    ea, eb = empty_bands(tx0_band, tx1_band)
    rx = slice(0, corr_rx)
    transmit = np.stack((band_i[[tx0_band, tx1_band], :, rx], band_q[[tx0_band, tx1_band], :, rx]))
    empty = np.stack((band_i[[ea, eb], :, rx], band_q[[ea, eb], :, rx]))
    ti, tq = sat12(rhe(transmit, 6))
    ei, eq = sat12(rhe(empty, 2))

    power = [int(value) for value in np.sum(ti * ti + tq * tq, axis=(1, 2))]
    re = np.einsum('ebr,tbr->et', ei, ti) + np.einsum('ebr,tbr->et', eq, tq)
    im = np.einsum('ebr,tbr->et', eq, ti) - np.einsum('ebr,tbr->et', ei, tq)
    leak = {}
    for e, name in enumerate(('a', 'b')):
        for t in (0, 1):
            leak[(name, t)] = (int(re[e, t]), int(im[e, t]))
            assert all(-(1 << 33) <= part < 1 << 33 for part in leak[(name, t)])
    assert all(0 <= value < 1 << 34 for value in power)
    return Accumulators(power, leak)


# CANCELLING WEIGHTS

def step_sum(m):
    """S(m) = w + 2w^2 + 3w^3 with w = j^m, as an exact Gaussian integer (re, im)."""
    powers = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    re = 0
    im = 0
    for n in (1, 2, 3):
        pr, pi = powers[(m * n) % 4]
        re += n * pr
        im += n * pi
    return re, im


def complex_mul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def complex_add(a, b):
    return a[0] + b[0], a[1] + b[1]


def compute_weight_table():
    """Search w_a, w_b (p + jq, p, q in -1..1) and s that cancel the other transmitter."""
    candidates = [(p, q) for p in (-1, 0, 1) for q in (-1, 0, 1)]
    table = {}
    for k0 in range(4):
        for k1 in range(4):
            if k0 == k1:
                continue
            ea, eb = empty_bands(k0, k1)
            entry = []
            for own, other in ((k0, k1), (k1, k0)):
                solutions = []
                for wa in candidates:
                    for wb in candidates:
                        cancel = complex_add(complex_mul(wa, step_sum(other - ea)),
                                             complex_mul(wb, step_sum(other - eb)))
                        if cancel != (0, 0):
                            continue
                        gain = complex_add(complex_mul(wa, step_sum(own - ea)),
                                           complex_mul(wb, step_sum(own - eb)))
                        for s in (0, 1):
                            if gain[0] == -2 * (1 << s):
                                solutions.append((wa, wb, s))
                if len(solutions) > 1:
                    solutions = [solution for solution in solutions if solution[1] == (1, 0)]
                assert len(solutions) == 1, (k0, k1, solutions)
                entry.append(solutions[0])
            table[(k0, k1)] = tuple(entry)
    return table


def _weight(text):
    values = {'1': (1, 0), '-1': (-1, 0), 'j': (0, 1), '-j': (0, -1),
              '1+j': (1, 1), '1-j': (1, -1), '-1+j': (-1, 1), '-1-j': (-1, -1)}
    return values[text]


# Table of the specification, typed in: (k0, k1) -> t0 (w_a, w_b, s), t1 (w_a, w_b, s)
SPEC_WEIGHTS_TEXT = {
    (0, 1): (('-1', '1-j', 0), ('1+j', '-1', 0)),
    (0, 2): (('j', '1', 1), ('-j', '1', 1)),
    (0, 3): (('1+j', '-1', 0), ('-1', '1-j', 0)),
    (1, 0): (('1+j', '-1', 0), ('-1', '1-j', 0)),
    (1, 2): (('1-j', '-1', 0), ('-1', '1+j', 0)),
    (1, 3): (('-j', '1', 1), ('j', '1', 1)),
    (2, 0): (('-j', '1', 1), ('j', '1', 1)),
    (2, 1): (('-1', '1+j', 0), ('1-j', '-1', 0)),
    (2, 3): (('-1', '1-j', 0), ('1+j', '-1', 0)),
    (3, 0): (('-1', '1-j', 0), ('1+j', '-1', 0)),
    (3, 1): (('j', '1', 1), ('-j', '1', 1)),
    (3, 2): (('1+j', '-1', 0), ('-1', '1-j', 0)),
}

SPEC_WEIGHTS = {bands: tuple((_weight(wa), _weight(wb), s) for wa, wb, s in entry)
                for bands, entry in SPEC_WEIGHTS_TEXT.items()}

WEIGHTS = compute_weight_table()
assert WEIGHTS == SPEC_WEIGHTS


def leak_value(accumulators, tx0_band, tx1_band, t):
    """L_t = pa Im C(ea,t) + qa Re C(ea,t) + pb Im C(eb,t) + qb Re C(eb,t), and the shift s."""
    (pa, qa), (pb, qb), s = WEIGHTS[(tx0_band, tx1_band)][t]
    re_a, im_a = accumulators.leak[('a', t)]
    re_b, im_b = accumulators.leak[('b', t)]
    value = pa * im_a + qa * re_a + pb * im_b + qb * re_b
    assert -(1 << 36) <= value < 1 << 36
    return value, s


# ESTIMATOR

def seed_value(index):
    value = math.floor(65536 / (257 + 2 * index) + 0.5) - 128
    return min(127, max(0, value))


SEED = [seed_value(index) for index in range(128)]


def multiply(a, b):
    """Shared multiplier: signed 18-bit a, unsigned 18-bit b, signed 36-bit product."""
    assert -(1 << 17) <= a < 1 << 17, a
    assert 0 <= b < 1 << 18, b
    return a * b


def divide(power, leak, s):
    """eps = 2^16 L / (2^(4+s) P) in the estimator's fixed point; returns every step."""
    assert 1 <= power < 1 << 34
    lz = 34 - power.bit_length()
    normal = (power << lz) & ((1 << 34) - 1)
    y = normal >> 17
    index = (normal >> 26) & 0x7F
    x0 = 128 + SEED[index]
    shift = lz - 21 - s
    ln = leak << shift if shift >= 0 else leak >> -shift
    assert -(1 << 17) <= ln < 1 << 17

    a = multiply(y, x0)
    e = (1 << 24) - a
    assert abs(e) < 1 << 17
    e2 = multiply(abs(e), abs(e))
    ope = (1 << 17) + (e >> 7)
    ope2 = (1 << 17) + (e2 >> 31)
    b = multiply(ln, x0)
    q0 = b >> 8
    c = multiply(q0, ope)
    q1 = c >> 17
    d = multiply(q1, ope2)
    eps = d >> 17
    assert -(1 << 17) <= eps < 1 << 17
    return dict(lz=lz, normal=normal, y=y, index=index, x0=x0, ln=ln, a=a, e=e, e2=e2,
                ope=ope, ope2=ope2, b=b, q0=q0, c=c, q1=q1, d=d, eps=eps)


@dataclass
class Estimate:
    power: int
    leak: int
    s: int
    eps: int
    low_power: bool
    out_of_range: bool
    held: bool


def estimate_one(power, leak, s, p_min, loop_en, band_hold):
    low_power = power < max(p_min, 1)
    out_of_range = (not low_power) and abs(leak) >= power << (4 + s)
    eps = 0
    if not low_power and not out_of_range:
        eps = divide(power, leak, s)['eps']
    held = (not loop_en) or band_hold or low_power or out_of_range
    return Estimate(power, leak, s, eps, low_power, out_of_range, held)


def estimate(accumulators, shadow, band_hold):
    results = []
    for t in (0, 1):
        leak, s = leak_value(accumulators, shadow.tx0_band, shadow.tx1_band, t)
        results.append(estimate_one(accumulators.power[t], leak, s, shadow.p_min,
                                    shadow.loop_en, band_hold))
    return results


# TRIM LOOP

class TrimLoop:
    def __init__(self):
        self.acc = [0, 0]

    @property
    def trims(self):
        return [((acc + (1 << 17)) >> 18) % 4096 for acc in self.acc]

    def update(self, estimates, gain, load=None):
        """One update slot. load = (trim0, trim1) replaces the loop's result."""
        if load is not None:
            self.load(load)
            return self.trims
        for t in (0, 1):
            if estimates[t].held:
                continue
            delta = (estimates[t].eps << 11) >> gain
            self.acc[t] = (self.acc[t] - delta) % (1 << ACC_BITS)
        return self.trims

    def load(self, values):
        self.acc = [(value % 4096) << TRIM_FRACTION_BITS for value in values]


# GROUP PROCESSING

@dataclass
class Shadow:
    tx0_band: int = 0
    tx1_band: int = 1
    loop_gain: int = 2
    p_min: int = 0x100
    loop_en: bool = False


@dataclass
class GroupResult:
    cube: list
    accumulators: Accumulators
    estimates: list
    trims: list
    band_hold: bool
    shadow: Shadow
    loaded: bool = False


def process_group(chirp_i, chirp_q, shadow, corr_rx, band_hold, loop, load=None, with_cube=True):
    """Datapath of one group: combiner, cube words, correlators, estimator and update slot."""
    band_i, band_q = combine(chirp_i, chirp_q)
    cube = cube_words(band_i, band_q, shadow.tx0_band, shadow.tx1_band) if with_cube else None
    accumulators = correlate(band_i, band_q, shadow.tx0_band, shadow.tx1_band, corr_rx)
    estimates = estimate(accumulators, shadow, band_hold)
    trims = loop.update(estimates, shadow.loop_gain, load)
    return GroupResult(cube, accumulators, estimates, list(trims), band_hold,
                       Shadow(**vars(shadow)), load is not None)


# LANE AT WORD LEVEL

REGISTER_CTRL = 0x004
REGISTER_CONFIG = 0x008
REGISTER_P_MIN = 0x00C
REGISTER_TRIM = 0x010
REGISTER_STATUS = 0x014


SNAPSHOT_LOW = {0x020: (0, 'power'), 0x028: (1, 'power'), 0x030: (0, 'leak'), 0x038: (1, 'leak')}


class Lane:
    """Group-level behaviour over the sequence of taken words, with register writes between words.

    Timing inside a group is not modelled: an update slot happens as the group's last bin is
    taken, and a disable or restart completes before the next word.
    """

    def __init__(self, corr_rx=1, bins=BINS):
        assert bins in BIN_COUNTS
        self.corr_rx = corr_rx
        self.bins = bins
        self.enable = False
        self.loop_en = False
        self.tx0_band = 0
        self.tx1_band = 1
        self.loop_gain = 2
        self.p_min = bins
        self.shadow = Shadow(p_min=bins)
        self.loop = TrimLoop()
        self.pending_load = None
        self.marker_err = False
        self.config_err = False
        self.low_power = [False, False]
        self.out_of_range = [False, False]
        self.held = [False, False]
        self.group_count = 0
        self.running = False
        self.state = 'stopped'
        self.results = []
        self.trim_pulses = []
        self.latched_high = {offset + 4: 0 for offset in SNAPSHOT_LOW}
        self._clear_group()

    def _clear_group(self):
        self.bin = 0
        self.chirp = 0
        self.group_hold = False
        self.realign = False
        self.chirp_i = np.zeros((CHIRPS, self.bins, RECEIVERS), dtype=np.int64)
        self.chirp_q = np.zeros((CHIRPS, self.bins, RECEIVERS), dtype=np.int64)

    # REGISTER WRITES

    def write(self, offset, data, strobe=0xF):
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if offset not in (REGISTER_CTRL, REGISTER_CONFIG, REGISTER_P_MIN, REGISTER_TRIM,
                          REGISTER_STATUS):
            return
        old = self.read(offset)
        value = (old & ~mask) | (data & mask)
        if offset == REGISTER_CTRL:
            self.loop_en = bool(value >> 1 & 1)
            self.enable = bool(value & 1)
            self._follow_enable()
        elif offset == REGISTER_CONFIG:
            self.tx0_band = value & 3
            self.tx1_band = value >> 4 & 3
            self.loop_gain = value >> 8 & 15
        elif offset == REGISTER_P_MIN:
            self.p_min = value & 0xFFFFFFFF
        elif offset == REGISTER_TRIM:
            self.pending_load = (value & 0xFFF, value >> 16 & 0xFFF)
            if not self.running:
                self._apply_load_now()
        elif offset == REGISTER_STATUS:
            clear = data & mask
            if clear >> 8 & 1:
                self.marker_err = False
            if clear >> 9 & 1:
                self.config_err = False
            for t in (0, 1):
                if clear >> (20 + t) & 1:
                    self.low_power[t] = False
                if clear >> (22 + t) & 1:
                    self.out_of_range[t] = False

    def read(self, offset):
        if offset == 0x000:
            return LANE_ID[self.bins]
        if offset == REGISTER_CTRL:
            return int(self.enable) | int(self.loop_en) << 1
        if offset == REGISTER_CONFIG:
            return self.tx0_band | self.tx1_band << 4 | self.loop_gain << 8
        if offset == REGISTER_P_MIN:
            return self.p_min
        if offset == REGISTER_TRIM:
            trims = self.loop.trims
            return trims[0] | trims[1] << 16
        if offset == REGISTER_STATUS:
            value = int(self.running) | int(self.state in ('aligned', 'flushing')) << 1
            value |= int(self.pending_load is not None) << 2
            value |= int(self.marker_err) << 8 | int(self.config_err) << 9
            for t in (0, 1):
                value |= int(self.held[t]) << (16 + t)
                value |= int(self.low_power[t]) << (20 + t)
                value |= int(self.out_of_range[t]) << (22 + t)
            return value
        if offset == 0x018:
            return self.group_count & 0xFFFFFFFF
        if offset in SNAPSHOT_LOW:
            t, kind = SNAPSHOT_LOW[offset]
            value = self._snapshot(t, kind)
            self.latched_high[offset + 4] = value >> 32
            return value & 0xFFFFFFFF
        if offset in self.latched_high:
            kind = SNAPSHOT_LOW[offset - 4][1]
            high = self.latched_high[offset]
            return high & 3 if kind == 'power' else high & 0xFFFFFFFF
        if offset in (0x040, 0x044):
            return self._snapshot((offset - 0x040) // 4, 'error') & 0xFFFFFFFF
        return 0

    def _snapshot(self, t, kind):
        if not self.results:
            return 0
        estimate = self.results[-1].estimates[t]
        if kind == 'power':
            return estimate.power
        if kind == 'leak':
            return estimate.leak & ((1 << 64) - 1)
        return estimate.eps & ((1 << 64) - 1)

    def _apply_load_now(self):
        self.loop.load(self.pending_load)
        self.pending_load = None
        self.trim_pulses.append(('load', list(self.loop.trims)))

    def _follow_enable(self):
        if self.enable and not self.running:
            self.running = True
            self.state = 'discard'
            self._clear_group()
        elif not self.enable and self.running:
            if self.state == 'aligned' and self.chirp == 3:
                self._fill_zeros()
            self.running = False
            self.state = 'stopped'
            self._clear_group()
            if self.pending_load is not None:
                self._apply_load_now()

    # WORDS

    def take(self, word, first, last):
        """One word taken on fft_* (fft_valid and fft_ready high)."""
        if self.state in ('stopped',):
            return
        if self.state == 'discard':
            if not first:
                return
            self.state = 'aligned'
            self._clear_group()
        expected_first = self.chirp == 0 and self.bin == 0
        expected_last = self.bin == self.bins - 1
        if bool(first) != expected_first or bool(last) != expected_last:
            self.marker_err = True
            self.group_hold = True
            self.realign = True
        i_values, q_values = unpack_word(word)
        self._store(i_values, q_values)

    def _store(self, i_values, q_values):
        if self.chirp == 3 and self.bin == 0:
            self._load_shadow()
        self.chirp_i[self.chirp, self.bin] = i_values
        self.chirp_q[self.chirp, self.bin] = q_values
        self.bin += 1
        if self.bin == self.bins:
            self.bin = 0
            self.chirp += 1
            if self.chirp == CHIRPS:
                self._finish_group()

    def _load_shadow(self):
        if self.tx0_band == self.tx1_band:
            self.config_err = True
            self.group_hold = True
            return
        self.shadow = Shadow(self.tx0_band, self.tx1_band, self.loop_gain, self.p_min,
                             self.loop_en)

    def _fill_zeros(self):
        self.group_hold = True
        while self.chirp == 3:
            self._store([0] * RECEIVERS, [0] * RECEIVERS)

    def _finish_group(self):
        load = self.pending_load
        self.pending_load = None
        result = process_group(self.chirp_i, self.chirp_q, self.shadow, self.corr_rx,
                               self.group_hold, self.loop, load)
        self.results.append(result)
        self.group_count += 1
        for t in (0, 1):
            self.held[t] = result.estimates[t].held
            self.low_power[t] |= result.estimates[t].low_power
            self.out_of_range[t] |= result.estimates[t].out_of_range
        self.trim_pulses.append(('slot', list(result.trims)))
        realign = self.realign
        self._clear_group()
        if realign:
            self.state = 'discard'


# SELF-CHECK

def check_weights():
    assert compute_weight_table() == SPEC_WEIGHTS
    print('weights: table computed from S(m) equals the specification (12 band pairs)')


def check_rounding():
    values = np.arange(-4100, 4100, dtype=np.int64)
    for shift in (2, 6):
        assert list(rhe(values, shift)) == [rhe_reference(int(v), shift) for v in values]
    assert rhe(131040, 6) == 2048 and sat12(rhe(np.int64(131040), 6)) == 2047
    assert rhe(-6, 2) == -2 and rhe(-10, 2) == -2 and rhe(10, 2) == 2 and rhe(6, 2) == 2
    generator = np.random.default_rng(2)
    extremes = np.array([-32768, 32767], dtype=np.int64)
    for trial in range(64):
        if trial < 16:
            chirp_i = generator.choice(extremes, (CHIRPS, BINS, RECEIVERS))
            chirp_q = generator.choice(extremes, (CHIRPS, BINS, RECEIVERS))
        else:
            chirp_i = generator.integers(-32768, 32768, (CHIRPS, BINS, RECEIVERS))
            chirp_q = generator.integers(-32768, 32768, (CHIRPS, BINS, RECEIVERS))
        fast = combine(chirp_i, chirp_q)
        slow = combine_by_rotation(chirp_i, chirp_q)
        assert np.array_equal(fast[0], slow[0]) and np.array_equal(fast[1], slow[1])
    print('rounding: half to even at shifts 2 and 6, +2048 saturates to 2047, '
          'combiner equals the swap-and-negate form on extreme and random words')


def check_seed():
    y = np.arange(1 << 16, 1 << 17, dtype=np.int64)
    x0 = 128 + np.array(SEED, dtype=np.int64)[(y >> 9) & 0x7F]
    e = (1 << 24) - y * x0
    largest = int(np.max(np.abs(e)))
    assert largest == 93696 and largest < 1 << 17
    assert SEED[0] == 127 and SEED[127] == 0
    print(f'seed: 128 entries, SEED[0] = {SEED[0]}, SEED[127] = {SEED[127]}, '
          f'largest abs(e) over all Y = {largest}')


def divide_array(y, ln):
    """Vector form of the products for given Y and Ln (int64 arrays)."""
    x0 = 128 + np.array(SEED, dtype=np.int64)[(y >> 9) & 0x7F]
    e = (1 << 24) - y * x0
    e2 = np.abs(e) * np.abs(e)
    ope = (1 << 17) + (e >> 7)
    ope2 = (1 << 17) + (e2 >> 31)
    q0 = (ln * x0) >> 8
    q1 = (q0 * ope) >> 17
    eps = (q1 * ope2) >> 17
    return q0, q1, eps


def check_divide_bounds(samples=2_000_000, seed=1):
    # Every step is monotone in Ln, so the extremes of each Y are at Ln = -(Y+1) and Ln = Y.
    y = np.arange(1 << 16, 1 << 17, dtype=np.int64)
    low = divide_array(y, -(y + 1))
    high = divide_array(y, y)
    eps_min = int(low[2].min())
    eps_max = int(high[2].max())
    q_max = max(int(np.abs(low[0]).max()), int(np.abs(low[1]).max()),
                int(np.abs(high[0]).max()), int(np.abs(high[1]).max()))
    assert q_max < 1 << 17 and -(1 << 17) <= eps_min and eps_max < 1 << 17

    # Accuracy against the exact quotient on random inputs inside the range check.
    generator = np.random.default_rng(seed)
    bits = generator.integers(1, 33, samples)
    power = generator.integers(0, 1 << 62, samples, dtype=np.int64) >> (62 - bits)
    power = np.maximum(power, 1)
    s = generator.integers(0, 2, samples)
    limit = power << (4 + s)
    fraction = generator.uniform(-1, 1, samples)
    fraction[: samples // 10] = np.sign(fraction[: samples // 10])
    leak = np.clip(np.round(fraction * limit), -(limit - 1), limit - 1).astype(np.int64)
    lz = 34 - np.array([int(p).bit_length() for p in power])
    normal = power << lz
    shift = lz - 21 - s
    ln = np.where(shift >= 0, leak << np.maximum(shift, 0), leak >> np.maximum(-shift, 0))
    eps = divide_array(normal >> 17, ln)[2]
    exact = leak.astype(np.float64) * 65536.0 / limit.astype(np.float64)
    error = float(np.max(np.abs(eps - exact)))
    assert error <= 5.0
    print(f'divide: over all Y, eps in [{eps_min}, {eps_max}], max abs(q0, q1) = {q_max}; '
          f'largest error against 2^16 L / (2^(4+s) P) over {samples} random inputs = '
          f'{error:.2f} units of 2^-16')
    return eps_min, eps_max, error


def check_widths(bins):
    # Every operand at its largest magnitude, 2047, on every bin of every correlated receiver.
    for corr_rx in (1, 2):
        largest = bins * corr_rx * 2 * 2047 * 2047
        assert largest < 1 << 33
        leak = 4 * largest
        assert leak < 1 << 35
    print(f'widths: {bins} bins, largest P(t) and C(e, t) part {bins * 2 * 2047 * 2047:,} '
          f'(CORR_RX 1) and {largest:,} (CORR_RX 2), under 2^33; largest abs(L_t) {leak:,}, under 2^35')


def check_leak_cancellation(bins=BINS):
    import glz_scene

    worst = 0.0
    for corr_rx in (1, 2):
        for bands in sorted(WEIGHTS):
            errors = (math.radians(0.5), math.radians(-0.8))
            scene = glz_scene.Scene.random(bands, errors, targets=6, noise=1.5, seed=7 + bands[0] * 4 + bands[1],
                                           bins=bins)
            shadow = Shadow(bands[0], bands[1], 2, 1, True)
            sums = [0.0, 0.0]
            groups = 8
            for _ in range(groups):
                chirp_i, chirp_q = scene.next_group((0, 0))
                result = process_group(chirp_i, chirp_q, shadow, corr_rx, False, TrimLoop(),
                                       with_cube=False)
                for t in (0, 1):
                    sums[t] += result.estimates[t].eps / 65536 / groups
            for t in (0, 1):
                expected = -errors[t] / 2
                relative = abs(sums[t] - expected) / abs(expected)
                worst = max(worst, relative)
                assert relative < 0.05, (corr_rx, bands, t, sums[t], expected)
    print(f'leak: eps_t = -d_t/2 for all 12 band pairs, CORR_RX 1 and 2, d = (0.5, -0.8) degrees; '
          f'worst relative error {100 * worst:.1f}%')

    # Boresight reflector, d0 = 0, d1 = 0.1 rad: a single empty band would give eps_0 = -0.05.
    scene = glz_scene.Scene.boresight((0, 1), (0.0, 0.1), amplitude=6000, seed=3, bins=bins)
    chirp_i, chirp_q = scene.next_group((0, 0))
    shadow = Shadow(0, 1, 2, 1, True)
    result = process_group(chirp_i, chirp_q, shadow, 1, False, TrimLoop(), with_cube=False)
    band_i, band_q = combine(chirp_i, chirp_q)
    single = single_band_error(band_i, band_q, 0, 3, 1)
    eps0 = result.estimates[0].eps / 65536
    eps1 = result.estimates[1].eps / 65536
    assert abs(eps0) < 0.01 and abs(single + 0.05) < 0.01 and abs(eps1 + 0.05) < 0.01
    print(f'leak: boresight, d = (0, 0.1) rad: eps_0 = {eps0:+.4f} with both empty bands, '
          f'{single:+.4f} with band 3 alone; eps_1 = {eps1:+.4f}')


def single_band_error(band_i, band_q, t_band, e_band, corr_rx):
    """The former estimate from one empty band, Im C(e, t) / (16 P(t))."""
    rx = slice(0, corr_rx)
    ti = sat12(rhe(band_i[t_band][:, rx], 6))
    tq = sat12(rhe(band_q[t_band][:, rx], 6))
    ei = sat12(rhe(band_i[e_band][:, rx], 2))
    eq = sat12(rhe(band_q[e_band][:, rx], 2))
    power = float(np.sum(ti * ti + tq * tq))
    im = float(np.sum(eq * ti - ei * tq))
    return im / 16 / power


def loop_case(arguments):
    import glz_scene

    gain, t, corr_rx, seed, bins = arguments
    errors = [0.0, 0.0]
    errors[t] = math.radians(1.0)
    targets = [e * 4096 / (2 * math.pi) for e in errors]
    scene = glz_scene.Scene.random((0, 1), errors, targets=2, noise=2.0, seed=seed,
                                   noise_near_targets=True, bins=bins)
    sequencer = glz_scene.Sequencer()
    shadow = Shadow(0, 1, gain, bins, True)
    loop = TrimLoop()
    rate = (math.pi / 8) * 2.0 ** -gain
    expected = math.log(abs(targets[t])) / rate
    confirm = int(max(200, 0.25 / rate))
    limit = int(3 * expected) + confirm + 200
    last_outside = -1
    group = 0
    while group < limit:
        chirp_i, chirp_q = scene.next_group(sequencer.applied)
        result = process_group(chirp_i, chirp_q, shadow, corr_rx, False, loop, with_cube=False)
        sequencer.latch(result.trims)
        inside = all(abs(glz_scene.wrap_trim(result.trims[x] - targets[x])) <= 1.0 for x in (0, 1))
        if not inside:
            last_outside = group
        elif group - last_outside >= confirm:
            break
        group += 1
    converged = group < limit
    return gain, t, last_outside + 1, converged, result.trims


def check_loop(gains, processes, bins=BINS):
    cases = [(gain, t, 1, 100 + 2 * gain + t, bins) for gain in gains for t in (0, 1)]
    start = time.time()
    if processes > 1:
        import multiprocessing
        with multiprocessing.Pool(processes) as pool:
            outcomes = pool.map(loop_case, cases[::-1], chunksize=1)[::-1]
    else:
        outcomes = [loop_case(case) for case in cases]
    print('loop: 1 degree on one transmitter, groups until both trims stay within 1 LSB '
          '(trim 11.38 on the transmitter in error)')
    print('  G   TX0 in error   TX1 in error   predicted ln(11.38)/K')
    table = {}
    for gain, t, groups, converged, trims in outcomes:
        assert converged, (gain, t, groups, trims)
        table.setdefault(gain, [None, None])[t] = groups
    for gain in gains:
        predicted = math.log(11.38) / ((math.pi / 8) * 2.0 ** -gain)
        print(f'  {gain:2d}   {table[gain][0]:12d}   {table[gain][1]:12d}   {predicted:12.0f}')
    print(f'  ({time.time() - start:.0f} s)')
    return table


def check_range_holds(bins=BINS):
    # Zero transmitter band with P_MIN = 0.
    result = estimate_one(0, 0, 0, 0, True, False)
    assert result.held and result.low_power and result.eps == 0
    lines = ['range: P = 0 with P_MIN = 0 holds (low power)']
    largest = bins * 2 * 2 * 2047 * 2047
    for power in (1, 4096, 123457, 1 << 31, largest):
        for s in (0, 1):
            limit = power << (4 + s)
            for factor in (0.99, 1, 2, 4, 1024):
                for sign in (1, -1):
                    leak = sign * int(limit * factor)
                    if abs(leak) >= 1 << 36:
                        continue
                    result = estimate_one(power, leak, s, 0, True, False)
                    if factor < 1:
                        assert not result.held and abs(result.eps) < 1 << 16
                        expected = sign * factor * 65536
                        assert abs(result.eps - expected) <= 5 + 65536 / limit, (power, s, leak, result.eps)
                        for gain in range(16):
                            step = (result.eps << 11) >> gain
                            assert abs(step) <= 512 << 18
                    else:
                        assert result.held and result.out_of_range and result.eps == 0
    lines.append(f'range: abs(L) at 0.99 of the limit updates, at 1, 2, 4 and 1024 times holds '
                 f'(P = 1, 4096, 123457, 2^31, {largest:,}; s = 0, 1; both signs; steps at most '
                 f'512 LSB for every G)')
    print('\n'.join(lines))


def check_zero_band_scene(bins=BINS):
    import glz_scene

    scene = glz_scene.Scene.random((0, 1), (0.0, 0.0), targets=3, noise=1.0, seed=11, bins=bins)
    scene.silence(0)
    chirp_i, chirp_q = scene.next_group((0, 0))
    shadow = Shadow(0, 1, 2, 0, True)
    result = process_group(chirp_i, chirp_q, shadow, 2, False, TrimLoop(), with_cube=False)
    assert result.accumulators.power[0] == 0 and result.estimates[0].held
    assert result.estimates[0].low_power and not result.estimates[1].held
    print('range: scene with TX0 silent and P_MIN = 0: P(0) = 0, TX0 held for low power, TX1 updated')


def check_lane(bins=BINS):
    import glz_scene

    scene = glz_scene.Scene.random((0, 1), (math.radians(0.5), 0.0), targets=2, noise=2.0, seed=5,
                                   bins=bins)
    lane = Lane(corr_rx=1, bins=bins)
    assert lane.read(REGISTER_P_MIN) == bins and lane.read(0x000) == LANE_ID[bins]
    lane.write(REGISTER_CTRL, 3)
    group = CHIRPS * bins
    words = []
    for _ in range(3):
        chirp_i, chirp_q = scene.next_group((0, 0))
        words += glz_scene.group_words(chirp_i, chirp_q)

    # Two chirps dropped in the second group: held, then realigned at the third group's first word.
    stream = words[:group] + words[group:group + 2 * bins] + words[2 * group:]
    stream += words[:group]
    for word, first, last in stream:
        lane.take(word, first, last)
    holds = [result.band_hold for result in lane.results]
    assert lane.marker_err and holds == [False, True, False], holds
    power = lane.read(0x020) | lane.read(0x024) << 32
    leak = to_signed(lane.read(0x030) | lane.read(0x034) << 32, 64)
    assert power == lane.results[-1].estimates[0].power
    assert leak == lane.results[-1].estimates[0].leak
    assert to_signed(lane.read(0x040), 32) == lane.results[-1].estimates[0].eps
    assert all(len(result.cube) == 2 * bins for result in lane.results)
    assert lane.results[-1].cube[-1] == lane.results[-1].cube[2 * bins - 1]

    # Disable in chirp 1 drops the group; disable in chirp 3 fills with zeros and closes it.
    before = len(lane.results)
    for word, first, last in words[:bins + bins // 6]:
        lane.take(word, first, last)
    lane.write(REGISTER_CTRL, 0)
    assert len(lane.results) == before and not lane.running
    lane.write(REGISTER_CTRL, 3)
    for word, first, last in words[:3 * bins + bins // 8]:
        lane.take(word, first, last)
    lane.write(REGISTER_CTRL, 0)
    assert len(lane.results) == before + 1 and lane.results[-1].band_hold

    # Configuration with equal bands at chirp 3 is rejected and the group held.
    lane.write(REGISTER_CTRL, 3)
    lane.write(REGISTER_CONFIG, 0x011)
    for word, first, last in words[:group]:
        lane.take(word, first, last)
    assert lane.config_err and lane.results[-1].band_hold
    assert lane.results[-1].shadow.tx0_band == 0 and lane.results[-1].shadow.tx1_band == 1
    print(f'lane: {bins} bins, marker slip held and realigned, disable drops in chirp 1 and fills '
          f'chirp 3, equal bands rejected at chirp 3')


def selftest(gains, processes, bins=BINS):
    check_weights()
    check_rounding()
    check_seed()
    check_divide_bounds()
    check_range_holds(bins)
    check_widths(bins)
    check_zero_band_scene(bins)
    check_leak_cancellation(bins)
    check_lane(bins)
    check_loop(gains, processes, bins)
    print(f'self-check passed at {bins} bins')


def main():
    parser = argparse.ArgumentParser(description='Glazing-DDM reference model')
    parser.add_argument('--selftest', action='store_true', help='run the numerical self-check')
    parser.add_argument('--max-gain', type=int, default=15,
                        help='highest LOOP_GAIN in the loop check; up to 15 it simulates about '
                        '900,000 groups, up to 8 about 7,000')
    parser.add_argument('--processes', type=int, default=2, help='processes for the loop check')
    parser.add_argument('--bins', type=int, choices=BIN_COUNTS, default=BINS,
                        help='bins a chirp: 256 for the base, 512 for the long-range derivative')
    arguments = parser.parse_args()
    if arguments.selftest:
        selftest(range(arguments.max_gain + 1), arguments.processes, arguments.bins)
        return 0
    parser.print_help()
    return 0


if __name__ == '__main__':
    sys.exit(main())
