"""Loop gain in the repeater's own loop with the weights learning, at fixed G."""

import os

# one thread per run, the runs go in parallel
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[_name] = "1"

import argparse
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from model import gain as gain_model
from model import sfs_model
from model.repeater import LOOP_LIMIT_DB, RepeaterLoop, db, rule_reading

SEED = 401
GAINS = (0x010, 0x040, 0x100, 0x400)
TONE_COUNTS = (300, 512)
AVERAGES = ((4, 4, 200), (6, 6, 400), (8, 8, 1000))     # AVG_COV, AVG_COUP, symbols
# AVG_COV and AVG_COUP apart, at GAIN_MAX: tones, AVG_COV, AVG_COUP, G, symbols
APART = ((300, 4, 8, 0x400, 1000), (300, 8, 4, 0x400, 200))
TAIL = 100                     # last symbols of a candidate run that are judged
READ_SHIFTS = (-2, 0, 2)       # coherent reads, factor 2^-(AVG_COUP + shift)

# candidate rule runs: tones, AVG_COV, AVG_COUP, CTRL, GAIN_MIN, GAIN_STEP, symbols
CANDIDATES = ((300, 4, 4, 0, 0x010, 0x010, 300), (300, 8, 8, 0, 0x010, 0x010, 1000),
              (300, 8, 8, 0, 0x100, 0x010, 1000), (300, 8, 8, 0, 0x100, 0x001, 1500),
              (32, 4, 8, 1, 0x010, 0x010, 1000))


def rms(values):
    return float(np.sqrt(np.mean(np.abs(np.asarray(values)) ** 2)))


def learned_at(values, limit=LOOP_LIMIT_DB):
    """First symbol from which every later value is at or below the limit, None if the last is above."""
    above = [n for n, value in enumerate(values) if value > limit]
    if not above:
        return 0
    return above[-1] + 1 if above[-1] + 1 < len(values) else None


class CoherentReads:
    """y s* and |s|^2 of every tone averaged over symbols, with the factor 2^-shift.
    A tone counts while its average |s|^2 is at least 64 and a quarter of the mean."""

    def __init__(self, tone_count, shift):
        self.shift = shift
        self.products = np.zeros(tone_count, dtype=complex)
        self.powers = np.zeros(tone_count)

    def update(self, outputs, sent):
        factor = 2.0 ** -self.shift
        self.products += (outputs * np.conj(sent) - self.products) * factor
        self.powers += (np.abs(sent) ** 2 - self.powers) * factor

    def residuals(self):
        """r = |avg y s*| / (4 avg |s|^2) of the counting tones."""
        counts = (self.powers >= gain_model.B_FLOOR) & (4.0 * self.powers >= np.mean(self.powers))
        return np.abs(self.products[counts]) / (4.0 * self.powers[counts])


class CoherentGain:
    """Candidate rule: the present target, limit and step, from the largest coherent residual."""

    def __init__(self, tone_count, shift, gain_min, gain_max, gain_step, weights_frozen=False):
        self.reads = CoherentReads(tone_count, shift)
        self.k = (gain_model.K_MANTISSA if weights_frozen else gain_model.K_MARGIN) / 2.0 ** 14
        self.gain_min = gain_min
        self.gain_max = gain_max
        self.gain_step = gain_step
        self.gain = gain_model.RESET_GAIN
        self.previous_target = gain_model.GAIN_FULL
        self.outputs = []
        self.sent = []

    def beat(self, y, s):
        self.outputs.append(complex(*y))
        self.sent.append(complex(*s))

    def symbol_end(self):
        # the new G applies from the next symbol's first beat, without the block's GAIN_DELAY
        self.reads.update(np.array(self.outputs), np.array(self.sent))
        self.outputs = []
        self.sent = []
        residuals = self.reads.residuals()
        if residuals.size == 0:
            self.gain = self.gain_min
            return
        largest = float(np.max(residuals))
        target = gain_model.GAIN_FULL if largest == 0.0 else min(int(256.0 * self.k / largest),
                                                                 gain_model.GAIN_FULL)
        limit = min(target, self.previous_target)
        self.previous_target = target
        self.gain = max(min(limit, self.gain + self.gain_step, self.gain_max), self.gain_min)


def fixed_gain_run(tone_count, avg_cov, avg_coup, gain, symbols, seed=SEED):
    writes = [(sfs_model.ADDR_AVG_COV, avg_cov), (sfs_model.ADDR_AVG_COUP, avg_coup),
              (sfs_model.ADDR_GAIN_MIN, gain), (sfs_model.ADDR_GAIN_MAX, gain)]
    loop = RepeaterLoop(tone_count, writes, seed)
    reads = [CoherentReads(tone_count, avg_coup + shift) for shift in READ_SHIFTS]
    donor_e0 = rms(loop.donor_path[:, 0])

    loop_rms, loop_max, rule, donor, coherent = [], [], [], [], []
    settled = []
    for _ in range(symbols):
        symbol = loop.symbol()
        for read in reads:
            read.update(symbol.outputs, symbol.sent)
        loop_rms.append(db(rms(symbol.loops)))
        loop_max.append(db(float(np.max(symbol.loops))))
        reading = rule_reading(symbol.end)
        rule.append(None if reading is None else db(gain / 256.0 * reading))
        donor.append(rms(symbol.donors))
        coherent.append([db(gain / 256.0 * float(np.max(values))) if values.size else None
                         for values in (read.residuals() for read in reads)])
        settled.append(symbol.loops)
    tail = symbols // 2
    settled = np.concatenate(settled[-tail:])

    readings = [value for value in rule[-tail:] if value is not None]
    return {
        "tones": tone_count, "avg_cov": avg_cov, "avg_coup": avg_coup, "gain": gain, "symbols": symbols,
        "rms": db(rms(settled)), "worst": db(float(np.max(settled))),
        "rule": float(np.median(readings)) if readings else None,
        "above": sum(1 for value in loop_max[-tail:] if value > LOOP_LIMIT_DB),
        "donor": db(rms(donor[-tail:]) / donor_e0),
        "coherent": [float(np.median([row[n] for row in coherent[-tail:] if row[n] is not None]))
                     if any(row[n] is not None for row in coherent[-tail:]) else None
                     for n in range(len(READ_SHIFTS))],
        "peak": max(loop_max[1:]),
        "learn_rms": learned_at(loop_rms), "learn_worst": learned_at(loop_max),
    }


def candidate_run(tone_count, avg_cov, avg_coup, ctrl, gain_min, gain_step, symbols, seed=SEED):
    config = sfs_model.Config()
    rule = CoherentGain(tone_count, avg_coup, gain_min, config.gain_max, gain_step, weights_frozen=ctrl & 1)
    writes = [(sfs_model.ADDR_AVG_COV, avg_cov), (sfs_model.ADDR_AVG_COUP, avg_coup),
              (sfs_model.ADDR_CTRL, ctrl)]
    loop = RepeaterLoop(tone_count, writes, seed, gain_rule=rule)
    donor_e0 = rms(loop.donor_path[:, 0])
    gains, loop_max, donor = [], [], []
    for _ in range(symbols):
        symbol = loop.symbol()
        gains.append(rule.gain)
        loop_max.append(db(float(np.max(symbol.loops))))
        donor.append(rms(symbol.donors))
    return {
        "tones": tone_count, "avg_cov": avg_cov, "avg_coup": avg_coup, "ctrl": ctrl, "gain_min": gain_min,
        "gain_step": gain_step, "symbols": symbols, "gains": gains, "loop_max": loop_max,
        "donor": db(rms(donor[-TAIL:]) / donor_e0),
    }


def text(value, form="{:6.1f}"):
    return "     -" if value is None else form.format(value)


def symbols_text(value):
    return "never" if value is None else str(value)


def print_table(results):
    print("Fixed G (GAIN_MIN = GAIN_MAX), weights learning. Loop gain G |w^H h| per tone over the "
          "second half of each run, in dB.")
    print("above: symbols of the second half with a tone above -15 dB. rule: median G r_max of the "
          "gain unit. donor: rms |w^H a| against e0.")
    print("coh+n: median of the largest G r read coherently with the factor 2^-(AVG_COUP + n). "
          "peak: largest loop gain of the run from symbol 1.")
    print("learned: first symbol from which the loop gain stays at or below -15 dB (rms, worst).")
    header = (f"{'tones':>5} {'AVG_COV':>7} {'AVG_COUP':>8} {'G':>5} {'symbols':>7} {'rms':>6} {'worst':>6} "
              f"{'above':>5} {'rule':>6} {'donor':>6} " + " ".join(f"{f'coh{shift:+d}':>6}" for shift in READ_SHIFTS)
              + f" {'peak':>6} {'learned':>12}")
    print(header)
    for row in results:
        learned = f"{symbols_text(row['learn_rms'])}, {symbols_text(row['learn_worst'])}"
        print(f"{row['tones']:5d} {row['avg_cov']:7d} {row['avg_coup']:8d} {row['gain']:#05x} {row['symbols']:7d} "
              f"{row['rms']:6.1f} {row['worst']:6.1f} {row['above']:5d} {text(row['rule'])} {row['donor']:6.1f} "
              + " ".join(text(value) for value in row["coherent"]) + f" {row['peak']:6.1f} {learned:>12}")


def print_candidates(results):
    print()
    print("Candidate rule: G from the largest |avg y s*| / (4 avg |s|^2) of the counting tones, averaged "
          "with the factor 2^-AVG_COUP,")
    print(f"target -18 dB (-15 dB with FREEZE_WEIGHTS), GAIN_MAX 0x400. G and the largest loop gain per "
          f"symbol over the last {TAIL} symbols and over the whole run from symbol 1.")
    print(f"{'tones':>5} {'AVG_COV':>7} {'AVG_COUP':>8} {'CTRL':>4} {'GAIN_MIN':>8} {'STEP':>5} {'symbols':>7} "
          f"{'G, last':>11} {'G max':>6} {'worst, last':>16} {'worst':>6} {'donor':>6}")
    for row in results:
        gains = row["gains"][-TAIL:]
        last = row["loop_max"][-TAIL:]
        print(f"{row['tones']:5d} {row['avg_cov']:7d} {row['avg_coup']:8d} {row['ctrl']:4d} {row['gain_min']:#8x} "
              f"{row['gain_step']:#5x} {row['symbols']:7d} {f'{min(gains):#05x}..{max(gains):#05x}':>11} "
              f"{max(row['gains']):#6x} {f'{min(last):.1f}..{max(last):.1f}':>16} "
              f"{max(row['loop_max'][1:]):6.1f} {row['donor']:6.1f}")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4, help="runs in parallel, one thread each (at most 4)")
    parser.add_argument("--no-candidates", action="store_true", help="leave out the candidate rule runs")
    options = parser.parse_args(argv)
    jobs = max(1, min(options.jobs, 4))

    start = time.monotonic()
    print(f"command: python3 -m model.loop_gain_table {' '.join(argv)}".rstrip())
    print(f"seed {SEED}, bit-exact block model, every beat, {jobs} runs in parallel")
    runs = [(tones, avg_cov, avg_coup, gain, symbols)
            for tones in TONE_COUNTS for avg_cov, avg_coup, symbols in AVERAGES for gain in GAINS]
    runs += list(APART)
    candidates = [] if options.no_candidates else list(CANDIDATES)

    # longest runs first
    work = [(fixed_gain_run, row) for row in runs] + [(candidate_run, row) for row in candidates]
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for n in sorted(range(len(work)), key=lambda n: -work[n][1][0] * work[n][1][-1]):
            function, row = work[n]
            futures[n] = pool.submit(function, *row)
        done = [futures[n].result() for n in range(len(work))]
    results = done[:len(runs)]
    trial_results = done[len(runs):]

    print_table(results)
    if trial_results:
        print_candidates(trial_results)
    print(f"run time {time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    main(sys.argv[1:])
