import time

import numpy as np
import pytest

from model import sfs_model
from model.loop_fast import FastLoop
from model.repeater import RepeaterLoop, db

# Own loop at AVG_COV = AVG_COUP = 6, G held, judged over the second half of
# 200 symbols as the loop gain table judges its runs.
TONE_COUNT = 32
SYMBOLS = 200
AVERAGE = 6
GAIN = 0x100
SEED = 401
AGREEMENT_DB = 0.5


def second_half(loops):
    settled = np.asarray(loops)[len(loops) // 2:]
    return {"rms": db(float(np.sqrt(np.mean(settled ** 2)))), "worst": db(float(np.max(settled)))}


def judge_agreement(block, fast, tolerance=AGREEMENT_DB):
    for name in ("rms", "worst"):
        difference = fast[name] - block[name]
        assert abs(difference) <= tolerance, \
            f"{name}: fast {fast[name]:.2f} dB, block {block[name]:.2f} dB, {difference:+.2f} dB apart"


def fast_run(avg_cov=AVERAGE, avg_coup=AVERAGE):
    loop = FastLoop(TONE_COUNT, SEED, avg_cov, avg_coup, GAIN)
    return second_half([loop.symbol()[0] for _ in range(SYMBOLS)])


@pytest.fixture(scope="module")
def block_figures():
    writes = [(sfs_model.ADDR_AVG_COV, AVERAGE), (sfs_model.ADDR_AVG_COUP, AVERAGE),
              (sfs_model.ADDR_GAIN_MIN, GAIN), (sfs_model.ADDR_GAIN_MAX, GAIN)]
    loop = RepeaterLoop(TONE_COUNT, writes, SEED)
    return second_half([loop.symbol().loops for _ in range(SYMBOLS)])


def test_fast_loop_agrees_with_block_model(block_figures):
    start = time.monotonic()
    fast = fast_run()
    print()
    print(f"{TONE_COUNT} tones, AVG_COUP {AVERAGE}, G {GAIN:#05x}: block rms {block_figures['rms']:.2f} dB, "
          f"worst {block_figures['worst']:.2f} dB; fast rms {fast['rms']:.2f} dB, worst {fast['worst']:.2f} dB "
          f"({time.monotonic() - start:.1f} s)")
    judge_agreement(block_figures, fast)


def test_agreement_judgement_rejects_wrong_factor(block_figures):
    # a coupling average one step shorter leaves 3 dB more loop gain
    fast = fast_run(avg_coup=AVERAGE - 1)
    with pytest.raises(AssertionError, match="rms") as error:
        judge_agreement(block_figures, fast)
    print()
    print(f"AVG_COUP {AVERAGE - 1}: {error.value}")


def test_fast_loop_draws_as_block_model():
    # the first symbols, before any weights are written, match sample for sample
    writes = [(sfs_model.ADDR_AVG_COV, AVERAGE), (sfs_model.ADDR_AVG_COUP, AVERAGE),
              (sfs_model.ADDR_GAIN_MIN, GAIN), (sfs_model.ADDR_GAIN_MAX, GAIN)]
    block = RepeaterLoop(TONE_COUNT, writes, SEED)
    fast = FastLoop(TONE_COUNT, SEED, AVERAGE, AVERAGE, GAIN)
    for _ in range(2):
        expected = block.symbol()
        loops, sent, outputs = fast.symbol()
        assert np.array_equal(sent, expected.sent)
        assert np.array_equal(outputs, expected.outputs)
        assert np.allclose(loops, expected.loops)
