#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys

import numpy

CLASSES = ["trunk", "gate branch", "leaf"]
SRAM_CLOCK_PIN = "A_CLK"
REGISTER_CLOCK_PIN = "CLK"
GATE_CLOCK_OUTPUT = "GCLK"
TREE_CELL = re.compile(r"sg13g2_(buf|inv|mux2|dlygate)")
CUT_LAYER = re.compile(r"^(Top)?[Vv]ia(\d)")


def fail(message):
    sys.exit(f"clock_wire_fit.py: {message}")


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_pin_directions(paths):
    directions = collections.defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not directions:
        fail(f"no macro pins in {' '.join(paths)}")
    return directions, blocks


# DEF
def def_sections(handle, wanted):
    """Yields (section, statement) for the statements of the wanted sections."""
    section = None
    statement = []
    for line in handle:
        if section is None:
            words = line.split()
            if words and words[0] in wanted and len(words) > 1:
                section = words[0]
            continue
        if line.startswith("END " + section):
            section = None
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield section, " ".join(statement)
            statement = []


def read_def(path):
    units = None
    components = {}
    vias = {}
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break
        for section, statement in def_sections(handle, {"VIAS", "COMPONENTS", "NETS"}):
            words = statement.split()
            if section == "VIAS":
                cut = words[words.index("LAYERS") + 2] if "LAYERS" in words else None
                cuts = 1
                if "ROWCOL" in words:
                    position = words.index("ROWCOL")
                    cuts = int(words[position + 1]) * int(words[position + 2])
                vias[words[1]] = (cut, cuts)
            elif section == "COMPONENTS":
                components[unescape(words[1])] = words[2]
            else:
                head = statement.partition("+")[0]
                pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                nets[unescape(words[1])] = {"pins": pins, "text": statement}
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    return units, components, vias, nets


def parse_routing(net, units, vias):
    """Wire length per (layer, wide, direction) and via cuts per cut layer, from a net's routing."""
    text = net["text"]
    wide_rule = "NONDEFAULTRULE" in text
    lengths = collections.Counter()
    cuts = collections.Counter()
    match = re.search(r"\+\s+ROUTED\s", text)
    if not match:
        return lengths, cuts
    body = text[match.end():].rstrip().rstrip(";")
    body = re.split(r"\+\s+(?!ROUTED)", body)[0]
    for element in re.split(r"\bNEW\b", body):
        element = re.sub(r"RECT\s*\([^)]*\)", "", element)
        element = re.sub(r"\bMASK\s+\d+", "", element)
        words = element.split()
        if not words:
            continue
        layer = words[0]
        taper = "TAPER" in words
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", element):
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else float(x), last_y if y == "*" else float(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length = (abs(x1 - x0) + abs(y1 - y0)) / units
            direction = "V" if x0 == x1 else "H"
            lengths[(layer, wide_rule and not taper, direction)] += length
        tail = words[-1]
        if tail.endswith(")") or tail == "TAPER":
            continue
        if tail in vias:
            cut, count = vias[tail]
        else:
            found = CUT_LAYER.match(tail)
            if not found:
                continue
            cut, count = ("TopVia" if found.group(1) else "Via") + found.group(2), 1
        cuts[cut] += 1.0 / count
    return lengths, cuts


# CLOCK NETWORK
def classify_clock_nets(nets, components, directions, blocks, root_pin):
    """Walks the clock network from the root pin: leaf nets reach a sink, gate branches lie below a register
    clock gate, and the others form the trunk."""
    by_pin = collections.defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            by_pin[(inst, pin)].append(name)
    start = [name for name, net in nets.items() if ("PIN", root_pin) in net["pins"]]
    if not start:
        fail(f"no net reaches the pin {root_pin}")
    classes = {}
    queue = [(start[0], False)]
    while queue:
        name, gated = queue.pop()
        if name in classes:
            continue
        drives_sink = False
        below = []
        for inst, pin in nets[name]["pins"]:
            master = components.get(inst)
            if master is None:
                continue
            pins = directions.get(master, {})
            if pins.get(pin) != "INPUT":
                continue
            if master in blocks:
                drives_sink = drives_sink or pin == SRAM_CLOCK_PIN
            elif GATE_CLOCK_OUTPUT in pins:
                register_gate = not inst.startswith("u_clkgen.")
                below += [(net, gated or register_gate) for net in by_pin.get((inst, GATE_CLOCK_OUTPUT), [])]
            elif TREE_CELL.match(master):
                for output, direction in pins.items():
                    if direction == "OUTPUT":
                        below += [(net, gated) for net in by_pin.get((inst, output), [])]
            elif pin == REGISTER_CLOCK_PIN:
                drives_sink = True
        classes[name] = "leaf" if drives_sink else "gate branch" if gated else "trunk"
        queue += below
    return classes


# LIBERTY
def read_pin_caps(path, cells):
    """Input pin capacitance in fF of the named cells."""
    caps = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1) if found.group(1) in cells else None
                continue
            if cell is None:
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
            if found and pin and (cell, pin) not in caps:
                caps[(cell, pin)] = float(found.group(1)) * 1e3
    return caps


# SPEF
def read_spef(path, wanted):
    """RC network of each wanted net: resistors (ohm), node capacitance (fF, coupling grounded), driver and loads."""
    scale_c = {"PF": 1e3, "FF": 1.0}
    scale_r = {"OHM": 1.0, "KOHM": 1e3}
    c_unit = r_unit = None
    names = {}
    networks = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                c_unit = float(words[1]) * scale_c[words[2].upper()]
            elif key == "*R_UNIT":
                r_unit = float(words[1]) * scale_r[words[2].upper()]
            elif key == "*D_NET":
                name = unescape(names.get(words[1], words[1]))
                current = None
                if name in wanted:
                    current = {"r": 0.0, "c": 0.0, "edges": [], "node_caps": collections.Counter(),
                               "driver": None, "loads": []}
                    networks[name] = current
                section = None
            elif key == "*END":
                current = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif current is None:
                if key.startswith("*") and key[1:].isdigit() and len(words) == 2 and not networks:
                    names[key] = words[1]
            elif section == "*CONN" and key in ("*I", "*P"):
                cell = words[words.index("*D") + 1] if "*D" in words else None
                if words[2] == "O":
                    current["driver"] = words[1]
                else:
                    current["loads"].append((words[1], cell))
            elif section == "*CAP":
                value = float(words[-1]) * c_unit
                current["c"] += value
                current["node_caps"][words[1]] += value
            elif section == "*RES":
                value = float(words[3]) * r_unit
                current["r"] += value
                current["edges"].append((words[1], words[2], value))
    if c_unit is None or r_unit is None:
        fail(f"{path} has no *C_UNIT or *R_UNIT")
    return networks


def via_parts(edges, cut_ohms, via_ohms):
    """Sign-off merges a via stack into one resistor, often with a short wire beside it. The whole cuts of the
    resistors with the smallest rest are taken as vias, up to the net's own via resistance from the DEF."""
    candidates = []
    for index, (_, _, resistance) in enumerate(edges):
        cuts = int((resistance + 1e-6) // cut_ohms)
        if cuts > 0:
            candidates.append((resistance - cuts * cut_ohms, index, cuts * cut_ohms))
    parts = [0.0] * len(edges)
    budget = via_ohms + 1e-6
    for _, index, via in sorted(candidates):
        if via <= budget:
            parts[index] = via
            budget -= via
    return parts


def elmore(network, pin_caps, vias):
    """Delay terms from the driver to each load, in ohm x fF, split into wire and via resistance."""
    neighbours = collections.defaultdict(list)
    for (first, second, resistance), via in zip(network["edges"], vias):
        neighbours[first].append((second, resistance, via))
        neighbours[second].append((first, resistance, via))
    caps = collections.Counter(network["node_caps"])
    for node, cell in network["loads"]:
        caps[node] += pin_caps.get((cell, node.rpartition(":")[2]), 0.0)
    root = network["driver"]
    if root is None or root not in neighbours:
        return []
    parent = {root: (None, 0.0, 0.0)}
    order = [root]
    for node in order:
        for other, resistance, via in neighbours[node]:
            if other not in parent:
                parent[other] = (node, resistance, via)
                order.append(other)
    downstream = collections.Counter()
    for node in reversed(order):
        downstream[node] += caps[node]
        above = parent[node][0]
        if above is not None:
            downstream[above] += downstream[node]
    wire_delay = {root: 0.0}
    via_delay = {root: 0.0}
    for node in order[1:]:
        above, resistance, via = parent[node]
        wire_delay[node] = wire_delay[above] + (resistance - via) * downstream[node]
        via_delay[node] = via_delay[above] + via * downstream[node]
    return [(wire_delay[node], via_delay[node]) for node, _ in network["loads"] if node in wire_delay]


# FITS
def least_squares(rows, values):
    matrix = numpy.array(rows)
    solution, *_ = numpy.linalg.lstsq(matrix, numpy.array(values), rcond=None)
    return solution


def direction_lengths(lengths):
    vertical = sum(length for (_, _, direction), length in lengths.items() if direction == "V")
    horizontal = sum(length for (_, _, direction), length in lengths.items() if direction == "H")
    return vertical, horizontal


def physical_fit(records, layers, cut_layers):
    """Wire ohm/um and fF/um per layer and width, and ohm per via cut, over a set of nets."""
    keys = sorted({key[:2] for record in records for key in record["lengths"]})
    keys = [key for key in keys if key[0] in layers]
    rows = []
    for record in records:
        row = [sum(length for k, length in record["lengths"].items() if k[:2] == key) for key in keys]
        rows.append(row + [record["cuts"].get(cut, 0.0) for cut in cut_layers])
    resistance = least_squares(rows, [record["r"] for record in records])
    capacitance = least_squares([row[:len(keys)] for row in rows], [record["c"] for record in records])
    return keys, resistance, capacitance


def folded_fit(records):
    """Ohm/um and fF/um on vertical and horizontal wire, with the vias folded into the length."""
    rows = [list(direction_lengths(record["lengths"])) for record in records]
    resistance = least_squares(rows, [record["r"] for record in records])
    capacitance = least_squares(rows, [record["c"] for record in records])
    return {"r": tuple(resistance), "c": tuple(capacitance)}


def estimate(record, model):
    vertical, horizontal = direction_lengths(record["lengths"])
    return (model["r"][0] * vertical + model["r"][1] * horizontal,
            model["c"][0] * vertical + model["c"][1] * horizontal)


# REPORT
def ratio_line(records, model, quantity):
    index = 0 if quantity == "r" else 1
    extracted = sum(record[quantity] for record in records)
    estimated = sum(estimate(record, model)[index] for record in records)
    ratios = sorted(record[quantity] / value for record in records
                    if (value := estimate(record, model)[index]) > 0)
    if not ratios or estimated <= 0:
        return f"{extracted:12.0f} {'-':>12} {'-':>7} {'-':>17}"
    low = ratios[len(ratios) // 10]
    high = ratios[(9 * len(ratios)) // 10]
    return (f"{extracted:12.0f} {estimated:12.0f} {extracted / estimated:7.2f} "
            f"{statistics.median(ratios):5.2f} {low:5.2f}-{high:5.2f}")


def delay_ratio(records, model, wire_r):
    """Extracted Elmore delay over the model's, summed over the loads of the nets. The model spreads its
    resistance over the wire and has no vias, so its delay scales the extraction's wire part."""
    extracted = estimated = 0.0
    for record in records:
        model_r, model_c = estimate(record, model)
        length = sum(record["lengths"].values())
        scale = model_r / (wire_r * length) * (model_c + record["pin_c"]) / (record["c"] + record["pin_c"])
        for wire, via in record["delays"]:
            extracted += wire + via
            estimated += wire * scale
    return extracted / estimated if estimated > 0 else float("nan")


def delay_folded_r(records, wire_r):
    """Ohm/um that, spread over the wire, gives the extracted Elmore delays with the vias, over the nets as
    they are routed."""
    total = sum(wire + via for record in records for wire, via in record["delays"])
    wire_only = sum(wire for record in records for wire, _ in record["delays"])
    return wire_r * total / wire_only


def stack_folded_r(records, wire_r):
    """Ohm/um with the vias as a stack at the driver. A stack of R ohms adds R x C to the net's delay, which a
    wire of r ohm/um more gives as r x C x L / 2, so r = 2 R / L at the length-weighted length of the nets.
    Returns that resistance, the stack's and the length."""
    delays = [(sum(record["lengths"].values()), record["c"] + record["pin_c"],
               statistics.mean(via for _, via in record["delays"])) for record in records if record["delays"]]
    stack = sum(via for _, _, via in delays) / sum(capacitance for _, capacitance, _ in delays)
    length = sum(length * length for length, _, _ in delays) / sum(length for length, _, _ in delays)
    return wire_r + 2 * stack / length, stack, length


def main():
    parser = argparse.ArgumentParser(description="Fits the clock tree's wire model to the extracted clock nets.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="sign-off SPEF of the corner to fit")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--liberty", required=True, help="cell Liberty for the pin capacitance")
    parser.add_argument("--root", default="clk_core", help="clock root pin")
    parser.add_argument("--trunk-rc", nargs=4, type=float, metavar=("R_V", "R_H", "C_V", "C_H"), required=True,
                        help="the tree builder's trunk model now, ohm/um and fF/um on vertical and horizontal wire")
    parser.add_argument("--leaf-rc", nargs=4, type=float, metavar=("R_V", "R_H", "C_V", "C_H"), required=True,
                        help="the tree builder's leaf model now")
    parser.add_argument("--cut-ohms", type=float, default=20.0, help="resistance of one via cut in the extraction")
    parser.add_argument("--settings", help="write the fitted values as make settings to this file")
    args = parser.parse_args()

    directions, blocks = read_pin_directions(args.lef)
    units, components, vias, nets = read_def(args.def_file)
    classes = classify_clock_nets(nets, components, directions, blocks, args.root)
    networks = read_spef(args.spef, set(classes))
    missing = [name for name in classes if name not in networks]
    if missing:
        fail(f"{len(missing)} clock nets are not in {args.spef}, such as {missing[0]}")
    cells = {cell for network in networks.values() for _, cell in network["loads"]}
    pin_caps = read_pin_caps(args.liberty, cells)

    records = collections.defaultdict(list)
    for name, kind in classes.items():
        lengths, cuts = parse_routing(nets[name], units, vias)
        if not lengths:
            continue
        network = networks[name]
        via_ohms = args.cut_ohms * sum(cuts.values())
        pin_c = sum(pin_caps.get((cell, node.rpartition(":")[2]), 0.0) for node, cell in network["loads"])
        delays = elmore(network, pin_caps, via_parts(network["edges"], args.cut_ohms, via_ohms))
        records[kind].append({"name": name, "lengths": lengths, "cuts": cuts, "r": network["r"], "c": network["c"],
                              "pin_c": pin_c, "delays": delays})
    for kind in CLASSES:
        if not records[kind]:
            fail(f"no routed {kind} net")

    # PER LAYER
    wide = records["trunk"] + records["gate branch"]
    cut_layers = ["Via1", "Via2", "Via3", "Via4"]
    print("Per layer and via, least squares over the nets of each rule (ohm/um, fF/um, ohm a cut)")
    wire_r = {}
    for label, population in (("trunk", wide), ("leaf", records["leaf"])):
        keys, resistance, capacitance = physical_fit(population, {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"},
                                                      cut_layers)
        total = collections.Counter()
        for record in population:
            for key, length in record["lengths"].items():
                total[key[:2]] += length
        for position, key in enumerate(keys):
            print(f"  {label:10s} {key[0]:7s} {'double' if key[1] else 'default':7s} {total[key]:10.0f} um "
                  f"{resistance[position]:7.3f} ohm/um {capacitance[position]:7.4f} fF/um")
        for position, cut in enumerate(cut_layers):
            count = sum(record["cuts"].get(cut, 0.0) for record in population)
            print(f"  {label:10s} {cut:7s} {count:10.0f} cuts {resistance[len(keys) + position]:7.2f} ohm")
        wire_r[label] = sum(resistance[position] * total[key] for position, key in enumerate(keys)) / \
            sum(total[key] for key in keys)

    # FOLDED
    # The vias are folded into the length by the Elmore delay they add, not by their sum: the stack at each
    # load sees only the pin, while the driver's stack and the turns see the whole net.
    platform = {"trunk": {"r": tuple(args.trunk_rc[:2]), "c": tuple(args.trunk_rc[2:])},
                "leaf": {"r": tuple(args.leaf_rc[:2]), "c": tuple(args.leaf_rc[2:])}}
    fitted = {}
    print()
    print("Folded per unit length for the tree builder, vertical and horizontal wire")
    for kind, population in (("trunk", wide), ("leaf", records["leaf"])):
        by_delay = delay_folded_r(population, wire_r[kind])
        folded_r, stack, length = stack_folded_r(population, wire_r[kind])
        by_total = folded_fit(population)
        fitted[kind] = {"r": (folded_r, folded_r), "c": by_total["c"]}
        print(f"  {kind:6s} R: wire {wire_r[kind]:.3f}, with a {stack:.0f}-ohm via stack over {length:.0f} um {folded_r:.3f};"
              f" by the routed nets' delay {by_delay:.3f}, by sum {by_total['r'][0]:.3f} {by_total['r'][1]:.3f};"
              f" before {platform[kind]['r'][0]:.3f} {platform[kind]['r'][1]:.3f} ohm/um")
        print(f"  {kind:6s} C: {by_total['c'][0]:.4f} {by_total['c'][1]:.4f}, before {platform[kind]['c'][0]:.4f}"
              f" {platform[kind]['c'][1]:.4f} fF/um")

    print()
    print("Estimate against extraction per net class: totals, extracted over estimated, per-net median and 10-90%,")
    print("and the Elmore delay to the loads, extracted over estimated")
    print(f"{'class':12s} {'nets':>5s} {'length um':>10s} {'':3s} {'extracted':>12s} {'estimated':>12s} "
          f"{'ratio':>7s} {'median, 10-90%':>17s}")
    for kind in CLASSES:
        population = records[kind]
        length = sum(sum(record["lengths"].values()) for record in population)
        model_kind = "leaf" if kind == "leaf" else "trunk"
        for label, model in (("before", platform[model_kind]), ("after", fitted[model_kind])):
            for quantity, unit in (("r", "ohm"), ("c", "fF")):
                print(f"{kind:12s} {len(population):5d} {length:10.0f} {unit:3s} "
                      f"{ratio_line(population, model, quantity)}  {label}")
            print(f"{kind:12s} {len(population):5d} {length:10.0f} {'RC':3s} {'':12s} {'':12s} "
                  f"{delay_ratio(population, model, wire_r[model_kind]):7.2f} {'':17s}  {label}")

    print()
    print("Extracted Elmore delay from driver to load, mean over the loads (ps; RC in ohm x fF is fs)")
    for kind in CLASSES:
        delays = [delay for record in records[kind] for delay in record["delays"]]
        wire = statistics.mean(wire for wire, _ in delays) / 1000
        via = statistics.mean(via for _, via in delays) / 1000
        spread = sorted((wire + via) / 1000 for wire, via in delays)
        print(f"  {kind:12s} {len(delays):5d} loads: wire {wire:6.2f}, vias {via:6.2f}, "
              f"total 10-90% {spread[len(spread) // 10]:6.2f}-{spread[(9 * len(spread)) // 10]:6.2f}")

    if args.settings:
        with open(args.settings, "w") as handle:
            for kind in ("trunk", "leaf"):
                model = fitted[kind]
                handle.write(f"CTS_{kind.upper()}_RC = {model['r'][0]:.3f} {model['r'][1]:.3f} "
                             f"{model['c'][0]:.4f} {model['c'][1]:.4f}\n")


if __name__ == "__main__":
    main()
