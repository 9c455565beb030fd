#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

EXCEPTION_COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
                      "set_clock_groups", "set_disable_timing")
TOLERANCE = 0.002


class Unreadable(Exception):
    pass


# SDC TEXT
def sdc_reasons(path):
    """The exceptions of the SDC in order, each with the comment block right above it or after it on its line."""
    found = []
    block = []
    previous = "other"
    command = None
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if command is not None:
            command["text"] += " " + stripped.rstrip("\\").strip()
            if not stripped.endswith("\\"):
                command = None
            continue
        if stripped.startswith("#"):
            if previous != "comment":
                block = []
            block.append(stripped.lstrip("#").strip())
            previous = "comment"
            continue
        word = stripped.split()[0] if stripped else ""
        if word not in EXCEPTION_COMMANDS:
            block = []
            previous = "other"
            continue
        body, _, after = stripped.partition(";#")
        entry = {"command": word, "reason": " ".join(block + [after.strip()]).strip(),
                 "text": body.rstrip("\\").strip()}
        found.append(entry)
        if stripped.endswith("\\"):
            command = entry
        previous = "exception"
    return found


# TIMING SESSION OUTPUT
def read_exceptions(path, reasons):
    exceptions = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "exception":
            exceptions.append({"command": words[2], "switches": set(), "objects": {}})
        elif words[0] == "switch":
            exceptions[-1]["switches"].add(words[1])
        elif words[0] == "object" and len(words) == 4:
            exceptions[-1]["objects"].setdefault(words[1], []).append((words[2], words[3]))
        elif words[0] == "object":
            exceptions[-1]["objects"].setdefault("", []).append((words[1], words[2]))
    if [entry["command"] for entry in exceptions] != [entry["command"] for entry in reasons]:
        raise Unreadable(f"the {len(exceptions)} exceptions that the timer read don't match the "
                         f"{len(reasons)} of the SDC text in order")
    for entry, text in zip(exceptions, reasons):
        entry.update(reason=text["reason"], text=text["text"])
    return exceptions


def read_objects(path):
    clocks, registers, data, inputs, outputs, gates = {}, {}, {}, {}, {}, {}
    for line in Path(path).read_text().splitlines():
        kind, clock, name = line.split(" ", 2)
        if kind == "clock":
            clocks[clock] = float(name)
        elif kind == "register":
            registers[name] = clock
        elif kind == "data":
            data[name] = clock
        elif kind == "input":
            inputs[name] = clock
        elif kind == "output":
            outputs[name] = clock
        elif kind == "gate":
            gates[name] = clock
    return clocks, registers, data, inputs, outputs, gates


def read_reach(path):
    reach = {}
    for line in Path(path).read_text().splitlines():
        clock, pin = line.split(" ", 1)
        reach.setdefault(clock, set()).add(pin)
    return reach


PIN_LINE = re.compile(r"^\s*-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)\s+\(")
CLOCK_LINE = re.compile(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)")
BOUND_LINE = re.compile(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+(max_delay|min_delay)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def read_paths(path):
    """One dict a path: start, end pin, launch and capture edge times, bound, slack."""
    text = Path(path).read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        lines = block.splitlines()
        arrival = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
        slack = next((SLACK_LINE.match(line) for line in lines if SLACK_LINE.match(line)), None)
        if arrival is None or slack is None:
            raise Unreadable(f"{path}: a path after {start} has no arrival or slack")
        pins = [PIN_LINE.match(line)[1] for line in lines[:arrival] if PIN_LINE.match(line)]
        launch = [CLOCK_LINE.match(line) for line in lines[:arrival] if CLOCK_LINE.match(line)]
        capture = [CLOCK_LINE.match(line) for line in lines[arrival + 1:] if CLOCK_LINE.match(line)]
        bound = [BOUND_LINE.match(line) for line in lines[arrival + 1:] if BOUND_LINE.match(line)]
        if not pins or not (capture or bound):
            raise Unreadable(f"{path}: the path from {start} names no endpoint or capture edge")
        paths.append({
            "start": start, "end": pins[-1], "slack": float(slack[1]),
            "launch": float(launch[0][1]) if launch else None,
            "capture": float(capture[0][1]) if capture else None,
            "bound": bound[0][2] if bound else None,
        })
    if "Startpoint" not in text and text.strip() and "No paths found" not in text:
        raise Unreadable(f"{path}: no path could be read")
    return paths


# EXCEPTIONS AGAINST PATHS
def names_match(objects, name, clock, registers, inputs, outputs):
    """Whether an exception's object list covers a start or end point."""
    instance = name.rsplit("/", 1)[0]
    for kind, object_name in objects:
        if kind == "Clock" and object_name == clock:
            return True
        if object_name in (name, instance):
            return True
        if name == "*" and (registers.get(object_name) == clock or inputs.get(object_name) == clock
                            or outputs.get(object_name) == clock):
            return True
    return False


def covering(exceptions, delay, start, start_clock, end, end_clock, tables):
    found = []
    for number, entry in enumerate(exceptions, 1):
        switches = entry["switches"]
        if entry["command"] in ("set_max_delay",) and delay != "max":
            continue
        if entry["command"] in ("set_min_delay",) and delay != "min":
            continue
        if entry["command"] in ("set_false_path", "set_multicycle_path"):
            if "-setup" in switches and delay != "max" or "-hold" in switches and delay != "min":
                continue
        if entry["command"] == "set_clock_groups":
            groups = [name for kind, name in entry["objects"].get("-group", []) if kind == "Clock"]
            if start_clock in groups or end_clock in groups:
                found.append(number)
            continue
        if entry["command"] == "set_disable_timing":
            found.append(number)
            continue
        sources = [item for key in ("-from", "-rise_from", "-fall_from") for item in entry["objects"].get(key, [])]
        sinks = [item for key in ("-to", "-rise_to", "-fall_to") for item in entry["objects"].get(key, [])]
        if sources and not names_match(sources, start, start_clock, *tables):
            continue
        if sinks and not names_match(sinks, end, end_clock, *tables):
            continue
        found.append(number)
    return found


# ONE CORNER
def corner_result(folder, reasons):
    folder = Path(folder)
    exceptions = read_exceptions(folder / "exceptions.txt", reasons)
    clocks, registers, data, inputs, outputs, gates = read_objects(folder / "objects.txt")
    reach = read_reach(folder / "reach.txt")
    tables = (registers, inputs, outputs)
    if len(clocks) < 2:
        raise Unreadable(f"{folder}: fewer than two clocks were found")
    if not gates:
        raise Unreadable(f"{folder}: no clock gate was found, not even those of the clock root")
    rows, problems, used = [], [], {}
    for launch in clocks:
        for capture in clocks:
            if launch == capture:
                continue
            ends = {pin for pin in reach.get(launch, set())
                    if capture in (data.get(pin), outputs.get(pin), gates.get(pin))}
            row = {"launch": launch, "capture": capture, "crossing": len(ends),
                   "gates": len(ends & set(gates)), "intended": min(clocks[launch], clocks[capture])}
            for delay in ("max", "min"):
                paths = read_paths(folder / f"{launch}-{capture}.{delay}.rpt")
                timed = {entry["end"] for entry in paths}
                row[f"timed_{delay}"] = len(timed)
                row[f"untimed_{delay}"] = []
                for end in sorted(ends - timed):
                    numbers = covering(exceptions, delay, "*", launch, end, capture, tables)
                    reasoned = [number for number in numbers if exceptions[number - 1]["reason"]]
                    if delay == "min" and reasoned and all(exceptions[n - 1]["command"] == "set_false_path" for n in reasoned):
                        for number in reasoned:
                            used.setdefault(number, set()).add(f"{launch} to {capture} hold, {end}")
                        continue
                    row[f"untimed_{delay}"].append(end)
                    kind = " (gate enable)" if end in gates else ""
                    problems.append(f"{launch} to {capture}: {end}{kind} has no "
                                    f"{'setup' if delay == 'max' else 'hold'} check")
                expected = row["intended"] if delay == "max" else 0.0
                worst = None
                for entry in paths:
                    gap = None if entry["capture"] is None or entry["launch"] is None else entry["capture"] - entry["launch"]
                    if entry["bound"] or gap is None or abs(gap - expected) > TOLERANCE:
                        numbers = covering(exceptions, delay, entry["start"], launch, entry["end"], capture, tables)
                        reasoned = [number for number in numbers if exceptions[number - 1]["reason"]]
                        if not reasoned:
                            shown = entry["bound"] or f"an edge gap of {gap:.3f} ns"
                            problems.append(f"{launch} to {capture}: {entry['end']} is timed by {shown}, "
                                            f"not at {expected:.3f} ns, and no exception gives a reason")
                        for number in reasoned:
                            used.setdefault(number, set()).add(f"{launch} to {capture} {delay}, {entry['end']}")
                        continue
                    if worst is None or entry["slack"] < worst["slack"]:
                        worst = entry
                row[f"worst_{delay}"] = worst
            if ends and row["timed_max"] == 0:
                problems.append(f"{launch} to {capture}: {len(ends)} crossing endpoints and no timed path")
            rows.append(row)
    enables = gate_result(folder, clocks, gates, reach)
    for entry in enables:
        if entry["clock"] not in clocks:
            problems.append(f"{entry['pin']}: no functional clock reaches its gate's clock pin")
    return rows, problems, exceptions, used, enables


def gate_result(folder, clocks, gates, reach):
    """Every gate enable with its clock and, for each clock that reaches it, its worst setup and hold path."""
    worst = {}
    for launch in clocks:
        for delay in ("max", "min"):
            for entry in read_paths(folder / f"gates-{launch}.{delay}.rpt"):
                worst[(entry["end"], launch, delay)] = entry
    enables = []
    for pin in sorted(gates):
        launches = [launch for launch in clocks if pin in reach.get(launch, set())]
        enables.append({"pin": pin, "clock": gates[pin], "launches": [
            (launch, worst.get((pin, launch, "max")), worst.get((pin, launch, "min"))) for launch in launches]})
    return enables


# REPORT
def edge_text(entry):
    if entry is None:
        return "-", "-"
    if entry["launch"] is None or entry["capture"] is None:
        return f"{entry['slack']:.3f}", entry["bound"] or "-"
    return f"{entry['slack']:.3f}", f"{entry['launch']:.3f} -> {entry['capture']:.3f}"


def table(rows):
    head = ("launch", "capture", "intended", "crossing", "gate enables", "timed setup", "timed hold",
            "setup slack", "setup edges", "hold slack", "hold edges", "untimed")
    lines = [head]
    for row in rows:
        setup_slack, setup_edges = edge_text(row["worst_max"])
        hold_slack, hold_edges = edge_text(row["worst_min"])
        lines.append((row["launch"], row["capture"], f"{row['intended']:.3f}", str(row["crossing"]),
                      str(row["gates"]), str(row["timed_max"]), str(row["timed_min"]), setup_slack, setup_edges,
                      hold_slack, hold_edges, str(len(set(row["untimed_max"]) | set(row["untimed_min"])))))
    return aligned(lines)


def gate_table(enables):
    head = ("gate enable", "clock", "launch", "setup slack", "setup edges", "hold slack", "hold edges")
    lines = [head]
    for entry in enables:
        if not entry["launches"]:
            lines.append((entry["pin"], entry["clock"], "none", "-", "-", "-", "-"))
        for launch, setup, hold in entry["launches"]:
            setup_slack, setup_edges = edge_text(setup) if setup else ("untimed", "-")
            hold_slack, hold_edges = edge_text(hold) if hold else ("untimed", "-")
            lines.append((entry["pin"], entry["clock"], launch, setup_slack, setup_edges, hold_slack, hold_edges))
    return aligned(lines)


def aligned(lines):
    head = lines[0]
    widths = [max(len(line[i]) for line in lines) for i in range(len(head))]
    text = ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.insert(1, "  ".join("-" * width for width in widths))
    return text


def main():
    parser = argparse.ArgumentParser(description="Reports the paths between the functional clocks.")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=FOLDER")
    parser.add_argument("--parasitics", action="append", default=[], metavar="NAME=TEXT")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--summary")
    options = parser.parse_args()

    sources = dict(item.split("=", 1) for item in options.parasitics)
    out = [f"Clock crossings of sfs, mode func", f"layout: {options.layout}", f"constraints: {options.sdc}"]
    summary = []
    failed = []
    try:
        reasons = sdc_reasons(options.sdc)
        for item in options.corner:
            name, folder = item.split("=", 1)
            for required in ("exceptions.txt", "objects.txt", "reach.txt"):
                if not (Path(folder) / required).is_file():
                    raise Unreadable(f"{folder}/{required} is missing")
            rows, problems, exceptions, used, enables = corner_result(folder, reasons)
            out += ["", f"CORNER {name}", f"parasitics: {sources.get(name, 'not stated')}",
                    "Times in ns. Edges are the launch and capture edge times of the worst path; the intended gap",
                    "is one period of the faster clock for setup and zero for hold. Gate enables are the enable",
                    "pins of clock gates among the crossing endpoints, each an endpoint of the clock at its gate's",
                    "clock pin.", ""]
            out += table(rows)
            out += ["", f"Clock gate enables, {len(enables)}, with the worst path from each clock that reaches them",
                    "(launch none: the enable is constant or driven from no register or port of these clocks):", ""]
            out += gate_table(enables)
            out += ["", "Untimed crossing endpoints:"]
            untimed = sorted({(row["launch"], row["capture"], pin) for row in rows
                              for pin in row["untimed_max"] + row["untimed_min"]})
            gate_pins = {entry["pin"] for entry in enables}
            out += [f"  {launch} to {capture}: {pin}{' (gate enable)' if pin in gate_pins else ''}"
                    for launch, capture, pin in untimed] or ["  none"]
            out += ["", "Exceptions of the SDC and the crossing paths that they cover:"]
            for number, entry in enumerate(exceptions, 1):
                out.append(f"  {number}. {entry['text']}")
                out.append(f"     reason: {entry['reason'] or 'none given'}")
                covered = sorted(used.get(number, ()))
                out.append(f"     crossing paths covered: {len(covered)}")
                out += [f"       {path}" for path in covered[:8]]
                if len(covered) > 8:
                    out.append(f"       and {len(covered) - 8} more")
            out += ["", "Problems:"] + ([f"  {problem}" for problem in problems] or ["  none"])
            out.append(f"corner {name}: {'FAIL' if problems else 'PASS'}")
            if problems:
                failed.append(name)
            summary.append((name, sources.get(name, ""), rows, len(untimed), len(problems)))
    except (Unreadable, OSError, ValueError, IndexError) as error:
        out += ["", f"ERROR: {error}", "crossing report: FAIL"]
        Path(options.report).write_text("\n".join(out) + "\n")
        print(f"crossing report: FAIL, {error}")
        return 1

    verdict = "FAIL" if failed else "PASS"
    out += ["", f"crossing report: {verdict}"]
    Path(options.report).write_text("\n".join(out) + "\n")
    if options.summary:
        write_summary(options.summary, summary, verdict)
    for name, source, rows, untimed, problems in summary:
        print(f"corner {name} ({source}): {untimed} untimed endpoints, {problems} problems")
        print("\n".join(table(rows)))
    print(f"crossing report: {verdict}")
    return 1 if failed else 0


def write_summary(path, summary, verdict):
    lines = ["Clock crossings", "===============", "",
             "Every path between clk_core, clk_half and clk_qtr in func mode, on the routed layout. The",
             "intended edge gap is one period of the faster clock for setup and zero for hold. Slack and",
             "edge times are in ns, for the worst path of each ordered pair. Gate enables counts the",
             "enable pins of clock gates among the pair's crossing endpoints.", ""]
    for name, source, rows, untimed, problems in summary:
        lines += [f"{name.capitalize()} corner, {source}:", "", ".. list-table::", "   :header-rows: 1", ""]
        head = ("Launch", "Capture", "Endpoints", "Gate enables", "Setup slack", "Setup edges", "Hold slack",
                "Hold edges", "Untimed")
        lines += ["   * - " + head[0]] + [f"     - {cell}" for cell in head[1:]]
        for row in rows:
            setup_slack, setup_edges = edge_text(row["worst_max"])
            hold_slack, hold_edges = edge_text(row["worst_min"])
            cells = (row["launch"], row["capture"], str(row["timed_max"]), str(row["gates"]), setup_slack,
                     setup_edges, hold_slack, hold_edges, str(len(set(row["untimed_max"]) | set(row["untimed_min"]))))
            lines += ["   * - " + cells[0]] + [f"     - {cell}" for cell in cells[1:]]
        lines += ["", f"Untimed crossing endpoints: {untimed}. Problems: {problems}.", ""]
    lines.append(f"Verdict: {verdict}.")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
