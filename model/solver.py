"""Bit-exact model of the weight solver (sfs_solver)."""

import os
from dataclasses import dataclass, field

# FORMATS
WORD_BITS = 17                  # stored values, two's complement
OPERAND_BITS = 18               # multiplier operands
WEIGHT_BITS = 16                # Q3.13
WEIGHT_ONE = 1 << 13
RECIP_BITS = 24                 # reciprocal input
RECIP_MANTISSA_MAX = (1 << 17) - 1

A_TOP = 15                      # MSB position of the largest diagonal of A after normalization
P_TOP = 13                      # MSB position of the largest p component after normalization
L_FRAC = 11                     # L entries
Y_FRAC = 14                     # forward result y (p after normalization has the same scale)
V_FRAC = 14                     # v and z
C_FRAC = 14                     # c = conj(p0) / (p^H z) mantissa
D_FRAC = 24                     # pivots at the reciprocal input
Q_FRAC = 21                     # p^H z at the reciprocal input
V_HEADROOM = 2                  # v scaled so that its largest component is below 2^(V_FRAC - V_HEADROOM + 1)
PIVOT_MIN = 16                  # smallest pivot given to the reciprocal (2^-20)

SIGMA_FLOOR = 16                # sigma_t^2 field below this: no solve written
Q_FLOOR_EXP = -10               # p^H A^-1 p below 2^-10 (field units): no solve written

INIT_W = [WEIGHT_ONE, 0]        # w = e0: wt_mem0 holds w0.I = 1.0, wt_mem1 is zero

LOADING_MIN = 2                 # register range; every field value 0 to 15 solves
LOADING_MAX = 12

PRODUCTS = 102
RECIPROCALS = 5


def interval(mults):
    """Initiation interval in core cycles for a given multiplier count."""
    if not 4 <= mults <= 8:
        raise ValueError(f"SOLVER_MULTS {mults} out of range")
    return max(-(-PRODUCTS // mults), RECIPROCALS)


II = interval(7)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    """Symmetric saturation, so that the sum of two saturated words fits an operand."""
    high = (1 << (bits - 1)) - 1
    return max(-high, min(high, value))


# PROGRAM
# A product is (x1, sx1, x2, sx2, y1, sy1, y2, sy2, lane_re, lane_im): operand X = sx1*x1 + sx2*x2,
# Y = sy1*y1 + sy2*y2 (x2, y2 may be None), and the product is added to each lane with its sign.

@dataclass
class Group:
    name: str                       # output value names are name + ".r" and name + ".i"
    products: list
    base: tuple = (None, None)      # store values added to the lanes before the products
    base_shift: int = 0
    shift: int = 1                  # right shift at extraction before any exponent
    exponent: str = None            # exponent value added to (or, with exponent_sign -1, taken from) the shift
    exponent_sign: int = 1
    offset: tuple = (0, 0)          # integer added to each lane after the shift
    lanes: tuple = (True, True)     # lanes with an output
    to_recip: bool = False          # the re lane feeds the reciprocal, not the store
    outputs: tuple = None           # value names of the two lanes, by default name.r and name.i
    flagged: bool = True            # a saturated result holds the tone's weights

    def __post_init__(self):
        if self.outputs is None:
            self.outputs = tuple(f"{self.name}.{part}" if used else None
                                 for part, used in zip("ri", self.lanes))


@dataclass
class Recip:
    name: str                       # mantissa name + ".m", exponent name + ".e"
    source: str                     # group name, or store value
    frac: int                       # fraction bits of the input
    from_store: bool = False
    shift: int = 0                  # left shift of a store value to reach frac


def _re(name):
    return name + ".r"


def _im(name):
    return name + ".i"


def cmul(a, b, conj_b=False, sign=-1):
    """sign * a * b (or a * conj(b)) as three products."""
    s = -1 if conj_b else 1
    return [
        (_re(a), 1, _im(a), 1, _re(b), 1, None, 0, sign, sign),
        (_re(a), 1, None, 0, _im(b), s, _re(b), -1, 0, sign),
        (_im(a), 1, None, 0, _re(b), 1, _im(b), s, -sign, 0),
    ]


def cmul_conj_a(a, b, sign=-1):
    """sign * conj(a) * b as three products."""
    return [
        (_re(b), 1, _im(b), 1, _re(a), 1, None, 0, sign, sign),
        (_re(b), 1, None, 0, _im(a), -1, _re(a), -1, 0, sign),
        (_im(b), 1, None, 0, _re(a), 1, _im(a), -1, -sign, 0),
    ]


def re_conj(a, b, sign=-1):
    """sign * Re(a * conj(b)) as two products."""
    return [
        (_re(a), 1, None, 0, _re(b), 1, None, 0, sign, 0),
        (_im(a), 1, None, 0, _im(b), 1, None, 0, sign, 0),
    ]


def scale(name, a, m, conj_a=False, **options):
    """a (or conj(a)) times a real mantissa m, one single-product group per part."""
    return [
        Group(_re(name), [(_re(a), 1, None, 0, m, 1, None, 0, 1, 0)],
              lanes=(True, False), outputs=(_re(name), None), **options),
        Group(_im(name), [(_im(a), 1, None, 0, m, 1, None, 0, -1 if conj_a else 1, 0)],
              lanes=(True, False), outputs=(_im(name), None), **options),
    ]


def _a(i, j):
    """Name of A entry i > j; U entries of column 0 are the A entries themselves."""
    return f"a{i}{j}"


def _u(i, j):
    return _a(i, j) if j == 0 else f"u{i}{j}"


def _chain(groups, name, base, terms, shift):
    """name = base + sum of terms, one group of three products per term, each on the previous partial."""
    previous = base
    for n, term in enumerate(terms):
        target = name if n == len(terms) - 1 else f"{name}_{n}"
        groups.append(Group(target, term, base=(_re(previous), _im(previous)), base_shift=L_FRAC,
                            shift=shift))
        previous = target


def build_program():
    groups = []
    recips = []
    product_frac = 16 + L_FRAC

    recips.append(Recip("inv0", "a00", D_FRAC, from_store=True, shift=D_FRAC - 16))
    for j in range(4):
        if j > 0:
            # pivot, one group per term on the previous partial, so that the diagonal and the
            # column's U values are used early; a partial saturates silently, as a pivot does
            previous = f"a{j}{j}"
            for k in range(j - 1):
                name = f"d{j}_{k}"
                groups.append(Group(name, re_conj(_u(j, k), f"l{j}{k}"), base=(previous, None),
                                    base_shift=L_FRAC, shift=L_FRAC, lanes=(True, False),
                                    outputs=(name, None), flagged=False))
                previous = name
            groups.append(Group(f"d{j}", re_conj(_u(j, j - 1), f"l{j}{j - 1}"), base=(previous, None),
                                base_shift=L_FRAC, shift=product_frac - D_FRAC, lanes=(True, False),
                                to_recip=True))
            recips.append(Recip(f"inv{j}", f"d{j}", D_FRAC))
            # off-diagonal of the column before scaling
            for i in range(j + 1, 4):
                _chain(groups, _u(i, j), _a(i, j),
                       [cmul(_u(i, k), f"l{j}{k}", conj_b=True) for k in range(j)], L_FRAC)
            # forward substitution
            _chain(groups, f"y{j}", f"p{j}",
                   [cmul(f"l{j}{k}", "p0" if k == 0 else f"y{k}") for k in range(j)], L_FRAC)
        # scaling of the column by the pivot reciprocal
        for i in range(j + 1, 4):
            groups += scale(f"l{i}{j}", _u(i, j), f"inv{j}.m",
                            shift=16 + 16 - L_FRAC, exponent=f"inv{j}.e", exponent_sign=-1)
    # diagonal scaling against the largest pivot exponent
    for j in range(4):
        groups += scale(f"v{j}", "p0" if j == 0 else f"y{j}", f"inv{j}.m",
                        shift=Y_FRAC + 16 - V_FRAC, exponent=f"dv{j}")
    # p^H A^-1 p = y^H D^-1 y, real part
    terms = []
    for k in range(4):
        terms += re_conj(f"v{k}", "p0" if k == 0 else f"y{k}", sign=1)
    groups.append(Group("q", terms, shift=Y_FRAC + V_FRAC - Q_FRAC, lanes=(True, False), to_recip=True))
    recips.append(Recip("invq", "q", Q_FRAC))
    # back substitution
    for i in (2, 1, 0):
        _chain(groups, f"z{i}", f"v{i}",
               [cmul_conj_a(f"l{k}{i}", "v3" if k == 3 else f"z{k}") for k in range(3, i, -1)], L_FRAC)
    # final scaling
    groups += scale("c", "p0", "invq.m", conj_a=True, shift=Y_FRAC + 16 - C_FRAC)
    for i in range(4):
        zi = "v3" if i == 3 else f"z{i}"
        groups.append(Group(f"w{i}", cmul(zi, "c"), shift=V_FRAC + C_FRAC - 13,
                            exponent="invq.e", exponent_sign=-1,
                            offset=(WEIGHT_ONE, 0) if i == 0 else (0, 0)))
    return groups, recips


GROUPS, RECIPS = build_program()
assert sum(len(g.products) for g in GROUPS) == PRODUCTS
assert len(RECIPS) == RECIPROCALS


# ARITHMETIC
def shift_round(acc, shift):
    """Round half up after an arithmetic right shift (shift >= 1)."""
    return ((acc >> (shift - 1)) + 1) >> 1


def reciprocal(value, frac, floor=PIVOT_MIN):
    """Pivot or p^H z at the reciprocal input -> (mantissa, exponent): 1/x ~ m * 2^(e - 16)."""
    value = max(floor, min((1 << RECIP_BITS) - 1, value))
    zeros = RECIP_BITS - value.bit_length()
    divisor = (value << zeros) >> (RECIP_BITS - 17)
    quotient = 0
    remainder = 1 << 15
    for _ in range(9):
        remainder <<= 2
        digit = 0
        for candidate in (3, 2, 1):
            if remainder >= candidate * divisor:
                digit = candidate
                break
        remainder -= digit * divisor
        quotient = (quotient << 2) | digit
    return min(quotient, RECIP_MANTISSA_MAX), zeros + frac - RECIP_BITS


def leading_zeros(value, bits):
    return bits - value.bit_length()


def normalize(r_fields, p_fields, loading):
    """Loaded and normalized A and p as store values, and the two shifts."""
    diagonal = [max(v, 0) for v in r_fields["diag"]]
    delta = max(sum(diagonal) >> loading, 1)
    loaded = [v + delta for v in diagonal]
    a_shift = A_TOP - (max(loaded).bit_length() - 1)
    values = {}

    def shift_a(v):
        return saturate((v << a_shift) if a_shift >= 0 else (v >> -a_shift), WORD_BITS)

    for n in range(4):
        values[f"a{n}{n}"] = shift_a(loaded[n])
    values["pivot_floor"] = max(PIVOT_MIN, shift_a(delta) << (D_FRAC - 16))
    for (i, j), (re, im) in r_fields["off"].items():
        values[f"a{i}{j}.r"] = shift_a(re)
        values[f"a{i}{j}.i"] = shift_a(im)
    if all(re == 0 and im == 0 for re, im in p_fields):
        return None
    magnitude = 0
    for re, im in p_fields:
        magnitude |= (re ^ (re >> 31)) | (im ^ (im >> 31))
    p_shift = P_TOP - (magnitude.bit_length() - 1)
    for k, (re, im) in enumerate(p_fields):
        values[f"p{k}.r"] = re << p_shift
        values[f"p{k}.i"] = im << p_shift
    return values, a_shift, p_shift


def run_group(group, values):
    lanes = [0, 0]
    for lane in range(2):
        if group.base[lane] is not None:
            lanes[lane] = values[group.base[lane]] << group.base_shift
    for x1, sx1, x2, sx2, y1, sy1, y2, sy2, lane_re, lane_im in group.products:
        x = sx1 * values[x1] + (sx2 * values[x2] if x2 else 0)
        y = sy1 * values[y1] + (sy2 * values[y2] if y2 else 0)
        assert -(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17), (group.name, x, y)
        product = x * y
        lanes[0] += lane_re * product
        lanes[1] += lane_im * product
    shift = group.shift
    if group.exponent is not None:
        shift += group.exponent_sign * values[group.exponent]
    assert shift >= 1, (group.name, shift)
    # the unit takes any shift above 37 as 37, which rounds a single product to 0 all the same
    assert shift <= 37 or (len(group.products) == 1 and group.base == (None, None)), (group.name, shift)
    results = [shift_round(lanes[n], shift) + group.offset[n] for n in range(2)]
    return results


def magnitude_bits(value):
    """Bit length of the ones' complement magnitude."""
    return (value ^ (value >> 31)).bit_length()


def v_shifts(values):
    """Per-column extra shift of v that puts the largest v just below V_TOP."""
    tops = []
    for j in range(4):
        y = "p0" if j == 0 else f"y{j}"
        size = max(magnitude_bits(values[_re(y)]), magnitude_bits(values[_im(y)]))
        tops.append(values[f"inv{j}.e"] + size)
    scale_exponent = max(tops) + V_HEADROOM - V_FRAC
    for j in range(4):
        values[f"dv{j}"] = scale_exponent - values[f"inv{j}.e"]
    values["v_scale"] = scale_exponent


def unpack(r_words, p_words):
    diag = [to_signed(r_words[0] >> (16 * n), 16) for n in range(4)]
    off = {}
    layout = ((1, ((1, 0), (2, 0))), (2, ((3, 0), (2, 1))), (3, ((3, 1), (3, 2))))
    for word, pairs in layout:
        for slot, pair in enumerate(pairs):
            off[pair] = (to_signed(r_words[word] >> (32 * slot), 16),
                         to_signed(r_words[word] >> (32 * slot + 16), 16))
    p = []
    for k in range(4):
        word = p_words[k // 2] >> (28 * (k % 2))
        p.append((to_signed(word, 14), to_signed(word >> 14, 14)))
    sigma = ((p_words[1] >> 56) << 8) | ((p_words[0] >> 56) & 0xFF)
    return {"diag": diag, "off": off}, p, sigma


def evaluate(r_words, p_words, loading, trace=None):
    """All values of one solve, or the reason for holding the weights."""
    r_fields, p_fields, sigma = unpack(r_words, p_words)
    if sigma < SIGMA_FLOOR:
        return "sigma"
    normalized = normalize(r_fields, p_fields, loading)
    if normalized is None:
        return "p"
    values, a_shift, p_shift = normalized
    pending = {r.source: r for r in RECIPS if not r.from_store}
    for r in RECIPS:
        if r.from_store:
            values[r.name + ".m"], values[r.name + ".e"] = reciprocal(values[r.source] << r.shift, r.frac,
                                                                    values["pivot_floor"])
    overflow = False
    for group in GROUPS:
        if group.name == "v0.r":
            v_shifts(values)
        results = run_group(group, values)
        if trace is not None:
            trace[group.name] = results
        if group.to_recip:
            recip = pending[group.name]
            values[group.name + ".raw"] = results[0]
            floor = values["pivot_floor"] if group.name != "q" else PIVOT_MIN
            values[recip.name + ".m"], values[recip.name + ".e"] = reciprocal(results[0], recip.frac, floor)
            if group.name == "q":
                overflow |= results[0] >= 1 << RECIP_BITS
                if not q_passes(results[0], values, a_shift, p_shift):
                    return "q"
        else:
            for lane, output in enumerate(group.outputs):
                if output:
                    values[output] = saturate(results[lane], WORD_BITS)
                    overflow |= group.flagged and values[output] != results[lane]
    if any(saturate(values[f"w{k}.{part}"], WEIGHT_BITS) != values[f"w{k}.{part}"]
           for k in range(4) for part in "ri"):
        overflow = True
    values["a_shift"] = a_shift
    values["p_shift"] = p_shift
    if overflow:
        return "overflow"
    return values


def q_passes(q_raw, values, a_shift, p_shift):
    """Floor on p^H z: positive, inside the range of the final shift, and not below 2^Q_FLOOR_EXP."""
    if q_raw <= 0:
        return False
    exponent = values["invq.e"]
    if V_FRAC + C_FRAC - 13 - exponent < 1:
        return False
    # p^H A^-1 p in field units is q * 2^(v_scale + a_shift + 2 Y_FRAC - 16 - 2 p_shift)
    log2_q = -1 - exponent + values["v_scale"] + a_shift + 2 * Y_FRAC - 16 - 2 * p_shift
    return log2_q >= Q_FLOOR_EXP


def solve(r_words, p_words, loading):
    """New weight words [wt_mem0, wt_mem1], or None to keep the previous weights."""
    values = evaluate(r_words, p_words, loading)
    if isinstance(values, str):
        return None
    words = []
    for half in range(2):
        word = 0
        for slot in range(2):
            k = 2 * half + slot
            re = saturate(values[f"w{k}.r"], WEIGHT_BITS) & 0xFFFF
            im = saturate(values[f"w{k}.i"], WEIGHT_BITS) & 0xFFFF
            word |= (re | (im << 16)) << (32 * slot)
        words.append(word)
    return words


# SCHEDULE
# Frame time 0 is the cycle of hold_take. The input stage writes A and p at the end of INPUT_WRITE.
# A product issued at t reaches the accumulator at t + 2, where the first product of a group also loads
# the base and the rounding offset, whose shift is chosen at t + 1. The last product of a group at t is
# shifted at t + 3, where the result is written, so it is readable at t + 4. A group of two lanes ends
# its im lane one product earlier, so the im result is written at t + 2 through the same shifter.
# A reciprocal taken at x reads its input register, loaded at x - 1, and is readable at x + RECIP_LATENCY.
INPUT_WRITE = 4
# The input stage normalizes three values a cycle from INPUT_WRITE on, in the order of their first use.
INPUT_ORDER = (("a00", "pivot_floor", "a10.r"),
               ("a10.i", "a20.r", "a20.i"),
               ("a30.r", "a30.i", "p0.r"),
               ("a11", "p0.i", "a21.r"),
               ("a21.i", "a31.r", "a31.i"),
               ("p1.r", "p1.i", "a32.r"),
               ("a32.i", "p2.r", "p2.i"),
               ("a22", "p3.r", "p3.i"),
               ("a33",))
INPUT_SHIFTERS = 3
assert all(len(row) <= INPUT_SHIFTERS for row in INPUT_ORDER)
ACC_DELAY = 2
RESULT_DELAY = 4
RECIP_LATENCY = 9
SCHEDULE_TRIES = 64
EXPONENT_BITS = 7
OUTPUT_DELAY = 1            # write request register after the last weight is readable
OUTPUT_HOLD = 2             # cycles after the output frame time that the weights stay in the store
MANTISSA_BITS = 16          # stored reciprocal mantissa; its bit 16 is always set
OUTPUT_VALUES = [f"w{k}.{part}" for k in range(4) for part in "ri"]


@dataclass
class Placement:
    group: Group
    unit: int
    start: int


@dataclass
class Schedule:
    mults: int
    interval: int
    placements: list
    ready: dict                 # value -> first readable frame time
    written: dict               # value -> frame time at whose end it is written
    recip_starts: dict          # reciprocal name -> frame time of its input stage
    vscale_time: int
    output_time: int
    depth: dict = field(default_factory=dict)


def lane_advance(group, lane):
    """Cycles by which a lane's result comes before the group's last product is extracted."""
    if lane == 0 or not group.lanes[0]:
        return 0
    # the im lane of a complex product ends with its second product, the re lane with its third
    assert len(group.products) == 3 and group.products[2][9] == 0 and group.products[1][8] == 0, group.name
    return 1


def _input_time(name):
    """Frame time at whose end the input stage writes a normalized value."""
    for row, names in enumerate(INPUT_ORDER):
        if name in names:
            return INPUT_WRITE + row
    raise KeyError(name)


def _operands(group):
    """(value, frame offset of its read) of every operand of a group, relative to its start."""
    reads = []
    for k, (x1, _, x2, _, y1, _, y2, _, _, _) in enumerate(group.products):
        for name in (x1, x2, y1, y2):
            if name:
                reads.append((name, k))
    for name in group.base:
        if name:
            reads.append((name, ACC_DELAY))
    if group.exponent:
        reads.append((group.exponent, ACC_DELAY - 1))
    return reads


def _free_runs(row):
    """Lengths of the circular runs of free slots in a reservation row."""
    period = len(row)
    if all(not b for b in row):
        return [period]
    first = next(n for n in range(period) if row[n])
    runs = []
    length = 0
    for n in range(1, period + 1):
        if row[(first + n) % period]:
            if length:
                runs.append(length)
            length = 0
        else:
            length += 1
    return runs


def _packable(rows, sizes):
    """First-fit decreasing of the remaining group sizes into the free runs, timing aside."""
    runs = sorted((r for row in rows for r in _free_runs(row)), reverse=True)
    for size in sorted(sizes, reverse=True):
        for n, run in enumerate(runs):
            if run >= size:
                runs[n] = run - size
                break
        else:
            return False
    return True


def _try_schedule(mults, order_seed):
    """One greedy modulo schedule; order_seed varies the tie-breaks."""
    period = interval(mults)
    spare = mults * period - PRODUCTS
    busy = [[False] * period for _ in range(mults)]
    recip_busy = [False] * period
    ready = {}
    written = {}
    input_names = ["a00", "a11", "a22", "a33", "pivot_floor"]
    input_names += [f"a{i}{j}.{part}" for i in range(4) for j in range(i) for part in "ri"]
    input_names += [f"p{k}.{part}" for k in range(4) for part in "ri"]
    for name in input_names:
        written[name] = _input_time(name)
        ready[name] = written[name] + 1
    written["q_bias"] = INPUT_WRITE
    ready["q_bias"] = INPUT_WRITE + 1
    recip_starts = {}
    state = order_seed

    def next_random():
        nonlocal state
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        return state >> 8

    def place_recip(recip, earliest):
        start = earliest
        while recip_busy[start % period]:
            start += 1
        recip_busy[start % period] = True
        recip_starts[recip.name] = start
        for part in ("m", "e"):
            written[f"{recip.name}.{part}"] = start + RECIP_LATENCY - 1
            ready[f"{recip.name}.{part}"] = start + RECIP_LATENCY
        return start

    # The largest group gets a window kept free from the start, or it would find none.
    reserved_name = max(GROUPS, key=lambda g: len(g.products)).name
    reserved_size = max(len(g.products) for g in GROUPS)
    reserved_offset = order_seed % period
    reserved_unit = mults - 1
    for k in range(reserved_size):
        busy[reserved_unit][(reserved_offset + k) % period] = True
    reserved_recip = (reserved_offset + reserved_size - 1 + RESULT_DELAY) % period
    recip_busy[reserved_recip] = True

    by_source = {r.source: r for r in RECIPS}
    place_recip(by_source["a00"], ready["a00"] + 1)
    placements = []
    vscale_time = None
    remaining = [len(g.products) for g in GROUPS if g.name != reserved_name]
    for group in GROUPS:
        if group.name != reserved_name:
            remaining.remove(len(group.products))
        if group.name == "v0.r":
            needed = ["p0.r", "p0.i"] + [f"y{j}.{p}" for j in (1, 2, 3) for p in "ri"]
            needed += [f"inv{j}.e" for j in range(4)]
            vscale_time = max(ready[n] for n in needed)
            for j in range(4):
                written[f"dv{j}"] = vscale_time + 1
                ready[f"dv{j}"] = vscale_time + 2
            written["q_base"] = vscale_time + 1
            ready["q_base"] = vscale_time + 2
        size = len(group.products)
        earliest = max(ready[name] - offset for name, offset in _operands(group))
        if group.name == reserved_name:
            for k in range(size):
                busy[reserved_unit][(reserved_offset + k) % period] = False
            recip_busy[reserved_recip] = False
        best = None
        for start in range(earliest, earliest + 2 * period):
            if group.to_recip and recip_busy[(start + size - 1 + RESULT_DELAY) % period]:
                continue
            for unit in range(mults):
                if group.name == reserved_name and (unit != reserved_unit or start % period != reserved_offset):
                    continue
                row = busy[unit]
                if any(row[(start + k) % period] for k in range(size)):
                    continue
                trial = [list(r) for r in busy]
                for k in range(size):
                    trial[unit][(start + k) % period] = True
                if not _packable(trial, remaining):
                    continue
                run = size
                while run < period and not row[(start + run) % period]:
                    run += 1
                back = 0
                while back < period - run and not row[(start - back - 1) % period]:
                    back += 1
                key = (start, run + back, next_random() % 7)
                if best is None or key < best[0]:
                    best = (key, unit, start, 0)
            if best is not None and best[0][0] == start:
                break
        if best is None:
            return None
        _, unit, start, waste = best
        spare -= waste
        for k in range(size):
            busy[unit][(start + k) % period] = True
        placements.append(Placement(group, unit, start))
        done = start + size - 1 + RESULT_DELAY
        if group.to_recip:
            place_recip(by_source[group.name], done)
        else:
            for lane, output in enumerate(group.outputs):
                if output:
                    written[output] = done - 1 - lane_advance(group, lane)
                    ready[output] = done - lane_advance(group, lane)
    output_time = max(ready[f"w{k}.{p}"] for k in range(4) for p in "ri")
    result = Schedule(mults, period, placements, ready, written, recip_starts, vscale_time, output_time)
    _depths(result)
    return result


def _store_bits(sched):
    return sum(copies * value_bits(name) for name, copies in sched.depth.items())


_SCHEDULES = {}


def schedule(mults):
    """The modulo schedule used by the RTL: the best of a fixed set of greedy tries."""
    if mults not in _SCHEDULES:
        best = None
        for seed in range(1, SCHEDULE_TRIES + 1):
            trial = _try_schedule(mults, seed)
            if trial is None:
                continue
            key = (trial.output_time, _store_bits(trial))
            if best is None or key < best[0]:
                best = (key, trial)
        if best is None:
            raise RuntimeError(f"no schedule at {mults} multipliers")
        _SCHEDULES[mults] = best[1]
    return _SCHEDULES[mults]


def value_bits(name):
    if name.endswith(".e") or name.startswith("dv") or name in ("q_bias", "q_base"):
        return EXPONENT_BITS
    if name.endswith(".m"):
        return MANTISSA_BITS
    if name == "pivot_floor":
        return 16
    return WORD_BITS


def _reads(sched):
    """Every (value, frame time) read of the schedule."""
    reads = []
    for placement in sched.placements:
        for name, offset in _operands(placement.group):
            reads.append((name, placement.start + offset))
    for recip in RECIPS:
        start = sched.recip_starts[recip.name]
        if recip.from_store:
            reads.append((recip.source, start - 1))
        if recip.name != "invq":
            reads.append(("pivot_floor", start - 1))
    for name in ["p0.r", "p0.i"] + [f"y{j}.{p}" for j in (1, 2, 3) for p in "ri"] + \
            [f"inv{j}.e" for j in range(4)] + ["q_bias"]:
        reads.append((name, sched.vscale_time))
    reads.append(("q_base", sched.recip_starts["invq"] + RECIP_LATENCY - 1))
    for name in OUTPUT_VALUES:
        for time in range(sched.output_time, sched.output_time + OUTPUT_HOLD + 1):
            reads.append((name, time))
    return reads


def copy_index(sched, name, time):
    """Which copy of a value a read at a frame time finds (0 = the newest)."""
    age = time - sched.written[name] - 1
    assert age >= 0, (name, time)
    return age // sched.interval


def _depths(sched):
    for name, time in _reads(sched):
        sched.depth[name] = max(sched.depth.get(name, 0), copy_index(sched, name, time) + 1)


def latency(mults=7):
    """Frame time at whose end the packed write enters the write buffer."""
    return schedule(mults).output_time + OUTPUT_DELAY - 1


# RTL SCHEDULE TABLE
# write_rtl() emits rtl/sfs_solver_schedule<M>.sv: the value store, the operand and control
# selection of every unit by frame offset, and the reciprocal and scaling hookups.
META_VALUES = (("tone", 9), ("valid", 1))
# The take flag's copies form a packed vector of registers whose first bit loads from in_valid. As
# an unpacked one-bit array, the sign-off's RTL reader numbered its elements in reverse, so that its
# register names met the netlist's on the wrong copies (run record Take flag chain in the rtl check).
PACKED_CHAINS = ("valid",)
# A bank of fewer bits keeps its load multiplexer instead of a clock gate.
GATE_MIN_BITS = 8


def _sv(name):
    return name.replace(".", "_")


def _width(name):
    for meta, bits in META_VALUES:
        if name == meta:
            return bits
    return value_bits(name)


def _arrange_operands(placements, operand):
    """Operand ports of every product of one unit, with the factors swapped and ordered so that each port
    selects among as few stored values as it can. A side is x1 +- x2 or y1 +- y2 with either port
    possibly empty, and the product's sign is made by the order of the terms or by a lone term taken from
    port 2 with its sign. Returns (frame time, {control: expression}) pairs."""
    products = []
    for placement in placements:
        for k, (x1, sx1, x2, sx2, y1, sy1, y2, sy2, lane_re, lane_im) in enumerate(placement.group.products):
            time = placement.start + k
            lanes = {lane for lane in (lane_re, lane_im) if lane}
            assert len(lanes) == 1, placement.group.name
            first = [(operand(x1, time), sx1)] + ([(operand(x2, time), sx2)] if x2 else [])
            second = [(operand(y1, time), sy1)] + ([(operand(y2, time), sy2)] if y2 else [])
            products.append((time, lanes.pop(), first, second))

    def options(factor):
        if len(factor) == 2:
            return [(factor[0], factor[1]), (factor[1], factor[0])]
        return [(factor[0], None), (None, factor[0])]

    def side(port1, port2, sign):
        """Port controls and subtract flag giving sign times the factor, or None if it cannot."""
        if port1 and port2:
            if port1[1] != sign:
                return None
            return port1[1] * port2[1] < 0
        if port1:
            return False if port1[1] == sign else None
        return port2[1] != sign

    def controls(product, ports):
        """The side signs: a lone term at port 2 takes whichever sign the other side leaves."""
        _, lane, _, _ = product
        x1, x2, y1, y2 = ports
        for x_sign in (1, -1):
            y_sign = lane * x_sign
            x_sub = side(x1, x2, x_sign)
            y_sub = side(y1, y2, y_sign)
            if x_sub is not None and y_sub is not None:
                return x_sub, y_sub
        return None

    def arrangements(product):
        _, _, first, second = product
        result = []
        for x_factor, y_factor in ((first, second), (second, first)):
            for x_ports in options(x_factor):
                for y_ports in options(y_factor):
                    if controls(product, x_ports + y_ports) is not None:
                        result.append(x_ports + y_ports)
        assert result, product
        return result

    choice = [arrangements(product)[0] for product in products]
    keys = ("x1", "x2", "y1", "y2")

    def cost():
        terms = [set() for _ in keys]
        for ports in choice:
            for n, port in enumerate(ports):
                if port:
                    terms[n].add(port[0])
        return sum(len(t) for t in terms)

    best = cost()
    for _ in range(4):
        improved = False
        for n, product in enumerate(products):
            for option in arrangements(product):
                previous = choice[n]
                choice[n] = option
                trial = cost()
                if trial < best:
                    best = trial
                    improved = True
                else:
                    choice[n] = previous
        if not improved:
            break

    result = []
    for product, ports in zip(products, choice):
        x_sub, y_sub = controls(product, ports)
        selected = {}
        for key, port in zip(keys, ports):
            if port:
                selected[key] = port[0]
        if x_sub:
            selected["x_sub"] = "1'b1"
        if y_sub:
            selected["y_sub"] = "1'b1"
        result.append((product[0], selected))
    return result


def write_rtl(mults, path):
    sched = schedule(mults)
    period = sched.interval
    lines = []
    emit = lines.append

    written = dict(sched.written)
    depth = dict(sched.depth)
    last_read = sched.output_time + OUTPUT_HOLD
    meta_depth = (last_read - INPUT_WRITE - 1) // period + 1
    for meta, _ in META_VALUES:
        written[meta] = INPUT_WRITE
        depth[meta] = meta_depth

    def ref(name, time):
        index = (time - written[name] - 1) // period
        assert 0 <= index < depth[name], (name, time, index, depth[name])
        if index == 0 and name in PACKED_CHAINS:
            return f"in_{name}"
        return f"{_sv(name)}_copy[{index}]"

    def held_ref(name, copy_name=None):
        """A value read from the output frame time on while the write waits; where its chain shifts in
        that time, the copy is chosen by the slot."""
        times = {}
        for time in range(sched.output_time, last_read + 1):
            value = ref(name, time)
            if copy_name:
                value = value.replace(f"{_sv(name)}_copy", copy_name)
            times.setdefault(value, []).append(time)
        if len(times) == 1:
            return next(iter(times))
        width = _width(name)
        return "(" + " | ".join(f"({{{width}{{{select(t)}}}}} & {value})" for value, t in times.items()) + ")"

    def operand(name, time):
        value = ref(name, time)
        width = _width(name)
        if name.endswith(".m"):
            return f"{{2'b01, {value}}}"
        return "{{" + str(OPERAND_BITS - width) + "{" + f"{value}[{width - 1}]" + "}}, " + value + "}"

    def select(times):
        names = [f"slot[{t}]" for t in sorted(set(t % period for t in times))]
        return " | ".join(names)

    def mux(target, width, choices):
        """AND-OR selection by the one-hot slot: choices maps an expression to the frame times it is chosen."""
        if not choices:
            emit(f"  assign {target} = '0;")
            return
        terms = []
        for expression, times in choices.items():
            if width == 1:
                terms.append(f"({select(times)})" if expression == "1'b1" else f"(({select(times)}) & {expression})")
            else:
                terms.append(f"({{{width}{{{select(times)}}}}} & {expression})")
        if len(terms) == 1:
            emit(f"  assign {target} = {terms[0]};")
            return
        emit(f"  assign {target} = {terms[0]}")
        for term in terms[1:-1]:
            emit(f"      | {term}")
        emit(f"      | {terms[-1]};")

    emit(f"// Generated by model/solver.py (write_rtl) for SOLVER_MULTS = {mults}; edit the generator, not this file.")
    emit(f"module sfs_solver_schedule{mults} (")
    emit("  input  logic                    clk,")
    emit("  input  logic                    rst_n,")
    emit("  input  logic                    scan_en,")
    emit(f"  input  logic [{period - 1}:0]             slot,")
    emit(f"  input  logic [16:0]             in_values [{INPUT_SHIFTERS}],")
    emit("  input  logic [15:0]             in_pivot_floor,")
    emit("  input  logic [8:0]              in_tone,")
    emit("  input  logic                    in_valid,")
    emit("  input  logic                    in_keep,")
    emit(f"  input  logic [{EXPONENT_BITS - 1}:0]              in_q_bias,")
    emit("  output logic [8*17-1:0]         out_weights,")
    emit("  output logic [8:0]              out_tone,")
    emit("  output logic                    out_valid,")
    emit("  output logic                    out_keep,")
    emit("  output logic                    out_slot")
    emit(");")
    emit("")

    # value store
    emit("  // VALUE STORE")
    names = sorted(depth)
    for name in names:
        if name in PACKED_CHAINS:
            emit(f"  logic [{depth[name] - 1}:1] {_sv(name)}_copy;")
        else:
            emit(f"  logic [{_width(name) - 1}:0] {_sv(name)}_copy [{depth[name]}];")
    emit("")

    # units
    emit("  // UNITS")
    for wire in ("x1", "x2", "y1", "y2"):
        emit(f"  logic signed [{OPERAND_BITS - 1}:0] unit_{wire} [{mults}];")
    for wire in ("base_re", "base_im", "result"):
        emit(f"  logic signed [{WORD_BITS - 1}:0] unit_{wire} [{mults}];")
    for wire in ("x_sub", "y_sub", "load", "add_re", "add_im", "add_one", "pick_im", "overflow",
                 "recip_overflow"):
        emit(f"  logic unit_{wire} [{mults}];")
    emit(f"  logic [5:0] unit_shift_next [{mults}];")
    emit(f"  logic [{RECIP_BITS - 1}:0] unit_recip [{mults}];")
    emit("")
    ports = ("x1", "x2", "y1", "y2", "x_sub", "y_sub", "load", "base_re", "base_im", "add_re",
             "add_im", "shift_next", "add_one", "pick_im", "result", "recip", "overflow", "recip_overflow")
    for unit in range(mults):
        emit(f"  sfs_solver_unit u_unit{unit} (")
        emit("    .clk            (clk),")
        for n, port in enumerate(ports):
            tail = "," if n < len(ports) - 1 else ""
            emit(f"    .{port:<14} (unit_{port}[{unit}]){tail}")
        emit("  );")
        emit("")

    by_unit = {u: [p for p in sched.placements if p.unit == u] for u in range(mults)}
    extractions = []            # (unit, frame time of the extraction, output value or None, group)
    for unit in range(mults):
        choices = {key: {} for key in ("x1", "x2", "y1", "y2", "x_sub", "y_sub", "load", "base_re",
                                       "base_im", "add_re", "add_im", "shift_next", "add_one", "pick_im")}

        def choose(key, expression, time):
            choices[key].setdefault(expression, []).append(time)

        for time, ports in _arrange_operands(by_unit[unit], operand):
            for key, value in ports.items():
                choose(key, value, time)

        for placement in by_unit[unit]:
            group = placement.group
            start = placement.start
            last = start + len(group.products) - 1
            for k, (x1, sx1, x2, sx2, y1, sy1, y2, sy2, lane_re, lane_im) in enumerate(group.products):
                time = start + k
                if lane_re:
                    choose("add_re", "1'b1", time + ACC_DELAY)
                if lane_im:
                    choose("add_im", "1'b1", time + ACC_DELAY)
            load = start + ACC_DELAY
            choose("load", "1'b1", load)
            if group.base[0]:
                choose("base_re", ref(group.base[0], load), load)
            if group.base[1]:
                choose("base_im", ref(group.base[1], load), load)
            if group.exponent:
                op = "+" if group.exponent_sign > 0 else "-"
                choose("shift_next", f"6'({EXPONENT_BITS}'d{group.shift} {op} {ref(group.exponent, load - 1)})",
                       load - 1)
            else:
                choose("shift_next", f"6'd{group.shift}", load - 1)
            if group.offset[0]:
                assert group.offset == (WEIGHT_ONE, 0)
                choose("add_one", "1'b1", load - 1)
            done = last + RESULT_DELAY
            for lane, output in enumerate(group.outputs):
                if output and not group.to_recip:
                    time = done - 1 - lane_advance(group, lane)
                    if lane == 1:
                        choose("pick_im", "1'b1", time)
                    extractions.append((unit, time, output, group))
            if group.to_recip:
                extractions.append((unit, done - 1, None, group))

        emit(f"  // UNIT {unit} CONTROL")
        widths = {"x1": OPERAND_BITS, "x2": OPERAND_BITS, "y1": OPERAND_BITS, "y2": OPERAND_BITS,
                  "base_re": WORD_BITS, "base_im": WORD_BITS, "shift_next": 6}
        for key, options in choices.items():
            mux(f"unit_{key}[{unit}]", widths.get(key, 1), options)
        emit("")

    # the shared shifter of a unit takes one lane a cycle
    used = set()
    for unit, time, output, group in extractions:
        key = (unit, time % period)
        assert key not in used, (unit, time, output)
        used.add(key)

    # reciprocal
    emit("  // RECIPROCAL")
    emit(f"  logic [{RECIP_BITS - 1}:0] recip_next;")
    emit(f"  logic [{RECIP_BITS - 1}:0] recip_value;")
    emit(f"  logic [{RECIP_BITS - 1}:0] recip_floor_next;")
    emit(f"  logic [{RECIP_BITS - 1}:0] recip_floor;")
    emit("  logic [16:0] recip_mantissa;")
    emit("  logic [4:0] recip_zeros;")
    emit("  logic recip_positive;")
    emit("")
    group_unit = {p.group.name: p for p in sched.placements}
    value_choices = {}
    floor_choices = {}
    for recip in RECIPS:
        start = sched.recip_starts[recip.name]
        if recip.from_store:
            width = _width(recip.source)
            expression = f"{{{ref(recip.source, start - 1)}[{width - 2}:0], {recip.shift}'d0}}"
        else:
            expression = f"unit_recip[{group_unit[recip.source].unit}]"
        value_choices.setdefault(expression, []).append(start - 1)
        if recip.name != "invq":
            floor_choices.setdefault(f"{{{ref('pivot_floor', start - 1)}, 8'd0}}", []).append(start - 1)
        else:
            floor_choices.setdefault(f"{RECIP_BITS}'d{PIVOT_MIN}", []).append(start - 1)
    mux("recip_next", RECIP_BITS, value_choices)
    mux("recip_floor_next", RECIP_BITS, floor_choices)
    emit("")
    emit("  always_ff @(posedge clk) begin")
    emit("    recip_value <= recip_next;")
    emit("    recip_floor <= recip_floor_next;")
    emit("  end")
    emit("")
    emit("  sfs_recip u_recip (")
    emit("    .clk      (clk),")
    emit("    .value    (recip_value),")
    emit("    .floor    (recip_floor),")
    emit("    .mantissa (recip_mantissa),")
    emit("    .zeros    (recip_zeros),")
    emit("    .positive (recip_positive)")
    emit("  );")
    emit("")

    # v scaling
    emit("  // V SCALING")
    emit(f"  logic [{EXPONENT_BITS - 1}:0] scale_dv [4];")
    emit(f"  logic [{EXPONENT_BITS - 1}:0] scale_q_base;")
    emit("")
    vt = sched.vscale_time
    ynames = ["p0"] + [f"y{j}" for j in (1, 2, 3)]
    emit("  sfs_solver_vscale u_vscale (")
    emit("    .clk      (clk),")
    emit(f"    .y        ({{{', '.join(ref(f'{y}.{p}', vt) for y in reversed(ynames) for p in 'ir')}}}),")
    emit(f"    .exponent ({{{', '.join(ref(f'inv{j}.e', vt) for j in (3, 2, 1, 0))}}}),")
    emit(f"    .q_bias   ({ref('q_bias', vt)}),")
    emit("    .dv       (scale_dv),")
    emit("    .q_base   (scale_q_base)")
    emit("  );")
    emit("")

    # q floor, tested as the q reciprocal's result is written
    q_time = sched.recip_starts["invq"] + RECIP_LATENCY - 1
    emit("  // Q FLOOR")
    emit(f"  logic signed [{EXPONENT_BITS - 1}:0] q_exponent;")
    emit("  logic signed [8:0] q_log2;")
    emit("  logic q_low;")
    emit("")
    emit(f"  assign q_exponent = {EXPONENT_BITS}'(recip_zeros) - {EXPONENT_BITS}'d{RECIP_BITS - Q_FRAC};")
    emit(f"  assign q_log2 = 9'($signed({ref('q_base', q_time)})) - 9'(q_exponent);")
    emit(f"  assign q_low = ~recip_positive | (q_exponent > {EXPONENT_BITS}'sd{V_FRAC + C_FRAC - 14})"
         f" | (q_log2 < -9'sd{-Q_FLOOR_EXP});")
    emit("")

    # store writes
    emit("  // STORE WRITES")
    sources = {}
    for row in INPUT_ORDER:
        for column, name in enumerate(row):
            sources[name] = ("unit", "in_pivot_floor" if name == "pivot_floor" else f"in_values[{column}]")
    # The input stage registers q_bias, tone and the take flag at the end of INPUT_WRITE, so that register is
    # copy 0 of each and the chain's first register is copy 1. The values and the pivot floor come straight
    # from the input stage's shifters and are loaded into copy 0 at the end of their write time.
    sources["q_bias"] = ("input", "in_q_bias")
    for meta, _ in META_VALUES:
        sources[meta] = ("input", f"in_{meta}")
    for unit, time, output, group in extractions:
        if output and output in depth:
            assert written[output] == time, output
            sources[output] = ("unit", f"unit_result[{unit}]")
    for recip in RECIPS:
        sources[recip.name + ".m"] = ("unit", f"recip_mantissa[{MANTISSA_BITS - 1}:0]")
        bias = recip.frac - RECIP_BITS
        sources[recip.name + ".e"] = ("unit", f"{EXPONENT_BITS}'(recip_zeros) - {EXPONENT_BITS}'d{-bias}"
                                      if bias else f"{EXPONENT_BITS}'(recip_zeros)")
    for j in range(4):
        sources[f"dv{j}"] = ("unit", f"scale_dv[{j}]")
    sources["q_base"] = ("unit", "scale_q_base")
    # A chain loads once an interval, on the slot bit of its write offset, which is a register and so the
    # enable of the chain's clock gate. A chain under GATE_MIN_BITS joins a neighbour with the same slot bit
    # and reset, or keeps its multiplexer.
    chains = []
    for name in names:
        kind, source = sources[name]
        start = 1 if kind == "input" else 0
        width = 1 if name in PACKED_CHAINS else _width(name)
        chains.append({"name": name, "kind": kind, "source": source, "start": start,
                       "slot": written[name] % period, "bits": width * (depth[name] - start)})
    banks = []
    for chain in chains:
        last = banks[-1] if banks else None
        joins = (last is not None and chain["bits"] > 0 and last[-1]["bits"] > 0
                 and last[-1]["slot"] == chain["slot"]
                 and (last[-1]["name"] == "valid") == (chain["name"] == "valid")
                 and (sum(c["bits"] for c in last) < GATE_MIN_BITS or chain["bits"] < GATE_MIN_BITS))
        if joins:
            last.append(chain)
        else:
            banks.append([chain])

    def bank_name(bank):
        if len(bank) == 1:
            return _sv(bank[0]["name"])
        common = os.path.commonprefix([_sv(c["name"]) for c in bank]).rstrip("_")
        assert common, [c["name"] for c in bank]
        return common

    for bank in banks:
        gated = sum(c["bits"] for c in bank) >= GATE_MIN_BITS
        clock = "clk"
        if gated:
            clock = f"clk_{bank_name(bank)}"
            emit(f"  logic {clock};")
            emit("")
            emit(f"  sfs_clock_gate u_gate_{bank_name(bank)} (")
            emit("    .clk         (clk),")
            emit(f"    .enable      (slot[{bank[0]['slot']}]),")
            emit("    .test_enable (scan_en),")
            emit(f"    .gclk        ({clock})")
            emit("  );")
            emit("")
        for chain in bank:
            name = chain["name"]
            source = chain["source"]
            start = chain["start"]
            indent = "    " if gated else "      "
            if chain["kind"] == "input" and name not in PACKED_CHAINS:
                emit(f"  assign {_sv(name)}_copy[0] = {source};")

            def previous(k):
                return source if k == 1 and name in PACKED_CHAINS else f"{_sv(name)}_copy[{k - 1}]"

            if depth[name] > start and name == "valid":
                emit(f"  always_ff @(posedge {clock} or negedge rst_n) begin")
                emit("    if (!rst_n) begin")
                for k in range(1, depth[name]):
                    emit(f"      {_sv(name)}_copy[{k}] <= 1'b0;")
                if gated:
                    emit("    end else begin")
                else:
                    emit(f"    end else if (slot[{chain['slot']}]) begin")
                for k in range(1, depth[name]):
                    emit(f"      {_sv(name)}_copy[{k}] <= {previous(k)};")
                emit("    end")
                emit("  end")
            elif depth[name] > start:
                emit(f"  always_ff @(posedge {clock}) begin")
                if not gated:
                    emit(f"    if (slot[{chain['slot']}]) begin")
                if chain["kind"] != "input":
                    emit(f"{indent}{_sv(name)}_copy[0] <= {source};")
                for k in range(1, depth[name]):
                    emit(f"{indent}{_sv(name)}_copy[{k}] <= {previous(k)};")
                if not gated:
                    emit("    end")
                emit("  end")
            emit("")

    # Keep flags, one per tone in flight: set by any saturated result one cycle after it is written, by q at
    # or above the reciprocal range and by the q floor. The input stage's own flag joins as the tone leaves
    # copy 0, whose register is the input stage's.
    emit("  // KEEP FLAGS")
    emit(f"  logic keep_copy [{meta_depth}];")
    emit(f"  logic keep_set [{meta_depth}];")
    emit("")
    events = {}

    def event(flag, time):
        assert INPUT_WRITE < time < sched.output_time, (flag, time)
        index = (time - INPUT_WRITE - 1) // period
        events.setdefault(index, {}).setdefault(flag, []).append(time)

    for unit, time, output, group in extractions:
        if group.to_recip:
            if group.name == "q":
                event(f"unit_recip_overflow[{unit}]", time + 1)
        elif not group.flagged:
            continue
        elif time + 1 < sched.output_time:
            event(f"unit_overflow[{unit}]", time + 1)
        else:
            # the weights' own flags come too late and are covered by the range check at the write
            assert group.name.startswith("w"), group.name
    event("q_low", q_time)
    for index in range(meta_depth):
        mux(f"keep_set[{index}]", 1, events.get(index, {}))
    emit("")
    emit("  always_ff @(posedge clk) begin")
    emit(f"    if (slot[{INPUT_WRITE % period}]) begin")
    emit("      keep_copy[0] <= 1'b0;")
    emit("      keep_copy[1] <= keep_copy[0] | keep_set[0] | in_keep;")
    for k in range(2, meta_depth):
        emit(f"      keep_copy[{k}] <= keep_copy[{k - 1}] | keep_set[{k - 1}];")
    emit("    end else begin")
    for k in range(meta_depth):
        emit(f"      keep_copy[{k}] <= keep_copy[{k}] | keep_set[{k}];")
    emit("    end")
    emit("  end")
    emit("")

    # outputs
    emit("  // OUTPUTS")
    ot = sched.output_time
    emit(f"  assign out_weights = {{{', '.join(held_ref(f'w{k}.{p}') for k in (3, 2, 1, 0) for p in 'ir')}}};")
    for meta, _ in META_VALUES:
        emit(f"  assign out_{meta} = {held_ref(meta)};")
    assert ref("valid", sched.output_time) != "in_valid"
    emit(f"  assign out_keep = {held_ref('valid', 'keep_copy')};")
    emit(f"  assign out_slot = slot[{ot % period}];")
    emit("")
    emit("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    import sys
    for count in (7, 8):
        write_rtl(count, f"{sys.argv[1]}/sfs_solver_schedule{count}.sv")


# WEIGHT VISIBILITY
# Core edges from the ingress edge C0. The holding register is valid from HOLD_VALID_EDGE at the latest,
# the take waits at most interval - 1 cycles for the grid, the buffer is written OUTPUT_DELAY cycles after
# the last weight is readable, and the write port can be blocked for one cycle (the combiner read).
HOLD_VALID_EDGE = 15


def wt_visible(mults=7):
    """Largest count of core cycles from C0 to the edge that writes the weights into the memory."""
    sched = schedule(mults)
    return HOLD_VALID_EDGE + (sched.interval - 1) + sched.output_time + OUTPUT_DELAY + 2


WT_VISIBLE = 155           # wt_visible(7), kept as a constant so that importing the model is quick
