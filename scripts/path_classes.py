#!/usr/bin/env python3
"""Worst setup and hold slack by path class, from the timing facts of one sign-off run or two side by side."""

import argparse
import re
import sys
from pathlib import Path

SETUP_CORNER = "slow_1p08V_125C"
HOLD_CORNER = "fast_1p32V_m40C"
MODES = ("func", "shift")
RESET_PORTS = ("rst_n", "s_axi_aresetn")
GATE_CELLS = ("sg13g2_lgcp_1", "sg13g2_slgcp_1")

# CLASSES
# The first class whose pattern matches the endpoint (or the startpoint, where named) takes the path.
UNIT_CLASSES = [
    ("covariance blend and field", r"^u_cov\.(u_blend_[ab]\.|off_field|diagonal|coupling_value|sigma\b|sigma\[)"),
    ("covariance other", r"^u_cov\."),
    ("solver reciprocal", r"^u_solver\..*(u_recip|recip_)"),
    ("solver multipliers and accumulators", r"^u_solver\..*(u_mult|\.acc_)"),
    ("solver operand select", r"^u_solver\..*operand_"),
    ("solver other", r"^u_solver\."),
    ("combiner", r"^u_combiner\."),
    ("gain", r"^u_gain\."),
    ("register port", r"^u_regs\."),
    ("ingress", r"^u_ingress\."),
    ("egress", r"^u_egress\."),
    ("clock and reset", r"^u_clkgen\."),
    ("spares", r"^spare_"),
]


def fail(message):
    raise SystemExit(f"path_classes.py: {message}")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def read_facts(path):
    if not path.is_file():
        fail(f"{path} is missing")
    slacks, sinks, gates, macro_clock = [], {}, set(), {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] == "slack":
            if len(words) < 7:
                fail(f"{path}:{number}: a slack line without its start point")
            try:
                slack = float(words[4])
            except ValueError:
                fail(f"{path}:{number}: slack {words[4]!r} is not a number")
            slacks.append((words[1], words[2], slack, words[5], words[6]))
        elif words[0] == "sink" and len(words) >= 3:
            sinks[instance(words[2])] = words[1]
        elif words[0] == "cell" and words[1] in GATE_CELLS:
            gates.update(words[3:])
    if not slacks:
        fail(f"{path} has no slack lines")
    return slacks, sinks, gates


def classify(side, check, end, start, sinks, gates):
    if check in ("recovery", "removal"):
        return "reset clear from the ports" if start in RESET_PORTS else "reset release inside"
    if "/" not in start:
        return "input ports"
    if "/" not in end:
        return "output ports"
    if "/A_DOUT" in start:
        return "SRAM reads"
    if ".u_macro/" in end:
        return "SRAM address, data and enables"
    if instance(end) in gates:
        return "clock gate enables"
    launch, capture = sinks.get(instance(start)), sinks.get(instance(end))
    if launch and capture and launch != capture:
        return f"crossing {launch} to {capture}"
    for name, pattern in UNIT_CLASSES:
        if re.search(pattern, end):
            return name
    return "other"


def worst_by_class(run, mode):
    table = {}
    for side, corner, checks in (("setup", SETUP_CORNER, ("setup", "recovery", "output setup")),
                                 ("hold", HOLD_CORNER, ("hold", "removal", "output hold"))):
        slacks, sinks, gates = read_facts(Path(run) / "timing" / mode / corner / "sta.tsv")
        for kind, check, slack, end, start in slacks:
            if check not in checks and f"{check}" not in checks:
                continue
            name = classify(side, check, end, start, sinks, gates)
            entry = table.setdefault(name, {})
            if side not in entry or slack < entry[side][0]:
                entry[side] = (slack, end, start)
    return table


def slack_text(entry, side):
    return f"{entry[side][0]:8.3f}" if side in entry else f"{'':>8}"


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="output folder of a sign-off run")
    parser.add_argument("after", nargs="?", help="output folder of a later run, shown beside the first")
    parser.add_argument("--paths", action="store_true", help="name each class's worst setup path")
    args = parser.parse_args(argv)

    for mode in MODES:
        before = worst_by_class(args.run, mode)
        after = worst_by_class(args.after, mode) if args.after else None
        names = sorted(set(before) | set(after or {}), key=lambda name: min(
            entry["setup"][0] for entry in (before.get(name, {}), (after or {}).get(name, {})) if "setup" in entry)
            if any("setup" in entry for entry in (before.get(name, {}), (after or {}).get(name, {}))) else 99.0)
        print(f"mode {mode}: worst setup at {SETUP_CORNER}, worst hold at {HOLD_CORNER}, ns")
        header = f"  {'class':44} {'setup':>8} {'hold':>8}"
        if after is not None:
            header += f" {'setup':>8} {'hold':>8}   (before, after)"
        print(header)
        for name in names:
            old, new = before.get(name, {}), (after or {}).get(name, {})
            line = f"  {name:44} {slack_text(old, 'setup')} {slack_text(old, 'hold')}"
            if after is not None:
                line += f" {slack_text(new, 'setup')} {slack_text(new, 'hold')}"
            print(line)
            shown = new if after is not None else old
            if args.paths and "setup" in shown:
                print(f"      {shown['setup'][2]} -> {shown['setup'][1]}")
        print()


if __name__ == "__main__":
    main(sys.argv[1:])
