SIGMA_SHIFT = 1      # sigma_t^2 field = |s|^2 / 2
SIGMA_MIN, SIGMA_MAX = 0, (1 << 16) - 1

# R and p are kept per tone in block floating point, R_ij = m_ij * 2^eR and
# p_k = m_k * 2^ep in product units (one unit is one LSB of x_i.I * x_j.I).
R_MANTISSA_BITS = 16
R_NORMAL_BITS = 14              # largest diagonal of a settled tone has this bit length
R_EXPONENT_MAX = 10             # reached only by a sum of 2^23
R_MIN, R_MAX = -(1 << 15), (1 << 15) - 1

P_MANTISSA_BITS = 13
P_NORMAL_BITS = 12              # largest magnitude of a settled tone has this bit length
P_EXPONENT_MAX = 12
HOLD_BITS = 14                  # p fields of the holding register

BLEND_BITS = 24                 # diagonal and p values blended at the stored exponent
BLEND_MIN, BLEND_MAX = -(1 << 23), (1 << 23) - 1

AVG_COV_MIN, AVG_COV_MAX = 1, 8
AVG_COUP_MIN, AVG_COUP_MAX = 1, 13

LFSR_WIDTH = 32
LFSR_TAPS = (31, 21, 1, 0)      # x^32 + x^22 + x^2 + x + 1
LFSR_RESET = 0x9E3779B9
LFSR_STEPS = 16                 # steps per blend cycle
BLEND_CYCLES = 12

# Adder widths of the unit. A blend total lies within +-2^27 (R at k <= 8 with old at
# 17 bits, p at k <= AVG_COUP_MAX with old at 13 bits, at most 83,877,889 at k = 13),
# and a sigma_t^2 total is below 2^(16 + k).
BLEND_TOTAL_BITS = 28
SIGMA_TOTAL_BITS = 16 + AVG_COUP_MAX

INIT_R = [0, 0, 0, 0]
INIT_P = [0, 0]

# Blend schedule: per cycle, the (kind, word, field, a, b) of units A and B.
# kind "d" is a diagonal field of cov word 0, "r" an off-diagonal field of cov word
# `word`, "p" a coupling field (k = 2 word + field // 2). Operands name the samples:
# 0..3 antennas, 4 the transmit reference s. Unit A forms a.I*b.I + a.Q*b.Q. Unit B
# forms a.Q*b.I - a.I*b.Q, or b.I*b.I + b.Q*b.Q on the diagonal.
SCHEDULE = [
    (("d", 0, 0, 0, 0), ("d", 0, 1, 1, 1)),      # R00, R11
    (("d", 0, 2, 2, 2), ("d", 0, 3, 3, 3)),      # R22, R33
    (("p", 0, 0, 0, 4), ("p", 0, 1, 0, 4)),      # p0
    (("p", 0, 2, 1, 4), ("p", 0, 3, 1, 4)),      # p1
    (("p", 1, 0, 2, 4), ("p", 1, 1, 2, 4)),      # p2
    (("p", 1, 2, 3, 4), ("p", 1, 3, 3, 4)),      # p3
    (("r", 1, 0, 1, 0), ("r", 1, 1, 1, 0)),      # R10
    (("r", 1, 2, 2, 0), ("r", 1, 3, 2, 0)),      # R20
    (("r", 2, 2, 2, 1), ("r", 2, 3, 2, 1)),      # R21
    (("r", 2, 0, 3, 0), ("r", 2, 1, 3, 0)),      # R30
    (("r", 3, 0, 3, 1), ("r", 3, 1, 3, 1)),      # R31
    (("r", 3, 2, 3, 2), ("r", 3, 3, 3, 2)),      # R32
]
DIAGONAL_CYCLES = (0, 1)
SIGMA_CYCLE = 0                 # sigma_t^2 blends beside R00 and R11
COUPLING_CYCLES = (2, 3, 4, 5)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lfsr_step(state):
    feedback = 0
    for tap in LFSR_TAPS:
        feedback ^= (state >> tap) & 1
    return ((state << 1) | feedback) & ((1 << LFSR_WIDTH) - 1)


def align(product, exponent):
    """One product in half LSBs of the exponent, rounded down."""
    return (2 * product) >> exponent


def blend(old, half_lsbs, k, dither):
    """old + floor((P - old + r) / 2^k), P the half-LSB sum rounded half up."""
    product = (half_lsbs + 1) >> 1
    return old + ((product - old + (dither & ((1 << k) - 1))) >> k)


def sigma_blend(old, power, k, dither):
    product = min((power + 1) >> 1, SIGMA_MAX)
    return old + ((product - old + (dither & ((1 << k) - 1))) >> k)


def draws(state):
    """16-bit draws of units A and B and of sigma_t^2 from one generator state. The low
    byte alone serves k up to 8. The high byte is used only by p and sigma_t^2 at larger
    k, and it is a byte of the state that no unit takes in that blend cycle."""
    byte = [(state >> (8 * n)) & 0xFF for n in range(4)]
    return byte[0] | (byte[2] << 8), byte[1] | (byte[3] << 8), byte[3] | (byte[2] << 8)


def magnitude_bits(value):
    """Bit length of the ones' complement magnitude."""
    return (value ^ (value >> 63)).bit_length()


def normalize(values, exponent, normal_bits):
    """Values blended at the stored exponent -> mantissas and the new exponent."""
    bits = max(magnitude_bits(v) for v in values)
    if bits > normal_bits:
        up = bits - normal_bits
        return [v >> up for v in values], exponent + up
    if bits < normal_bits and exponent > 0:
        return [v << 1 for v in values], exponent - 1
    return list(values), exponent


def rescale(value, exponent, new_exponent):
    """A mantissa moved to a new exponent, rounding down on a rise."""
    if new_exponent >= exponent:
        return value >> (new_exponent - exponent)
    return value << (exponent - new_exponent)


def check_sample(sample):
    i, q = sample
    if not (-2048 <= i <= 2047 and -2048 <= q <= 2047):
        raise ValueError(f"sample {sample} is not 12-bit")


def _jump_tables():
    """Four byte-indexed tables of the LFSR_STEPS-step transition (it is linear)."""
    tables = []
    for byte in range(4):
        table = []
        for value in range(256):
            state = value << (8 * byte)
            for _ in range(LFSR_STEPS):
                state = lfsr_step(state)
            table.append(state)
        tables.append(table)
    return tables


_JUMP = _jump_tables()


# MEMORY WORDS
def unpack_r(r_words):
    """Complex 4x4 lower-triangle mantissas: {(i, j): (re, im)} with i >= j."""
    fields = [[to_signed(word >> (16 * n), 16) for n in range(4)] for word in r_words]
    diagonal = fields[0]
    result = {(n, n): (diagonal[n], 0) for n in range(4)}
    for word, pairs in ((1, ((1, 0), (2, 0))), (2, ((3, 0), (2, 1))), (3, ((3, 1), (3, 2)))):
        for slot, pair in enumerate(pairs):
            result[pair] = (fields[word][2 * slot], fields[word][2 * slot + 1])
    return result


def pack_r(mantissas):
    """Inverse of unpack_r."""
    words = [0, 0, 0, 0]
    for n in range(4):
        words[0] |= (mantissas[(n, n)][0] & 0xFFFF) << (16 * n)
    for word, pairs in ((1, ((1, 0), (2, 0))), (2, ((3, 0), (2, 1))), (3, ((3, 1), (3, 2)))):
        for slot, pair in enumerate(pairs):
            re, im = mantissas[pair]
            words[word] |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * slot)
    return words


def unpack_p(p_words):
    """Stored coupling words -> ([m0..m3 as (re, im)], p exponent, sigma, R exponent)."""
    bits = P_MANTISSA_BITS
    fields = [[to_signed(word >> (bits * n), bits) for n in range(4)] for word in p_words]
    p = [(fields[k // 2][2 * (k % 2)], fields[k // 2][2 * (k % 2) + 1]) for k in range(4)]
    exponent = (p_words[0] >> 52) & 0xF
    r_exponent = (p_words[1] >> 52) & 0xF
    sigma = ((p_words[1] >> 56) << 8) | ((p_words[0] >> 56) & 0xFF)
    return p, exponent, sigma, r_exponent


def pack_p(mantissas, exponent, sigma, r_exponent=0):
    """Inverse of unpack_p."""
    mask = (1 << P_MANTISSA_BITS) - 1
    words = []
    for word in range(2):
        value = 0
        for n, (re, im) in enumerate(mantissas[2 * word:2 * word + 2]):
            value |= (re & mask) << (P_MANTISSA_BITS * 2 * n)
            value |= (im & mask) << (P_MANTISSA_BITS * (2 * n + 1))
        words.append(value)
    words[0] |= (exponent << 52) | ((sigma & 0xFF) << 56)
    words[1] |= (r_exponent << 52) | ((sigma >> 8) << 56)
    return words


def hold_words(p_words):
    """Holding-register view of stored coupling words: the p mantissas sign-extended into
    14-bit fields and sigma_t^2, without either exponent (the solver's p layout)."""
    mantissas, _, sigma, _ = unpack_p(p_words)
    mask = (1 << HOLD_BITS) - 1
    words = []
    for word in range(2):
        value = 0
        for n, (re, im) in enumerate(mantissas[2 * word:2 * word + 2]):
            value |= (re & mask) << (HOLD_BITS * 2 * n)
            value |= (im & mask) << (HOLD_BITS * (2 * n + 1))
        words.append(value)
    words[0] |= (sigma & 0xFF) << 56
    words[1] |= (sigma >> 8) << 56
    return words


def coupling(p_words):
    """p in product units, as complex numbers m * 2^ep."""
    mantissas, exponent, _, _ = unpack_p(p_words)
    return [complex(re, im) * (1 << exponent) for re, im in mantissas]


def covariance(r_words, p_words):
    """R in product units, {(i, j): m_ij * 2^eR} for i >= j."""
    scale = 1 << unpack_p(p_words)[3]
    return {pair: complex(re, im) * scale for pair, (re, im) in unpack_r(r_words).items()}


class Cov:
    """Covariance averaging with the unit's dither generator state."""

    def __init__(self, lfsr=LFSR_RESET):
        self.lfsr = lfsr

    def _advance(self):
        state = self.lfsr
        self.lfsr = (_JUMP[0][state & 0xFF] ^ _JUMP[1][(state >> 8) & 0xFF]
                     ^ _JUMP[2][(state >> 16) & 0xFF] ^ _JUMP[3][state >> 24])

    def update(self, r_words, p_words, x, s, avg_cov, avg_coup):
        if not AVG_COV_MIN <= avg_cov <= AVG_COV_MAX:
            raise ValueError(f"AVG_COV {avg_cov} out of range")
        if not AVG_COUP_MIN <= avg_coup <= AVG_COUP_MAX:
            raise ValueError(f"AVG_COUP {avg_coup} out of range")
        samples = list(x) + [s]
        for sample in samples:
            check_sample(sample)

        r_fields = [[to_signed(word >> (16 * n), 16) for n in range(4)] for word in r_words]
        mantissas, p_exponent, sigma, r_exponent = unpack_p(p_words)
        p_fields = [[v for pair in mantissas[2 * w:2 * w + 2] for v in pair] for w in range(2)]
        r_new_exponent = r_exponent

        for cycle, units in enumerate(SCHEDULE):
            draw_a, draw_b, draw_sigma = draws(self.lfsr)
            if cycle == SIGMA_CYCLE:
                s_i, s_q = s
                sigma = sigma_blend(sigma, s_i * s_i + s_q * s_q, avg_coup, draw_sigma)
            for unit, (kind, word, field, first, second) in enumerate(units):
                a_i, a_q = samples[first]
                b_i, b_q = samples[second]
                if unit == 0:
                    first_product, second_product, sign = a_i * b_i, a_q * b_q, 1
                elif cycle in DIAGONAL_CYCLES:
                    first_product, second_product, sign = b_i * b_i, b_q * b_q, 1
                else:
                    first_product, second_product, sign = a_q * b_i, a_i * b_q, -1
                if kind == "p":
                    fields, k, exponent = p_fields[word], avg_coup, p_exponent
                else:
                    fields, k = r_fields[word], avg_cov
                    exponent = r_new_exponent if kind == "r" else r_exponent
                old = fields[field]
                if kind == "r":
                    old = rescale(old, r_exponent, r_new_exponent)
                # each product is aligned on its own, the second before its sign is applied
                half_lsbs = align(first_product, exponent) + sign * align(second_product, exponent)
                fields[field] = blend(old, half_lsbs, k, (draw_a, draw_b)[unit])
                if kind == "r":
                    assert R_MIN <= fields[field] <= R_MAX, (kind, word, field, fields[field])
                else:
                    assert BLEND_MIN <= fields[field] <= BLEND_MAX, (kind, word, field, fields[field])
            if cycle == DIAGONAL_CYCLES[-1]:
                r_fields[0], r_new_exponent = normalize(r_fields[0], r_exponent, R_NORMAL_BITS)
                assert r_new_exponent <= R_EXPONENT_MAX
            if cycle == COUPLING_CYCLES[-1]:
                values, p_exponent = normalize(p_fields[0] + p_fields[1], p_exponent, P_NORMAL_BITS)
                assert p_exponent <= P_EXPONENT_MAX
                p_fields = [values[:4], values[4:]]
            self._advance()

        new_r = [sum((v & 0xFFFF) << (16 * n) for n, v in enumerate(f)) for f in r_fields]
        values = p_fields[0] + p_fields[1]
        new_p = pack_p([(values[2 * k], values[2 * k + 1]) for k in range(4)], p_exponent, sigma,
                       r_new_exponent)
        return new_r, new_p
