import time

import numpy as np
import pytest

from model import gain as gain_model
from model import sfs_model
from model.channel import ANTENNAS, complex_normal, dbfs, multipath, to_sample
from model.gen_vectors import loop_gain, residual_coupling

TONE_COUNT = 32
SYMBOLS = 48
SETTLED_SYMBOLS = 8
DELAY_SYMBOLS = 1              # the repeater sends tone k of symbol n - 1 in symbol n
LOOP_LIMIT_DB = -15.0
LOOP_FLOOR_DB = -21.0

# Register reset values. GAIN_STEP 0x010 takes G from GAIN_MIN to the -15 dB
# point in 15 symbols, so 48 symbols leave time to settle.
GAIN_MIN = 0x010
GAIN_MAX = 0x400
GAIN_STEP = 0x010

# The coupling of the worst tone is scaled so that G = 0x100 gives -15 dB,
# 24 dB above GAIN_MIN and 12 dB below GAIN_MAX.
LIMIT_GAIN = 0x100
DONOR_LEVEL = dbfs(-14.0)      # rms of h_d d at an antenna
NOISE_LEVEL = dbfs(-60.0)
QAM_LEVELS = np.array([-3.0, -1.0, 1.0, 3.0]) / np.sqrt(10.0)


def db(value):
    return 20.0 * np.log10(max(value, 1e-12))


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


# REPEATER LOOP

def qam16(rng, size):
    return rng.choice(QAM_LEVELS, size) + 1j * rng.choice(QAM_LEVELS, size)


def repeater_run(seed=401):
    rng = np.random.default_rng(seed)
    block = sfs_model.Block()

    # FREEZE_WEIGHTS keeps e0 weights, so the -15 dB point stays at LIMIT_GAIN
    # and the full -15 dB target applies with no write margin.
    writes = [(sfs_model.ADDR_TONE_COUNT, TONE_COUNT), (sfs_model.ADDR_CTRL, 1),
              (sfs_model.ADDR_GAIN_MIN, GAIN_MIN), (sfs_model.ADDR_GAIN_MAX, GAIN_MAX),
              (sfs_model.ADDR_GAIN_STEP, GAIN_STEP)]
    for addr, data in writes:
        block.write(addr, data)

    # coupling and donor paths
    coupling = multipath(rng, 1.0, delay_spread_ns=50.0)[:TONE_COUNT]
    coupling *= 10.0 ** (LOOP_LIMIT_DB / 20.0) * 256.0 / LIMIT_GAIN / np.max(np.abs(coupling[:, 0]))
    donor_path = multipath(rng, 1.0, taps=6, delay_spread_ns=1000.0)[:TONE_COUNT]
    donor_path *= DONOR_LEVEL / np.sqrt(np.mean(np.abs(donor_path) ** 2))

    # The first symbol receives the donor alone, so its s is 0 on every tone.
    outputs = []
    references = []
    loop_table = []
    for symbol in range(SYMBOLS):
        earlier = outputs[symbol - DELAY_SYMBOLS] if symbol >= DELAY_SYMBOLS else np.zeros(TONE_COUNT)
        donor = qam16(rng, TONE_COUNT)
        output = np.zeros(TONE_COUNT, dtype=complex)
        sent = np.zeros(TONE_COUNT, dtype=complex)
        loops = []
        for tone in range(TONE_COUNT):
            gain = block.out_gain(block.next_time())
            s = to_sample(gain / 256.0 * earlier[tone])
            sent[tone] = complex(*s)
            received = (coupling[tone] * sent[tone] + donor_path[tone] * donor[tone]
                        + complex_normal(rng, ANTENNAS) * NOISE_LEVEL)
            result = block.beat(tone, [to_sample(value) for value in received], s)

            # y is 4 w^H x, so the transmit chain takes y / 4 and the loop gain is G |w^H h|
            output[tone] = complex(*result.y) / 4.0
            loops.append((loop_gain(result, coupling[tone]), residual_coupling(result, coupling[tone])))
        outputs.append(output)
        references.append(sent)
        loop_table.append(loops)
    return block, loop_table, references, outputs


# TESTS

@pytest.mark.xfail(strict=True, raises=AssertionError, reason=(
    "A single beat reads its tone with the donor over |s|, about 1/G too high when s is the "
    "repeater's own output, so G stays at GAIN_MIN; averaging y s* coherently over symbols "
    "is the planned fix after release 1.0."))
def test_repeater_own_output_loop_settles_below_15_db():
    start = time.monotonic()
    block, loop_table, references, outputs = repeater_run()
    ends = block.symbol_ends
    gains = [end.gain for end in ends]
    loop_db = [db(max(value for value, _ in loops)) for loops in loop_table]

    # r_max before the RESIDUAL saturation, against the true largest residual of the counted tones
    reads = []
    for end, loops in zip(ends, loop_table):
        values = [value for value in end.tones if value is not None]
        truths = [true for (_, true), value in zip(loops, end.tones) if value is not None]
        if values:
            reads.append((gain_model.residual_value(max(values)), max(truths)))

    print()
    print(f"repeater loop: {TONE_COUNT} tones, {SYMBOLS} symbols, delay {DELAY_SYMBOLS} symbol, "
          f"-15 dB at G {LIMIT_GAIN:#05x}")
    print(f"donor {db(DONOR_LEVEL / 2048.0):.1f} dBFS per antenna, u {rms_db(outputs[-1]):.1f} dBFS, "
          f"s {rms_db(references[1]):.1f} dBFS in symbol 1 and {rms_db(references[-1]):.1f} dBFS in the last")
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
