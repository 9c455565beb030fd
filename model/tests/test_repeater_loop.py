import time

import numpy as np
import pytest

from model import cov, sfs_model
from model.repeater import (DELAY_SYMBOLS, DONOR_LEVEL, LIMIT_GAIN, LOOP_LIMIT_DB, RepeaterLoop, db,
                            learned_floor_db, rule_reading)

TONE_COUNT = 32
SYMBOLS = 48
SETTLED_SYMBOLS = 8
LOOP_FLOOR_DB = -21.0

# Register reset values. GAIN_STEP 0x010 takes G from GAIN_MIN to the -15 dB
# point in 15 symbols, so 48 symbols leave time to settle.
GAIN_MIN = 0x010
GAIN_MAX = 0x400
GAIN_STEP = 0x010

# Own loop with the weights learning, G held by GAIN_MIN = GAIN_MAX. AVG_COUP 6
# learns in about 40 symbols, so the second half of 200 symbols is settled.
HELD_GAINS = (0x100, 0x400)
HELD_AVG = 6
HELD_SYMBOLS = 200
GAIN_SPREAD_DB = 1.0           # settled rms loop gain alike at every held G
FLOOR_TOLERANCE_DB = 1.5       # and near 1 / sqrt(2^(AVG_COUP + 1) - 1)

# Own loop at the longest coupling average, G held at its operating value from
# reset. The floating-point model learned in 288 to 942 symbols on 512 tones at 13.
LONGEST_AVG = cov.AVG_COUP_MAX
LONGEST_AVG_COV = 8
LONGEST_GAIN = 0x100
LONGEST_TONES = 48
LONGEST_LEARNING = 2048
LONGEST_JUDGED = 1 << LONGEST_AVG

# Short own loop at AVG_COUP 4, whose rms loop gain is about -15 dB
SHORT_AVG = 4
SHORT_TONES = 32
SHORT_LEARNING = 64


def rms_db(values):
    values = np.asarray(values)
    return db(np.sqrt(np.mean(np.abs(values) ** 2)) / 2048.0)


# JUDGEMENT

def judge_loop(gains, loop_db, gain_min, settled=SETTLED_SYMBOLS):
    """G leaves GAIN_MIN, and the largest loop gain of each of the last symbols
    lies between LOOP_FLOOR_DB and LOOP_LIMIT_DB."""
    assert len(gains) == len(loop_db) > settled, "too few symbols to judge"
    assert max(gains) > gain_min, f"G stays at GAIN_MIN {gain_min:#05x}"
    first = len(loop_db) - settled
    for symbol in range(first, len(loop_db)):
        value = loop_db[symbol]
        assert value <= LOOP_LIMIT_DB, f"symbol {symbol}: loop gain {value:.1f} dB above {LOOP_LIMIT_DB} dB"
        assert value >= LOOP_FLOOR_DB, f"symbol {symbol}: loop gain {value:.1f} dB below {LOOP_FLOOR_DB} dB"
    return loop_db[first:]


def judge_held_gain(rms_by_gain, avg_coup):
    """The settled rms loop gain does not depend on G and lies near the floor that AVG_COUP sets."""
    values = list(rms_by_gain.values())
    spread = max(values) - min(values)
    assert spread <= GAIN_SPREAD_DB, f"rms loop gain spreads {spread:.1f} dB over G"
    floor = learned_floor_db(avg_coup)
    for gain, value in rms_by_gain.items():
        assert abs(value - floor) <= FLOOR_TOLERANCE_DB, \
            f"G {gain:#05x}: rms loop gain {value:.1f} dB, floor {floor:.1f} dB"
    return spread


def judge_service(loops, learning, avg_coup):
    """After the learning symbols, G |w^H h| of every tone stays at or below LOOP_LIMIT_DB
    for at least one average length, 2^AVG_COUP symbols. loops holds one row per symbol."""
    loops = np.asarray(loops, dtype=float)
    assert loops.ndim == 2 and loops.shape[1] > 0, "no tones to judge"
    assert np.all(np.isfinite(loops)), "loop gain not finite"
    judged = loops[learning:]
    assert len(judged) >= 1 << avg_coup, \
        f"{len(judged)} symbols judged, fewer than one average length of {1 << avg_coup}"
    worst = [db(value) for value in judged.max(axis=1)]
    above = [symbol for symbol, value in enumerate(worst, learning) if value > LOOP_LIMIT_DB]
    assert not above, (f"{len(above)} of {len(judged)} symbols have a tone above {LOOP_LIMIT_DB} dB, "
                       f"first symbol {above[0]}, worst {max(worst):.1f} dB")
    return max(worst)


# REPEATER LOOP

def repeater_run(seed=401):
    # FREEZE_WEIGHTS keeps e0 weights, so the -15 dB point stays at LIMIT_GAIN
    # and the full -15 dB target applies with no write margin.
    writes = [(sfs_model.ADDR_CTRL, 1), (sfs_model.ADDR_GAIN_MIN, GAIN_MIN),
              (sfs_model.ADDR_GAIN_MAX, GAIN_MAX), (sfs_model.ADDR_GAIN_STEP, GAIN_STEP)]
    loop = RepeaterLoop(TONE_COUNT, writes, seed)
    symbols = [loop.symbol() for _ in range(SYMBOLS)]
    return loop.block, symbols


def held_gain_rms(gain, avg_coup, symbols, ctrl=0, seed=401):
    """rms of G |w^H h| over the tones and the second half of the symbols, G held."""
    writes = [(sfs_model.ADDR_CTRL, ctrl), (sfs_model.ADDR_AVG_COV, avg_coup),
              (sfs_model.ADDR_AVG_COUP, avg_coup), (sfs_model.ADDR_GAIN_MIN, gain),
              (sfs_model.ADDR_GAIN_MAX, gain)]
    loop = RepeaterLoop(TONE_COUNT, writes, seed)
    loops = [loop.symbol().loops for _ in range(symbols)]
    settled = np.concatenate(loops[symbols // 2:])
    return db(np.sqrt(np.mean(settled ** 2)))


def held_gain_loops(tone_count, gain, avg_cov, avg_coup, symbols, seed=401):
    """G |w^H h| per symbol and tone from reset, G held and the weights learning, and the donor
    through the weights against e0."""
    writes = [(sfs_model.ADDR_CTRL, 0), (sfs_model.ADDR_AVG_COV, avg_cov),
              (sfs_model.ADDR_AVG_COUP, avg_coup), (sfs_model.ADDR_GAIN_MIN, gain),
              (sfs_model.ADDR_GAIN_MAX, gain)]
    loop = RepeaterLoop(tone_count, writes, seed)
    loops = np.zeros((symbols, tone_count))
    donors = np.zeros((symbols, tone_count))
    for index in range(symbols):
        symbol = loop.symbol()
        loops[index] = symbol.loops
        donors[index] = symbol.donors
    reference = np.sqrt(np.mean(np.abs(loop.donor_path[:, 0]) ** 2))
    return loops, donors / reference


# TESTS

@pytest.mark.xfail(strict=True, raises=AssertionError, reason=(
    "With s the repeater's own output a single beat reads G r_max at +2.3 dB against a true "
    "-39.1 dB, so G stays at GAIN_MIN, and a coherent average of y s* still falls 6 dB short "
    "after 1,000 symbols. With the weights learning the loop gain does not depend on G at all, "
    "and AVG_COUP sets it."))
def test_repeater_own_output_loop_settles_below_15_db():
    start = time.monotonic()
    block, symbols = repeater_run()
    gains = [symbol.end.gain for symbol in symbols]
    loop_db = [db(max(symbol.loops)) for symbol in symbols]

    # r_max before the RESIDUAL saturation, against the true largest residual of the counted tones
    reads = []
    for symbol in symbols:
        truths = [true for true, value in zip(symbol.residuals, symbol.end.tones) if value is not None]
        if truths:
            reads.append((rule_reading(symbol.end), max(truths)))

    print()
    print(f"repeater loop: {TONE_COUNT} tones, {SYMBOLS} symbols, delay {DELAY_SYMBOLS} symbol, "
          f"-15 dB at G {LIMIT_GAIN:#05x}")
    print(f"donor {db(DONOR_LEVEL / 2048.0):.1f} dBFS per antenna, u {rms_db(symbols[-1].outputs / 4.0):.1f} dBFS, "
          f"s {rms_db(symbols[1].sent):.1f} dBFS in symbol 1 and {rms_db(symbols[-1].sent):.1f} dBFS in the last")
    print(f"G after each symbol: {' '.join(f'{gain:03x}' for gain in gains)}")
    print(f"largest loop gain per symbol: {' '.join(f'{value:.1f}' for value in loop_db)} dB")
    print(f"r_max read against true, last symbols: "
          f"{' '.join(f'{read:.2f}/{true:.3f}' for read, true in reads[-SETTLED_SYMBOLS:])}")
    read, _ = reads[-1]
    print(f"G r_max in the last symbol {db(gains[-2] / 256.0 * read):+.1f} dB")
    print(f"run time {time.monotonic() - start:.1f} s")

    # only the known cause counts as the expected failure
    try:
        settled = judge_loop(gains, loop_db, GAIN_MIN)
    except AssertionError as error:
        if "stays at GAIN_MIN" not in str(error):
            pytest.fail(f"not the expected failure: {error}")
        raise
    print(f"settled loop gain {' '.join(f'{value:.1f}' for value in settled)} dB")


def test_loop_judgement_rejects_bad_sequences():
    symbols = 24
    coupling_db = LOOP_LIMIT_DB - db(LIMIT_GAIN / 256.0)
    rising = [min(GAIN_MIN + GAIN_STEP * (n + 1), 0x0E0) for n in range(symbols)]

    # good: G rises and holds 1.2 dB below the limit
    good_db = [coupling_db + db(gain / 256.0) for gain in rising]
    settled = judge_loop(rising, good_db, GAIN_MIN)
    assert max(settled) < LOOP_LIMIT_DB

    # G stuck at GAIN_MIN
    stuck = [GAIN_MIN] * symbols
    stuck_db = [coupling_db + db(GAIN_MIN / 256.0)] * symbols
    with pytest.raises(AssertionError, match="stays at GAIN_MIN"):
        judge_loop(stuck, stuck_db, GAIN_MIN)

    # above -15 dB after settling
    high_db = list(good_db)
    high_db[-3] = LOOP_LIMIT_DB + 0.5
    with pytest.raises(AssertionError, match="above"):
        judge_loop(rising, high_db, GAIN_MIN)

    # risen, but settled more than 6 dB low
    low_db = [value - 7.0 for value in good_db]
    with pytest.raises(AssertionError, match="below"):
        judge_loop(rising, low_db, GAIN_MIN)


def test_own_loop_gain_does_not_depend_on_held_gain():
    rms_by_gain = {gain: held_gain_rms(gain, HELD_AVG, HELD_SYMBOLS) for gain in HELD_GAINS}
    print()
    print(f"own loop, AVG_COV and AVG_COUP {HELD_AVG}, {TONE_COUNT} tones, {HELD_SYMBOLS} symbols: "
          + ", ".join(f"G {gain:#05x} {value:.1f} dB" for gain, value in rms_by_gain.items())
          + f", floor {learned_floor_db(HELD_AVG):.1f} dB")
    judge_held_gain(rms_by_gain, HELD_AVG)


def test_held_gain_judgement_rejects_frozen_weights():
    # with e0 weights nothing is nulled, so the loop gain follows G
    rms_by_gain = {gain: held_gain_rms(gain, HELD_AVG, 20, ctrl=1) for gain in HELD_GAINS}
    with pytest.raises(AssertionError, match="spreads") as error:
        judge_held_gain(rms_by_gain, HELD_AVG)
    print()
    print(f"e0 weights: {error.value}")


def test_slow_longest_coupling_average_holds_48_tones_below_15_db_for_one_length():
    """Block model of the repeater's own loop at AVG_COUP = AVG_COUP_MAX (13), AVG_COV 8, G 0x100 held
    from reset, 48 tones, seed 401: after 2,048 symbols of learning, every tone stays at or below
    -15 dB in every one of the next 2^13 symbols (one average length). It shows the bound on these
    tones over that window only. The hourly figure of 512 tones comes from the model's five-minute
    service runs (``python3 -m model.own_loop_tail --stages service``), not from this test."""
    start = time.monotonic()
    symbols = LONGEST_LEARNING + LONGEST_JUDGED
    loops, donors = held_gain_loops(LONGEST_TONES, LONGEST_GAIN, LONGEST_AVG_COV, LONGEST_AVG, symbols)
    worst = [db(value) for value in loops.max(axis=1)]
    above = [symbol for symbol, value in enumerate(worst) if value > LOOP_LIMIT_DB]
    learned = above[-1] + 1 if above else 0
    judged = loops[LONGEST_LEARNING:]

    print()
    print(f"own loop, AVG_COV {LONGEST_AVG_COV}, AVG_COUP {LONGEST_AVG}, G {LONGEST_GAIN:#05x} held, "
          f"{LONGEST_TONES} tones, {LONGEST_LEARNING} symbols learning and {LONGEST_JUDGED} judged")
    print(f"learning: worst tone peaked at {max(worst[:LONGEST_LEARNING]):.1f} dB in symbol "
          f"{int(np.argmax(worst[:LONGEST_LEARNING]))}, at or below {LOOP_LIMIT_DB} dB from symbol {learned} on")
    print(f"judged: rms {db(np.sqrt(np.mean(judged ** 2))):.1f} dB, worst {max(worst[LONGEST_LEARNING:]):.1f} dB, "
          f"{sum(symbol >= LONGEST_LEARNING for symbol in above)} symbols above {LOOP_LIMIT_DB} dB, "
          f"donor {db(np.sqrt(np.mean(donors[LONGEST_LEARNING:] ** 2))):.1f} dB against e0")
    print(f"run time {time.monotonic() - start:.0f} s")

    judge_service(loops, LONGEST_LEARNING, LONGEST_AVG)


def test_service_judgement_rejects_loop_above_limit():
    # synthetic: -30 dB everywhere, a learning peak is not judged
    symbols = LONGEST_LEARNING + LONGEST_JUDGED
    quiet = np.full((symbols, LONGEST_TONES), 10.0 ** (-30.0 / 20.0))
    quiet[LONGEST_LEARNING - 1, 5] = 1.0
    assert judge_service(quiet, LONGEST_LEARNING, LONGEST_AVG) == pytest.approx(-30.0)

    # one tone of one judged symbol 0.1 dB above the limit
    high = quiet.copy()
    high[symbols - 100, 17] = 10.0 ** ((LOOP_LIMIT_DB + 0.1) / 20.0)
    with pytest.raises(AssertionError, match=f"1 of {LONGEST_JUDGED} symbols have a tone above"):
        judge_service(high, LONGEST_LEARNING, LONGEST_AVG)

    # window shorter than one average length, and a value that is not a number
    with pytest.raises(AssertionError, match="fewer than one average length"):
        judge_service(quiet[:-1], LONGEST_LEARNING, LONGEST_AVG)
    broken = quiet.copy()
    broken[-1, 0] = np.nan
    with pytest.raises(AssertionError, match="not finite"):
        judge_service(broken, LONGEST_LEARNING, LONGEST_AVG)

    # block model at AVG_COUP 4, judged over its own average length
    loops, _ = held_gain_loops(SHORT_TONES, LONGEST_GAIN, SHORT_AVG, SHORT_AVG,
                               SHORT_LEARNING + (1 << SHORT_AVG))
    with pytest.raises(AssertionError, match="above") as error:
        judge_service(loops, SHORT_LEARNING, SHORT_AVG)
    print()
    print(f"AVG_COUP {SHORT_AVG}, rms {db(np.sqrt(np.mean(loops[SHORT_LEARNING:] ** 2))):.1f} dB: {error.value}")
