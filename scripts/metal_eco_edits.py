#!/usr/bin/env python3
"""Edits of a metal-only ECO, found by comparing the routed netlist with the synthesized netlist of the
changed RTL: registers whose reset value flips and revision bits whose net moves to the other cell."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
REGISTER = re.compile(r"^(.*)\$_([A-Z]+)_([PN01]+)_$")
REVISION = re.compile(r"^(.*)\.g_bit\[(\d+)\]\.u_(high|low)$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    cells = {}
    loads = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net and net.strip()}
        cells[plain(name)] = (master, pins)
        for pin, net in pins.items():
            loads[net] = loads.get(net, 0) + 1
    return cells, loads


def registers(cells):
    found = {}
    for name in cells:
        match = REGISTER.match(name)
        if match:
            polarity = match.group(3)
            value = int(polarity[2]) if len(polarity) >= 3 and polarity[2] in "01" else None
            found[match.group(1)] = (name, value)
    return found


def revision_bits(cells, loads, prefix):
    """Bit -> the cell of its pair that drives a net with loads."""
    pairs = {}
    for name, (master, pins) in cells.items():
        match = REVISION.match(name)
        if not match or not name.startswith(prefix + "."):
            continue
        bit = int(match.group(2))
        output = pins.get("L_HI" if master == "sg13g2_tiehi" else "L_LO")
        pairs.setdefault(bit, {})[match.group(3)] = (name, output is not None and loads.get(output, 0) > 1)
    result = {}
    for bit, pair in sorted(pairs.items()):
        if set(pair) != {"high", "low"}:
            sys.exit(f"revision bit {bit} of {prefix} has no complete pair")
        driving = [side for side, (name, used) in pair.items() if used]
        if len(driving) != 1:
            sys.exit(f"revision bit {bit} of {prefix} is driven by {len(driving)} cells of its pair")
        result[bit] = (driving[0], pair)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--revision", default="u_regs.u_revision", help="instance of the revision cells")
    parser.add_argument("--revision-bits", type=int, default=8)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    routed, routed_loads = read_netlist(args.routed)
    new, new_loads = read_netlist(args.new)
    edits = []

    # REGISTERS
    # A metal-only change keeps every register; only a reset value may flip, which an inverter on
    # each side of the register gives.
    routed_registers = registers(routed)
    new_registers = registers(new)
    missing = sorted(set(new_registers) - set(routed_registers))
    extra = sorted(set(routed_registers) - set(new_registers))
    if missing or extra:
        sys.exit(f"registers differ: {len(missing)} new ({missing[:5]}), {len(extra)} gone ({extra[:5]})")
    for register in sorted(routed_registers):
        name, value = routed_registers[register]
        new_value = new_registers[register][1]
        if value != new_value:
            edits.append(f"invert {name} {value} {new_value}")

    # REVISION CELLS
    before = revision_bits(routed, routed_loads, args.revision)
    after = revision_bits(new, new_loads, args.revision)
    if sorted(before) != sorted(after) or len(before) != args.revision_bits:
        sys.exit(f"revision bits differ in number: {len(before)} routed, {len(after)} new")
    for bit in sorted(before):
        side, pair = before[bit]
        new_side = after[bit][0]
        if side != new_side:
            edits.append(f"revision {bit} {pair[side][0]} {pair[new_side][0]}")

    value = lambda bits: sum(1 << bit for bit, (side, pair) in bits.items() if side == "high")
    print(f"revision field: 0x{value(before):02x} routed, 0x{value(after):02x} new")
    print(f"registers compared: {len(routed_registers)}, reset values flipped: "
          f"{sum(line.startswith('invert') for line in edits)}")
    if not edits:
        sys.exit("no edits: the changed RTL gives the routed layout's registers and revision")
    with open(args.output, "w") as stream:
        for line in edits:
            stream.write(line + "\n")
            print(line)


if __name__ == "__main__":
    main()
