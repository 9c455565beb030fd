#!/usr/bin/env python3
"""Compares the worst slacks that the hand-off SDC gives with the sign-off's, item by item."""

import argparse
import hashlib
import json
import re
import sys

CHECKS = ("setup", "hold", "output_setup", "output_hold", "recovery", "removal")
TOLERANCE = 0.02  # of the period of the mode's first clock
HELPER_WORDS = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built")


class Failure(Exception):
    pass


def read_slack_tables(paths, edits):
    """{(mode, corner): {check: ns}} from the timing sessions, after a case's edits."""
    tables = {}
    for path in paths:
        with open(path) as stream:
            lines = stream.read().splitlines()
        mode = corner = None
        figures = {}
        ended = False
        header = dict(line.split("\t", 1) for line in lines[:2] if "\t" in line)
        lines = apply_edits(lines, header.get("mode"), header.get("corner"), edits)
        for number, line in enumerate(lines, 1):
            words = line.split("\t")
            if words[0] == "mode" and len(words) == 2:
                mode = words[1]
            elif words[0] == "corner" and len(words) == 2:
                corner = words[1]
            elif words[0] == "slack" and len(words) == 5 and re.fullmatch(r"-?\d+\.\d+", words[2]):
                figures[words[1]] = float(words[2])
            elif words[0] == "end" and len(words) == 1:
                ended = True
            else:
                raise Failure(f"unparsed: {path}:{number}: {line[:80]}")
        if mode is None or corner is None or not ended:
            raise Failure(f"unparsed: {path} has no mode, corner or end line")
        if (mode, corner) in tables:
            raise Failure(f"{path} times {mode} at {corner} again")
        tables[mode, corner] = figures
    return tables


def apply_edits(lines, mode, corner, edits):
    for words in edits:
        if words[0] == "shift":
            check, edit_mode, edit_corner = words[1].split("/")
            if (edit_mode, edit_corner) != (mode, corner):
                continue
            for index, line in enumerate(lines):
                fields = line.split("\t")
                if fields[0] == "slack" and fields[1] == check:
                    fields[2] = f"{float(fields[2]) + float(words[2]):.6f}"
                    lines[index] = "\t".join(fields)
        elif words[0] == "drop":
            check, edit_mode, edit_corner = words[1].split("/")
            if (edit_mode, edit_corner) == (mode, corner):
                lines = [line for line in lines if line.split("\t")[:2] != ["slack", check]]
        elif words[0] == "append":
            if words[1] == f"{mode}/{corner}":
                lines = lines + [" ".join(words[2:])]
        else:
            raise Failure(f"unknown edit {words[0]}")
    return lines


def read_signoff(path, inputs):
    with open(path) as stream:
        report = json.load(stream)
    recorded = report.get("inputs", {})
    for name in inputs:
        if name not in recorded:
            raise Failure(f"the sign-off report lists no input {name}")
        digest = hashlib.sha256()
        with open(name, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != recorded[name]:
            raise Failure(f"{name} has changed since the sign-off run")
    figures = {}
    for item in report["checks"]["slack"]["items"]:
        match = re.match(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns", item["text"])
        if match:
            figures[item["name"]] = float(match[1])
    return figures


def first_period(path):
    with open(path) as stream:
        text = stream.read()
    for word in HELPER_WORDS:
        if word in text:
            raise Failure(f"helper: {path} names {word}, so it does not stand alone")
    for line in text.splitlines():
        match = re.match(r"\s*create_clock\s.*-period\s+(\S+)", line)
        if match:
            return float(match[1])
    raise Failure(f"{path} creates no clock")


def compare(tables, signoff, periods, modes, corners):
    rows, failed = [], []
    for mode in modes:
        tolerance = TOLERANCE * periods[mode]
        for corner in corners:
            table = tables.get((mode, corner))
            for check in CHECKS:
                name = f"{check}/{mode}/{corner}"
                ours = None if table is None else table.get(check)
                theirs = signoff.get(name)
                if ours is None or theirs is None:
                    verdict = "missing " + ("hand-off" if ours is None else "sign-off")
                    difference = None
                else:
                    difference = ours - theirs
                    verdict = "pass" if abs(difference) <= tolerance else "FAIL"
                if verdict != "pass":
                    failed.append(name)
                rows.append((mode, corner, check, ours, theirs, difference, tolerance, verdict))
    return rows, failed


def format_table(rows):
    def number(value):
        return "-" if value is None else f"{value:.4f}".replace("-0.0000", "0.0000")

    head = ("mode", "corner", "check", "hand-off ns", "sign-off ns", "difference", "tolerance", "verdict")
    body = [(mode, corner, check, number(ours), number(theirs), number(difference), f"{tolerance:.4f}", verdict)
            for mode, corner, check, ours, theirs, difference, tolerance, verdict in rows]
    widths = [max(len(row[column]) for row in [head] + body) for column in range(len(head))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in [head] + body)


def read_case(path):
    expect, edits = None, []
    with open(path) as stream:
        for line in stream:
            words = line.strip().lstrip("#").split()
            if words[:1] == ["expect"]:
                expect = words[1]
            elif not path.endswith(".sdc") and words and not line.lstrip().startswith("#"):
                edits.append(words)
    if expect is None:
        raise Failure(f"case {path} names no expected failure")
    return expect, edits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--input", action="append", default=[],
                        help="a file that must be as the sign-off read it (its sum in the report)")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=PATH of each mode's hand-off SDC")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--slack", nargs="*", default=[], help="the tables of the timing sessions")
    parser.add_argument("--table", help="file for the comparison table")
    parser.add_argument("--case", help="a bad case: edits of the tables and the item that must then fail")
    args = parser.parse_args()

    try:
        expect, edits = read_case(args.case) if args.case else (None, [])
        sdcs = dict(entry.split("=", 1) for entry in args.sdc)
        periods = {mode: first_period(path) for mode, path in sdcs.items()}
        signoff = read_signoff(args.report, args.input)
        tables = read_slack_tables(args.slack, edits)
        rows, failed = compare(tables, signoff, periods, list(sdcs), args.corners)
    except (OSError, KeyError, ValueError, json.JSONDecodeError, Failure) as error:
        message = str(error) if isinstance(error, Failure) else f"error: {error}"
        rows, failed = [], [message]
        print(f"hand-off SDC timing: FAIL, {message}")
    else:
        text = format_table(rows)
        print(text)
        if args.table:
            with open(args.table, "w") as stream:
                stream.write(text + "\n")
        verdict = "PASS" if not failed else f"FAIL, {len(failed)} of {len(rows)} items: {' '.join(failed)}"
        print(f"hand-off SDC timing: {verdict}")

    if args.case:
        good = any(name == expect or name.startswith(expect + ":") for name in failed)
        print(f"{'PASS' if good else 'FAIL'} case {args.case}: {expect} fails")
        return 0 if good else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
