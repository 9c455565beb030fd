"""Upper tail of the loop gain in the repeater's own loop at long coupling averages."""

import os

# one thread per run, the runs go in parallel
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[_name] = "1"

import argparse
import math
import random
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from model import cov
from model.loop_fast import FastLoop
from model.repeater import LOOP_LIMIT_DB

SYMBOL_SECONDS = 71.4e-6
SYMBOLS_PER_HOUR = 3600.0 / SYMBOL_SECONDS
LIMIT_POWER = 10.0 ** (LOOP_LIMIT_DB / 10.0)
AVG_COV = 8

# AGREEMENT
# Block model figures of the table in the specification (seed 401, second half
# of 1,000 symbols at AVG_COV = AVG_COUP = 8): rms, worst, symbols above -15 dB.
BLOCK_TABLE = {(300, 0x100): (-26.4, -15.0, 0), (512, 0x100): (-26.1, -13.2, 47),
               (300, 0x400): (-26.5, -16.1, 0), (512, 0x400): (-26.3, -13.8, 8)}
AGREEMENT_SYMBOLS = 1000
AGREEMENT_DB = 0.5

# LONG RUNS
FACTORS = (8, 10, 11, 12)
TONE_COUNTS = (300, 512)
GAINS = (0x100, 0x400)
SEEDS = (401, 402, 403)
LEARN_LENGTHS = 4              # average lengths 2^K from reset before judging
SERVICE_LENGTHS = 1024         # about five minutes of service at AVG_COUP 12, halved per step above


def service_lengths(avg_coup):
    """Average lengths in about five minutes of service: 1,024 at 12, 512 at 13."""
    return max(JUDGE_LENGTHS, SERVICE_LENGTHS >> max(0, avg_coup - 12) << max(0, 12 - avg_coup))
JUDGE_LENGTHS = 32             # average lengths judged
HISTOGRAM_DB = np.arange(-100.0, 10.001, 0.25)
CROSSING_DB = np.arange(-60.0, 10.001, 0.05)
PEAK_OFFSETS_DB = (8.0, 10.0, 12.0)  # cluster thresholds above the rms
LAGS_PER_LENGTH = 32           # autocorrelation lags per 2^K symbols
LAG_LENGTHS = 4                # autocorrelation out to 4 average lengths
MIN_CLUSTERS = 100             # clusters over the tail threshold for a fit
TRAPPED_DB = -10.0             # donor path through the weights against e0, below which a tone is trapped

# START-UP AND EVENTS
STEP_START = 0x040
STEP_DB = 3.0
RECOVERY_DB = 0.5


def db_power(value):
    return 10.0 * math.log10(max(value, 1e-30))


def learned_at(values, limit=LOOP_LIMIT_DB):
    """First index from which every later value is at or below the limit, None if the last is above."""
    above = np.flatnonzero(np.asarray(values) > limit)
    if above.size == 0:
        return 0
    return int(above[-1]) + 1 if above[-1] + 1 < len(values) else None


def ms(symbols):
    return None if symbols is None else symbols * SYMBOL_SECONDS * 1e3


# AGREEMENT RUNS

def fast_agreement(tones, gain, seed=401, avg=8, symbols=AGREEMENT_SYMBOLS, stream=None):
    loop = FastLoop(tones, seed, avg, avg, gain, stream_seed=stream)
    loops = np.array([loop.symbol()[0] for _ in range(symbols)])
    return judge_second_half(loops)


def block_agreement(tones, gain, seed=401, avg=8, symbols=AGREEMENT_SYMBOLS):
    from model.loop_gain_table import fixed_gain_run
    row = fixed_gain_run(tones, avg, avg, gain, symbols, seed)
    return {"rms": row["rms"], "worst": row["worst"], "above": row["above"]}


def judge_second_half(loops):
    """rms and worst G |w^H h| over the second half, and the symbols in it with a tone above -15 dB."""
    settled = loops[len(loops) // 2:]
    power = settled ** 2
    return {"rms": db_power(float(np.mean(power))), "worst": db_power(float(np.max(power))),
            "above": int(np.sum(power.max(axis=1) > LIMIT_POWER))}


# LONG RUNS

def long_run(tones, avg_coup, gain, seed, learn_lengths=LEARN_LENGTHS, judge_lengths=JUDGE_LENGTHS):
    start = time.monotonic()
    length = 1 << avg_coup
    learn = learn_lengths * length
    judge = judge_lengths * length
    loop = FastLoop(tones, seed, AVG_COV, avg_coup, gain)
    worst = np.empty(learn + judge)
    loops = np.empty((judge, tones), dtype=np.float32)
    for n in range(learn + judge):
        values = loop.symbol()[0]
        worst[n] = values.max()
        if n >= learn:
            loops[n - learn] = values
    power = loops ** 2
    del loops
    donor_db = 20.0 * np.log10(np.abs(np.einsum("tk,tk->t", loop.weights.conj(), loop.donor_path))
                               / np.abs(loop.donor_path[:, 0]))
    mean_power = float(np.mean(power, dtype=np.float64))
    power_db = 10.0 * np.log10(np.maximum(power, 1e-30))

    # histogram, rate above the limit, rms per average length
    histogram = np.histogram(power_db, bins=HISTOGRAM_DB)[0]
    blocks = power.reshape(judge_lengths, length, tones)
    block_rms = [db_power(float(value)) for value in blocks.mean(axis=(1, 2), dtype=np.float64)]
    block_max = 10.0 * np.log10(blocks.max(axis=1))

    # upcrossings of every level, from the symbol pairs that rise
    rising = power_db[1:] > power_db[:-1]
    low = np.histogram(power_db[:-1][rising], bins=CROSSING_DB)[0]
    high = np.histogram(power_db[1:][rising], bins=CROSSING_DB)[0]
    first = np.histogram(power_db[0], bins=CROSSING_DB)[0]
    crossings = np.cumsum(low) - np.cumsum(high) + (first.sum() - np.cumsum(first))
    del rising

    # autocorrelation of the loop gain power of a tone
    del power_db
    centred = power / power.mean(axis=0) - 1.0
    variance = float(np.mean(centred ** 2, dtype=np.float64))
    stride = max(length // LAGS_PER_LENGTH, 1)
    lags = np.arange(0, LAG_LENGTHS * length + 1, stride)
    correlation = np.array([float(np.mean(centred[lag:] * centred[:judge - lag], dtype=np.float64)) / variance
                            for lag in lags])
    del centred
    positive = np.flatnonzero(correlation <= 0.0)
    end = positive[0] if positive.size else len(lags)
    correlation_time = 1.0 + 2.0 * stride * float(np.sum(correlation[1:end])) + (stride - 1) * 1.0

    # cluster peaks: largest power of each run of symbols above a threshold, per tone
    peaks = {}
    for offset in PEAK_OFFSETS_DB:
        threshold = mean_power * 10.0 ** (offset / 10.0)
        above = power > threshold
        found = []
        for tone in np.flatnonzero(above.any(axis=0)):
            flags = np.concatenate([[False], above[:, tone], [False]])
            edges = np.flatnonzero(np.diff(flags.astype(np.int8)))
            for first, last in zip(edges[0::2], edges[1::2]):
                found.append(float(power[first:last, tone].max()))
        above_values = power[above]
        peaks[offset] = {"threshold": threshold, "clusters": np.array(found),
                         "fraction": float(np.mean(above)),
                         "mean_excess": float(np.mean(above_values - threshold)) if above_values.size else 0.0}

    return {
        "tones": tones, "avg_coup": avg_coup, "gain": gain, "seed": seed, "learn": learn, "judge": judge,
        "rms": db_power(mean_power), "worst": db_power(float(power.max())), "clusters_at": {
            offset: len(value["clusters"]) for offset, value in peaks.items()},
        "rate": float(np.mean(power > LIMIT_POWER)), "above_symbols": int(np.sum(power.max(axis=1) > LIMIT_POWER)),
        "histogram": histogram, "block_rms": block_rms, "block_max": block_max, "crossings": crossings,
        "lags": lags, "correlation": correlation, "correlation_time": correlation_time, "peaks": peaks,
        "tone_rms": 10.0 * np.log10(power.mean(axis=0, dtype=np.float64)),
        "learned": learned_at(20.0 * np.log10(worst)), "peak_from_reset": 20.0 * math.log10(worst[1:].max()),
        "trapped": int(np.sum(donor_db < TRAPPED_DB)), "seconds": time.monotonic() - start,
    }


def duration_fit(rows, avg_coup, hours=1.0, fitted=(2, 4, 8, 16, 32)):
    """Worst of all tones against the observed time. The mean over blocks of the largest loop gain in a
    block of D average lengths is fitted linearly in dB against log10 D and carried to the hour.
    Returns (hourly worst in dB, growth in dB per decade, the block means)."""
    means = []
    for lengths in (1,) + tuple(fitted):
        values = []
        for row in rows:
            largest = row["block_max"].max(axis=1)
            count = len(largest) // lengths
            values.extend(largest[:count * lengths].reshape(count, lengths).max(axis=1))
        means.append(float(np.mean(values)))
    durations = np.log10([lengths * (1 << avg_coup) for lengths in fitted])
    slope, intercept = np.polyfit(durations, means[1:], 1)
    return float(intercept + slope * math.log10(hours * SYMBOLS_PER_HOUR)), float(slope), means


def gpd_fit(excesses):
    """Generalized Pareto shape xi and scale sigma by probability-weighted moments (xi = 0: exponential)."""
    values = np.sort(np.asarray(excesses, dtype=float))
    count = len(values)
    a0 = float(values.mean())
    a1 = float(np.sum(values * (count - 1 - np.arange(count)) / (count - 1))) / count
    return 2.0 - a0 / (a0 - 2.0 * a1), 2.0 * a0 * a1 / (a0 - 2.0 * a1)


def return_level(threshold, xi, sigma, count):
    """Level that a tail over the threshold, with count exceedances per period, exceeds once per period."""
    if abs(xi) < 1e-6:
        return threshold + sigma * math.log(count)
    return threshold + sigma / xi * (count ** xi - 1.0)


def extrapolate(row, hours=1.0):
    """Hourly worst loop gain of the run's tones, three ways (dB).

    clusters: the peaks of the runs of symbols above a threshold u0 are taken as
    exponential over u0 (mean excess by maximum likelihood), at the measured rate of
    clusters per symbol. gpd: the same peaks with a generalized Pareto shape.
    samples: every tone-symbol over u0, exponential, with T / tau independent
    samples per symbol, tau the integrated correlation time of the power.
    The hourly worst is the level that the tail exceeds once per hour.
    """
    symbols = hours * SYMBOLS_PER_HOUR
    offsets = [offset for offset in sorted(row["peaks"], reverse=True)
               if len(row["peaks"][offset]["clusters"]) >= MIN_CLUSTERS]
    offset = offsets[0] if offsets else min(row["peaks"])
    tail = row["peaks"][offset]
    threshold, found = tail["threshold"], tail["clusters"]
    if len(found) < 10:
        return None
    excess = found - threshold
    per_hour = len(found) / row["judge"] * symbols
    xi, sigma = gpd_fit(excess)
    independent = row["tones"] * symbols / row["correlation_time"]
    return {
        "offset": offset, "clusters": len(found), "threshold": db_power(threshold), "xi": xi,
        "hourly": db_power(return_level(threshold, 0.0, float(excess.mean()), per_hour)),
        "gpd": db_power(max(return_level(threshold, xi, sigma, per_hour), 1e-30)),
        "samples": db_power(return_level(threshold, 0.0, tail["mean_excess"], independent * tail["fraction"])),
    }


# START-UP AND EVENTS

def step_gains(final, start=STEP_START, step_db=STEP_DB):
    gains = []
    value = float(start)
    while round(value) < 0.97 * final:
        gains.append(int(round(value)))
        value *= 10.0 ** (step_db / 20.0)
    return gains + [final]


def worst_series(loop, symbols):
    return np.array([20.0 * math.log10(loop.symbol()[0].max()) for _ in range(symbols)])


def stepped_start(tones, avg_coup, gain, seed, dwell_lengths, start=STEP_START):
    """GAIN_MIN = GAIN_MAX stepped by 3 dB from start every dwell, then held for 4 average lengths."""
    length = 1 << avg_coup
    dwell = int(dwell_lengths * length)
    loop = FastLoop(tones, seed, AVG_COV, avg_coup, start)
    worst = []
    gains = step_gains(gain, start)
    for value in gains[:-1]:
        loop.gain = value
        worst.extend(worst_series(loop, dwell))
    loop.gain = gain
    reached = len(worst)
    worst.extend(worst_series(loop, LEARN_LENGTHS * length))
    worst = np.array(worst)
    learned = learned_at(worst)
    peak_at = int(np.argmax(worst[1:])) + 1
    return {"tones": tones, "avg_coup": avg_coup, "gain": gain, "seed": seed, "start": start,
            "dwell": dwell, "steps": len(gains) - 1, "reached": reached, "learned": learned,
            "peak": float(worst[peak_at]), "peak_at": peak_at, "peak_gain": gains[min(peak_at // dwell, len(gains) - 1)],
            "above": int(np.sum(worst > LOOP_LIMIT_DB)), "peak_after": float(worst[reached:].max())}


def held_start(tones, avg_coup, gain, seed):
    """The operating G held from reset: the learning transient of the worst tone."""
    loop = FastLoop(tones, seed, AVG_COV, avg_coup, gain)
    worst = worst_series(loop, LEARN_LENGTHS << avg_coup)
    peak_at = int(np.argmax(worst[1:])) + 1
    return {"tones": tones, "avg_coup": avg_coup, "gain": gain, "seed": seed, "held": True,
            "peak": float(worst[peak_at]), "peak_at": peak_at, "above": int(np.sum(worst > LOOP_LIMIT_DB)),
            "learned": learned_at(worst), "above_zero": int(np.sum(worst > 0.0))}


def step_recovery(tones, avg_coup, gain, seed, step_db=STEP_DB):
    """rms loop gain after G steps up by step_db onto a settled loop."""
    length = 1 << avg_coup
    loop = FastLoop(tones, seed, AVG_COV, avg_coup, int(round(gain * 10.0 ** (-step_db / 20.0))))
    for _ in range(LEARN_LENGTHS * length):
        loop.symbol()
    before = np.mean([np.mean(loop.symbol()[0] ** 2) for _ in range(length)])
    loop.gain = gain
    after = 8 * length
    power = np.array([np.mean(loop.symbol()[0] ** 2) for _ in range(after)])
    settled = float(np.mean(power[-2 * length:]))
    window = max(length // 16, 1)
    smooth = np.convolve(power, np.ones(window) / window, mode="valid")
    ratio = 10.0 * np.log10(smooth / settled)
    outside = np.flatnonzero(np.abs(ratio) > RECOVERY_DB)
    recovered = int(outside[-1]) + 1 + window // 2 if outside.size else 0
    return {"tones": tones, "avg_coup": avg_coup, "gain": gain, "seed": seed, "before": db_power(before),
            "jump": db_power(float(np.mean(power[:window]))), "settled": db_power(settled),
            "recovered": recovered}


def coupling_change(tones, avg_coup, gain, seed, antenna, factor=2.0j):
    """Worst tone after one antenna's coupling changes by factor on a settled loop."""
    length = 1 << avg_coup
    loop = FastLoop(tones, seed, AVG_COV, avg_coup, gain)
    for _ in range(LEARN_LENGTHS * length):
        loop.symbol()
    before = worst_series(loop, length)
    loop.coupling[:, antenna] *= factor
    worst = worst_series(loop, 6 * length)
    return {"tones": tones, "avg_coup": avg_coup, "gain": gain, "seed": seed, "antenna": antenna,
            "before": float(before.max()), "peak": float(worst.max()), "above": int(np.sum(worst > LOOP_LIMIT_DB)),
            "learned": learned_at(worst), "first": float(worst[0])}


def sigma_decay(tones, avg_coup, gain, seed):
    """Symbols from the end of transmit until sigma_t^2 falls below the solver's floor."""
    length = 1 << avg_coup
    loop = FastLoop(tones, seed, AVG_COV, avg_coup, gain)
    for _ in range(LEARN_LENGTHS * length):
        loop.symbol()
    start = loop.sigma.copy()
    loop.transmit = False
    below = np.full(tones, -1)
    count = 0
    while np.any(below < 0):
        loop.symbol()
        count += 1
        below[(below < 0) & (loop.sigma < 16)] = count
    return {"tones": tones, "avg_coup": avg_coup, "gain": gain, "seed": seed,
            "sigma_median": float(np.median(start)), "sigma_max": float(start.max()),
            "median": float(np.median(below)), "last": int(below.max())}


# CONVERGENCE AT A LONGER FACTOR

def convergence(factor, wide_draws, seed=1):
    """Convergence test of the covariance unit at AVG_COV = AVG_COUP = factor. The unit model limits
    the factors to 8 and draws 8 dither bits: both are lifted here, and wide_draws fills the dither
    bits above 8 from a second generator, as a factor-wide draw would."""
    from model.tests import test_cov

    cov.AVG_COV_MAX = cov.AVG_COUP_MAX = max(factor, 8)
    if wide_draws:
        extra = random.Random(seed)
        blend, sigma_blend = cov.blend, cov.sigma_blend

        def widen(dither, k):
            return dither | (extra.getrandbits(k - 8) << 8) if k > 8 else dither

        cov.blend = lambda old, half_lsbs, k, dither: blend(old, half_lsbs, k, widen(dither, k))
        cov.sigma_blend = lambda old, power, k, dither: sigma_blend(old, power, k, widen(dither, k))
    start = time.monotonic()
    try:
        mean_r, mean_p, mean_sigma, true_r, true_p, true_sigma = test_cov.settled_averages(
            -30, factor, factor, seed)
    except AssertionError as error:
        return {"factor": factor, "wide": wide_draws, "error": f"field range: {error}"}
    r_db = [10 * math.log10(max(mean_r[n, n].real, 1e-30) / true_r[n, n].real) for n in range(4)]
    p_db = [10 * math.log10(max(abs(mean_p[n]) ** 2, 1e-30) / abs(true_p[n]) ** 2) for n in range(4)]
    result = {
        "factor": factor, "wide": wide_draws, "r_db": (min(r_db), max(r_db)), "p_db": (min(p_db), max(p_db)),
        "sigma_db": 10 * math.log10(mean_sigma / true_sigma),
        "r_error": float(np.linalg.norm(mean_r - true_r) / np.linalg.norm(true_r)),
        "p_error": float(np.linalg.norm(mean_p - true_p) / np.linalg.norm(true_p)),
        "seconds": time.monotonic() - start,
    }
    tolerance = 10 ** (1 / 20) - 1
    result["passes"] = (all(abs(value) <= 1.0 for value in r_db + p_db) and abs(result["sigma_db"]) <= 1.0
                        and result["r_error"] <= tolerance and result["p_error"] <= tolerance)
    return result


# TABLES

def text(value, form="{:6.1f}"):
    return "     -" if value is None else form.format(value)


def print_agreement(rows):
    print("Agreement at AVG_COV = AVG_COUP = 8, 1,000 symbols from reset, judged over the second half.")
    print("block: bit-exact block model; fast: this model, same seed and draws. spread: worst of the fast model "
          "over 20 other donor and noise draws on the same channel (min..max).")
    print(f"{'tones':>5} {'G':>5} {'seed':>4}  {'rms b':>6} {'rms f':>6} {'worst b':>7} {'worst f':>7} "
          f"{'above b':>7} {'above f':>7} {'spread':>13}  result")
    for row in rows:
        block, fast = row["block"], row["fast"]
        spread = row["spread"]
        ok_rms = abs(fast["rms"] - block["rms"]) <= AGREEMENT_DB
        ok_worst = abs(fast["worst"] - block["worst"]) <= AGREEMENT_DB
        inside = spread[0] - AGREEMENT_DB <= block["worst"] <= spread[1] + AGREEMENT_DB
        verdict = "agree" if ok_rms and ok_worst else ("rms agrees, worst inside spread" if ok_rms and inside
                                                       else "MISS")
        print(f"{row['tones']:5d} {row['gain']:#05x} {row['seed']:4d}  {block['rms']:6.1f} {fast['rms']:6.1f} "
              f"{block['worst']:7.1f} {fast['worst']:7.1f} {block['above']:7d} {fast['above']:7d} "
              f"{f'{spread[0]:.1f}..{spread[1]:.1f}':>13}  {verdict}")


def print_long(rows):
    print()
    print(f"Long runs, fast model, AVG_COV {AVG_COV}, G held from reset. Judged after {LEARN_LENGTHS} x 2^K symbols, "
          f"over {JUDGE_LENGTHS} x 2^K.")
    print("rate: share of tone-symbols above -15 dB. tau: correlation time of a tone's loop gain power (symbols). "
          "hourly: worst of the run's tones in one hour (5.04e7 symbols),")
    print("from cluster peaks over u0 taken as exponential (clusters), generalized Pareto (gpd, shape xi), and "
          "from single samples with T / tau independent ones per symbol (samples).")
    print("duration: worst of all tones against the observed time, fitted in dB over log time (2 to 32 average "
          "lengths) and carried to the hour. trapped: tones whose donor path through the weights is "
          f"{-TRAPPED_DB:.0f} dB or more below e0.")
    print(f"{'K':>2} {'tones':>5} {'seed':>4} {'G':>5} {'rms':>6} {'worst':>6} {'rate':>8} {'tau':>6} "
          f"{'u0':>6} {'clus':>5} {'xi':>5} {'hourly':>6} {'gpd':>6} {'samples':>7} {'duration':>8} "
          f"{'learned':>8} {'trapped':>7}")
    for row in rows:
        tail = row["tail"] or {}
        print(f"{row['avg_coup']:2d} {row['tones']:5d} {row['seed']:4d} {row['gain']:#05x} {row['rms']:6.1f} "
              f"{row['worst']:6.1f} {row['rate']:8.1e} {row['correlation_time']:6.0f} "
              f"{text(tail.get('threshold'))} {tail.get('clusters', 0):5d} {text(tail.get('xi'), '{:5.2f}')} "
              f"{text(tail.get('hourly'))} {text(tail.get('gpd'))} {text(tail.get('samples'), '{:7.1f}')} "
              f"{duration_fit([row], row['avg_coup'])[0]:8.1f} {text(row['learned'], '{:8d}')} {row['trapped']:7d}")


def seed_table(rows):
    """Hourly worst per factor, tone count and seed, both G pooled: duration fit and exponential clusters."""
    table = []
    for avg_coup in FACTORS:
        for tones in TONE_COUNTS:
            for seed in SEEDS:
                chosen = [row for row in rows if (row["avg_coup"], row["tones"], row["seed"]) == (avg_coup, tones, seed)]
                if not chosen:
                    continue
                hourly, slope, means = duration_fit(chosen, avg_coup)
                clusters = max(row["tail"]["hourly"] for row in chosen if row["tail"])
                table.append({"avg_coup": avg_coup, "tones": tones, "seed": seed, "hourly": hourly, "slope": slope,
                              "means": means, "clusters": clusters, "worst": max(row["worst"] for row in chosen)})
    return table


def print_seed_table(table):
    print()
    print("Hourly worst per seed, both G pooled. duration: fit of the block worst against log time (dB per decade "
          "in slope); clusters: exponential tail over u0, the higher of the two G.")
    print(f"{'K':>2} {'tones':>5} {'seed':>4} " + " ".join(f"{f'{n}L':>6}" for n in (1, 2, 4, 8, 16, 32))
          + f" {'slope':>6} {'duration':>8} {'clusters':>8}")
    for row in table:
        print(f"{row['avg_coup']:2d} {row['tones']:5d} {row['seed']:4d} " + " ".join(f"{v:6.1f}" for v in row["means"])
              + f" {row['slope']:6.2f} {row['hourly']:8.1f} {row['clusters']:8.1f}")


def print_distribution(rows):
    print()
    levels = (-30, -25, -22, -20, -18, -17, -16, -15)
    print("Share of tone-symbols above each level, pooled over seeds and G (fast model).")
    print(f"{'K':>2} {'tones':>5} " + " ".join(f"{level:>8d}" for level in levels))
    for avg_coup in FACTORS:
        for tones in TONE_COUNTS:
            chosen = [row for row in rows if row["avg_coup"] == avg_coup and row["tones"] == tones]
            if not chosen:
                continue
            counts = sum(row["histogram"] for row in chosen)
            total = counts.sum()
            edges = HISTOGRAM_DB[:-1]
            shares = [counts[edges >= level].sum() / total for level in levels]
            print(f"{avg_coup:2d} {tones:5d} " + " ".join(f"{share:8.1e}" for share in shares))


def choose_k_max(table, key="hourly"):
    """Smallest K whose hourly worst is below -15 dB for every tone count and seed, and the best K otherwise."""
    best = None
    for avg_coup in FACTORS:
        worst = max(row[key] for row in table if row["avg_coup"] == avg_coup)
        if worst < LOOP_LIMIT_DB:
            return avg_coup, worst, True
        if best is None or worst < best[1]:
            best = (avg_coup, worst)
    return best[0], best[1], False


def submit_all(pool, jobs):
    """Longest jobs first, results in the order given."""
    futures = [None] * len(jobs)
    for n in sorted(range(len(jobs)), key=lambda n: -jobs[n][2]):
        function, arguments, _ = jobs[n]
        futures[n] = pool.submit(function, *arguments)
    return [future.result() for future in futures]


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=8, help="runs in parallel, one thread each (at most 8)")
    parser.add_argument("--stages", default="agreement,long,events,convergence",
                        help="comma-separated: agreement, long, validation, events, convergence, service, compare")
    parser.add_argument("--block", action="store_true", help="rerun the block model for the agreement cells")
    parser.add_argument("--block-seeds", default="401", help="seeds of the block agreement runs at 512 tones")
    parser.add_argument("--k-max", type=int, help="factor for the events (default: chosen from the long runs)")
    parser.add_argument("--service-tones", default="512",
                        help="comma-separated tone counts of the service stage")
    parser.add_argument("--save", help="write the results to this pickle file")
    options = parser.parse_args(argv)
    jobs = max(1, min(options.jobs, 8))
    stages = set(options.stages.split(","))
    start = time.monotonic()
    print(f"command: python3 -m model.own_loop_tail {' '.join(argv)}".rstrip())
    print(f"{jobs} runs in parallel, one thread each")
    results = {}

    with ProcessPoolExecutor(max_workers=jobs) as pool:
        if "agreement" in stages:
            cells = [(300, gain, 401) for gain in GAINS]
            cells += [(512, gain, int(seed)) for seed in options.block_seeds.split(",") for gain in GAINS]
            work = [(fast_agreement, cell, 1) for cell in cells]
            work += [(fast_agreement, cell + (8, AGREEMENT_SYMBOLS, stream), 1)
                     for cell in cells for stream in range(1, 21)]
            if options.block:
                work += [(block_agreement, cell, 100 * cell[0]) for cell in cells]
            done = submit_all(pool, work)
            rows = []
            for n, (tones, gain, seed) in enumerate(cells):
                spread = [row["worst"] for row in done[len(cells) + 20 * n:len(cells) + 20 * (n + 1)]]
                block = done[len(cells) * 21 + n] if options.block else dict(
                    zip(("rms", "worst", "above"), BLOCK_TABLE[(tones, gain)]))
                rows.append({"tones": tones, "gain": gain, "seed": seed, "block": block, "fast": done[n],
                             "spread": (min(spread), max(spread))})
            results["agreement"] = rows
            print_agreement(rows)

        if "long" in stages:
            cells = [(tones, avg_coup, gain, seed) for avg_coup in FACTORS for tones in TONE_COUNTS
                     for gain in GAINS for seed in SEEDS]
            done = submit_all(pool, [(long_run, cell, cell[0] << cell[1]) for cell in cells])
            for row in done:
                row["tail"] = extrapolate(row)
            results["long"] = done
            print_long(done)
            print_distribution(done)
            table = seed_table(done)
            results["seeds"] = table
            print_seed_table(table)
            print()
            for key, name in (("hourly", "duration fit"), ("clusters", "exponential clusters")):
                k_max, worst, met = choose_k_max(table, key)
                print(f"K_MAX by the {name}: " + (f"{k_max}, largest hourly worst over tone counts and seeds "
                                                  f"{worst:.1f} dB" if met else
                                                  f"none up to {max(FACTORS)} meets -15 dB; best K {k_max} "
                                                  f"with {worst:.1f} dB"))
                if key == "hourly":
                    results["k_max"] = k_max

        k_max = options.k_max or results.get("k_max") or max(FACTORS)
        if "events" in stages:
            events = events_stage(pool, k_max)
            results["events"] = events
        if "validation" in stages:
            cells = [(512, 10, 0x100, 401, 16 * JUDGE_LENGTHS)]
            cells += [(512, 12, 0x100, seed, 4 * JUDGE_LENGTHS) for seed in (401, 403)]
            results["validation"] = validation_stage(pool, cells)
        if "service" in stages:
            service_k = options.k_max or 12
            cells = [(int(tones), service_k, gain, seed, service_lengths(service_k))
                     for tones in options.service_tones.split(",") for gain in GAINS for seed in SEEDS]
            results["service"] = service_stage(pool, cells)
        if "compare" in stages:
            results["compare"] = compare_stage(pool, options.k_max or max(FACTORS))
        if "convergence" in stages:
            rows = submit_all(pool, [(convergence, (k_max, wide), 1 << k_max) for wide in (False, True)])
            results["convergence"] = rows
            print_convergence(rows)

    if options.save:
        import pickle
        with open(options.save, "wb") as handle:
            pickle.dump(results, handle)
    print(f"run time {time.monotonic() - start:.0f} s")


def duration_run(tones, avg_coup, gain, seed, lengths):
    """Largest loop gain of all tones in every average length, from the end of the usual learning."""
    length = 1 << avg_coup
    loop = FastLoop(tones, seed, AVG_COV, avg_coup, gain)
    for _ in range(LEARN_LENGTHS * length):
        loop.symbol()
    largest = np.empty((lengths, 1))
    for block in range(lengths):
        largest[block, 0] = 20.0 * math.log10(max(loop.symbol()[0].max() for _ in range(length)))
    return {"tones": tones, "avg_coup": avg_coup, "gain": gain, "seed": seed, "block_max": largest}


def compare_block(tones, avg_coup, gain, seed, symbols):
    """The block model from reset as the repeater-loop test at the longest coupling average runs it."""
    from model.tests.test_repeater_loop import held_gain_loops
    loops, _ = held_gain_loops(tones, gain, AVG_COV, avg_coup, symbols, seed)
    return {"model": "block", "loops": loops.astype(np.float32)}


def compare_fast(tones, avg_coup, gain, seed, symbols):
    loop = FastLoop(tones, seed, AVG_COV, avg_coup, gain)
    return {"model": "fast", "loops": np.array([loop.symbol()[0] for _ in range(symbols)], dtype=np.float32)}


def compare_stage(pool, avg_coup, tones=48, gain=0x100, seed=401, lengths=4):
    """Both models over the same symbols on the tones of the repeater-loop test at the longest coupling
    average: the learning of that test (2^(K-2) symbols), then `lengths` average lengths judged."""
    learning = 1 << (avg_coup - 2)
    symbols = learning + (lengths << avg_coup)
    cell = (tones, avg_coup, gain, seed, symbols)
    block, fast = submit_all(pool, [(compare_block, cell, 40 * symbols), (compare_fast, cell, symbols)])
    print()
    print(f"Block model against fast model: {tones} tones, AVG_COV {AVG_COV}, AVG_COUP {avg_coup}, G {gain:#05x} "
          f"held, seed {seed}, {learning} symbols of learning, then {lengths} average lengths judged, by length "
          "and over all.")
    print(f"{'length':>6} {'rms block':>9} {'rms fast':>8} {'difference':>10} {'worst block':>11} {'worst fast':>10} "
          f"{'difference':>10}")
    rows = []
    for index in range(lengths + 1):
        if index < lengths:
            window = slice(learning + (index << avg_coup), learning + ((index + 1) << avg_coup))
            name = f"{index + 1:6d}"
        else:
            window = slice(learning, symbols)
            name = f"{'all':>6}"
        figures = []
        for run in (block, fast):
            power = run["loops"][window].astype(np.float64) ** 2
            figures.append((db_power(float(np.mean(power))), db_power(float(np.max(power)))))
        (rms_b, worst_b), (rms_f, worst_f) = figures
        rows.append({"length": index + 1 if index < lengths else None, "rms": (rms_b, rms_f),
                     "worst": (worst_b, worst_f)})
        print(f"{name} {rms_b:9.2f} {rms_f:8.2f} {rms_b - rms_f:+10.2f} {worst_b:11.2f} {worst_f:10.2f} "
              f"{worst_b - worst_f:+10.2f}")
    return {"block": block, "fast": fast, "rows": rows}


def validation_stage(pool, cells):
    """Worst of a long run against the duration fit of its first JUDGE_LENGTHS average lengths."""
    done = submit_all(pool, [(duration_run, cell, cell[-1] << cell[1]) for cell in cells])
    print()
    print(f"Check of the duration fit: the fit of the first {JUDGE_LENGTHS} average lengths, carried to the whole "
          "run, against the worst measured over the whole run (fast model).")
    print(f"{'K':>2} {'tones':>5} {'G':>5} {'seed':>4} {'lengths':>7} {'seconds':>7} {'fit':>6} {'measured':>8}")
    for row in done:
        first = dict(row, block_max=row["block_max"][:JUDGE_LENGTHS])
        lengths = len(row["block_max"])
        hours = lengths * (1 << row["avg_coup"]) / SYMBOLS_PER_HOUR
        predicted = duration_fit([first], row["avg_coup"], hours)[0]
        print(f"{row['avg_coup']:2d} {row['tones']:5d} {row['gain']:#05x} {row['seed']:4d} {lengths:7d} "
              f"{hours * 3600:7.1f} {predicted:6.1f} {float(row['block_max'].max()):8.1f}")
    return done


def service_stage(pool, cells):
    """Worst loop gain measured over minutes of service, with no extrapolation, and when it first passed
    the limit; the duration fit of the first JUDGE_LENGTHS average lengths is carried to the same time."""
    done = submit_all(pool, [(duration_run, cell, cell[-1] << cell[1]) for cell in cells])
    print()
    print("Minutes of service after learning (fast model): worst of all tones, the time at which it first passed "
          f"{LOOP_LIMIT_DB} dB, and the fit of the first {JUDGE_LENGTHS} average lengths carried to the run's end.")
    print(f"{'K':>2} {'tones':>5} {'G':>5} {'seed':>4} {'seconds':>7} {'fit':>6} {'measured':>8} {'first above':>11}")
    for row in done:
        block_max = row["block_max"][:, 0]
        length_seconds = (1 << row["avg_coup"]) * SYMBOL_SECONDS
        hours = len(block_max) * length_seconds / 3600.0
        first = dict(row, block_max=row["block_max"][:JUDGE_LENGTHS])
        predicted = duration_fit([first], row["avg_coup"], hours)[0]
        above = np.flatnonzero(block_max > LOOP_LIMIT_DB)
        first_above = f"{(above[0] + 1) * length_seconds:9.1f} s" if above.size else "never"
        print(f"{row['avg_coup']:2d} {row['tones']:5d} {row['gain']:#05x} {row['seed']:4d} {hours * 3600:7.1f} "
              f"{predicted:6.1f} {float(block_max.max()):8.1f} {first_above:>11}")
    print_service_hourly(done)
    return done


def print_service_hourly(rows):
    """The duration fit over every block length up to the whole run, both G pooled, carried to the hour."""
    print()
    print("Duration fit over 2 average lengths to the whole run, both G pooled, carried to an hour:")
    print(f"{'K':>2} {'tones':>5} {'seed':>4} {'hourly':>7} {'dB/decade':>9}  worst in D lengths, D = 1, 4, 16, 64, 256, 1024")
    for key in sorted({(row["avg_coup"], row["tones"], row["seed"]) for row in rows}):
        pooled = [row for row in rows if (row["avg_coup"], row["tones"], row["seed"]) == key]
        lengths = min(len(row["block_max"]) for row in pooled)
        fitted = tuple(1 << n for n in range(1, lengths.bit_length()))
        hourly, slope, means = duration_fit(pooled, key[0], 1.0, fitted)
        shown = " / ".join(f"{means[index]:.1f}" for index in (0, 2, 4, 6, 8, 10) if index < len(means))
        print(f"{key[0]:2d} {key[1]:5d} {key[2]:4d} {hourly:7.1f} {slope:9.2f}  {shown}")


def events_stage(pool, k_max):
    tones = 512
    work = []
    for gain in GAINS:
        for seed in SEEDS:
            work.append((held_start, (tones, k_max, gain, seed), 4 << k_max))
            for dwell in (1, 3):
                work.append((stepped_start, (tones, k_max, gain, seed, dwell), 8 << k_max))
            work.append((step_recovery, (tones, k_max, gain, seed), 13 << k_max))
            for antenna in (0, 1):
                work.append((coupling_change, (tones, k_max, gain, seed, antenna), 11 << k_max))
            if k_max != 8:
                work.append((coupling_change, (tones, 8, gain, seed, 0), 11 << 8))
    for avg_coup in sorted({8, k_max}):
        for seed in SEEDS:
            work.append((sigma_decay, (tones, avg_coup, 0x100, seed), 14 << avg_coup))
    done = submit_all(pool, work)
    print()
    print(f"Events at AVG_COUP {k_max}, AVG_COV {AVG_COV}, {tones} tones, fast model. Times in symbols "
          f"({SYMBOL_SECONDS * 1e6:.1f} us each) and ms.")
    print()
    print("Held start: the operating G from reset. peak: largest loop gain of any tone, at symbol; above: symbols "
          "with a tone above -15 dB (above 0 dB); learned: symbols until the worst tone stays at or below -15 dB.")
    print(f"{'G':>5} {'seed':>4} {'peak':>6} {'at':>6} {'above':>6} {'above 0':>7} {'learned':>8} {'ms':>6}")
    for row in (row for row in done if "held" in row):
        print(f"{row['gain']:#05x} {row['seed']:4d} {row['peak']:6.1f} {row['peak_at']:6d} {row['above']:6d} "
              f"{row['above_zero']:7d} {text(row['learned'], '{:8d}')} {text(ms(row['learned']), '{:6.0f}')}")
    print()
    print(f"Stepped start: GAIN_MIN = GAIN_MAX from {STEP_START:#05x} up by {STEP_DB:.0f} dB every dwell, then "
          "the operating G. learned: symbols from reset until the worst tone stays at or below -15 dB.")
    print(f"{'G':>5} {'seed':>4} {'dwell':>6} {'steps':>5} {'reached':>8} {'learned':>8} {'ms':>7} "
          f"{'peak':>6} {'at':>6} {'with G':>6} {'above':>6} {'peak at G':>9}")
    for row in (row for row in done if "dwell" in row):
        print(f"{row['gain']:#05x} {row['seed']:4d} {row['dwell']:6d} {row['steps']:5d} {row['reached']:8d} "
              f"{text(row['learned'], '{:8d}')} {text(ms(row['learned']), '{:7.0f}')} {row['peak']:6.1f} "
              f"{row['peak_at']:6d} {row['peak_gain']:#06x} {row['above']:6d} {row['peak_after']:9.1f}")
    print()
    print(f"Recovery after G steps up by {STEP_DB:.0f} dB onto a settled loop: rms loop gain before, just after "
          f"and settled, symbols until it stays within {RECOVERY_DB} dB of the settled rms.")
    print(f"{'G':>5} {'seed':>4} {'before':>7} {'jump':>6} {'settled':>7} {'recovered':>9}")
    for row in (row for row in done if "recovered" in row):
        print(f"{row['gain']:#05x} {row['seed']:4d} {row['before']:7.1f} {row['jump']:6.1f} {row['settled']:7.1f} "
              f"{row['recovered']:9d}")
    print()
    print("Coupling change on a settled loop: one antenna's coupling up 6 dB and turned 90 degrees. above: "
          "symbols with a tone above -15 dB; learned: symbols until the worst tone stays at or below -15 dB.")
    print(f"{'K':>2} {'G':>5} {'seed':>4} {'antenna':>7} {'before':>7} {'first':>6} {'peak':>6} {'above':>6} "
          f"{'learned':>8} {'ms':>6}")
    for row in sorted((row for row in done if "antenna" in row), key=lambda row: -row["avg_coup"]):
        print(f"{row['avg_coup']:2d} {row['gain']:#05x} {row['seed']:4d} {row['antenna']:7d} {row['before']:7.1f} "
              f"{row['first']:6.1f} "
              f"{row['peak']:6.1f} {row['above']:6d} {text(row['learned'], '{:8d}')} "
              f"{text(ms(row['learned']), '{:6.0f}')}")
    print()
    print("Transmit stopped on a settled loop (G 0x100): sigma_t^2 at the stop (field units) and symbols until "
          "it falls below the solver's floor of 16, median tone and last tone.")
    print(f"{'K':>2} {'seed':>4} {'sigma median':>12} {'sigma max':>9} {'median':>7} {'last':>7} {'ms':>6}")
    for row in (row for row in done if "sigma_median" in row):
        print(f"{row['avg_coup']:2d} {row['seed']:4d} {row['sigma_median']:12.0f} {row['sigma_max']:9.0f} "
              f"{row['median']:7.0f} {row['last']:7d} {ms(row['last']):6.0f}")
    return done


def print_convergence(rows):
    print()
    print("Convergence test of the covariance unit (section Factor ranges) at the factor below, bit-exact unit "
          "model with the factor limit lifted. 8-bit: the unit's dither draw; wide: a draw of K bits.")
    print(f"{'K':>2} {'draw':>6} {'R_ii (dB)':>15} {'p_k (dB)':>15} {'sigma':>6} {'R err':>6} {'p err':>6} "
          f"{'result':>6} {'s':>5}")
    for row in rows:
        draw = "wide" if row["wide"] else "8-bit"
        if "error" in row:
            print(f"{row['factor']:2d} {draw:>6} {row['error']}")
            continue
        print(f"{row['factor']:2d} {draw:>6} {row['r_db'][0]:+7.2f}..{row['r_db'][1]:+5.2f} "
              f"{row['p_db'][0]:+7.2f}..{row['p_db'][1]:+5.2f} {row['sigma_db']:+6.2f} {100 * row['r_error']:5.1f}% "
              f"{100 * row['p_error']:5.1f}% {'pass' if row['passes'] else 'FAIL':>6} {row['seconds']:5.0f}")


if __name__ == "__main__":
    main(sys.argv[1:])
