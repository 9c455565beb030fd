#!/usr/bin/env python3
"""Edits that carry the changed registers' logic from a new synthesized netlist into a routed design.

For every register whose logic changed, the cone of gates in front of its D pin is copied from the new
netlist, back to registers, macro outputs and ports, which are found in the routed design by name. A
register that the routed design lacks is added as a scan flop, clocked and reset like the register
next to it in the name, and joined to the scan chain just ahead of that register. The old gates are not
removed here: the layout stage sweeps whatever no longer drives anything."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    """u_cov.sigma[0]$_DFFE_PN0P_ -> u_cov.sigma[0]"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as stream:
            text = stream.read()
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in outputs:
                sys.exit(f"eco_patch.py: no Liberty view of {master}")
            name = plain(name)
            pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name in self.cells:
            if name != register_name(name):
                self.registers[register_name(name)] = name


def liberty_outputs(paths):
    """Output pins of every cell, and the Boolean function of each combinational output."""
    outputs = defaultdict(set)
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs[cell]
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    expression = found.group(1)
                    if re.fullmatch(r"[\w!*+^() ]+", expression) and "int_" not in expression \
                            and expression not in ("IQ", "IQN"):
                        python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                        functions[(cell, pin)] = python
    return outputs, functions


PATTERNS = 4096


class Simulation:
    """Bit-parallel values of nets under random leaf values: each value is an integer of PATTERNS bits.
    Leaves (register outputs, macro outputs, ports, clock gates) take their value from a shared table,
    keyed by register name, macro pin or port, so that both netlists see the same patterns."""

    def __init__(self, netlist, functions, outputs, leaf_values):
        self.netlist = netlist
        self.functions = functions
        self.outputs = outputs
        self.leaf_values = leaf_values
        self.values = {}
        self.depth = {}
        self.mask = (1 << PATTERNS) - 1
        self.compiled = {}

    def leaf_key(self, net):
        if net in self.netlist.ports:
            return ("port", net)
        if net not in self.netlist.driver:
            return ("undriven", net)
        cell, pin = self.netlist.driver[net]
        master = self.netlist.cells[cell][0]
        if (master, pin) in self.functions:
            return None
        if cell != register_name(cell):
            return ("register", register_name(cell), pin)
        return ("cell", cell, pin)

    def leaf(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = random_bits()
        return self.leaf_values[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = self.leaf(key)
                self.depth[current] = 0
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            inputs = {p: n for p, n in pins.items() if p not in self.outputs[master]}
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            expression = self.functions[(master, pin)]
            function = self.compiled.get(expression)
            if function is None:
                function = self.compiled[expression] = compile(expression, expression, "eval")
            names = {p: self.values[n] for p, n in inputs.items()}
            if expression in ("0", "1"):
                result = self.mask if expression == "1" else 0
            else:
                result = eval(function, {}, names) & self.mask
            self.values[current] = result
            self.depth[current] = 1 + max((self.depth[n] for n in inputs.values()), default=0)
            stack.pop()
        return self.values[net]


_random = None


def random_bits():
    global _random
    if _random is None:
        import random
        _random = random.Random(20261221)
    return _random.getrandbits(PATTERNS)


def is_flop(master):
    return "df" in master or master.startswith("sg13g2_dl")


def is_macro(master):
    return master.startswith("RM_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="changed and added registers, from eco_endpoints.py")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scan-map", required=True, help="FLOP:SCAN_FLOP pairs, as the scan stage swaps them")
    parser.add_argument("--prefix", default="eco_", help="put before the last part of each new cell and net name")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    outputs, functions = liberty_outputs(args.lib)
    new = Netlist(args.new, outputs)
    routed = Netlist(args.routed, outputs)
    scan_map = dict(pair.split(":") for pair in args.scan_map.split())

    # ENDPOINTS
    changed, added = [], []
    with open(args.endpoints) as stream:
        for line in stream:
            kind, what, name = line.split()
            if what != "register":
                sys.exit(f"eco_patch.py: {kind} {what} {name}: only registers are handled")
            if kind == "removed":
                sys.exit(f"eco_patch.py: register {name} is removed by the change")
            if name not in new.registers:
                sys.exit(f"eco_patch.py: register {name} is not in the new netlist")
            (changed if name in routed.registers else added).append(name)

    def new_name(name):
        # brackets would make the new net a bit of a bus in the written netlist
        head, dot, tail = name.rpartition(".")
        tail = tail.replace("[", "_").replace("]", "_")
        return f"{head}{dot}{args.prefix}{tail.lstrip('_')}"

    # CONES
    # Walk back from each D pin through gates of the new netlist. Registers, macros and ports end the walk.
    cone = set()
    leaves = {}
    pending = [new.cells[new.registers[name]][1]["D"] for name in changed + added]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if new.ports.get(net) == "input":
            leaves[net] = ("port", net)
            continue
        if net not in new.driver:
            sys.exit(f"eco_patch.py: net {net} of the new netlist has no driver")
        cell, pin = new.driver[net]
        master, pins = new.cells[cell]
        if is_flop(master):
            leaves[net] = ("register", register_name(cell), pin)
            continue
        if is_macro(master):
            leaves[net] = ("macro", cell, pin)
            continue
        cone.add(cell)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                pending.append(input_net)

    # CUT POINTS
    # A net of the cone that the routed design already has, by its values under random patterns, is
    # taken from there, and the walk stops at it. A register whose D value the routed design already
    # gives is not changed. Constant nets are never matched, and the final equivalence proof checks
    # every match.
    leaf_values = {}
    routed_values = Simulation(routed, functions, outputs, leaf_values)
    new_values = Simulation(new, functions, outputs, leaf_values)
    cone_nets = set()
    for cell in cone:
        master, pins = new.cells[cell]
        cone_nets.update(n for p, n in pins.items() if p in outputs[master])
    for name in changed:
        cone_nets.add(new.cells[new.registers[name]][1]["D"])
    signatures = {}
    for net in routed.driver:
        # a port's own net stays the port's
        if net in routed.ports:
            continue
        master = routed.cells[routed.driver[net][0]][0]
        if (master, routed.driver[net][1]) not in functions:
            continue
        value = routed_values.value(net)
        if value in (0, routed_values.mask):
            continue
        # the net nearest its registers, rather than a copy further down a chain of buffers or inverters
        depth = routed_values.depth[net]
        if value not in signatures or depth < signatures[value][1]:
            signatures[value] = (net, depth)
    cuts = {}
    for net in cone_nets:
        value = new_values.value(net)
        if value not in (0, new_values.mask) and value in signatures:
            cuts[net] = signatures[value][0]
    unchanged = [name for name in changed if new_values.value(new.cells[new.registers[name]][1]["D"])
                 == routed_values.value(routed.cells[routed.registers[name]][1]["D"])]
    changed = [name for name in changed if name not in unchanged]
    print(f"cut points {len(cuts)} of {len(cone_nets)} cone nets; registers whose D value is unchanged "
          f"{len(unchanged)}")

    cone = set()
    leaves = {}
    pending = [new.cells[new.registers[name]][1]["D"] for name in changed + added]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in cuts:
            leaves[net] = ("routed", cuts[net])
            continue
        if new.ports.get(net) == "input":
            leaves[net] = ("port", net)
            continue
        cell, pin = new.driver[net]
        master, pins = new.cells[cell]
        if is_flop(master):
            leaves[net] = ("register", register_name(cell), pin)
            continue
        if is_macro(master):
            leaves[net] = ("macro", cell, pin)
            continue
        cone.add(cell)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                pending.append(input_net)

    # LEAVES IN THE ROUTED DESIGN
    def routed_net(leaf):
        if leaf[0] == "routed":
            return leaf[1]
        if leaf[0] == "port":
            net = leaf[1]
            loads = routed.loads.get(net, [])
            # an input port drives its own buffer, whose output the logic reads
            if len(loads) == 1 and routed.cells[loads[0][0]][0].startswith("sg13g2_buf"):
                buffer_master, buffer_pins = routed.cells[loads[0][0]]
                return [n for p, n in buffer_pins.items() if p in outputs[buffer_master]][0]
            return net
        if leaf[0] == "register":
            if leaf[1] in added:
                return new_name(new.cells[new.registers[leaf[1]]][1][leaf[2]])
            if leaf[1] not in routed.registers:
                sys.exit(f"eco_patch.py: register {leaf[1]} is not in the routed design")
            return routed.cells[routed.registers[leaf[1]]][1][leaf[2]]
        if leaf[1] not in routed.cells:
            sys.exit(f"eco_patch.py: macro {leaf[1]} is not in the routed design")
        return routed.cells[leaf[1]][1][leaf[2]]

    net_map = {}
    for net, leaf in leaves.items():
        net_map[net] = routed_net(leaf)
    new_nets = set()
    for name in added:
        output = new.cells[new.registers[name]][1]["Q"]
        net_map[output] = new_name(output)
        new_nets.add(net_map[output])
    for cell in cone:
        for net in new.cells[cell][1].values():
            if net not in net_map:
                net_map[net] = new_name(net)
                new_nets.add(net_map[net])

    lines = []
    for net in sorted(new_nets):
        lines.append(f"net {net}")

    # ADDED REGISTERS
    # Each takes the clock, reset and scan enable of the register before it in the name, and goes just
    # ahead of it in its scan chain.
    original = list(routed.registers)

    def sibling(name):
        base = re.sub(r"\[\d+\]$", "", name)
        candidates = [r for r in original if re.sub(r"\[\d+\]$", "", r) == base]
        if not candidates:
            sys.exit(f"eco_patch.py: no register beside {name} in the routed design")
        index = lambda r: int(re.search(r"\[(\d+)\]$", r).group(1)) if r.endswith("]") else 0
        return max(candidates, key=index)

    for name in added:
        output = new.cells[new.registers[name]][1]["Q"]
        net_map[output] = new_name(output)
        new_nets.add(net_map[output])
    for cell in cone:
        for net in new.cells[cell][1].values():
            if net not in net_map:
                net_map[net] = new_name(net)
                new_nets.add(net_map[net])

    lines = []
    for net in sorted(new_nets):
        lines.append(f"net {net}")

    # ADDED REGISTERS
    # Each takes the clock, reset and scan enable of the register before it in the name, and goes just
    # ahead of it in its scan chain.
    original = list(routed.registers)

    def sibling(name):
        base = re.sub(r"\[\d+\]$", "", name)
        candidates = [r for r in original if re.sub(r"\[\d+\]$", "", r) == base]
        if not candidates:
            sys.exit(f"eco_patch.py: no register beside {name} in the routed design")
        index = lambda r: int(re.search(r"\[(\d+)\]$", r).group(1)) if r.endswith("]") else 0
        return max(candidates, key=index)

    def scan_successor(flop):
        """The scan data pin or port that the flop's output reaches through buffers and delay cells."""
        net = routed.cells[flop][1]["Q"]
        while True:
            scan_loads = [(c, p) for c, p in routed.loads.get(net, []) if p == "SCD"]
            if scan_loads:
                return scan_loads[0]
            chain = [(c, p) for c, p in routed.loads.get(net, [])
                     if routed.cells[c][0].startswith(("sg13g2_buf", "sg13g2_dlygate"))]
            if not chain:
                return None
            master, pins = routed.cells[chain[0][0]]
            net = [n for p, n in pins.items() if p in outputs[master]][0]

    for name in added:
        instance = new.registers[name]
        master, pins = new.cells[instance]
        scan_master = scan_map.get(master)
        if scan_master is None:
            sys.exit(f"eco_patch.py: no scan flop for {master}")
        neighbour = routed.registers[sibling(name)]
        neighbour_pins = routed.cells[neighbour][1]
        lines.append(f"cell {instance} {scan_master} {neighbour}")
        for pin, net in pins.items():
            if pin == "D":
                lines.append(f"connect {instance} D {net_map[net]}")
            elif pin in outputs[master]:
                lines.append(f"connect {instance} {pin} {net_map[net]}")
            elif pin in ("CLK", "RESET_B", "SET_B"):
                lines.append(f"connect {instance} {pin} {neighbour_pins[pin]}")
            else:
                sys.exit(f"eco_patch.py: pin {pin} of {instance} is not handled")
        lines.append(f"connect {instance} SCE {neighbour_pins['SCE']}")
        lines.append(f"connect {instance} SCD {neighbour_pins['SCD']}")
        lines.append(f"disconnect {neighbour} SCD")
        lines.append(f"connect {neighbour} SCD {net_map[pins['Q']]}")
        neighbour_pins["SCD"] = net_map[pins["Q"]]
        routed.registers[name] = instance

    # CONE CELLS
    for cell in sorted(cone):
        master, pins = new.cells[cell]
        lines.append(f"cell {new_name(cell)} {master} -")
        for pin, net in sorted(pins.items()):
            lines.append(f"connect {new_name(cell)} {pin} {net_map[net]}")

    # CHANGED REGISTERS
    for name in changed:
        instance = routed.registers[name]
        d_net = new.cells[new.registers[name]][1]["D"]
        lines.append(f"disconnect {instance} D")
        lines.append(f"connect {instance} D {net_map[d_net]}")

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"registers changed {len(changed)}, added {len(added)}; gates copied {len(cone)}, "
          f"nets added {len(new_nets)}, leaves {len(leaves)}")


if __name__ == "__main__":
    main()
