"""Floating-point model of the repeater's own loop, vectorized over tones. It takes the
same draws as RepeaterLoop but keeps R, p and sigma_t^2 as plain exponential averages."""

import numpy as np

from model import gain as gain_model
from model import solver
from model.channel import ANTENNAS, multipath
from model.cov import P_NORMAL_BITS, R_NORMAL_BITS, SIGMA_MAX, SIGMA_SHIFT
from model.repeater import DONOR_LEVEL, LIMIT_GAIN, LOOP_LIMIT_DB, NOISE_LEVEL, QAM_LEVELS

SAMPLE_LOW, SAMPLE_HIGH = -2048, 2047
Y_LOW, Y_HIGH = -(1 << 15), (1 << 15) - 1
WEIGHT_SCALE = 1 << 13          # Q3.13
WEIGHT_LIMIT = (1 << 15) - 1

# out_gain changes GAIN_DELAY cycles after the last beat of a symbol, so the
# first tones of the next symbol still go out with the old G.
LATE_TONES = -(-gain_model.GAIN_DELAY // 16) - 1


def to_samples(values, low=SAMPLE_LOW, high=SAMPLE_HIGH):
    return (np.clip(np.round(values.real), low, high)
            + 1j * np.clip(np.round(values.imag), low, high))


def bit_length(values):
    """Bit length of floor(values) for values >= 0."""
    values = np.floor(np.maximum(values, 0.0))
    return np.where(values >= 1.0, np.floor(np.log2(np.maximum(values, 1.0))) + 1.0, 0.0)


def cholesky_solve(matrices, vectors):
    """z = A^-1 p and q = p^H A^-1 p for a stack of Hermitian positive definite 4x4 A."""
    size = matrices.shape[-1]
    lower = [[None] * size for _ in range(size)]
    for j in range(size):
        pivot = matrices[:, j, j].real - sum(np.abs(lower[j][k]) ** 2 for k in range(j))
        lower[j][j] = np.sqrt(np.maximum(pivot, 1e-300))
        for i in range(j + 1, size):
            value = matrices[:, i, j] - sum(lower[i][k] * np.conj(lower[j][k]) for k in range(j))
            lower[i][j] = value / lower[j][j]

    # forward, y = L^-1 p, then back, z = L^-H y
    forward = []
    for i in range(size):
        value = vectors[:, i] - sum(lower[i][k] * forward[k] for k in range(i))
        forward.append(value / lower[i][i])
    back = [None] * size
    for i in reversed(range(size)):
        value = forward[i] - sum(np.conj(lower[k][i]) * back[k] for k in range(i + 1, size))
        back[i] = value / lower[i][i]
    q = sum(np.abs(value) ** 2 for value in forward)
    return np.stack(back, axis=1), q


class FastLoop:
    """The own loop at a gain set per symbol (attribute gain, U4.8)."""

    def __init__(self, tone_count, seed=401, avg_cov=8, avg_coup=8, gain=LIMIT_GAIN,
                 loading=6, quantize_weights=True, stream_seed=None):
        self.tone_count = tone_count
        self.avg_cov = avg_cov
        self.avg_coup = avg_coup
        self.loading = loading
        self.quantize_weights = quantize_weights
        self.gain = gain
        self.sent_gain = gain_model.RESET_GAIN
        self.transmit = True
        self.rng = rng = np.random.default_rng(seed)

        # channel, exactly as RepeaterLoop draws it
        self.coupling = multipath(rng, 1.0, delay_spread_ns=50.0)[:tone_count]
        self.coupling *= (10.0 ** (LOOP_LIMIT_DB / 20.0) * 256.0 / LIMIT_GAIN
                          / np.max(np.abs(self.coupling[:, 0])))
        self.donor_path = multipath(rng, 1.0, taps=6, delay_spread_ns=1000.0)[:tone_count]
        self.donor_path *= DONOR_LEVEL / np.sqrt(np.mean(np.abs(self.donor_path) ** 2))

        # another draw of donor symbols and noise over the same channel
        if stream_seed is not None:
            self.rng = np.random.default_rng([seed, stream_seed])

        # averages and weights after reset
        self.covariance = np.zeros((tone_count, ANTENNAS, ANTENNAS), dtype=complex)
        self.coupling_estimate = np.zeros((tone_count, ANTENNAS), dtype=complex)
        self.sigma = np.zeros(tone_count)
        self.weights = np.zeros((tone_count, ANTENNAS), dtype=complex)
        self.weights[:, 0] = 1.0
        self.previous_output = np.zeros(tone_count, dtype=complex)
        self.symbols = 0
        self.held = np.zeros(tone_count, dtype=int)      # solves not written, per tone

    # ONE SYMBOL
    def symbol(self):
        """One symbol of every tone. Returns (loop gain G |w^H h| per tone, sent s, output y)."""
        rng = self.rng
        count = self.tone_count
        donor = rng.choice(QAM_LEVELS, count) + 1j * rng.choice(QAM_LEVELS, count)

        gains = np.full(count, float(self.gain if self.symbols else gain_model.RESET_GAIN))
        gains[:LATE_TONES] = self.sent_gain
        self.sent_gain = gains[-1]
        if self.transmit:
            sent = to_samples(gains / 256.0 * self.previous_output / 4.0)
        else:
            sent = np.zeros(count, dtype=complex)

        noise = rng.normal(size=(count, 2, ANTENNAS))
        noise = (noise[:, 0] + 1j * noise[:, 1]) / np.sqrt(2.0) * NOISE_LEVEL
        received = to_samples(self.coupling * sent[:, None] + self.donor_path * donor[:, None] + noise)

        # combiner, y = 4 w^H x rounded half up
        combined = 4.0 * np.einsum("tk,tk->t", self.weights.conj(), received)
        output = (np.clip(np.floor(combined.real + 0.5), Y_LOW, Y_HIGH)
                  + 1j * np.clip(np.floor(combined.imag + 0.5), Y_LOW, Y_HIGH))
        residual = np.abs(np.einsum("tk,tk->t", self.weights.conj(), self.coupling))
        loops = gains / 256.0 * residual

        self._average(received, sent)
        self._solve()
        self.previous_output = output
        self.symbols += 1
        return loops, sent, output

    # AVERAGES
    def _average(self, received, sent):
        factor_cov = 2.0 ** -self.avg_cov
        factor_coup = 2.0 ** -self.avg_coup
        outer = received[:, :, None] * received.conj()[:, None, :]
        self.covariance += factor_cov * (outer - self.covariance)
        self.coupling_estimate += factor_coup * (received * sent.conj()[:, None] - self.coupling_estimate)
        power = np.minimum(np.floor((np.abs(sent) ** 2 + 1.0) / 2 ** SIGMA_SHIFT), SIGMA_MAX)
        self.sigma += factor_coup * (power - self.sigma)

    # SOLVER
    def _solve(self):
        covariance = self.covariance
        estimate = self.coupling_estimate
        diagonal = np.maximum(np.real(np.einsum("tkk->tk", covariance)), 0.0)

        # exponents of the stored mantissas, as a settled tone has them
        r_exponent = np.maximum(bit_length(diagonal.max(axis=1)) - R_NORMAL_BITS, 0.0)
        parts = np.maximum(np.abs(estimate.real), np.abs(estimate.imag)).max(axis=1)
        p_exponent = np.maximum(bit_length(parts) - P_NORMAL_BITS, 0.0)

        # loading in mantissa units of R
        r_unit = 2.0 ** r_exponent
        trace = np.floor(np.floor(diagonal / r_unit[:, None]).sum(axis=1))
        delta = np.maximum(np.floor(trace / 2.0 ** self.loading), 1.0) * r_unit
        loaded = covariance + delta[:, None, None] * np.eye(ANTENNAS)

        active = (self.sigma >= solver.SIGMA_FLOOR) & (parts > 0.0)
        z, q = cholesky_solve(loaded, estimate)
        q_field = q * 2.0 ** (r_exponent - 2.0 * p_exponent)
        active &= q_field >= 2.0 ** solver.Q_FLOOR_EXP
        scale = np.where(active, np.conj(estimate[:, 0]) / np.where(active, q, 1.0), 0.0)
        weights = -z * scale[:, None]
        weights[:, 0] += 1.0

        # Q3.13 weights, a solve with a part beyond the word is not written
        if self.quantize_weights:
            scaled = weights * WEIGHT_SCALE
            active &= (np.abs(scaled.real).max(axis=1) <= WEIGHT_LIMIT) & \
                      (np.abs(scaled.imag).max(axis=1) <= WEIGHT_LIMIT)
            weights = (np.round(scaled.real) + 1j * np.round(scaled.imag)) / WEIGHT_SCALE
        self.held += ~active
        self.weights[active] = weights[active]


def run(tone_count, avg_cov, avg_coup, gain, symbols, seed=401, **options):
    """Loop gain of every tone and symbol (symbols x tones), G held from reset."""
    loop = FastLoop(tone_count, seed, avg_cov, avg_coup, gain, **options)
    return np.array([loop.symbol()[0] for _ in range(symbols)])
