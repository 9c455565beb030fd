#!/usr/bin/env python3
"""Writes a mode's hand-off SDC from the project SDC and the arrivals that the routed database gave it."""

import argparse
import re
import sys

HELPER = "/opt/signoff/sdc.tcl"
TREE_BLOCK = re.compile(r"^if\s*\{\s*\[info exists ::clock_tree_built\]\s*&&\s*\$::clock_tree_built\s*\}\s*\{\s*"
                        r"(?P<body>[^{}]*?)\s*\}$", re.S)
ARRIVAL_SET = re.compile(r"^set\s+(?P<name>\w+)\s+\[at_mean_arrival\s+(?P<clock>\w+)\]$")
PORTS_SET = re.compile(r"^set\s+(?P<name>\w+)\s+\[get_ports\s+(?P<pattern>\{[^{}]*\}|[^\s{}]+)\]$", re.S)
LEFTOVERS = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "{*}")


class Arrivals:
    """One corner's session: the SDC's variables and every register's clock arrival."""

    def __init__(self, path):
        self.path = path
        self.corner = None
        self.arrivals = {}   # variable: (clock, pin)
        self.ports = {}      # variable: set of port names
        self.registers = {}  # clock: {pin: ns}
        self.means = {}      # clock: (ns, registers)
        ended = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.rstrip("\n").split("\t")
                kind = words[0]
                if kind == "corner" and len(words) == 2:
                    self.corner = words[1]
                elif kind == "arrival" and len(words) == 4:
                    self.arrivals[words[1]] = (words[2], words[3])
                elif kind == "ports" and len(words) >= 3:
                    self.ports[words[1]] = set(words[2:])
                elif kind == "register" and len(words) == 4:
                    self.registers.setdefault(words[1], {})[words[2]] = float(words[3])
                elif kind == "mean" and len(words) == 4:
                    self.means[words[1]] = (float(words[2]), int(words[3]))
                elif kind == "end" and len(words) == 1:
                    ended = True
                else:
                    raise ValueError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
        if self.corner is None or not ended:
            raise ValueError(f"{path}: no corner or end line, the session did not finish")
        for clock, _ in self.arrivals.values():
            if clock not in self.means:
                raise ValueError(f"{path}: no mean arrival of {clock}")
        for clock, (mean, count) in self.means.items():
            if len(self.registers.get(clock, {})) != count:
                raise ValueError(f"{path}: {clock} has {len(self.registers.get(clock, {}))} registers, not {count}")

    def offset(self, clock, pin):
        return abs(self.registers[clock][pin] - self.means[clock][0])


def split_commands(text):
    """Yields (kind, text) for each comment line, blank line and whole Tcl command of the SDC."""
    pending = []
    depth = 0
    for line in text.splitlines():
        if not pending:
            stripped = line.strip()
            if not stripped:
                yield "blank", ""
                continue
            if stripped.startswith("#"):
                yield "comment", line.rstrip()
                continue
        pending.append(line.rstrip())
        depth += line.count("{") + line.count("[") - line.count("}") - line.count("]")
        if depth == 0 and not line.rstrip().endswith("\\"):
            yield "command", "\n".join(pending)
            pending = []
    if pending:
        raise ValueError("the SDC ends inside a command")


def port_pattern_matches(pattern, names):
    """Names that a get_ports pattern matches: '*' and '?' are wildcards, brackets are bus indices."""
    found = set()
    for word in pattern.strip("{}").split():
        expression = re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in word) + "$")
        matched = {name for name in names if expression.match(name)}
        if not matched:
            raise ValueError(f"get_ports pattern {word} matches no port of the session")
        found |= matched
    return found


def choose_pins(sessions, clocks):
    """Each clock's reference pin: the register whose largest distance from the mean over all corners is least."""
    chosen = {}
    for clock in clocks:
        pins = set.intersection(*(set(session.registers[clock]) for session in sessions))
        if not pins:
            raise ValueError(f"{clock}: no register is timed at every corner")
        chosen[clock] = min(pins, key=lambda pin: (max(session.offset(clock, pin) for session in sessions), pin))
    return chosen


def arrival_comment(sessions, clocks, chosen):
    corners = ", ".join(session.corner for session in sessions)
    lines = [
        "# CLOCK ARRIVAL",
        "# Port delays count from each clock's mean arrival at its rising-edge registers, macros aside, as at",
        "# sign-off. The sign-off times each corner in a session of its own and takes there the register",
        "# nearest that corner's mean as the reference pin. One file serves every corner here, so the reference",
        "# is the register whose largest distance from the mean over the corners below is least, each corner",
        "# measured alone on the routed database with the hand-off's own extraction. A port's budget then differs",
        "# from the sign-off's by the two registers' distances from the mean at most.",
        f"# Mean arrival and the reference pin's arrival in ns, at {corners}:",
    ]
    for clock in clocks:
        means = ", ".join(f"{session.means[clock][0]:.3f}" for session in sessions)
        pins = ", ".join(f"{session.registers[clock][chosen[clock]]:.3f}" for session in sessions)
        worst = max(session.offset(clock, chosen[clock]) for session in sessions) * 1000
        lines.append(f"#   {clock} ({sessions[0].means[clock][1]} registers): mean {means}; "
                     f"pin {pins}; {worst:.1f} ps off at most")
    return lines


def outside_braces(text):
    """The text without the contents of braces, where Tcl substitutes nothing."""
    kept, depth = [], 0
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def generate(sdc_path, sdc_text, sessions):
    first = sessions[0]
    for session in sessions[1:]:
        if session.arrivals.keys() != first.arrivals.keys() or session.ports != first.ports:
            raise ValueError(f"{session.path} holds other variables or ports than {first.path}")
        if {name: value[0] for name, value in session.arrivals.items()} != \
                {name: value[0] for name, value in first.arrivals.items()}:
            raise ValueError(f"{session.path} holds other clocks than {first.path}")
    all_ports = set().union(*first.ports.values())

    arrival_names, port_patterns = {}, {}
    body = []
    helper_at = None
    for kind, text in split_commands(sdc_text):
        if kind != "command":
            body.append(text)
            continue
        command = " ".join(text.replace("\\\n", " ").split())
        if command == f"source {HELPER}":
            helper_at = len(body)
            continue
        match = ARRIVAL_SET.match(command)
        if match:
            name, clock = match["name"], match["clock"]
            if first.arrivals.get(name, (None,))[0] != clock:
                raise ValueError(f"{sdc_path}: {name} of {clock} was not evaluated by the session")
            arrival_names[name] = clock
            continue
        match = PORTS_SET.match(command)
        if match:
            name = match["name"]
            if name not in first.ports:
                raise ValueError(f"{sdc_path}: the ports of {name} were not evaluated by the session")
            pattern = " ".join(match["pattern"].strip("{}").split())
            if port_pattern_matches(pattern, all_ports) != first.ports[name]:
                raise ValueError(f"{sdc_path}: {name} holds other ports than its pattern {pattern} names")
            port_patterns[name] = pattern
            continue
        match = TREE_BLOCK.match(command)
        if match:
            if " ".join(match["body"].split()) != "set_propagated_clock [all_clocks]":
                raise ValueError(f"{sdc_path}: unexpected commands under clock_tree_built: {match['body']}")
            body.append("set_propagated_clock [all_clocks]")
            continue
        if re.match(r"^(set|if|foreach|proc|source)\s", command):
            raise ValueError(f"{sdc_path}: no plain form for: {command[:80]}")
        body.append(text)

    if helper_at is None:
        raise ValueError(f"{sdc_path}: the SDC does not source {HELPER}")
    unused = (first.arrivals.keys() - arrival_names.keys()) | (first.ports.keys() - port_patterns.keys())
    if unused:
        raise ValueError(f"{sdc_path}: variables evaluated but not set in the SDC: {sorted(unused)}")

    clocks = sorted(set(arrival_names.values()))
    chosen = choose_pins(sessions, clocks)
    words = {name: f"-clock {clock} -reference_pin [get_pins {{{chosen[clock]}}}]"
             for name, clock in arrival_names.items()}

    # A bus index outside braces is command substitution to a plain Tcl reader, so it is braced.
    def substitute(line):
        line = re.sub(r"\{\*\}\$(\w+)", lambda m: words[m[1]] if m[1] in words else m[0], line)
        line = re.sub(r"\$(\w+)", lambda m: f"[get_ports {{{port_patterns[m[1]]}}}]" if m[1] in port_patterns else m[0],
                      line)
        return re.sub(r"\[(get_\w+) ([\w.]+\[[^\]\s]*\])\]", r"[\1 {\2}]", line)

    lines = [f"# Generated by scripts/handoff_sdc.py from {sdc_path} on the routed database; do not edit", ""]
    for index, text in enumerate(body):
        if index == helper_at:
            lines.extend(arrival_comment(sessions, clocks, chosen))
        lines.append(text if text.lstrip().startswith("#") else substitute(text))
    if helper_at == len(body):
        lines.extend(arrival_comment(sessions, clocks, chosen))

    # Blank lines left by the removed commands
    result = []
    for line in lines:
        if line == "" and (not result or result[-1] == ""):
            continue
        result.append(line)
    while result and result[-1] == "":
        result.pop()

    for number, line in enumerate(result, 1):
        if line.lstrip().startswith("#"):
            continue
        plain = outside_braces(line)
        if "$" in plain or re.match(r"\s*source\s", line) or any(word in line for word in LEFTOVERS):
            raise ValueError(f"line {number} of the hand-off SDC is not plain: {line[:100]}")
    return "\n".join(result) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the project SDC of the mode")
    parser.add_argument("--arrivals", nargs="+", required=True, help="one file from each corner's session")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        sessions = [Arrivals(path) for path in args.arrivals]
        with open(args.sdc) as stream:
            text = generate(args.sdc, stream.read(), sessions)
    except (OSError, ValueError, KeyError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
