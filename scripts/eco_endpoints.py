#!/usr/bin/env python3
"""Registers, outputs and macro inputs whose logic differs between two elaborations of the RTL."""

import argparse
import hashlib
import json
import sys


def is_flop(cell_type):
    return cell_type.startswith(("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH", "$_SR_"))


def digest(*parts):
    return hashlib.sha256(repr(parts).encode()).hexdigest()[:24]


class Design:
    def __init__(self, path, words_path, top):
        with open(path) as stream:
            module = json.load(stream)["modules"][top]
        with open(words_path) as stream:
            self.registers = register_names(json.load(stream)["modules"][top])
        self.cells = module["cells"]
        self.driver = {}
        self.names = {}
        self.inputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.inputs[bit] = (name, index)
        self.outputs = {name: port["bits"] for name, port in module["ports"].items()
                        if port["direction"] == "output"}
        self.aliases = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                self.aliases.setdefault(bit, []).append((name, index))
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    current = self.names.get(bit)
                    if current is None or len(name) < len(current[0]):
                        self.names[bit] = (name, index)
        self.flops = {}
        self.macros = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
            if is_flop(cell["type"]):
                self.flops[name] = cell
            elif not cell["type"].startswith("$"):
                self.macros[name] = cell
        self.memo = {}
        self.cell_memo = {}

    def flop_bit_name(self, cell_name):
        """The register's name as synthesis gives it: the variable that the flop drives, with its bit."""
        bit = self.cells[cell_name]["connections"]["Q"][0]
        for alias in self.aliases.get(bit, ()):
            if alias in self.registers:
                return self.registers[alias]
        # a flop of a cell model, such as a clock gate's latch, has no variable of its own
        name, position = self.names.get(bit, (cell_name, 0))
        return f"{name}[{position}]"

    def bit_hash(self, bit):
        # Leaves are constants, input ports, flop outputs and macro outputs, named as the RTL names them.
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if not isinstance(current, int):
                self.memo[current] = digest("const", current)
                stack.pop()
                continue
            if current in self.inputs:
                self.memo[current] = digest("port", *self.inputs[current])
                stack.pop()
                continue
            if current not in self.driver:
                self.memo[current] = digest("undriven", self.names.get(current))
                stack.pop()
                continue
            cell_name, port, index = self.driver[current]
            cell = self.cells[cell_name]
            if cell_name in self.flops:
                self.memo[current] = digest("flop", self.flop_bit_name(cell_name))
                stack.pop()
                continue
            if cell_name in self.macros:
                self.memo[current] = digest("macro", cell_name, port, index)
                stack.pop()
                continue
            if cell_name in self.cell_memo:
                self.memo[current] = digest(self.cell_memo[cell_name], port, index)
                stack.pop()
                continue
            directions = cell.get("port_directions", {})
            pending = [b for p, bits in sorted(cell["connections"].items()) if directions.get(p) != "output"
                       for b in bits if b not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            inputs = tuple((p, tuple(self.memo[b] for b in bits))
                           for p, bits in sorted(cell["connections"].items()) if directions.get(p) != "output")
            self.cell_memo[cell_name] = digest(cell["type"], sorted(cell.get("parameters", {}).items()), inputs)
            self.memo[current] = digest(self.cell_memo[cell_name], port, index)
            stack.pop()
        return self.memo[bit]

    def endpoints(self):
        """Every flop bit, output port bit and macro input bit, with the hash of its logic."""
        result = {}
        for name, cell in self.flops.items():
            connections = cell["connections"]
            controls = tuple((p, tuple(self.bit_hash(b) for b in bits)) for p, bits in sorted(connections.items())
                             if p not in ("D", "Q"))
            shared = digest(cell["type"], sorted(cell.get("parameters", {}).items()), controls)
            result[("register", self.flop_bit_name(name))] = digest(shared, self.bit_hash(connections["D"][0]))
        for name, bits in self.outputs.items():
            for index, bit in enumerate(bits):
                result[("output", f"{name}[{index}]")] = self.bit_hash(bit)
        for name, cell in self.macros.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) != "output":
                    for index, bit in enumerate(bits):
                        result[("macro", f"{name}/{port}[{index}]")] = self.bit_hash(bit)
        return result


def register_names(module):
    """(wire, bit) of each flop output in the word-level design -> the register's bit name. Each flop
    is named after the variable that it drives, $driver$NAME."""
    ranges = {name: (net.get("offset", 0), net.get("upto", 0), len(net["bits"]))
              for name, net in module["netnames"].items()}
    aliases = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for index, bit in enumerate(net["bits"]):
                aliases.setdefault(bit, []).append((name, index))
    names = {}
    for cell_name, cell in module["cells"].items():
        if not cell_name.startswith("$driver$") or "Q" not in cell["connections"]:
            continue
        variable = cell_name[len("$driver$"):]
        offset, upto, size = ranges.get(variable, (0, 0, len(cell["connections"]["Q"])))
        for index, bit in enumerate(cell["connections"]["Q"]):
            position = offset + (size - 1 - index if upto else index)
            name = variable if size == 1 else f"{variable}[{position}]"
            for alias in aliases.get(bit, ()):
                names[alias] = name
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="elaborated RTL of the base, bit by bit, as JSON")
    parser.add_argument("base_words", help="the same before it was taken bit by bit")
    parser.add_argument("changed", help="elaborated RTL of the change, bit by bit, as JSON")
    parser.add_argument("changed_words", help="the same before it was taken bit by bit")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    base = Design(args.base, args.base_words, args.top).endpoints()
    changed = Design(args.changed, args.changed_words, args.top).endpoints()
    rows = []
    for key in sorted(changed):
        if key not in base:
            rows.append(("added",) + key)
        elif changed[key] != base[key]:
            rows.append(("changed",) + key)
    for key in sorted(base):
        if key not in changed:
            rows.append(("removed",) + key)
    with open(args.output, "w") as stream:
        for row in rows:
            stream.write(" ".join(row) + "\n")
    counts = {}
    for row in rows:
        counts[(row[0], row[1])] = counts.get((row[0], row[1]), 0) + 1
    print(f"endpoints: {len(changed)} in the change, {len(base)} in the base")
    for (kind, what), count in sorted(counts.items()):
        print(f"  {kind} {what}: {count}")


if __name__ == "__main__":
    main()
