import math
import random

import numpy as np
import pytest

from model import cov
from model.cov import (Cov, INIT_P, INIT_R, coupling, covariance, hold_words, pack_p, pack_r, unpack_p,
                       unpack_r)


CORNER = (-2048, -2048)


def primitive(taps, width):
    """True if the feedback polynomial of the Fibonacci register has period 2^width - 1."""
    poly = 1 << width
    for tap in taps:
        poly |= 1 << (width - 1 - tap)

    def mulmod(a, b):
        result = 0
        while b:
            if b & 1:
                result ^= a
            b >>= 1
            a <<= 1
            if a >> width & 1:
                a ^= poly
        return result

    def power(base, exponent):
        result = 1
        while exponent:
            if exponent & 1:
                result = mulmod(result, base)
            base = mulmod(base, base)
            exponent >>= 1
        return result

    period = (1 << width) - 1
    factors = [3, 5, 17, 257, 65537]
    return power(2, period) == 1 and all(power(2, period // f) != 1 for f in factors)


def test_lfsr_is_maximal():
    assert cov.LFSR_WIDTH == 32
    assert primitive(cov.LFSR_TAPS, cov.LFSR_WIDTH)


def test_lfsr_advances_per_beat():
    unit = Cov()
    x = [(1, 2), (3, 4), (5, 6), (7, 8)]
    for _ in range(3):
        unit.update(INIT_R, INIT_P, x, (9, 10), 4, 4)
    state = cov.LFSR_RESET
    for _ in range(3 * cov.BLEND_CYCLES * cov.LFSR_STEPS):
        state = cov.lfsr_step(state)
    assert unit.lfsr == state


def test_zero_input_keeps_zero():
    unit = Cov()
    r, p = INIT_R, INIT_P
    for _ in range(50):
        r, p = unit.update(r, p, [(0, 0)] * 4, (0, 0), 8, 8)
    assert r == [0] * 4 and p == [0] * 2


def test_blend_single_adder_form():
    # The unit adds 2 old (2^k - 1), the aligned products in half LSBs, twice the dither and
    # one in a single adder and keeps bits k + 1 and up. sigma_t^2 adds old (2^k - 1), the
    # rounded and limited |s|^2 and the dither, and keeps bits k and up.
    rng = random.Random(7)
    for _ in range(30000):
        k = rng.randint(1, 8)
        dither = rng.randrange(256)
        mask = (1 << k) - 1
        if rng.random() < 0.2:
            old = rng.randint(cov.SIGMA_MIN, cov.SIGMA_MAX)
            power = rng.randint(0, 1 << 23)
            term = min((power + 1) >> 1, cov.SIGMA_MAX)
            total = old * mask + term + (dither & mask)
            assert cov.sigma_blend(old, power, k, dither) == total >> k
            continue
        old = rng.randint(cov.R_MIN, cov.R_MAX)
        exponent = rng.randint(0, cov.P_EXPONENT_MAX)
        first, second = rng.randint(-4192256, 1 << 22), rng.randint(-4192256, 1 << 22)
        sign = rng.choice([1, -1])
        half_lsbs = cov.align(first, exponent) + sign * cov.align(second, exponent)
        total = 2 * old * mask + half_lsbs + 2 * (dither & mask) + 1
        assert cov.blend(old, half_lsbs, k, dither) == total >> (k + 1)


def test_aligned_blend_is_rounded_product():
    # One product at exponent 0 is exact, and a single aligned product is rounded half up.
    for product in (-4192256, -3, -1, 0, 1, 2, 5, 1 << 22):
        for exponent in range(0, 13):
            expected = (product + (1 << exponent >> 1)) >> exponent
            assert (cov.align(product, exponent) + 1) >> 1 == expected


def test_corner_sample_reaches_largest_exponents():
    # R and p reach 2^23 at their largest exponents without a limit, sigma_t^2 saturates.
    unit = Cov()
    r, p = INIT_R, INIT_P
    for _ in range(40):
        r, p = unit.update(r, p, [CORNER] * 4, CORNER, 1, 1)
        matrix = unpack_r(r)
        vector, exponent, sigma, r_exponent = unpack_p(p)
        assert all(matrix[(n, n)][0] >= 0 for n in range(4))
        assert all(re >= 0 for re, _ in vector)
    assert all(value == (8192, 0) for value in matrix.values())
    assert r_exponent == cov.R_EXPONENT_MAX
    assert all(value == complex(1 << 23, 0) for value in covariance(r, p).values())
    assert (vector, exponent) == ([(2048, 0)] * 4, cov.P_EXPONENT_MAX)
    assert coupling(p) == [complex(1 << 23, 0)] * 4
    assert sigma == cov.SIGMA_MAX


def test_small_increment_moves_average():
    # At AVG_COV 8 the last steps towards a constant product are far below 2^8, so the
    # average only gets there by dither.
    unit = Cov()
    r, p = INIT_R, INIT_P
    sample = (45, 0)                     # |x|^2 = 2025, exponent 0
    history = []
    for beat in range(6000):
        r, p = unit.update(r, p, [sample] * 4, (0, 0), 8, 1)
        if beat >= 3000:
            history.append(unpack_r(r)[(0, 0)][0])
    assert abs(sum(history) / len(history) - 2025) < 0.5
    assert unpack_p(p)[3] == 0


def test_factor_range_is_enforced():
    unit = Cov()
    with pytest.raises(ValueError):
        unit.update(INIT_R, INIT_P, [(0, 0)] * 4, (0, 0), cov.AVG_COV_MAX + 1, 4)
    with pytest.raises(ValueError):
        unit.update(INIT_R, INIT_P, [(0, 0)] * 4, (0, 0), 4, cov.AVG_COUP_MIN - 1)


def settled_averages(level_dbfs, avg_cov, avg_coup, seed=1):
    """Feed x = h s + n at the given level and return (mean R, mean p, mean sigma, truths)."""
    rng = np.random.default_rng(seed)
    full_scale = 2048 * 2048              # a full-scale complex tone, |x| = 2048
    signal_power = full_scale * 10 ** (level_dbfs / 10)
    coupling = np.array([0.8, 0.6 * np.exp(0.7j), 0.5 * np.exp(-2.0j), 0.7 * np.exp(2.5j)])
    noise_power = 0.5 * signal_power
    settle = 12 << max(avg_cov, avg_coup)
    window = 400 << max(avg_cov, avg_coup)
    beats = settle + window

    def complex_normal(shape, power):
        return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) * math.sqrt(power / 2)

    s = complex_normal(beats, signal_power)
    x = coupling[:, None] * s[None, :] + complex_normal((4, beats), noise_power)
    x_int = np.clip(np.round(x.real), -2048, 2047).astype(int), np.clip(np.round(x.imag), -2048, 2047).astype(int)
    s_int = np.clip(np.round(s.real), -2048, 2047).astype(int), np.clip(np.round(s.imag), -2048, 2047).astype(int)

    true_r = signal_power * np.outer(coupling, coupling.conj()) + noise_power * np.eye(4)
    true_p = coupling * signal_power
    true_sigma = signal_power / 2 ** cov.SIGMA_SHIFT

    unit = Cov()
    r, p = INIT_R, INIT_P
    sum_r = np.zeros((4, 4), complex)
    sum_p = np.zeros(4, complex)
    sum_sigma = 0
    for beat in range(beats):
        samples = [(int(x_int[0][k, beat]), int(x_int[1][k, beat])) for k in range(4)]
        r, p = unit.update(r, p, samples, (int(s_int[0][beat]), int(s_int[1][beat])), avg_cov, avg_coup)
        if beat >= settle:
            for (i, j), value in covariance(r, p).items():
                sum_r[i, j] += value
                if i != j:
                    sum_r[j, i] += value.conjugate()
            sum_p += np.array(cov.coupling(p))
            sum_sigma += unpack_p(p)[2]
    return sum_r / window, sum_p / window, sum_sigma / window, true_r, true_p, true_sigma


def within_db(estimate, truth, db):
    return abs(10 * math.log10(estimate / truth)) <= db


def test_converges_at_minus_30_dbfs_at_largest_factor():
    mean_r, mean_p, mean_sigma, true_r, true_p, true_sigma = settled_averages(
        -30, cov.AVG_COV_MAX, cov.AVG_COUP_MAX)
    amplitude_tolerance = 10 ** (1 / 20) - 1
    r_db = [10 * math.log10(mean_r[n, n].real / true_r[n, n].real) for n in range(4)]
    p_db = [10 * math.log10(abs(mean_p[n]) ** 2 / abs(true_p[n]) ** 2) for n in range(4)]
    r_error = np.linalg.norm(mean_r - true_r) / np.linalg.norm(true_r)
    p_error = np.linalg.norm(mean_p - true_p) / np.linalg.norm(true_p)
    sigma_db = 10 * math.log10(mean_sigma / true_sigma)
    print(f"F6: R_ii {min(r_db):+.2f} to {max(r_db):+.2f} dB, p_k {min(p_db):+.2f} to {max(p_db):+.2f} dB, "
          f"sigma {sigma_db:+.2f} dB, R error {100 * r_error:.1f}%, p error {100 * p_error:.1f}%")
    assert all(abs(value) <= 1.0 for value in r_db + p_db)
    assert r_error <= amplitude_tolerance
    assert p_error <= amplitude_tolerance
    assert abs(sigma_db) <= 1.0


def test_word_layout_and_holding_view():
    mantissas = [(-4096, 4095), (1, -1), (-2048, 2047), (0, -3)]
    words = pack_p(mantissas, 11, 0xABCD, 9)
    assert unpack_p(words) == (mantissas, 11, 0xABCD, 9)
    assert words[0] & 0x1FFF == 0x1000 and (words[0] >> 13) & 0x1FFF == 0x0FFF and (words[0] >> 52) & 0xF == 11 and words[0] >> 56 == 0xCD
    assert (words[1] >> 52) & 0xF == 9 and words[1] >> 56 == 0xAB
    hold = hold_words(words)
    assert hold[0] & 0x3FFF == 0x3000 and (hold[0] >> 14) & 0x3FFF == 0x0FFF
    assert hold[0] >> 56 == 0xCD and hold[1] >> 56 == 0xAB
    assert (hold[1] >> 42) & 0x3FFF == 0x3FFD and (hold[1] >> 52) & 0xF == 0xF
    matrix = {(i, j): (100 * i + j, 0 if i == j else -(10 * i + j)) for i in range(4) for j in range(i + 1)}
    r_words = pack_r(matrix)
    assert unpack_r(r_words) == matrix
    assert r_words[0] & 0xFFFF == 0 and r_words[0] >> 48 == 303
    assert r_words[1] & 0xFFFFFFFF == 100 | (0xFFF6 << 16) and r_words[3] >> 48 == 0xFFE0
    assert covariance(r_words, words)[(3, 2)] == complex(302, -32) * 2 ** 9


def test_exponent_tracks_level():
    # The largest mantissa stays in [2048, 4096) once the exponent is above 0, the exponent
    # follows a 40 dB step up within a few beats and comes back one step per beat.
    rng = random.Random(3)
    unit = Cov()
    r, p = INIT_R, INIT_P
    history = []
    r_history = []
    for beat in range(120):
        amplitude = 20 if beat < 30 or beat >= 60 else 2000
        s = (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
        x = [(max(-2048, min(2047, s[0] // 2 + n)), max(-2048, min(2047, s[1] // 2 - n))) for n in range(4)]
        r, p = unit.update(r, p, x, s, 4, 2)
        vector, exponent, _, r_exponent = unpack_p(p)
        largest = max(max(abs(re), abs(im)) for re, im in vector)
        diagonal = max(unpack_r(r)[(n, n)][0] for n in range(4))
        history.append(exponent)
        r_history.append(r_exponent)
        assert exponent <= cov.P_EXPONENT_MAX and r_exponent <= cov.R_EXPONENT_MAX
        if r_exponent > 0:
            assert 8192 <= diagonal or r_exponent < r_history[-2] if len(r_history) > 1 else True
            assert diagonal < 16384
        if exponent > 0:
            assert 2048 <= largest or exponent < history[-2] if len(history) > 1 else True
            assert largest <= 4096
    assert history[29] <= 1 and history[34] >= 9
    assert all(history[n + 1] >= history[n] - 1 for n in range(len(history) - 1))
    assert history[-1] <= 1
    assert r_history[29] <= 1 and r_history[34] >= 4 and r_history[59] >= 6
    assert all(r_history[n + 1] >= r_history[n] - 1 for n in range(len(r_history) - 1))
    assert r_history[-1] <= 1


def test_exponent_never_above_range():
    rng = random.Random(11)
    unit = Cov()
    r, p = INIT_R, INIT_P
    for _ in range(3000):
        sample = rng.choice([CORNER, (2047, 2047), (-2048, 2047), (rng.randint(-2048, 2047), rng.randint(-2048, 2047))])
        r, p = unit.update(r, p, [sample] * 4, rng.choice([CORNER, sample]), 4, rng.randint(1, 8))
        _, exponent, _, r_exponent = unpack_p(p)
        assert exponent <= cov.P_EXPONENT_MAX and r_exponent <= cov.R_EXPONENT_MAX


@pytest.mark.parametrize("avg_coup", [1, 2, 4, 8])
def test_sigma_floor_catches_only_silence(avg_coup):
    # At -36 dBFS (the lowest transmit level of the block runs, GAIN_MIN 0x008) sigma_t^2 stays
    # well above the solver's floor of 16 at every factor, and after silence it falls below it.
    rng = np.random.default_rng(avg_coup)
    amplitude = 2048 * 10 ** (-36 / 20) / math.sqrt(2)
    unit = Cov()
    r, p = INIT_R, INIT_P
    lowest = None
    for beat in range(4000):
        value = (rng.standard_normal() + 1j * rng.standard_normal()) * amplitude
        s = (int(round(value.real)), int(round(value.imag)))
        r, p = unit.update(r, p, [(0, 0)] * 4, s, 1, avg_coup)
        if beat >= 8 << avg_coup:
            sigma = unpack_p(p)[2]
            lowest = sigma if lowest is None else min(lowest, sigma)
    assert lowest >= 32, lowest
    for beat in range(40 << avg_coup):
        r, p = unit.update(r, p, [(0, 0)] * 4, (0, 0), 1, avg_coup)
        if unpack_p(p)[2] < 16:
            break
    assert unpack_p(p)[2] < 16


def test_off_diagonals_stay_in_their_fields():
    # The R exponent follows the largest diagonal, and every off-diagonal stays inside its
    # 16-bit field because |R_ij| is at most the largest R_ii up to the dither. The model
    # asserts the field range on every blend, here with coherent antennas and level steps.
    rng = random.Random(5)
    unit = Cov()
    r, p = INIT_R, INIT_P
    largest_ratio = 0.0
    for _ in range(6000):
        level = rng.choice([2047, 1500, 300, 20, 3])
        value = (rng.randint(-level - 1, level), rng.randint(-level - 1, level))
        if rng.random() < 0.7:
            x = [value] * 4
        else:
            x = [(rng.randint(-level - 1, level), rng.randint(-level - 1, level)) for _ in range(4)]
        r, p = unit.update(r, p, x, rng.choice([CORNER, value]), rng.randint(1, 8), rng.randint(1, 8))
        matrix = unpack_r(r)
        diagonal = max(matrix[(n, n)][0] for n in range(4))
        off = max(max(abs(re), abs(im)) for (i, j), (re, im) in matrix.items() if i != j)
        assert diagonal < 16384
        if diagonal > 1000:
            largest_ratio = max(largest_ratio, off / diagonal)
    assert largest_ratio < 1.1


def test_field_range_check_fails_on_bad_word():
    # A stored off-diagonal far above its diagonal doubles out of range on a fall.
    matrix = {(i, j): (100, 0) if i == j else (0, 0) for i in range(4) for j in range(i + 1)}
    matrix[(1, 0)] = (32767, 0)
    with pytest.raises(AssertionError):
        Cov().update(pack_r(matrix), pack_p([(0, 0)] * 4, 0, 0, 1), [(0, 0)] * 4, (0, 0), 8, 8)


def test_long_factor_draws_extend_the_byte_draws():
    # The low byte of every draw is the byte the unit takes at k up to 8, and the high byte
    # is one that no unit takes in that cycle (A [23:16], B [31:24], sigma_t^2 [23:16]).
    rng = random.Random(11)
    for _ in range(2000):
        state = rng.getrandbits(32)
        draw_a, draw_b, draw_sigma = cov.draws(state)
        assert (draw_a & 0xFF, draw_b & 0xFF, draw_sigma & 0xFF) == (state & 0xFF, (state >> 8) & 0xFF, state >> 24)
        assert (draw_a >> 8, draw_b >> 8, draw_sigma >> 8) == ((state >> 16) & 0xFF, state >> 24, (state >> 16) & 0xFF)


def test_adder_widths_hold_largest_totals():
    # sigma_t^2: old (2^k - 1) + P + r is at most 2^(16 + k) - 1. The blend: 2 old (2^k - 1) + H + 2 r + 1
    # with R at k up to AVG_COV_MAX (old at 17 bits after a move to a new exponent) and p at k up to
    # AVG_COUP_MAX (old at 13 bits).
    for k in range(1, cov.AVG_COUP_MAX + 1):
        largest = cov.SIGMA_MAX * ((1 << k) - 1) + cov.SIGMA_MAX + (1 << k) - 1
        assert largest == (1 << (16 + k)) - 1
        assert largest < 1 << cov.SIGMA_TOTAL_BITS
    # the adder of 25 bits wraps at k = 10 (sigma_t^2 32,767, P 65,535, r 511)
    assert 32767 * 1023 + 65535 + 511 >= 1 << 25
    half_largest, half_smallest = 2 * (1 << 23), 2 * -4192256 * 2
    limit = 1 << (cov.BLEND_TOTAL_BITS - 1)
    for old_bits, k_max in ((17, cov.AVG_COV_MAX), (cov.P_MANTISSA_BITS, cov.AVG_COUP_MAX)):
        mask = (1 << k_max) - 1
        old_low, old_high = -(1 << (old_bits - 1)), (1 << (old_bits - 1)) - 1
        assert 2 * old_high * mask + half_largest + 2 * mask + 1 < limit
        assert 2 * old_low * mask + half_smallest + 1 >= -limit


def test_blend_single_adder_form_at_long_factors():
    # The forms of test_blend_single_adder_form at k above 8 with 16-bit draws, p at 13 bits.
    rng = random.Random(8)
    for _ in range(20000):
        k = rng.randint(9, cov.AVG_COUP_MAX)
        dither = rng.randrange(1 << 16)
        mask = (1 << k) - 1
        if rng.random() < 0.2:
            old = rng.randint(cov.SIGMA_MIN, cov.SIGMA_MAX)
            power = rng.randint(0, 1 << 23)
            total = old * mask + min((power + 1) >> 1, cov.SIGMA_MAX) + (dither & mask)
            assert total < 1 << cov.SIGMA_TOTAL_BITS
            assert cov.sigma_blend(old, power, k, dither) == total >> k
            continue
        old = rng.randint(-(1 << 12), (1 << 12) - 1)
        exponent = rng.randint(0, cov.P_EXPONENT_MAX)
        first, second = rng.randint(-4192256, 1 << 22), rng.randint(-4192256, 1 << 22)
        sign = rng.choice([1, -1])
        half_lsbs = cov.align(first, exponent) + sign * cov.align(second, exponent)
        total = 2 * old * mask + half_lsbs + 2 * (dither & mask) + 1
        assert abs(total) < 1 << (cov.BLEND_TOTAL_BITS - 1)
        assert cov.blend(old, half_lsbs, k, dither) == total >> (k + 1)


def test_saturated_sigma_holds_at_longest_factor():
    # A saturated transmit keeps sigma_t^2 at the top at every AVG_COUP, with the adder at
    # its largest total.
    unit = Cov()
    r, p = INIT_R, INIT_P
    for _ in range(40):
        r, p = unit.update(r, p, [(0, 0)] * 4, CORNER, 1, 1)
    assert unpack_p(p)[2] >= cov.SIGMA_MAX - 1
    for avg_coup in range(9, cov.AVG_COUP_MAX + 1):
        for _ in range(8):
            r, p = unit.update(r, p, [(0, 0)] * 4, CORNER, 1, avg_coup)
        assert unpack_p(p)[2] >= cov.SIGMA_MAX - 1
