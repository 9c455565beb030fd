"""Writes the holding-register stimulus of the solver unit test: tests/cases/solver/tones.hex and the q floor
regression set tests/cases/solver_q_floor/tones.hex.

Usage: python3 tests/unit/solver/gen_vectors.py [tones] [q_floor]   (default: both)
"""

import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import cov, solver  # noqa: E402

SEED = 20240611
MAX_RATE_TONES = 240
GAP_TONES = 80
BURST_TONES = 60
LEARNING_TONES = 49


def pack_r(r):
    """Hermitian 4x4 integer matrix (numpy complex) -> hold_r as an int ({mem3, mem2, mem1, mem0})."""
    def field(value):
        return int(value) & 0xFFFF
    words = [sum(field(r[n][n].real) << (16 * n) for n in range(4))]
    for pairs in (((1, 0), (2, 0)), ((3, 0), (2, 1)), ((3, 1), (3, 2))):
        word = 0
        for slot, (i, j) in enumerate(pairs):
            word |= (field(r[i][j].real) | (field(r[i][j].imag) << 16)) << (32 * slot)
        words.append(word)
    return words


def pack_p(p, sigma):
    words = []
    for half in range(2):
        word = 0
        for slot in range(2):
            k = 2 * half + slot
            word |= ((int(p[k].real) & 0x3FFF) | ((int(p[k].imag) & 0x3FFF) << 14)) << (28 * slot)
        words.append(word)
    words[0] |= (sigma & 0xFF) << 56
    words[1] |= (sigma >> 8) << 56
    return words


def crandn(rng, *shape):
    return rng.standard_normal(shape) + 1j * rng.standard_normal(shape)


def cround(values):
    return np.round(values.real) + 1j * np.round(values.imag)


def random_case(rng):
    """Integer R = h h^H + N N^H (positive semidefinite) and p along h, over the full field range."""
    while True:
        level = 10 ** rng.uniform(-0.3, 2.3)
        coupling = 10 ** (rng.uniform(-10, 30) / 20)
        h = cround(crandn(rng, 4) * level * coupling / math.sqrt(1 + coupling ** 2) / 2)
        noise = cround(crandn(rng, 4, 3) * level / math.sqrt(1 + coupling ** 2) / 2)
        r = np.outer(h, h.conj()) + noise @ noise.conj().T
        if r.diagonal().real.max() > 32767:
            continue
        top = max(1.0, np.abs(np.concatenate([h.real, h.imag])).max())
        p = cround(h * 10 ** rng.uniform(-3, 0) * 8000 / top * np.exp(2j * math.pi * rng.uniform())
                   + crandn(rng, 4) * rng.uniform(0, 2))
        if np.abs(np.concatenate([p.real, p.imag])).max() > 8191:
            continue
        sigma = int(rng.integers(0, 65536)) if rng.uniform() < 0.9 else int(rng.integers(0, 20))
        return r, p, sigma


def special_cases(rng):
    """Reset state, zero p, fields at their limits and an indefinite R."""
    cases = []
    zero = np.zeros((4, 4), dtype=complex)
    cases.append((zero, np.zeros(4, dtype=complex), 0))
    cases.append((zero, np.array([1, 0, 0, 0], dtype=complex), 100))
    cases.append((zero, np.array([3 - 2j, 1j, -1, 5], dtype=complex), 40000))
    full = np.full((4, 4), 32767, dtype=complex)
    cases.append((full, np.full(4, 8191 - 8192j, dtype=complex), 65535))
    wild = cround(crandn(rng, 4, 4) * 20000)
    wild = np.clip(wild.real, -32768, 32767) + 1j * np.clip(wild.imag, -32768, 32767)
    cases.append((wild, np.array([-8192 - 8192j, 8191, -1j, 0], dtype=complex), 500))
    negative = np.diag([-5, 300, -32768, 7]).astype(complex)
    cases.append((negative, np.array([100, -100j, 50, 0], dtype=complex), 1000))
    return cases


def learning_case(rng):
    """R and p words after one to eight beats from the reset state (small, often indefinite R)."""
    def sample(value):
        return (int(np.clip(round(value.real), -2048, 2047)), int(np.clip(round(value.imag), -2048, 2047)))

    unit = cov.Cov(int(rng.integers(1, 1 << 32)))
    r_words, p_words = list(cov.INIT_R), list(cov.INIT_P)
    level = 10 ** rng.uniform(0, 3.3)
    h = crandn(rng, 4) * 10 ** rng.uniform(-2, 0.5)
    avg_cov = int(rng.integers(cov.AVG_COV_MIN, cov.AVG_COV_MAX + 1))
    avg_coup = int(rng.integers(cov.AVG_COUP_MIN, cov.AVG_COUP_MAX + 1))
    for _ in range(int(rng.integers(1, 9))):
        s = complex(crandn(rng, 1)[0]) * level / 2
        x = [sample(v) for v in h * s + crandn(rng, 4) * level * 10 ** rng.uniform(-2, 0) / 2]
        r_words, p_words = unit.update(r_words, p_words, x, sample(s), avg_cov, avg_coup)
    return r_words, cov.hold_words(p_words)


def vector_row(delay, loading, tone, r_words, p_words, flags):
    """One row of a vector file, with the weights the model writes (0 and no write flag if it holds them)."""
    result = solver.solve(r_words, p_words, loading)
    expect = 0 if result is None else result[0] | (result[1] << 64)
    hold_r = sum(word << (64 * k) for k, word in enumerate(r_words))
    hold_p = p_words[0] | (p_words[1] << 64)
    flags |= int(result is not None) << 1
    row = (delay << 540) | (loading << 536) | (tone << 520) | (hold_r << 264) | (hold_p << 136) \
        | (flags << 128) | expect
    return f"{row:0139x}"


def write_vectors(path, rows, comment):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"// Generated by tests/unit/solver/gen_vectors.py from {comment}; do not edit.\n")
        handle.write("// {delay[15:0], loading[3:0], tone[15:0], hold_r[255:0], hold_p[127:0], "
                     "flags[7:0] (reset, burst, freeze, write), wt_wr_data[127:0]}\n")
        handle.write("\n".join(rows) + "\n")


def write_tones():
    rng = np.random.default_rng(SEED)
    rows = []
    loads = []
    for r, p, sigma in special_cases(rng):
        loads.append((pack_r(r), pack_p(p, sigma), 16, 0, None))
    # an indefinite early R whose weights would saturate, then more early tones
    loads.append(([0x34000a00690016, 0xefff7ffce0003, 0xfff2ffe20022fffc, 0xfff80014fffeffb8],
                  [0x5bff87ff4ffe800e, 0x1005c007002fffe], 16, 0, 6))
    for n in range(LEARNING_TONES):
        r_words, p_words = learning_case(rng)
        loads.append((r_words, p_words, 16, 0, None))
    for n in range(MAX_RATE_TONES):
        r, p, sigma = random_case(rng)
        loads.append((pack_r(r), pack_p(p, sigma), 16, 0, None))
    for n in range(GAP_TONES):
        r, p, sigma = random_case(rng)
        loads.append((pack_r(r), pack_p(p, sigma), int(rng.integers(17, 48)), 0, None))
    for n in range(BURST_TONES):
        r, p, sigma = random_case(rng)
        loads.append((pack_r(r), pack_p(p, sigma), int(rng.integers(1, 9)), 1, None))
    for r_words, p_words, delay, burst, fixed_loading in loads:
        loading = int(rng.choice([0, 1, 2, 4, 6, 6, 6, 8, 10, 15]))
        if fixed_loading is not None:
            loading = fixed_loading
        freeze = int(rng.uniform() < 0.05)
        tone = int(rng.integers(0, 512))
        rows.append(vector_row(delay, loading, tone, r_words, p_words, (burst << 3) | (freeze << 2)))
    write_vectors(os.path.join(ROOT, "tests", "cases", "solver", "tones.hex"), rows, "model/solver.py")
    writes = sum(1 for row in rows if int(row, 16) >> 129 & 1)
    print(f"tones: {len(rows)} tones, {writes} with weights written, SOLVER interval {solver.II}")


# Q FLOOR REGRESSION
# The solver tests p^H A^-1 p against its floor with q_bias, formed by the input stage from the tone's own
# shifts. Each case puts a tone whose q_bias is far from its neighbour's right after that neighbour, so a
# floor test that took the q_bias of the tone one interval earlier decides the tone the other way.
Q_FLOOR_PAUSE = 200             # cycles before a case, so that the earlier tones have left the solver
RESET = 1 << 4                  # the bench asserts the core reset before the row loads


def q_bias(r_words, p_words, loading):
    """a_shift + 12 - 2 p_shift of the input stage, also for an unusable tone or a zero p."""
    r_fields, p_fields, _ = solver.unpack(r_words, p_words)
    diagonal = [max(v, 0) for v in r_fields["diag"]]
    delta = max(sum(diagonal) >> loading, 1)
    a_shift = solver.A_TOP - (max(v + delta for v in diagonal).bit_length() - 1)
    magnitude = 0
    for re, im in p_fields:
        magnitude |= (re ^ (re >> 31)) | (im ^ (im >> 31))
    p_shift = solver.P_TOP - (magnitude.bit_length() - 1)
    return a_shift + 12 - 2 * p_shift


def written_with_q_bias(r_words, p_words, loading, other):
    """Whether the model would write the tone's weights if its q floor were tested with another q_bias."""
    passes = solver.q_passes

    def floor(q_raw, values, a_shift, p_shift):
        return passes(q_raw, values, a_shift + other - (a_shift + 12 - 2 * p_shift), p_shift)

    solver.q_passes = floor
    try:
        return solver.solve(r_words, p_words, loading) is not None
    finally:
        solver.q_passes = passes


def phasors(level, step):
    return [(round(level * math.cos(step * k)), round(level * math.sin(step * k))) for k in range(4)]


def q_floor_cases():
    """(comment, rows) of each case: (tone, hold words, loading, delay, flags, whether written)."""
    cases = []

    # receive samples and s = 0 on tone 20 (unusable, p zero against a large R), then an ordinary tone 21
    unit = cov.Cov()
    silent = unit.update(cov.INIT_R, cov.INIT_P, [(1500, 0), (-700, 1200), (300, -1400), (-1100, -900)],
                         (0, 0), 4, 1)
    ordinary = unit.update(cov.INIT_R, cov.INIT_P, [(1500, 0), (401, 1445), (-1285, 773), (-1089, -1032)],
                           (1000, 500), 4, 1)
    for comment, flags in (("silent tone, then an ordinary tone", 0),
                           ("silent tone, core reset, then an ordinary tone", RESET)):
        cases.append((comment, [(20, silent, 6, Q_FLOOR_PAUSE, 0, False),
                                (21, ordinary, 6, Q_FLOOR_PAUSE if flags else 16, flags, True)]))

    # tone T learns a strong receive-only signal, T + 1 is ordinary, then T again with p of one LSB
    unit = cov.Cov()
    for tone in (100, 200, 300):
        first = unit.update(cov.INIT_R, cov.INIT_P, phasors(1500, 1.9), (0, 0), 8, 11)
        neighbour = unit.update(cov.INIT_R, cov.INIT_P, phasors(1200, 0.8), (800, 600), 8, 11)
        below = unit.update(*first, [(1, 0), (0, 0), (0, 0), (0, 0)], (1354, -645), 8, 11)
        cases.append((f"tone {tone} below the q floor after an ordinary tone",
                      [(tone, first, 2, Q_FLOOR_PAUSE, 0, False), (tone + 1, neighbour, 2, 16, 0, True),
                       (tone, below, 2, 16, 0, False)]))
    return cases


def write_q_floor():
    lines = []
    count = 0
    for comment, tones in q_floor_cases():
        lines.append(f"// {comment}")
        previous = None
        for tone, (r_words, p_words), loading, delay, flags, written in tones:
            hold_p = cov.hold_words(p_words)
            if (solver.solve(r_words, hold_p, loading) is not None) != written:
                raise RuntimeError(f"{comment}: tone {tone} is not {'written' if written else 'held'} by the model")
            if previous is not None and written_with_q_bias(r_words, hold_p, loading, previous) == written:
                raise RuntimeError(f"{comment}: tone {tone} is decided alike with the earlier tone's q_bias")
            previous = q_bias(r_words, hold_p, loading)
            lines.append(vector_row(delay, loading, tone, r_words, hold_p, flags))
            count += 1
    write_vectors(os.path.join(ROOT, "tests", "cases", "solver_q_floor", "tones.hex"), lines,
                  "model/cov.py and model/solver.py")
    print(f"q_floor: {count} tones")


TARGETS = {"tones": write_tones, "q_floor": write_q_floor}


def main(names):
    for name in names or TARGETS:
        TARGETS[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
