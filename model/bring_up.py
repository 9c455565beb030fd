"""Stepped bring-up of the repeater's own loop from reset, with only G written."""

import os

# one thread per run, the runs go in parallel
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[_name] = "1"

import argparse
import math
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from model import sfs_model
from model.loop_fast import FastLoop
from model.own_loop_tail import SYMBOL_SECONDS, STEP_DB, STEP_START, learned_at, step_gains
from model.repeater import LOOP_LIMIT_DB

RESET = sfs_model.Config()
FINAL_GAIN = 0x100
DWELL = 1 << 13                # symbols at each G, the final one included
TONE_COUNTS = (300, 512)
SEEDS = (401, 402, 403)


def bring_up(tones, seed, avg_coup=RESET.avg_coup, final=FINAL_GAIN, dwell=DWELL, last_dwell=None,
             avg_cov=RESET.avg_cov):
    """GAIN_MIN = GAIN_MAX from STEP_START up by STEP_DB every dwell symbols to final, every other
    register at its reset value. Returns the gains, the symbols at each and the worst tone's loop gain
    per symbol (dB)."""
    gains = step_gains(final, STEP_START, STEP_DB)
    dwells = [dwell] * (len(gains) - 1) + [dwell if last_dwell is None else last_dwell]
    loop = FastLoop(tones, seed, avg_cov, avg_coup, gains[0], loading=RESET.loading)
    worst = np.empty(sum(dwells))
    index = 0
    for gain, symbols in zip(gains, dwells):
        loop.gain = gain
        for _ in range(symbols):
            worst[index] = 20.0 * math.log10(loop.symbol()[0].max())
            index += 1
    return gains, dwells, worst


def summary(gains, dwells, worst):
    """Worst tone per step, the symbol from which every tone stays at or below the limit, and the
    learning peak. Symbol 0 goes out at the reset G with nothing received yet, so the peak skips it."""
    edges = np.cumsum([0] + list(dwells))
    steps = [float(worst[start:stop].max()) for start, stop in zip(edges[:-1], edges[1:])]
    peak_at = int(np.argmax(worst[1:])) + 1
    return {"gains": gains, "steps": steps, "learned": learned_at(worst), "peak": float(worst[peak_at]),
            "peak_at": peak_at, "above": int(np.sum(worst > LOOP_LIMIT_DB))}


def run_cell(tones, seed, avg_coup, dwell, last_dwell, avg_cov):
    start = time.monotonic()
    row = summary(*bring_up(tones, seed, avg_coup, FINAL_GAIN, dwell, last_dwell, avg_cov))
    row.update({"tones": tones, "seed": seed, "avg_coup": avg_coup, "avg_cov": avg_cov,
                "seconds": time.monotonic() - start})
    return row


def print_table(rows, dwell, last_dwell):
    gains = rows[0]["gains"]
    print(f"Stepped bring-up, fast model: GAIN_MIN = GAIN_MAX from {STEP_START:#05x} up by {STEP_DB:.0f} dB "
          f"every {dwell} symbols to {FINAL_GAIN:#05x}, held there {last_dwell or dwell} symbols. "
          f"AVG_COV {rows[0]['avg_cov']}, LOADING {RESET.loading}, CTRL {RESET.ctrl}.")
    print("Worst tone's loop gain over each step (dB); learned: symbol from which every tone stays at or "
          f"below {LOOP_LIMIT_DB:.0f} dB; peak: largest loop gain after symbol 0, at symbol; above: symbols "
          f"with a tone above {LOOP_LIMIT_DB:.0f} dB.")
    header = " ".join(f"{gain:#7x}" for gain in gains)
    print(f"{'AVG_COUP':>8} {'tones':>5} {'seed':>4} {header} {'learned':>8} {'ms':>6} {'peak':>6} {'at':>6} "
          f"{'above':>6} {'s':>5}")
    for row in rows:
        steps = " ".join(f"{value:7.1f}" for value in row["steps"])
        learned = "never" if row["learned"] is None else str(row["learned"])
        seconds = "-" if row["learned"] is None else f"{row['learned'] * SYMBOL_SECONDS * 1e3:.1f}"
        print(f"{row['avg_coup']:8d} {row['tones']:5d} {row['seed']:4d} {steps} {learned:>8} {seconds:>6} "
              f"{row['peak']:6.1f} {row['peak_at']:6d} {row['above']:6d} {row['seconds']:5.0f}")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--avg-coup", default=str(RESET.avg_coup),
                        help=f"comma-separated AVG_COUP values (default: the reset value, {RESET.avg_coup})")
    parser.add_argument("--avg-cov", type=int, default=RESET.avg_cov,
                        help=f"AVG_COV (default: the reset value, {RESET.avg_cov})")
    parser.add_argument("--tones", default=",".join(map(str, TONE_COUNTS)))
    parser.add_argument("--seeds", default=",".join(map(str, SEEDS)))
    parser.add_argument("--dwell", type=int, default=DWELL, help="symbols at each G")
    parser.add_argument("--last-dwell", type=int, help="symbols at the final G (default: --dwell)")
    parser.add_argument("--jobs", type=int, default=4, help="runs in parallel, one thread each")
    options = parser.parse_args(argv)
    print(f"command: python3 -m model.bring_up {' '.join(argv)}".rstrip())
    start = time.monotonic()
    cells = [(int(tones), int(seed), int(avg_coup), options.dwell, options.last_dwell, options.avg_cov)
             for avg_coup in options.avg_coup.split(",") for tones in options.tones.split(",")
             for seed in options.seeds.split(",")]
    with ProcessPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        rows = list(pool.map(run_cell, *zip(*cells)))
    print_table(rows, options.dwell, options.last_dwell)
    print(f"run time {time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    main(sys.argv[1:])
