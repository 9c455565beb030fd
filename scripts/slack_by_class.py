#!/usr/bin/env python3
"""Slack of every item of the sign-off's slack check, for one run or two side by side, with the clock
gates' setup and hold as classes of their own. Reads the report.json that each sign-off run writes in its
output folder and the timing facts beside it."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

from clock_gates import read_gate_cells

KIT_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
# Gating checks, by the class and side of the timer's checks at a clock gate's pins.
GATING = {("max", "setup"): "gating_setup", ("min", "hold"): "gating_hold"}


def fail(message):
    raise SystemExit(f"slack_by_class.py: {message}")


def slack_items(path):
    try:
        with open(path) as stream:
            items = json.load(stream)["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError, TypeError):
        fail(f"{path} has no items of the slack check")
    slacks = {}
    for item in items:
        found = re.match(r"\s*(-?[0-9.]+(?:e-?[0-9]+)?) ns(?:.*?, (.*))?", item["text"])
        if not found or item["name"].count("/") != 2:
            fail(f"{path}: item {item['name']} has no slack: {item['text']!r}")
        slacks[item["name"]] = (float(found.group(1)), (found.group(2) or "").rsplit(" to ", 1)[-1])
    return slacks


# The sign-off's timer takes an integrated clock gate's checks for ordinary setup and hold, so its
# slack items leave them in with the registers. Its facts list every endpoint's slack and every cell's
# instances, from which the gates' own worst slack is taken.
def gating_items(path, slacks, gate_cells):
    timing = Path(path).parent / "timing"
    items, all_gates = {}, set()
    for mode, corner in dict.fromkeys(tuple(name.split("/")[1:]) for name in slacks):
        facts = timing / mode / corner / "sta.tsv"
        if not facts.is_file():
            fail(f"{facts} is missing, so the gating checks of {mode} at {corner} can't be read")
        gates, ends = set(), {name: [] for name in GATING.values()}
        for line in facts.read_text().splitlines():
            words = line.split("\t")
            if words[0] == "cell" and words[1] in gate_cells:
                gates.update(words[3:])
            elif words[0] == "slack" and (words[1], words[2]) in GATING:
                ends[GATING[(words[1], words[2])]].append((float(words[4]), words[5]))
        for name, entries in ends.items():
            gated = [entry for entry in entries if entry[1].rsplit("/", 1)[0] in gates]
            if gates and not gated:
                fail(f"{facts}: {len(gates)} clock gates and no {name.split('_')[1]} check at any of their pins")
            if gated:
                items[f"{name}/{mode}/{corner}"] = min(gated)
        all_gates |= gates
    return items, all_gates


def run_items(path, gate_cells):
    slacks = slack_items(path)
    gating, gates = gating_items(path, slacks, gate_cells)
    ordered = {}
    for group in dict.fromkeys(name.split("/", 1)[1] for name in slacks):
        for items in (slacks, gating):
            ordered.update((name, entry) for name, entry in items.items() if name.split("/", 1)[1] == group)
    return ordered, gates


def endpoint_text(end, gates):
    return f"{end} (gate)" if end.rsplit("/", 1)[0] in gates else end


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="report.json of a sign-off run, the release's where two are compared")
    parser.add_argument("after", nargs="?", help="report.json of the later sign-off run")
    parser.add_argument("--liberty", nargs="+",
                        default=[os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LIBERTY)],
                        help="cell Liberty, for the clock gate cells")
    args = parser.parse_args(argv)
    try:
        gate_cells = read_gate_cells(args.liberty)
    except OSError as error:
        fail(f"the Liberty can't be read: {error}")
    if not gate_cells:
        fail("no clock gate cell in the Liberty files")

    before, before_gates = run_items(args.before, gate_cells)
    if args.after is None:
        print(f"{'item (class/mode/corner)':44} {'slack ns':>9}  endpoint")
        for name, (slack, end) in before.items():
            print(f"{name:44} {slack:9.3f}  {endpoint_text(end, before_gates)}")
        print(f"{len(before)} items, smallest {min(slack for slack, _ in before.values()):.3f} ns")
        return

    after, after_gates = run_items(args.after, gate_cells)
    if set(before) != set(after):
        fail("the runs have different slack items: " + ", ".join(sorted(set(before) ^ set(after))))
    print(f"{'item (class/mode/corner)':44} {'before ns':>9} {'after ns':>9} {'change':>7}  endpoint after")
    for name in before:
        (old, _), (new, end) = before[name], after[name]
        print(f"{name:44} {old:9.3f} {new:9.3f} {new - old:+7.3f}  {endpoint_text(end, after_gates)}")
    print(f"{len(before)} items, smallest after the change {min(slack for slack, _ in after.values()):.3f} ns")


if __name__ == "__main__":
    main(sys.argv[1:])
