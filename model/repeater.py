"""Closed loop through the repeater's own output: each tone transmits G times its
combiner output of the previous symbol, over a coupling and a 16-QAM donor."""

from dataclasses import dataclass

import numpy as np

from model import gain as gain_model
from model import sfs_model
from model.channel import ANTENNAS, complex_normal, dbfs, multipath, to_sample
from model.gen_vectors import weight_vector

DELAY_SYMBOLS = 1              # the repeater sends tone k of symbol n - 1 in symbol n
LOOP_LIMIT_DB = -15.0

# The coupling of the worst tone is scaled so that G = 0x100 gives -15 dB with
# e0 weights, 24 dB above the reset GAIN_MIN and 12 dB below the reset GAIN_MAX.
LIMIT_GAIN = 0x100
DONOR_LEVEL = dbfs(-14.0)      # rms of h_d d at an antenna
NOISE_LEVEL = dbfs(-60.0)
QAM_LEVELS = np.array([-3.0, -1.0, 1.0, 3.0]) / np.sqrt(10.0)


def db(value):
    return 20.0 * np.log10(max(value, 1e-12))


def qam16(rng, size):
    return rng.choice(QAM_LEVELS, size) + 1j * rng.choice(QAM_LEVELS, size)


@dataclass
class LoopSymbol:
    gains: np.ndarray          # G (U4.8) that each tone was sent with
    residuals: np.ndarray      # |w^H h| with the weights the combiner applied
    donors: np.ndarray         # |w^H a|, the donor path through the weights
    sent: np.ndarray           # s
    outputs: np.ndarray        # y as the combiner gives it, 4 w^H x
    end: sfs_model.SymbolEnd

    @property
    def loops(self):
        return self.gains / 256.0 * self.residuals


class OutGain:
    """out_gain at rising beat times. The block's own lookup rescans every
    change it has made, which is too slow for runs of a thousand symbols."""

    def __init__(self, block):
        self.block = block
        self.index = 0
        self.value = gain_model.RESET_GAIN
        self.time = 0

    def at(self, time):
        assert time >= self.time
        self.time = time
        changes = self.block.gain_changes
        while self.index < len(changes) and changes[self.index][0] <= time:
            if self.index:
                assert changes[self.index][0] >= changes[self.index - 1][0]
            self.value = changes[self.index][1]
            self.index += 1
        return self.value


class RepeaterLoop:
    """The block model in the repeater's own loop. A gain rule, when given,
    sets the transmit gain in place of out_gain (beat(y, s), symbol_end(), gain)."""

    def __init__(self, tone_count, writes=(), seed=401, gain_rule=None):
        self.tone_count = tone_count
        self.rng = rng = np.random.default_rng(seed)
        self.block = sfs_model.Block()
        for addr, data in [(sfs_model.ADDR_TONE_COUNT, tone_count)] + list(writes):
            self.block.write(addr, data)
        self.out_gain = OutGain(self.block)
        self.gain_rule = gain_rule

        # coupling and donor paths
        self.coupling = multipath(rng, 1.0, delay_spread_ns=50.0)[:tone_count]
        self.coupling *= (10.0 ** (LOOP_LIMIT_DB / 20.0) * 256.0 / LIMIT_GAIN
                          / np.max(np.abs(self.coupling[:, 0])))
        self.donor_path = multipath(rng, 1.0, taps=6, delay_spread_ns=1000.0)[:tone_count]
        self.donor_path *= DONOR_LEVEL / np.sqrt(np.mean(np.abs(self.donor_path) ** 2))

        # the first symbol receives the donor alone, so its s is 0 on every tone
        self.history = [np.zeros(tone_count, dtype=complex)] * DELAY_SYMBOLS

    def symbol(self):
        rng = self.rng
        block = self.block
        earlier = self.history[-DELAY_SYMBOLS]
        donor = qam16(rng, self.tone_count)
        gains = np.zeros(self.tone_count)
        residuals = np.zeros(self.tone_count)
        donors = np.zeros(self.tone_count)
        sent = np.zeros(self.tone_count, dtype=complex)
        outputs = np.zeros(self.tone_count, dtype=complex)
        for tone in range(self.tone_count):
            if self.gain_rule is None:
                gain = self.out_gain.at(block.next_time())
            else:
                gain = self.gain_rule.gain

            # y is 4 w^H x, so the transmit chain takes y / 4 and the loop gain is G |w^H h|
            s = to_sample(gain / 256.0 * earlier[tone] / 4.0)
            received = (self.coupling[tone] * complex(*s) + self.donor_path[tone] * donor[tone]
                        + complex_normal(rng, ANTENNAS) * NOISE_LEVEL)
            result = block.beat(tone, [to_sample(value) for value in received], s)
            if self.gain_rule is not None:
                self.gain_rule.beat(result.y, s)
            gains[tone] = gain
            weights = weight_vector(result.weights)
            residuals[tone] = abs(np.vdot(weights, self.coupling[tone]))
            donors[tone] = abs(np.vdot(weights, self.donor_path[tone]))
            sent[tone] = complex(*s)
            outputs[tone] = complex(*result.y)
        if self.gain_rule is not None:
            self.gain_rule.symbol_end()
        self.history = (self.history + [outputs])[-DELAY_SYMBOLS:]
        return LoopSymbol(gains, residuals, donors, sent, outputs, block.symbol_ends[-1])


def rule_reading(end):
    """r_max of a symbol as the gain unit read it, before the RESIDUAL saturation,
    or None when no tone counted."""
    values = [value for value in end.tones if value is not None]
    return gain_model.residual_value(max(values)) if values else None


def learned_floor_db(avg_coup):
    """rms loop gain G |w^H h| per tone once the weights have learned, in the own loop:
    the coupling average holds about 2^(AVG_COUP + 1) - 1 independent symbols."""
    return -10.0 * np.log10(2.0 ** (avg_coup + 1) - 1.0)
