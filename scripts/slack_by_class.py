#!/usr/bin/env python3
"""Slack of every item of the sign-off's slack check in two runs, side by side: the release's layout and
the ECO's. Reads the report.json that each sign-off run writes in its output folder."""

import argparse
import json
import re
import sys


def slack_items(path):
    with open(path) as stream:
        report = json.load(stream)
    try:
        items = report["checks"]["slack"]["items"]
    except (KeyError, TypeError):
        raise SystemExit(f"slack_by_class.py: {path} has no items of the slack check")
    slacks = {}
    for item in items:
        found = re.match(r"\s*(-?[0-9.]+(?:e-?[0-9]+)?) ns", item["text"])
        if not found:
            raise SystemExit(f"slack_by_class.py: {path}: item {item['name']} has no slack: {item['text']!r}")
        slacks[item["name"]] = float(found.group(1))
    return slacks


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="report.json of the release's sign-off run")
    parser.add_argument("after", help="report.json of the ECO's sign-off run")
    args = parser.parse_args(argv)
    before, after = slack_items(args.before), slack_items(args.after)
    if set(before) != set(after):
        raise SystemExit("slack_by_class.py: the runs have different slack items: "
                         + ", ".join(sorted(set(before) ^ set(after))))
    print(f"{'item (class/mode/corner)':44} {'before ns':>9} {'after ns':>9} {'change':>7}")
    for name in before:
        print(f"{name:44} {before[name]:9.3f} {after[name]:9.3f} {after[name] - before[name]:+7.3f}")
    worst = min(after.values())
    print(f"{len(before)} items, smallest after the change {worst:.3f} ns")


if __name__ == "__main__":
    main(sys.argv[1:])
