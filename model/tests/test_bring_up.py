import time

import numpy as np
import pytest

from model.bring_up import DWELL, FINAL_GAIN, bring_up, summary
from model.repeater import LOOP_LIMIT_DB

# The stepped bring-up of the integration notes on a few tones: G from 0x040 up by 3 dB every
# 2^13 symbols, AVG_COUP 13 and every other register at reset. G is held at 0x100 for less than a
# dwell to keep the run short. On these 8 tones of seed 403 a tone rises to -12.8 dB while the
# weights learn at 0x040, as on 300 and 512 tones, whose worst tone stayed at or below -15 dB from
# symbol 307 on at the latest (python3 -m model.bring_up --avg-coup 13).
TONES = 8
SEED = 403
AVG_COUP = 13
FINAL_DWELL = 1024
LEARNED_BY = 512               # symbols from reset


def judge_bring_up(gains, dwells, worst, learned_by=LEARNED_BY):
    """G reaches FINAL_GAIN, and from learned_by on every tone stays at or below LOOP_LIMIT_DB in
    every symbol of every step. worst holds the worst tone's loop gain per symbol (dB)."""
    worst = np.asarray(worst, dtype=float)
    assert gains[-1] == FINAL_GAIN, f"G stops at {gains[-1]:#05x}"
    assert len(worst) == sum(dwells) > learned_by, "too few symbols to judge"
    assert np.all(np.isfinite(worst)), "loop gain not finite"
    above = np.flatnonzero(worst[learned_by:] > LOOP_LIMIT_DB) + learned_by
    if above.size:
        step = int(np.searchsorted(np.cumsum(dwells), above[0], side="right"))
        raise AssertionError(f"{above.size} symbols from {learned_by} on have a tone above {LOOP_LIMIT_DB} dB, "
                             f"first symbol {above[0]} at G {gains[step]:#05x}, worst {worst[above].max():.1f} dB")
    return summary(gains, dwells, worst)


def test_stepped_bring_up_at_long_coupling_average_stays_below_15_db():
    start = time.monotonic()
    gains, dwells, worst = bring_up(TONES, SEED, AVG_COUP, FINAL_GAIN, DWELL, FINAL_DWELL)
    row = summary(gains, dwells, worst)
    print()
    print(f"bring-up, {TONES} tones, AVG_COUP {AVG_COUP}: worst tone per step "
          + " ".join(f"{gain:#05x} {value:.1f}" for gain, value in zip(gains, row["steps"]))
          + f" dB, learned at symbol {row['learned']}, peak {row['peak']:.1f} dB at symbol {row['peak_at']}, "
          f"run time {time.monotonic() - start:.0f} s")
    judge_bring_up(gains, dwells, worst)


def test_bring_up_judgement_rejects_short_average_and_bad_sequences():
    # AVG_COUP 4, the reset value before release 1.3.1, already fails in the first steps
    gains, dwells, worst = bring_up(TONES, SEED, 4, FINAL_GAIN, 2 * LEARNED_BY, 2 * LEARNED_BY)
    with pytest.raises(AssertionError, match="have a tone above") as error:
        judge_bring_up(gains, dwells, worst)
    print()
    print(f"AVG_COUP 4: {error.value}")

    # synthetic: -30 dB everywhere, a learning peak before learned_by is not judged
    gains = [0x040, 0x05a, 0x080, 0x0b4, FINAL_GAIN]
    dwells = [DWELL] * len(gains)
    quiet = np.full(sum(dwells), -30.0)
    quiet[LEARNED_BY - 1] = -5.0
    assert judge_bring_up(gains, dwells, quiet)["learned"] == LEARNED_BY

    # one symbol of the last step 0.1 dB above the limit
    high = quiet.copy()
    high[-100] = LOOP_LIMIT_DB + 0.1
    with pytest.raises(AssertionError, match=f"first symbol {len(high) - 100} at G 0x100"):
        judge_bring_up(gains, dwells, high)

    # G not raised to the final value, and a value that is not a number
    with pytest.raises(AssertionError, match="G stops at 0x0b4"):
        judge_bring_up(gains[:-1], dwells[:-1], quiet[:-DWELL])
    broken = quiet.copy()
    broken[-1] = np.nan
    with pytest.raises(AssertionError, match="not finite"):
        judge_bring_up(gains, dwells, broken)
