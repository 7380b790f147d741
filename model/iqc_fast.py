"""Vectorized block-level loop of neston_iqc for long convergence runs."""

import numpy as np

import iqc_model as ref

BINS = 256


def bin_map():
    """Slot and unit of every positive bin."""
    slot = np.zeros(BINS, np.int64)
    unit = np.zeros(BINS, np.int64)
    for s in range(ref.SLOTS):
        for u in range(ref.UNITS):
            p = ref.slot_bin(s, u)
            slot[p], unit[p] = s, u
    return slot, unit


SLOT_OF_BIN, UNIT_OF_BIN = bin_map()


def make_blocks(rng, count, sigma, image_pos, image_mir):
    """Random bins with images; returns x_p and x_m as complex int arrays (count, 256)."""
    shape = (count, BINS)
    s_p = rng.normal(0.0, sigma, shape) + 1j * rng.normal(0.0, sigma, shape)
    s_m = rng.normal(0.0, sigma, shape) + 1j * rng.normal(0.0, sigma, shape)
    x_p = s_p + image_pos * np.conj(s_m)
    x_m = s_m + image_mir * np.conj(s_p)

    def quantize(x):
        real = np.clip(np.rint(x.real), -512, 511).astype(np.int64)
        imag = np.clip(np.rint(x.imag), -512, 511).astype(np.int64)
        return real + 1j * imag

    return quantize(x_p), quantize(x_m)


def to_beats(x_p, x_m):
    """One block of bins (256,) complex into beats[b][lane] = (I, Q)."""
    beats = [[None] * ref.LANES for _ in range(ref.BEATS)]
    for p in range(BINS):
        b, i = divmod(p, 16)
        beats[b][i] = (int(x_p[p].real), int(x_p[p].imag))
        beats[31 - b][15 - i] = (int(x_m[p].real), int(x_m[p].imag))
    return beats


def coef_from_core(coef):
    """Core coefficients [slot][unit] into (4, 256) by positive bin."""
    out = np.zeros((4, BINS), np.int64)
    for p in range(BINS):
        out[:, p] = coef[SLOT_OF_BIN[p]][UNIT_OF_BIN[p]]
    return out


def split(x):
    return x.real.astype(np.int64), x.imag.astype(np.int64)


def correct(x, mirror, coef_i, coef_q):
    x_i, x_q = split(x)
    a, b = split(mirror)
    t_i = 128 * x_i + coef_i * a + coef_q * b + 64
    t_q = 128 * x_q + coef_q * a - coef_i * b + 64
    return np.clip(t_i >> 7, -1024, 1023), np.clip(t_q >> 7, -1024, 1023)


def scale(value, window):
    if window == 0:
        return value
    return (value + (1 << (window - 1))) >> window


def smooth(corr):
    """[1 6 1]/8 within each 16-bin beat, ends repeated."""
    beats = corr.reshape(16, 16)
    left = np.concatenate([beats[:, :1], beats[:, :-1]], axis=1)
    right = np.concatenate([beats[:, 1:], beats[:, -1:]], axis=1)
    return ((left + 6 * beats + right + 4) >> 3).reshape(BINS)


def compute_steps(sums, step, seed):
    c_re, c_im, p_pos, p_mir = sums
    power = p_pos + p_mir
    zero = power == 0
    power = np.where(zero, 1, power)
    k = np.frexp(power.astype(np.float64))[1].astype(np.int64) - 1
    idx = ((power << (23 - k)) >> 18) & 31
    recip = (16384 + 32 + idx) // (2 * (32 + idx))
    table = np.array(ref.dither_table(seed), np.int64)
    dither = table[SLOT_OF_BIN, UNIT_OF_BIN]
    shift = 7 - k - step

    def part(corr, bits):
        value = corr * recip
        value = np.where(shift >= 0, value << np.maximum(shift, 0),
                         value >> np.maximum(-shift, 0))
        value = np.clip(value, -ref.STEP_LIMIT, ref.STEP_LIMIT)
        return np.where(zero, 0, (value + bits) >> 8)

    return part(smooth(c_re), dither & 0xFF), part(smooth(c_im), dither >> 8)


class Loop:
    """Back-to-back good enabled blocks at L lanes, one window at a time."""

    def __init__(self, window, step, lanes=8):
        if window < ref.min_window(lanes):
            raise ValueError("a window of 2^%d blocks is too short for %d lanes" % (window, lanes))
        self.window = window
        self.step = step
        self.lanes = lanes
        self.coef = np.zeros((4, BINS), np.int64)
        self.pending = None
        self.seed = ref.SEED

        # bins measured in each block of a window
        block = np.arange(1 << window)[:, None]
        group = (UNIT_OF_BIN // lanes)[None, :]
        self.measured = block % (ref.UNITS // lanes) == group

    def correct_blocks(self, x_p, x_m, coef):
        y_p = correct(x_p, x_m, coef[0], coef[1])
        y_m = correct(x_m, x_p, coef[2], coef[3])
        return y_p, y_m

    def run_window(self, x_p, x_m):
        """x_p, x_m: (2^n, 256) complex ints; returns the corrected bins."""
        first = self.correct_blocks(x_p[:1], x_m[:1], self.coef)
        if self.pending is not None:
            step_i, step_q = self.pending
            self.coef = np.stack([
                np.clip(self.coef[0] - step_i, -128, 127),
                np.clip(self.coef[1] - step_q, -128, 127),
                np.clip(self.coef[2] - step_i, -128, 127),
                np.clip(self.coef[3] - step_q, -128, 127)])
        rest = self.correct_blocks(x_p[1:], x_m[1:], self.coef)
        (pi, pq), (mi, mq) = [
            tuple(np.concatenate([f, r]) for f, r in zip(first[i], rest[i]))
            for i in range(2)]

        n = self.window
        measured = self.measured[:x_p.shape[0]]
        sums = [(scale(v, n) * measured).sum(axis=0) for v in (
            pi * mi - pq * mq, pi * mq + pq * mi, pi * pi + pq * pq, mi * mi + mq * mq)]
        self.seed = ref.lfsr_next(self.seed)
        self.pending = compute_steps(sums, self.step, self.seed)
        return (pi, pq), (mi, mq)
