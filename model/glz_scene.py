import math

import numpy as np

from glz_model import BINS, CHIRPS, RECEIVERS, pack_word


def wrap_trim(value):
    """Distance in trim steps, modulo 4096, in [-2048, 2048)."""
    return (value + 2048) % 4096 - 2048


class Sequencer:
    """Chirp sequencer: trims latched during one group act from the group after it."""

    def __init__(self):
        self.applied = (0, 0)
        self.latched = (0, 0)

    def latch(self, trims):
        self.applied = self.latched
        self.latched = tuple(trims)


class Scene:
    """Point targets seen by both transmitters, with per-chirp phase-step errors d_t.

    amplitudes[t] is a complex array [bin, receiver]. The phase advance per chirp of transmitter t
    is k_t pi/2 + d_t - trim_t 2 pi / 4096, and the phase runs on from group to group. Noise can be
    limited to the bins near the targets. Elsewhere the transmitter-band operands round to zero
    whatever the noise, so the estimator sees the same statistics at a fraction of the cost.
    """

    def __init__(self, bands, errors, amplitudes, noise, seed, noise_bins=None):
        self.noise_bins = noise_bins
        self.bins = len(amplitudes[0])
        self.bands = tuple(bands)
        self.errors = tuple(errors)
        self.amplitudes = [np.asarray(a, dtype=np.complex128) for a in amplitudes]
        self.noise = noise
        self.generator = np.random.default_rng(seed)
        self.phase = [0.0, 0.0]

    @classmethod
    def random(cls, bands, errors, targets=2, noise=2.0, seed=0, low=2000.0, high=7000.0,
               noise_near_targets=False, bins=BINS):
        generator = np.random.default_rng(seed)
        count = bins
        bins = generator.choice(np.arange(8, count - 8), size=targets, replace=False)
        amplitudes = [np.zeros((count, RECEIVERS), dtype=np.complex128) for _ in (0, 1)]
        for t in (0, 1):
            for target_bin in bins:
                size = generator.uniform(low, high, RECEIVERS)
                angle = generator.uniform(-math.pi, math.pi, RECEIVERS)
                amplitudes[t][target_bin] = size * np.exp(1j * angle)
        noise_bins = None
        if noise_near_targets:
            noise_bins = np.unique(np.concatenate([np.arange(b - 4, b + 5) for b in bins]))
        return cls(bands, errors, amplitudes, noise, seed + 1, noise_bins)

    @classmethod
    def boresight(cls, bands, errors, amplitude=6000.0, target_bin=40, noise=1.0, seed=0, bins=BINS):
        """A reflector straight ahead: both transmitters arrive with equal amplitude and phase.

        target_bin may also be a list of bins, each holding the same reflector.
        """
        amplitudes = [np.zeros((bins, RECEIVERS), dtype=np.complex128) for _ in (0, 1)]
        for t in (0, 1):
            amplitudes[t][target_bin] = amplitude
        return cls(bands, errors, amplitudes, noise, seed)

    def silence(self, t):
        self.amplitudes[t][:] = 0

    def next_group(self, trims):
        """One group of FFT output, [chirp, bin, receiver] I and Q, with the trims applied."""
        if self.noise_bins is None:
            active = np.arange(self.bins)
        else:
            lit = np.flatnonzero(np.any(self.amplitudes[0] != 0, axis=1)
                                 | np.any(self.amplitudes[1] != 0, axis=1))
            active = np.union1d(lit, self.noise_bins)
        x = np.zeros((CHIRPS, len(active), RECEIVERS), dtype=np.complex128)
        chirps = np.arange(CHIRPS)
        for t in (0, 1):
            step = self.bands[t] * math.pi / 2 + self.errors[t] - trims[t] * 2 * math.pi / 4096
            rotation = np.exp(1j * (self.phase[t] + chirps * step))
            x += rotation[:, None, None] * self.amplitudes[t][None, active, :]
            self.phase[t] = math.remainder(self.phase[t] + CHIRPS * step, 2 * math.pi)
        if self.noise:
            x += self.noise * (self.generator.standard_normal(x.shape)
                               + 1j * self.generator.standard_normal(x.shape))
        chirp_i = np.zeros((CHIRPS, self.bins, RECEIVERS), dtype=np.int64)
        chirp_q = np.zeros((CHIRPS, self.bins, RECEIVERS), dtype=np.int64)
        chirp_i[:, active] = np.clip(np.rint(x.real), -32768, 32767)
        chirp_q[:, active] = np.clip(np.rint(x.imag), -32768, 32767)
        return chirp_i, chirp_q


def group_words(chirp_i, chirp_q):
    """The words of a group, four chirps of every bin, as (fft_data, fft_first, fft_last)."""
    bins = chirp_i.shape[1]
    words = []
    for n in range(CHIRPS):
        for b in range(bins):
            word = pack_word(chirp_i[n, b], chirp_q[n, b])
            words.append((word, int(n == 0 and b == 0), int(b == bins - 1)))
    return words
