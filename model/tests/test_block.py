import os

import numpy as np
import pytest

from model import cov
from model import gain
from model import sfs_model
from model.gen_vectors import (BLOCK_CASES, CASES, WRITE_GAP, Run, loop_gain, pack_beat, per_symbol,
                               residual_coupling, weight_vector)

LOOP_LIMIT_DB = -15.0


def db(value):
    return 20.0 * np.log10(max(value, 1e-12))


# CHECKS
# Each check returns its figures and raises AssertionError on a miss, so that
# it can also be shown to fail on a wrong input.

def check_null_depth(run, symbols, limit_db):
    """Suppression |h0| / |w^H h| on every tone of the last symbols."""
    depths = per_symbol(run, lambda result, h: db(abs(h[0]) / residual_coupling(result, h)))
    worst = min(min(depths[n]) for n in range(-symbols, 0))
    median = float(np.median(np.concatenate([depths[n] for n in range(-symbols, 0)])))
    assert worst >= limit_db, f"null depth {worst:.1f} dB on the worst tone, limit {limit_db} dB"
    return worst, median


def check_loop_gain(run, limit_db=LOOP_LIMIT_DB):
    """G times |w^H h| on every tone of every symbol."""
    table = per_symbol(run, loop_gain)
    worst = [db(max(values)) for values in table]
    for symbol, value in enumerate(worst):
        assert value <= limit_db, f"symbol {symbol}: loop gain {value:.1f} dB, limit {limit_db} dB"
    return worst


def check_silence(run, silent, gain_min, gain_step):
    """G is GAIN_MIN after every silent symbol and rises from there by GAIN_STEP at most."""
    gains = [end.gain for end in run.block.symbol_ends]
    for n in silent:
        assert gains[n] == gain_min, f"symbol {n}: G {gains[n]:#05x} after a silent symbol"
    after = max(silent) + 1
    for n in range(after, len(gains)):
        assert gains[n] <= gain_min + (n - after + 1) * gain_step, f"symbol {n}: G {gains[n]:#05x}"
    return gains


def true_tone_residuals(run, symbol):
    """|w^H h| of every tone of a symbol that the gain unit counted."""
    start = run.symbol_marks[symbol]
    stop = run.symbol_marks[symbol + 1] if symbol + 1 < len(run.symbol_marks) else len(run.records)
    counted = run.block.symbol_ends[symbol].tones
    return [residual_coupling(result, h)
            for (gap, tone, x, s, h, result), value in zip(run.records[start:stop], counted)
            if value is not None]


def check_change_read(run, symbol, before_gain):
    """RESIDUAL of the symbol after a coupling change reads the true residual, and G is cut."""
    truth = max(true_tone_residuals(run, symbol))
    read = run.block.symbol_ends[symbol].residual / 4096.0
    ratio_db = db(read / truth)
    assert abs(ratio_db) <= 3.0, f"RESIDUAL {read:.4f} against true {truth:.4f} ({ratio_db:+.1f} dB)"
    cut = run.block.symbol_ends[symbol].gain
    assert cut < before_gain, f"G {cut:#05x} not cut from {before_gain:#05x}"
    assert cut / 256.0 * truth <= 10.0 ** (LOOP_LIMIT_DB / 20.0) * 1.41
    return read, truth, cut


def check_settled(run, symbols, target_db=LOOP_LIMIT_DB, tolerance_db=1.0):
    """The largest loop gain of the last symbols is within tolerance of the target."""
    table = per_symbol(run, loop_gain)
    settled = [db(max(values)) for values in table[-symbols:]]
    for value in settled:
        assert abs(value - target_db) <= tolerance_db, f"loop settles at {value:.1f} dB"
    return settled


# SCENARIOS

def startup_run(seed=201, writes=(), **options):
    run = Run("startup", seed, [(sfs_model.ADDR_TONE_COUNT, 64)] + list(writes), **options)
    run.symbols(24, 64)
    return run


def strong_group_run(seed=202, writes=()):
    run = Run("strong", seed, [(sfs_model.ADDR_TONE_COUNT, 64)] + list(writes), coupling_level=0.05)
    run.channel.scale_coupling(range(16, 24), 10.0 ** (25.0 / 20.0))
    run.symbols(24, 64)
    return run


def spread_run(seed=203, spread_db=6.0):
    writes = [(sfs_model.ADDR_TONE_COUNT, 64), (sfs_model.ADDR_GAIN_MIN, 0x100),
              (sfs_model.ADDR_GAIN_MAX, 0x100)]
    run = Run("spread", seed, writes, spread_db=spread_db, transmit_level=1024.0)
    run.symbols(16, 64)
    return run


def settle_run(before_gain=False, seed=204):
    writes = [(sfs_model.ADDR_TONE_COUNT, 64), (sfs_model.ADDR_CTRL, 1)]
    run = Run("settle", seed, writes, coupling_level=1.0, delay_spread_ns=50.0)
    for _ in range(24):
        run.symbol(range(64), before_gain=before_gain)
    return run


# TESTS

def test_f1_null_depth_with_power_spread():
    run = spread_run()
    worst, median = check_null_depth(run, 2, 15.0)
    print(f"F1: null depth over the last two symbols, worst tone {worst:.1f} dB, median {median:.1f} dB")


def test_f3_loop_gain_from_reset():
    run = startup_run()
    worst = check_loop_gain(run)
    print(f"F3: largest loop gain per symbol from reset {' '.join(f'{v:.1f}' for v in worst)} dB")


def test_f2_strong_group_loop_gain():
    run = strong_group_run()
    worst = check_loop_gain(run)
    print(f"F2: largest loop gain per symbol {' '.join(f'{v:.1f}' for v in worst)} dB")


def test_review_case1_change_read_within_a_symbol():
    writes = [(sfs_model.ADDR_TONE_COUNT, 64), (sfs_model.ADDR_GAIN_STEP, 0x040)]
    run = Run("change", 206, writes, coupling_level=0.5)
    run.symbols(16, 64)
    before = run.block.symbol_ends[-1].gain
    run.channel.change_coupling(seed=306)
    run.symbols(1, 64)
    read, truth, cut = check_change_read(run, 16, before)
    print(f"case 1: RESIDUAL {read:.4f} against true {truth:.4f}, G {before:#05x} -> {cut:#05x}")


def test_review_case2_silence_keeps_gain_min():
    run = Run("silence", 207, [(sfs_model.ADDR_TONE_COUNT, 16)])
    run.symbols(6, 16)
    run.symbols(8, 16, transmit=False)
    run.symbols(4, 16)
    gains = check_silence(run, range(6, 14), 0x010, 0x010)
    print(f"case 2: G after each symbol {' '.join(f'{g:03x}' for g in gains)}")


def test_review_case5_loop_settles_at_15_db():
    run = settle_run()
    settled = check_settled(run, 4)
    print(f"case 5: loop gain over the last symbols {' '.join(f'{v:.2f}' for v in settled)} dB")


def test_ingress_symbol_rules():
    ingress = sfs_model.Ingress()
    config = sfs_model.Config(tone_count=4)
    flags = [(beat.first, beat.last, beat.ends_before)
             for beat in (ingress.accept(tone, config) for tone in (0, 1, 2, 3, 0, 1, 1, 2, 3, 4, 9, 0))]
    assert flags == [(True, False, False), (False, False, False), (False, False, False),
                     (False, True, False), (True, False, False), (False, False, False),
                     (True, False, True), (False, False, False), (False, False, False),
                     (False, True, False), (True, False, False), (True, False, True)]


@pytest.mark.parametrize("name", sorted(BLOCK_CASES))
def test_bench_vectors_are_current(name):
    """tests/cases/NAME holds what the generator writes now."""
    run, _ = BLOCK_CASES[name]()
    folder = os.path.join(CASES, name)
    with open(os.path.join(folder, "beats.hex")) as handle:
        beats = handle.read().split()
    with open(os.path.join(folder, "expect.hex")) as handle:
        expect = handle.read().split()
    with open(os.path.join(folder, "gain.hex")) as handle:
        gains = handle.read().split()
    with open(os.path.join(folder, "cfg.hex")) as handle:
        writes = handle.read().split()
    assert writes == ([f"{addr:02x}{data:08x}" for addr, data in run.writes]
                      + [f"{beat:04x}{addr:02x}{data:08x}" for beat, addr, data in run.later_writes])
    assert beats == [f"{pack_beat(gap, tone, x, s):036x}" for gap, tone, x, s, h, result in run.records]
    assert len(expect) == len(run.records)
    for line, record in zip(expect, run.records):
        result = record[5]
        word = int(line, 16)
        assert (word >> 44, (word >> 32) & 0x1FF) == (int(result.unsure), result.tone)
        assert (word & 0xFFFF, (word >> 16) & 0xFFFF) == (result.y[0] & 0xFFFF, result.y[1] & 0xFFFF)
    assert gains == [f"{end.gain:03x}" for end in run.block.symbol_ends]


def test_register_reset_values():
    assert sfs_model.Config() == sfs_model.Config(ctrl=0, tone_count=300, avg_cov=4, avg_coup=13, loading=6,
                                                  gain_min=0x010, gain_max=0x400, gain_step=0x010)


def test_register_clamp_on_whole_word():
    # The clamp compares the whole 32-bit value, as the register port does.
    config = sfs_model.Config()
    assert sfs_model.write_register(config, sfs_model.ADDR_TONE_COUNT, 0x400).tone_count == 512
    assert sfs_model.write_register(config, sfs_model.ADDR_TONE_COUNT, 0).tone_count == 1
    assert sfs_model.write_register(config, sfs_model.ADDR_AVG_COV, 0x10).avg_cov == 8
    assert sfs_model.write_register(config, sfs_model.ADDR_LOADING, 0x100).loading == 12
    assert sfs_model.write_register(config, sfs_model.ADDR_GAIN_MIN, 0x1000).gain_min == 0xFFF
    assert sfs_model.write_register(config, sfs_model.ADDR_GAIN_MAX, 0x10000).gain_max == 0xFFF
    assert sfs_model.write_register(config, sfs_model.ADDR_GAIN_STEP, 0x1010).gain_step == 0xFFF


def test_long_coupling_factor_clamp():
    config = sfs_model.Config()
    for data, stored in ((0, 1), (9, 9), (cov.AVG_COUP_MAX, cov.AVG_COUP_MAX), (15, cov.AVG_COUP_MAX),
                         (0x100, cov.AVG_COUP_MAX)):
        assert sfs_model.write_register(config, sfs_model.ADDR_AVG_COUP, data).avg_coup == stored
    assert sfs_model.write_register(config, sfs_model.ADDR_AVG_COV, 9).avg_cov == cov.AVG_COV_MAX


def test_writes_in_traffic_are_current():
    """cfg.hex holds the writes before traffic and those in traffic with the index of their beat."""
    for name in ("avg_coup_change", "sigma_total"):
        run, _ = BLOCK_CASES[name]()
        with open(os.path.join(CASES, name, "cfg.hex")) as handle:
            lines = handle.read().split()
        assert lines == ([f"{addr:02x}{data:08x}" for addr, data in run.writes]
                         + [f"{beat:04x}{addr:02x}{data:08x}" for beat, addr, data in run.later_writes])
        assert run.later_writes and all(run.records[beat][0] >= WRITE_GAP for beat, _, _ in run.later_writes)
