import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import cov, solver  # noqa: E402

# Largest difference between the fixed-point weights and the float solution of the same loaded
# matrix, relative to max(1, largest float weight), by condition number of the loaded matrix.
FLOAT_TOLERANCE = {1: 5e-3, 2: 3e-2}
NULL_LIMIT_DB = -40.0
LEARNING_NULL_LIMIT_DB = -30.0
WEIGHT_RANGE = 32767 / 8192


def pack(r, p, sigma):
    def f16(v):
        return int(v) & 0xFFFF
    r_words = [sum(f16(r[n][n].real) << (16 * n) for n in range(4))]
    for pairs in (((1, 0), (2, 0)), ((3, 0), (2, 1)), ((3, 1), (3, 2))):
        word = 0
        for slot, (i, j) in enumerate(pairs):
            word |= (f16(r[i][j].real) | (f16(r[i][j].imag) << 16)) << (32 * slot)
        r_words.append(word)
    p_words = []
    for half in range(2):
        word = 0
        for slot in range(2):
            k = 2 * half + slot
            word |= ((int(p[k].real) & 0x3FFF) | ((int(p[k].imag) & 0x3FFF) << 14)) << (28 * slot)
        p_words.append(word)
    p_words[0] |= (sigma & 0xFF) << 56
    p_words[1] |= (sigma >> 8) << 56
    return r_words, p_words


def weights(words):
    w = []
    for k in range(4):
        word = words[k // 2] >> (32 * (k % 2))
        w.append(complex(solver.to_signed(word, 16), solver.to_signed(word >> 16, 16)) / 8192)
    return np.array(w)


def null_depth_db(words, p):
    """|w^H p| / |p0| in dB."""
    return 20 * math.log10(abs(np.vdot(weights(words), p)) / abs(p[0]) + 1e-12)


def loaded(r, loading):
    delta = max(int(sum(max(int(r[n][n].real), 0) for n in range(4))) >> loading, 1)
    return r + delta * np.eye(4)


def float_weights(r, p, loading):
    z = np.linalg.solve(loaded(r, loading), p)
    w = -z * np.conj(p[0]) / np.vdot(p, z).real
    w[0] += 1
    return w


def cround(values):
    return np.round(values.real) + 1j * np.round(values.imag)


def random_cases(seed, count):
    """Integer positive semidefinite R = h h^H + N N^H, diagonal from 1 to 2^15 (the whole field),
    p along h at 0 to -60 dB below full scale, LOADING 1 to 10."""
    rng = np.random.default_rng(seed)
    cases = []
    while len(cases) < count:
        level = 10 ** rng.uniform(-0.3, 2.3)
        coupling = 10 ** (rng.uniform(-10, 30) / 20)
        h = cround((rng.standard_normal(4) + 1j * rng.standard_normal(4)) * level * coupling
                   / math.sqrt(1 + coupling ** 2) / 2)
        noise = cround((rng.standard_normal((4, 3)) + 1j * rng.standard_normal((4, 3))) * level
                       / math.sqrt(1 + coupling ** 2) / 2)
        r = np.outer(h, h.conj()) + noise @ noise.conj().T
        if r.diagonal().real.max() > 32767:
            continue
        top = max(1.0, np.abs(np.concatenate([h.real, h.imag])).max())
        p = cround(h * 10 ** rng.uniform(-3, 0) * 8000 / top * np.exp(2j * math.pi * rng.uniform())
                   + (rng.standard_normal(4) + 1j * rng.standard_normal(4)) * rng.uniform(0, 2))
        if np.abs(np.concatenate([p.real, p.imag])).max() > 8191:
            continue
        if abs(p[0]) < np.abs(p).max() / 8:
            continue
        cases.append((r, p, int(rng.integers(1, 11))))
    return cases


def test_interval():
    assert [solver.interval(m) for m in range(4, 9)] == [26, 21, 17, 15, 13]
    assert solver.II == 15
    with pytest.raises(ValueError):
        solver.interval(3)


def test_wt_visible_constant():
    assert solver.wt_visible(7) == solver.WT_VISIBLE


def test_null_depth_and_float_agreement():
    checked = 0
    worst_null = -200.0
    for r, p, loading in random_cases(1, 1500):
        words = solver.solve(*pack(r, p, 1000), loading)
        q_float = np.vdot(p, np.linalg.solve(loaded(r, loading), p)).real
        if words is None:
            # held: p^H A^-1 p near the floor, or weights outside Q3.13
            if q_float >= 2.0 ** (solver.Q_FLOOR_EXP + 1):
                w_float = float_weights(r, p, loading)
                largest = max(np.abs(w_float.real).max(), np.abs(w_float.imag).max())
                assert largest > WEIGHT_RANGE * 0.98, (r, p, loading, q_float)
            continue
        w_float = float_weights(r, p, loading)
        eigen = np.linalg.eigvalsh(loaded(r, loading))
        decades = math.ceil(max(1e-9, math.log10(eigen[-1] / eigen[0])))
        if decades > 2 or np.abs(w_float).max() > 3.9:
            continue
        error = np.abs(weights(words) - w_float).max() / max(1.0, np.abs(w_float).max())
        assert error <= FLOAT_TOLERANCE[decades], (r, p, loading, error)
        depth = null_depth_db(words, p)
        worst_null = max(worst_null, depth)
        assert depth <= NULL_LIMIT_DB, (r, p, loading, depth)
        checked += 1
    assert checked > 1000
    print(f"{checked} cases, worst null depth {worst_null:.1f} dB")


def test_null_check_rejects_corrupted_weight():
    r, p, loading = random_cases(2, 1)[0]
    words = solver.solve(*pack(r, p, 1000), loading)
    assert null_depth_db(words, p) <= NULL_LIMIT_DB
    corrupted = [words[0] ^ (1 << 40), words[1]]
    assert null_depth_db(corrupted, p) > NULL_LIMIT_DB


def learning_cases(seed, count):
    """R and p from the covariance model after one to eight beats from the reset state, with random
    averaging shifts, levels and couplings, so that R is small, noisy and often indefinite."""
    rng = np.random.default_rng(seed)
    cases = []

    def sample(value):
        return (int(np.clip(round(value.real), -2048, 2047)), int(np.clip(round(value.imag), -2048, 2047)))

    for _ in range(count):
        unit = cov.Cov(int(rng.integers(1, 1 << 32)))
        r_words, p_words = list(cov.INIT_R), list(cov.INIT_P)
        level = 10 ** rng.uniform(0, 3.3)
        h = (rng.standard_normal(4) + 1j * rng.standard_normal(4)) * 10 ** rng.uniform(-2, 0.5)
        avg_cov = int(rng.integers(cov.AVG_COV_MIN, cov.AVG_COV_MAX + 1))
        avg_coup = int(rng.integers(cov.AVG_COUP_MIN, cov.AVG_COUP_MAX + 1))
        for _ in range(int(rng.integers(1, 9))):
            s = (rng.standard_normal() + 1j * rng.standard_normal()) * level / 2
            noise = (rng.standard_normal(4) + 1j * rng.standard_normal(4)) * level * 10 ** rng.uniform(-2, 0) / 2
            x = [sample(v) for v in h * s + noise]
            r_words, p_words = unit.update(r_words, p_words, x, sample(s), avg_cov, avg_coup)
        cases.append((r_words, cov.hold_words(p_words), int(rng.integers(0, 16))))
    return cases


def learning_null_db(words, p_words):
    """|w^H p| / |p| in dB, p as the 14-bit fields."""
    _, fields, _ = solver.unpack([0, 0, 0, 0], p_words)
    p = np.array([complex(re, im) for re, im in fields])
    return 20 * math.log10(abs(np.vdot(weights(words), p)) / np.linalg.norm(p) + 1e-12)


def test_indefinite_learning_case_holds():
    # An early, indefinite R at LOADING 6 whose exact weights are far outside Q3.13: no write.
    r_words = [0x34000a00690016, 0xefff7ffce0003, 0xfff2ffe20022fffc, 0xfff80014fffeffb8]
    p_words = [0x5bff87ff4ffe800e, 0x1005c007002fffe]
    assert solver.evaluate(r_words, p_words, 6) == "overflow"
    assert solver.solve(r_words, p_words, 6) is None


@pytest.mark.parametrize("seed", [1, 2])
def test_learning_phase_null(seed):
    written = 0
    worst = -200.0
    for r_words, p_words, loading in learning_cases(seed, 2000):
        words = solver.solve(r_words, p_words, loading)
        if words is None:
            continue
        depth = learning_null_db(words, p_words)
        assert depth < LEARNING_NULL_LIMIT_DB, ([hex(v) for v in r_words], [hex(v) for v in p_words], loading, depth)
        worst = max(worst, depth)
        written += 1
    assert written > 400
    print(f"{written} written, worst |w^H p| / |p| {worst:.1f} dB")


def test_learning_null_check_rejects_saturated_weights():
    # The weights that were written for the indefinite case before the overflow rule fail the check.
    p_words = [0x5bff87ff4ffe800e, 0x1005c007002fffe]
    words = [0x77D0_625E_8001_7FFF, 0xDDD0_1760_C73E_4E97]
    assert learning_null_db(words, p_words) > LEARNING_NULL_LIMIT_DB


def test_floors():
    r = np.diag([1000, 1000, 1000, 1000]).astype(complex)
    p = np.array([100, 50j, -20, 7], dtype=complex)
    assert solver.solve(*pack(r, p, 1000), 6) is not None
    assert solver.solve(*pack(r, p, solver.SIGMA_FLOOR - 1), 6) is None
    assert solver.solve(*pack(r, np.zeros(4), 1000), 6) is None
    assert solver.INIT_W == [8192, 0]


def test_reset_state_gives_e0_direction():
    # R = 0 after the initialization sweep: A = I, so z = p and w = e0 - p conj(p0) / |p|^2.
    p = np.array([3000, -2000j, 1000, 500 + 500j], dtype=complex)
    words = solver.solve(*pack(np.zeros((4, 4)), p, 1000), 6)
    expected = -p * np.conj(p[0]) / np.vdot(p, p).real
    expected[0] += 1
    assert np.abs(weights(words) - expected).max() < 1e-3


@pytest.mark.parametrize("divisor", [1 << 16, (1 << 16) + 1, 98765, (1 << 17) - 1])
def test_reciprocal_digits(divisor):
    mantissa, exponent = solver.reciprocal(divisor << 7, solver.D_FRAC)
    assert mantissa == min((1 << 33) // divisor, solver.RECIP_MANTISSA_MAX)
    assert exponent == 0


@pytest.mark.parametrize("mults", [4, 5, 6, 7, 8])
def test_schedule_is_legal(mults):
    sched = solver.schedule(mults)
    period = sched.interval
    used = set()
    for placement in sched.placements:
        group = placement.group
        for k in range(len(group.products)):
            key = (placement.unit, (placement.start + k) % period)
            assert key not in used
            used.add(key)
        for name, offset in solver._operands(group):
            assert sched.ready[name] <= placement.start + offset, (group.name, name)
    assert len(used) == solver.PRODUCTS
    starts = [start % period for start in sched.recip_starts.values()]
    assert len(set(starts)) == len(starts)


# GENERATED RTL

@pytest.mark.parametrize("mults", [7, 8])
def test_schedule_rtl_is_generated(mults, tmp_path):
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    committed = os.path.join(root, "rtl", f"sfs_solver_schedule{mults}.sv")
    written = tmp_path / f"sfs_solver_schedule{mults}.sv"
    solver.write_rtl(mults, str(written))
    with open(committed) as handle:
        assert handle.read() == written.read_text(), f"{committed} differs from write_rtl({mults})"


# WEIGHT VISIBILITY AGAINST THE LOCKED VECTORS
# The tones_1 and repeat_lost vectors put two beats of one tone 160 core cycles apart, so the solver's
# weights must be written within 160 cycles of C0 or the second beat reads older weights than the
# expected values assume. At most 5 cycles may be added to the output chain.
LOCKED_BEAT_SPACING = 160


def check_wt_visible_within_spacing():
    from model import gen_vectors, sfs_model
    visible = solver.wt_visible(7)
    slots = max(0, math.ceil(visible / sfs_model.SLOT_CYCLES) - 1)
    assert visible <= LOCKED_BEAT_SPACING, f"weights visible {visible} cycles after C0"
    assert (slots + 1) * sfs_model.SLOT_CYCLES == LOCKED_BEAT_SPACING
    assert gen_vectors.visible_slots() == slots


def test_wt_visible_within_locked_beat_spacing():
    check_wt_visible_within_spacing()


def test_wt_visible_check_fails_on_a_sixth_added_cycle(monkeypatch):
    monkeypatch.setattr(solver, "OUTPUT_DELAY", solver.OUTPUT_DELAY + 6)
    with pytest.raises(AssertionError, match="weights visible 161 cycles"):
        check_wt_visible_within_spacing()
