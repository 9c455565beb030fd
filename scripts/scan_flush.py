#!/usr/bin/env python3
import argparse
import re
import sys

from clock_gates import read_gate_cells

CHAINS = 8
SCAN_DATA_PIN = "SCD"
SCAN_ENABLE_PIN = "SCE"
# Cells that pass a chain's data on unclocked: buffers and delay cells, and inverters.
REPEATERS = [(re.compile(r"_(buf|dlygate|dlyb)"), "A", "X", False), (re.compile(r"_inv_"), "A", "Y", True)]
FLOP_OUTPUTS = [("Q", False), ("Q_N", True)]
FLOP_CLOCK_PIN = "CLK"
# Spare cells are in no chain and behind no gate: their inputs are tied until a metal-only change.
SPARE_PREFIX = "spare_"
SCAN_ENABLE_PORT = "scan_en"


# READERS
def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def read_directions(paths):
    """Pin directions of every cell model, by module name."""
    directions = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for statement in match.group(2).split(";"):
                declaration = re.match(r"\s*(input|output|inout)\b\s*(?:wire|reg)?\s*(\[[^\]]*\])?\s*(.*)", statement, re.S)
                if declaration:
                    for name in declaration.group(3).split(","):
                        if name.strip():
                            pins[name.strip()] = declaration.group(1)
            # ANSI headers declare directions in the port list
            for direction, name in re.findall(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)",
                                              match.group(2).split(";")[0]):
                pins[name] = direction
            directions[match.group(1)] = pins
    return directions


def net_name(expression):
    return expression.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, top):
        self.text = open(path).read()
        body = strip_comments(self.text)
        match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", body, re.S)
        if not match:
            raise ValueError(f"module {top} is not in {path}")
        self.instances = {}
        self.aliases = {}
        for statement in match.group(1).split(";"):
            assign = re.match(r"\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*$", statement)
            if assign:
                self.aliases[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            words = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not words or words.group(1) in ("input", "output", "inout", "wire", "module", "reg"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", words.group(3)):
                if expression:
                    pins[pin] = self.resolve(net_name(expression))
            self.instances[net_name(words.group(2))] = (words.group(1), pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net, seen = self.aliases[net], seen + 1
        return net


# TRACING
class Tracer:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.loads_of = {}
        self.driver_of = {}
        unknown = set()
        for name, (cell, pins) in netlist.instances.items():
            if cell not in directions:
                unknown.add(cell)
                continue
            for pin, net in pins.items():
                if directions[cell].get(pin) == "output":
                    self.driver_of[net] = (name, pin)
                else:
                    self.loads_of.setdefault(net, []).append((name, pin))
        if unknown:
            raise ValueError(f"no cell model for {', '.join(sorted(unknown)[:5])}")
        self.port_of = {}
        for alias, net in netlist.aliases.items():
            self.port_of.setdefault(netlist.resolve(alias), []).append(alias)

    def targets(self, net):
        """Scan data inputs and nets reached from a net through repeaters, with the inversion on the way."""
        found, stack, seen = [], [(net, False)], set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found.append(("NET", current, inverted))
            for inst, pin in self.loads_of.get(current, []):
                cell, pins = self.netlist.instances[inst]
                if pin == SCAN_DATA_PIN:
                    found.append((inst, pin, inverted))
                    continue
                repeater = next((r for r in REPEATERS if r[0].search(cell) and r[1] == pin), None)
                if repeater and repeater[2] in pins:
                    stack.append((pins[repeater[2]], inverted != repeater[3]))
        return found

    def trace(self, index):
        """The flops of one chain in shift order and the chain's inversion, or the reason it breaks."""
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        start_net = self.netlist.resolve(start)
        end_net = self.netlist.resolve(end)
        if start_net not in self.loads_of:
            return None, False, f"{start} reaches no cell"
        members, inverted, net, member_set = [], False, start_net, set()
        while True:
            reached = self.targets(net)
            ending = [t for t in reached if t[0] == "NET" and t[1] == end_net]
            flops = [t for t in reached if t[0] != "NET"]
            if ending and not flops:
                return members, inverted != ending[0][2], None
            if ending or len(flops) != 1:
                where = members[-1] if members else start
                return None, False, f"after {len(members)} flops ({where}) the chain reaches {len(flops)} scan inputs" + \
                    (f" and {end}" if ending else "")
            flop, _, step_inverted = flops[0]
            if flop in member_set:
                return None, False, f"the chain loops back to {flop}"
            members.append(flop)
            member_set.add(flop)
            cell, pins = self.netlist.instances[flop]
            outputs = [(pins[pin], flop_inverted) for pin, flop_inverted in FLOP_OUTPUTS
                       if pin in pins and self.targets_scan(pins[pin], end_net)]
            if len(outputs) != 1:
                return None, False, f"{flop} passes the chain on from {len(outputs)} outputs"
            net, output_inverted = outputs[0]
            inverted = inverted != step_inverted != output_inverted

    def targets_scan(self, net, end_net):
        return any(t[0] != "NET" or t[1] == end_net for t in self.targets(net))

    def source(self, net):
        """The net and driver found back from a net through repeaters; the driver is None at a port or an open."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver_of.get(net)
            if driver is None:
                return net, None
            inst, pin = driver
            cell, pins = self.netlist.instances[inst]
            repeater = next((r for r in REPEATERS if r[0].search(cell) and r[2] == pin), None)
            if repeater is None or repeater[1] not in pins:
                return net, driver
            net = pins[repeater[1]]
        return net, None


# CLOCK GATES
def gate_report(netlist, tracer, gate_cells, chained):
    """Register gates with the flops behind them, and the problems: a test enable not from scan_en, or a
    flop behind a gate in no chain. Gates with no other gate above them are the clock root's."""
    def gate_above(net):
        _, driver = tracer.source(net)
        if driver is None:
            return None
        cell = netlist.instances[driver[0]][0]
        return driver[0] if cell in gate_cells and driver[1] == gate_cells[cell]["out"] else None

    gates = {name: pins for name, (cell, pins) in netlist.instances.items() if cell in gate_cells}
    register_gates = {}
    for name, pins in gates.items():
        roles = gate_cells[netlist.instances[name][0]]
        if gate_above(pins.get(roles["clock"], "")):
            register_gates[name] = roles
    behind = {name: [] for name in register_gates}
    for name, (cell, pins) in netlist.instances.items():
        if cell in gate_cells or FLOP_CLOCK_PIN not in pins or name.startswith(SPARE_PREFIX):
            continue
        gate = gate_above(pins[FLOP_CLOCK_PIN])
        if gate in behind:
            behind[gate].append(name)

    lines, problems = [], []
    scan_enable = netlist.resolve(SCAN_ENABLE_PORT)
    for name in sorted(register_gates):
        roles, pins = register_gates[name], gates[name]
        test_net, _ = tracer.source(pins.get(roles["test"], ""))
        outside = sorted(set(behind[name]) - chained)
        source = SCAN_ENABLE_PORT if test_net == scan_enable else test_net or "nothing"
        lines.append(f"gate {name}: {len(behind[name])} flops, {len(behind[name]) - len(outside)} in chains, "
                     f"test enable from {source}")
        if test_net != scan_enable:
            problems.append(f"gate {name}: the test enable {roles['test']} comes from {source}, not {SCAN_ENABLE_PORT}")
        if not behind[name]:
            problems.append(f"gate {name}: no flop behind it")
        if outside:
            problems.append(f"gate {name}: {len(outside)} flops behind it are in no chain, such as {outside[0]}")
    flops = sum(len(members) for members in behind.values())
    lines.append(f"{len(register_gates)} register gates of {len(gates)} clock gates, {flops} flops behind them")
    return sorted(register_gates), lines, problems


# BAD INPUTS
def break_pin(netlist, instance, pin, value, out_path):
    """Ties one pin of an instance to a constant, in a copy of the netlist."""
    pattern = re.compile(r"(\b\w+\s+\\?" + re.escape(instance) + r"\s*\(.*?\." + pin + r"\s*\()[^()]*?(\))", re.S)
    text, count = pattern.subn(lambda m: m.group(1) + value + m.group(2), netlist.text, count=1)
    if count != 1:
        raise ValueError(f"pin {pin} of {instance} not found")
    with open(out_path, "w") as handle:
        handle.write(text)
    return instance


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist for the shift simulation.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="sfs")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty, for the clock gate cells")
    parser.add_argument("--chains-out", required=True, help="plusargs file with each chain's length and inversion")
    parser.add_argument("--break-chain", nargs=3, metavar=("CHAIN", "PIN", "VALUE"),
                        help="write a copy of the netlist with this pin of one flop of the chain tied, "
                             "or of the first register gate for CHAIN gate")
    parser.add_argument("--broken-out", help="where the broken copy goes")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
        tracer = Tracer(netlist, read_directions(args.models))
        gate_cells = read_gate_cells(args.liberty)
        if not gate_cells:
            raise ValueError("no clock gate cell in the Liberty files")
    except (OSError, ValueError) as error:
        print(f"FAIL scan trace: {error}")
        return 1

    chains, problems = {}, []
    for index in range(CHAINS):
        members, inverted, problem = tracer.trace(index)
        if problem:
            problems.append(f"chain {index}: {problem}")
            print(f"FAIL chain {index}: {problem}")
            continue
        chains[index] = (members, inverted)
        print(f"chain {index}: {len(members)} flops{', inverted' if inverted else ''}, "
              f"{members[0] if members else '-'} to {members[-1] if members else '-'}")

    scan_flops = {n for n, (cell, pins) in netlist.instances.items()
                  if SCAN_DATA_PIN in pins and not n.startswith(SPARE_PREFIX)}
    chained = {f for members, _ in chains.values() for f in members}
    left_out = sorted(scan_flops - chained)
    if left_out and not problems:
        problems.append(f"{len(left_out)} scan flops are in no chain, such as {left_out[0]}")
        print(f"FAIL chains: {problems[-1]}")
    empty = [i for i, (members, _) in chains.items() if not members]
    if empty:
        problems.append(f"chains {empty} hold no flop")
        print(f"FAIL chains: {problems[-1]}")

    with open(args.chains_out, "w") as handle:
        for index, (members, inverted) in sorted(chains.items()):
            handle.write(f"+length{index}={len(members)} +invert{index}={int(inverted)}\n")
        handle.write(f"+chains={len(chains)}\n")
    print(f"{len(chains)} of {CHAINS} chains traced, {len(chained)} of {len(scan_flops)} scan flops in them")

    # A gate that is not held open shows in the shift simulation too, which runs after these problems.
    register_gates, gate_lines, gate_problems = gate_report(netlist, tracer, gate_cells, chained)
    print("\n".join(gate_lines))
    for problem in gate_problems:
        print(f"FAIL {problem}")

    if args.break_chain:
        target, pin, value = args.break_chain
        if target == "gate":
            if not register_gates:
                print("FAIL scan trace: there is no register gate to break")
                return 1
            instance = register_gates[0]
        else:
            index = int(target)
            if index not in chains or not chains[index][0]:
                print(f"FAIL scan trace: chain {index} can't be broken, it was not traced")
                return 1
            instance = chains[index][0][len(chains[index][0]) // 2]
        break_pin(netlist, instance, pin, value, args.broken_out)
        print(f"broken copy: {pin} of {instance} tied to {value} in {args.broken_out}")
    if problems:
        return 1
    return 3 if gate_problems else 0


if __name__ == "__main__":
    sys.exit(main())
