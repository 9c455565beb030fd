#!/usr/bin/env python3
import argparse
import copy
import fnmatch
import glob
import math
import os
import re
import sys

# TARGETS
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT = 1.25
ASPECT_TOLERANCE = 0.005          # share of the ratio
MARGIN_UM = 25.0
MARGIN_TOLERANCE_UM = 2.0         # the margin is rounded to whole rows and sites
HALO_UM = 20.0
CHANNEL_UM = 100.0
CORRIDOR_MIN_UM = 180.0
CLOCK_PIN_TOLERANCE_UM = 10.0
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SCAN_CHAINS = 8
SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
# Upper then lower macro of each pair, and where the pair stands.
SRAM_PAIRS = {
    "north-west": ("u_cov_mem0", "u_cov_mem1"),
    "west": ("u_cov_mem2", "u_cov_mem3"),
    "south-west": ("u_coup_mem0", "u_coup_mem1"),
    "north-east": ("u_wt_mem0", "u_wt_mem1"),
}
PIN_SIDES = [
    ("in_*", "west"),
    ("out_*", "east"),
    ("s_axi_*", "south"),
    ("scan_*", "south"),
    ("clk_core", "south"),
    ("rst_n", "south"),
    ("sync_in", "south"),
]
REVISION_CELLS = "u_regs.u_revision.*"
REVISION_BITS = 8
REVISION_REACH_UM = 20.0          # from a bit's cell in use to the read multiplexer cell that it drives
SPARE_PREFIX = "spare_"
SPARE_SHARE_PCT = (1.0, 2.0)      # of the placed standard-cell area
TIE_PINS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
FILLER = re.compile(r"_(fill|decap)_")
# Cells that repair puts on a net, with their input and output: buffers, delay cells and inverters.
REPEATERS = [(re.compile(r"_(buf|dlygate)"), "A", "X", False), (re.compile(r"_inv_"), "A", "Y", True)]
EPSILON = 0.01


# READERS
def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\s", body, re.S):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "rects": rects,
                                      "direction": direction.group(1) if direction else "INPUT"}
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "block": re.search(r"CLASS\s+BLOCK", body) is not None,
                "pins": pins,
            }
    return masters, sites


def netlist_area(path, top, masters):
    """Standard cell and macro area of the netlist, through its hierarchy."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        instances = []
        for statement in match.group(2).split(";"):
            words = re.match(r"\s*(\\\S+|[A-Za-z_]\w*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                             statement, re.S)
            if words and words.group(1) not in ("input", "output", "inout", "wire", "assign", "reg", "module",
                                                  "supply0", "supply1", "tri", "logic"):
                instances.append(words.group(1))
        modules[match.group(1)] = instances
    if top not in modules:
        raise ValueError(f"module {top} is not in {path}")

    def area(module, depth=0):
        cells = macros = 0.0
        for master in modules[module]:
            if master in masters:
                width, height = masters[master]["size"]
                if masters[master]["block"]:
                    macros += width * height
                else:
                    cells += width * height
            elif master in modules and depth < 50:
                inner = area(master, depth + 1)
                cells, macros = cells + inner[0], macros + inner[1]
            else:
                raise ValueError(f"{master} in {module} is neither a cell of the LEFs nor a module")
        return cells, macros

    return area(top)


class Def:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = list(map(float, re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                        text).groups()))
        self.die = [v / self.units for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, float(x) / self.units, float(y) / self.units,
                              int(count_x) * int(step_x) / self.units, int(count_y)))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
            self.components[match.group(1)] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": float(place.group(2)) / self.units if place else None,
                "y": float(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
            }
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = statement.split()[1]
            net = re.search(r"\+\s+NET\s+(\S+)", statement)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            self.pins[name] = {
                "net": net.group(1) if net else None,
                "layer": layer.group(1) if layer else None,
                "special": "+ SPECIAL" in statement,
                "x": float(place.group(2)) / self.units if place else None,
                "y": float(place.group(3)) / self.units if place else None,
            }
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            head = statement.split(" + ")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        self.special_layers = set()
        for statement in self.section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)\s+\d+", statement))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]

    def core(self, sites):
        boxes = [(x, y, x + width, y + sites[site][1] * count) for site, x, y, width, count in self.rows]
        if not boxes:
            return None
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# DESIGN VIEW
class Design:
    """The connections of a DEF, by pin, for tracing chains."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        for net, connections in layout.nets.items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net

    def master(self, component):
        return self.masters.get(self.layout.components[component]["master"], {"pins": {}})

    def loads(self, net):
        """Inputs and output ports that a net reaches through repeaters, each with its inversion."""
        found, stack, seen = [], [(net, False)], set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.layout.nets.get(current, []):
                if component == "PIN":
                    found.append(("PIN", pin, inverted))
                    continue
                master = self.layout.components[component]["master"]
                if self.masters.get(master, {"pins": {}})["pins"].get(pin, {}).get("direction") != "INPUT":
                    continue
                repeater = next((r for r in REPEATERS if r[0].search(master) and r[1] == pin), None)
                if repeater:
                    output = self.net_of.get((component, repeater[2]))
                    if output:
                        stack.append((output, inverted != repeater[3]))
                else:
                    found.append((component, pin, inverted))
        return found


# CHECKS
class Report:
    def __init__(self, quiet=False):
        self.results = []
        self.quiet = quiet

    def check(self, name, passed, detail):
        self.results.append((name, passed, detail))
        if not self.quiet:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def failed(self):
        return [r[0] for r in self.results if not r[1]]


def instance_of(components, prefix):
    found = [name for name, c in components.items() if c["master"] == SRAM_MASTER and
             (name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "/"))]
    return found[0] if len(found) == 1 else None


def pin_edge(master):
    """Edge of the macro that holds all its signal pins, in its own orientation."""
    width, height = master["size"]
    edges = set()
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL" or not pin["rects"]:
            continue
        x1, y1, x2, y2 = pin["rects"][0]
        if y1 < EPSILON:
            edges.add("bottom")
        elif y2 > height - EPSILON:
            edges.add("top")
        else:
            edges.add("side")
    return edges.pop() if len(edges) == 1 else None


def check_settings(report, settings):
    wanted = {
        "CORE_UTILIZATION": lambda v: abs(float(v) - UTILIZATION_PCT) < EPSILON,
        "DIE_ASPECT_RATIO": lambda v: abs(1 / float(v) - ASPECT) < EPSILON,
        "CORE_MARGIN": lambda v: abs(float(v) - MARGIN_UM) < EPSILON,
        "MACRO_PLACE_HALO": lambda v: all(abs(float(h) - HALO_UM) < EPSILON for h in v.split()),
        "SRAM_CHANNEL": lambda v: abs(float(v) - CHANNEL_UM) < EPSILON,
        "MIN_ROUTING_LAYER": lambda v: v == SIGNAL_LAYERS[0],
        "MAX_ROUTING_LAYER": lambda v: v == SIGNAL_LAYERS[-1],
        "SCAN_CHAINS": lambda v: int(v) == SCAN_CHAINS,
    }
    wrong = []
    for name, test in wanted.items():
        try:
            if not test(settings[name]):
                wrong.append(f"{name}={settings[name]}")
        except (KeyError, ValueError, ZeroDivisionError):
            wrong.append(f"{name} unset or unreadable")
    report.check("settings", not wrong, "; ".join(wrong) or
                 "utilization, aspect, margin, halo, channel, routing layers and chains as specified")


def check_outline(report, floorplan, sites, cell_area, macro_area):
    core = floorplan.core(sites)
    if core is None:
        report.check("outline", False, "the floorplan has no rows")
        return None
    # The outline is the die; the core's own ratio is reported beside it.
    width, height = core[2] - core[0], core[3] - core[1]
    die_width, die_height = floorplan.die[2] - floorplan.die[0], floorplan.die[3] - floorplan.die[1]
    ratio = die_width / die_height
    report.check("outline", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
                 f"die {die_width:.2f} x {die_height:.2f} um, ratio {ratio:.4f} (target {ASPECT} within "
                 f"{ASPECT_TOLERANCE * 100:.1f} %), core {width:.2f} x {height:.2f} um, ratio {width / height:.4f}")
    margins = [core[0] - floorplan.die[0], core[1] - floorplan.die[1],
               floorplan.die[2] - core[2], floorplan.die[3] - core[3]]
    report.check("margin", all(abs(m - MARGIN_UM) <= MARGIN_TOLERANCE_UM for m in margins),
                 "west, south, east, north " + ", ".join(f"{m:.2f}" for m in margins) +
                 f" um (target {MARGIN_UM} within {MARGIN_TOLERANCE_UM})")
    utilization = 100 * (cell_area + macro_area) / (width * height)
    report.check("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{utilization:.2f} % of the core for the synthesized cells and the SRAMs (target "
                 f"{UTILIZATION_PCT} within {UTILIZATION_TOLERANCE_PCT})")
    return core


def check_srams(report, layout, masters, sites, core):
    components = layout.components
    srams = [n for n, c in components.items() if c["master"] == SRAM_MASTER]
    sram = masters[SRAM_MASTER]
    width, height = sram["size"]
    unfixed = [n for n in srams if components[n]["status"] not in ("FIXED", "FIRM")]
    report.check("sram_count", len(srams) == 8 and not unfixed,
                 f"{len(srams)} SRAMs, {len(unfixed)} not fixed")

    # PAIRS
    edge = pin_edge(sram)
    problems, boxes, corridor = [], {}, None
    for pair, (upper_name, lower_name) in SRAM_PAIRS.items():
        upper, lower = instance_of(components, upper_name), instance_of(components, lower_name)
        if not upper or not lower:
            problems.append(f"{pair}: {upper_name} or {lower_name} not found once")
            continue
        up, low = components[upper], components[lower]
        boxes[pair] = (low["x"], low["y"], low["x"] + width, up["y"] + height)
        if edge != "bottom" or up["orient"] != "N" or low["orient"] != "FS":
            problems.append(f"{pair}: {up['orient']} over {low['orient']}, pins not facing the channel")
        if abs(up["x"] - low["x"]) > EPSILON or up["y"] < low["y"]:
            problems.append(f"{pair}: {upper_name} not straight above {lower_name}")
        channel = up["y"] - (low["y"] + height)
        if abs(channel - CHANNEL_UM) > EPSILON:
            problems.append(f"{pair}: channel {channel:.2f} um")
    report.check("sram_pairs", not problems, "; ".join(problems) or
                 f"four mirrored pairs (upper N, lower FS), pins facing a {CHANNEL_UM:.0f} um channel")

    # PLACES
    problems = []
    if len(boxes) == 4 and core:
        row_height = max(s[1] for s in sites.values())
        west, north = boxes["north-west"], boxes["north-east"]
        for pair in ("north-west", "west", "south-west"):
            if abs(boxes[pair][0] - core[0]) > EPSILON:
                problems.append(f"{pair} pair off the west edge")
        for pair in ("north-west", "north-east"):
            if core[3] - boxes[pair][3] > row_height or boxes[pair][3] > core[3] + EPSILON:
                problems.append(f"{pair} pair off the north edge")
        if abs(boxes["south-west"][1] - core[1]) > EPSILON:
            problems.append("south-west pair off the south edge")
        site_width = min(s[0] for s in sites.values())
        if core[2] - north[2] > site_width + EPSILON or north[2] > core[2] + EPSILON:
            problems.append("north-east pair off the east edge, so its channel would not open west only")
        if boxes["west"][3] + 2 * HALO_UM > west[1] + EPSILON:
            problems.append("west pair closer than two halos to the north-west pair")
        corridor = boxes["west"][1] - boxes["south-west"][3]
        if corridor < CORRIDOR_MIN_UM:
            problems.append(f"ingress corridor {corridor:.1f} um")
    else:
        problems.append("pairs missing")
    report.check("sram_places", not problems, "; ".join(problems) or
                 f"pairs north-west, west, south-west flush west, north-east flush east, corridor {corridor:.1f} um")

    # KEEP-OUTS
    rects = [(components[n]["x"], components[n]["y"], components[n]["x"] + width, components[n]["y"] + height)
             for n in srams if components[n]["x"] is not None]
    near = lambda box, r: (box[0] < r[2] + HALO_UM - EPSILON and box[2] > r[0] - HALO_UM + EPSILON and
                           box[1] < r[3] + HALO_UM - EPSILON and box[3] > r[1] - HALO_UM + EPSILON)
    row_hits = [row for row in layout.rows
                if any(near((row[1], row[2], row[1] + row[3], row[2] + sites[row[0]][1] * row[4]), r) for r in rects)]
    cell_hits = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or master["block"] or component["x"] is None:
            continue
        cell_width, cell_height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = (component["x"], component["y"], component["x"] + cell_width, component["y"] + cell_height)
        if any(near(box, r) for r in rects):
            cell_hits.append(name)
    report.check("keep_outs", not row_hits and not cell_hits,
                 f"{len(row_hits)} rows and {len(cell_hits)} cells within {HALO_UM:.0f} um of an SRAM" +
                 (f", such as {cell_hits[0]}" if cell_hits else ""))
    return boxes


def check_pins(report, layout, boxes):
    die = layout.die
    missing, wrong_side, wrong_layer = [], [], []
    for name, pin in layout.pins.items():
        if pin["special"]:
            if pin["layer"] != SUPPLY_PIN_LAYER:
                wrong_layer.append(f"{name} on {pin['layer']}")
            continue
        if pin["x"] is None:
            missing.append(name)
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong_layer.append(f"{name} on {pin['layer']}")
        distances = {"west": pin["x"] - die[0], "south": pin["y"] - die[1],
                     "east": die[2] - pin["x"], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        wanted = next((s for pattern, s in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted != side:
            wrong_side.append(f"{name} on the {side} side")
    report.check("pin_sides", not missing and not wrong_side,
                 f"{len(missing)} pins unplaced, {len(wrong_side)} on the wrong side" +
                 (f", such as {(missing + wrong_side)[0]}" if missing or wrong_side else "") +
                 " (ingress west, egress east, register port, clock, control and test south)")
    report.check("pin_layers", not wrong_layer, "; ".join(wrong_layer[:3]) or
                 f"signal pins on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, supply pins on {SUPPLY_PIN_LAYER}")

    problems = []
    ingress = [p for n, p in layout.pins.items() if n.startswith("in_") and p["y"] is not None]
    if len(boxes) == 4 and ingress:
        low, high = boxes["south-west"][3], boxes["west"][1]
        outside = [p for p in ingress if not low <= p["y"] <= high]
        if outside:
            problems.append(f"{len(outside)} ingress pins outside the corridor {low:.1f} to {high:.1f} um")
    egress = [p["y"] for n, p in layout.pins.items() if n.startswith("out_") and p["y"] is not None]
    middle = (die[1] + die[3]) / 2
    if not egress or abs(sum(egress) / len(egress) - middle) > 0.1 * (die[3] - die[1]):
        problems.append("egress pins not at mid-height")
    clock = layout.pins.get("clk_core")
    centre = (die[0] + die[2]) / 2
    if not clock or clock["x"] is None or abs(clock["x"] - centre) > CLOCK_PIN_TOLERANCE_UM:
        problems.append("clk_core not at the centre of the south edge")
    report.check("pin_places", not problems, "; ".join(problems) or
                 "ingress in the corridor, egress at mid-height, clk_core at the centre of the south edge")


def check_layers(report, layout):
    report.check("grid_layers", CHIP_LAYER not in layout.special_layers,
                 f"supply wires on {', '.join(sorted(layout.special_layers))}")


def first_stages(layout, masters, design, pattern):
    """Synchronizer flops whose data input no other flop of the same synchronizer drives."""
    synchronizers = {}
    for name, component in layout.components.items():
        plain = name.replace("\\", "")
        if "CLK" in masters.get(component["master"], {"pins": {}})["pins"] and fnmatch.fnmatchcase(plain, pattern):
            synchronizers.setdefault(plain.rsplit(".", 1)[0], []).append(name)
    stages = set()
    for group in synchronizers.values():
        for flop in group:
            data_net = design.net_of.get((flop, "D"))
            if not any(c in group and p == "Q" for c, p in layout.nets.get(data_net, [])):
                stages.add(flop)
    return stages


def check_scan(report, layout, masters, settings):
    design = Design(layout, masters)
    scan_flops = {n for n, c in layout.components.items()
                  if "SCD" in masters.get(c["master"], {"pins": {}})["pins"] and not n.startswith(SPARE_PREFIX)}
    chains, problems = [], []
    in_chain = {}
    for index in range(SCAN_CHAINS):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        if start not in layout.pins or end not in layout.pins:
            problems.append(f"{start} or {end} missing")
            continue
        net, members = layout.pins[start]["net"], []
        while True:
            loads = design.loads(net) if net else []
            if ("PIN", end, False) in loads:
                break
            if ("PIN", end, True) in loads:
                problems.append(f"chain {index} ends inverted")
                members = None
                break
            following = [c for c, p, inverted in loads if p == "SCD" and not inverted]
            if len(following) != 1 or following[0] in in_chain or following[0] in members:
                problems.append(f"chain {index} breaks after {len(members)} flops")
                members = None
                break
            members.append(following[0])
            net = design.net_of.get((following[0], "Q"))
        if members is not None:
            chains.append(members)
            for member in members:
                in_chain[member] = index
    left_out = scan_flops - set(in_chain)
    lengths = [len(c) for c in chains]
    report.check("scan_chains", len(chains) == SCAN_CHAINS and not problems and not left_out,
                 "; ".join(problems[:3]) or
                 f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"{len(left_out)} scan flops outside them")

    # SYNCHRONIZERS
    pattern = settings.get("SCAN_SYNC_PATTERN", "")
    stages = first_stages(layout, masters, design, pattern)
    ends = [c[-1] for c in chains if c]
    bad = [e for e in ends if e in stages]
    report.check("scan_chain_ends", bool(stages) and not bad,
                 (f"chain ends on {bad[0]}" if bad else
                  f"no chain ends on one of {len(stages)} synchronizer first stages") if stages else
                 f"SCAN_SYNC_PATTERN {pattern!r} finds no synchronizer")

    # SCAN ENABLE
    enable = layout.pins.get("scan_en")
    reached = ({c for c, p, inverted in design.loads(enable["net"]) if p == "SCE" and not inverted}
               if enable and enable["net"] else set())
    report.check("scan_enable", scan_flops and scan_flops <= reached,
                 f"{len(reached & scan_flops)} of {len(scan_flops)} scan flops take scan_en, through buffers or "
                 f"pairs of inverters")


# SPARE AND REVISION CELLS
def plain(name):
    return name.replace("\\", "")


def cell_box(component, masters):
    width, height = masters[component["master"]]["size"]
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_revision(report, layout, masters):
    design = Design(layout, masters)
    cells = {n: c for n, c in layout.components.items() if fnmatch.fnmatchcase(plain(n), REVISION_CELLS)}
    pairs = {}
    for name in cells:
        pairs.setdefault(plain(name).rsplit(".", 1)[0], []).append(name)
    problems = []
    if len(cells) != 2 * REVISION_BITS or len(pairs) != REVISION_BITS:
        problems.append(f"{len(cells)} cells in {len(pairs)} pairs")
    for key, names in sorted(pairs.items()):
        if len(names) != 2:
            problems.append(f"{key} has {len(names)} cells")
            continue
        if any(cells[n]["master"] not in TIE_PINS or cells[n]["status"] not in ("FIXED", "FIRM") for n in names):
            problems.append(f"{key} is not a fixed tie-high and tie-low")
            continue
        left, right = sorted(names, key=lambda n: cells[n]["x"])
        if (abs(cells[left]["y"] - cells[right]["y"]) > EPSILON or
                abs(cell_box(cells[left], masters)[2] - cells[right]["x"]) > EPSILON):
            problems.append(f"{key} cells not side by side")
            continue
        loads = {}
        for name in names:
            net = design.net_of.get((name, TIE_PINS[cells[name]["master"]]))
            found = [c for c, p in layout.nets.get(net, []) if c != name and c != "PIN"]
            if found:
                loads[name] = found
        if len(loads) != 1 or len(next(iter(loads.values()))) != 1:
            problems.append(f"{key} drives {sum(len(v) for v in loads.values())} loads from {len(loads)} cells")
            continue
        used, (load,) = next(iter(loads.items()))
        distance = (abs(layout.components[load]["x"] - cells[used]["x"]) +
                    abs(layout.components[load]["y"] - cells[used]["y"]))
        if distance > REVISION_REACH_UM:
            problems.append(f"{key} {distance:.1f} um from {plain(load)}")
    report.check("revision_cells", not problems, "; ".join(problems[:3]) or
                 f"{len(cells)} cells, {len(pairs)} fixed pairs side by side, each within "
                 f"{REVISION_REACH_UM:.0f} um of the read multiplexer cell that it drives")


def check_spares(report, layout, masters, settings):
    design = Design(layout, masters)
    groups = {}
    for name, component in layout.components.items():
        match = re.match(rf"{SPARE_PREFIX}(\d+)_", plain(name))
        if match:
            groups.setdefault(int(match.group(1)), []).append(name)
    problems = []
    try:
        wanted = int(settings["SPARE_GROUPS"])
    except (KeyError, ValueError):
        wanted = None
        problems.append("SPARE_GROUPS unset or unreadable")
    if wanted is not None and len(groups) != wanted:
        problems.append(f"{len(groups)} groups, SPARE_GROUPS is {wanted}")
    unfixed = [n for names in groups.values() for n in names
               if layout.components[n]["status"] not in ("FIXED", "FIRM")]
    if unfixed:
        problems.append(f"{len(unfixed)} spare cells not fixed, such as {plain(unfixed[0])}")
    for index, names in sorted(groups.items()):
        ties = [n for n in names if layout.components[n]["master"] in TIE_PINS]
        if sorted(layout.components[n]["master"] for n in ties) != sorted(TIE_PINS):
            problems.append(f"group {index} has ties {sorted(layout.components[n]['master'] for n in ties)}")
            continue
        # The legalization may put a tie one row above or below the rest of its group.
        others = [cell_box(layout.components[n], masters) for n in names if n not in ties]
        row = masters[layout.components[ties[0]]["master"]]["size"][1]
        box = (min(b[0] for b in others), min(b[1] for b in others) - row, max(b[2] for b in others),
               max(b[3] for b in others) + row)
        for tie in ties:
            x1, y1, x2, y2 = cell_box(layout.components[tie], masters)
            if x1 < box[0] - EPSILON or x2 > box[2] + EPSILON or y1 < box[1] - EPSILON or y2 > box[3] + EPSILON:
                problems.append(f"{plain(tie)} outside its group")
            net = design.net_of.get((tie, TIE_PINS[layout.components[tie]["master"]]))
            strangers = [c for c, p in layout.nets.get(net, []) if c not in names]
            if not net or strangers:
                problems.append(f"{plain(tie)} drives {len(strangers)} cells of no group of its own")
    report.check("spare_groups", not problems, "; ".join(problems[:3]) or
                 f"{len(groups)} groups, every spare cell fixed, each group's tie-high and tie-low inside it and "
                 f"driving only its own cells")

    cell_area = spare_area = 0.0
    for name, component in layout.components.items():
        master = masters.get(component["master"])
        if master is None or master["block"] or FILLER.search(component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        cell_area += area
        if plain(name).startswith(SPARE_PREFIX):
            spare_area += area
    share = 100 * spare_area / cell_area if cell_area else 0.0
    report.check("spare_share", SPARE_SHARE_PCT[0] <= share <= SPARE_SHARE_PCT[1],
                 f"spare cells {spare_area:.0f} um2, {share:.2f} % of the placed standard-cell area, fill aside, "
                 f"{cell_area:.0f} um2 (target {SPARE_SHARE_PCT[0]:.0f} to {SPARE_SHARE_PCT[1]:.0f} %)")


def run_checks(args, settings, floorplan, placed, masters, sites, quiet=False):
    report = Report(quiet)
    check_settings(report, settings)
    try:
        cell_area, macro_area = netlist_area(args.netlist, "sfs", masters)
    except (OSError, ValueError) as error:
        report.check("utilization", False, f"the netlist can't be read: {error}")
        cell_area = macro_area = None
    if cell_area is not None:
        core = check_outline(report, floorplan, sites, cell_area, macro_area)
    else:
        core = floorplan.core(sites)
    check_spares(report, placed, masters, settings)
    check_revision(report, placed, masters)
    boxes = check_srams(report, placed, masters, sites, core)
    check_pins(report, placed, boxes)
    check_layers(report, placed)
    check_scan(report, placed, masters, settings)
    return report


# BAD INPUTS
def apply_edit(words, settings, floorplan, placed, masters):
    """Edits the read design as a bad input asks."""
    if words[0] == "setting":
        settings[words[1]] = " ".join(words[2:])
    elif words[0] == "die":
        floorplan.die = [0.0, 0.0, float(words[1]), float(words[2])]
    elif words[0] == "orient":
        name = instance_of(placed.components, words[1])
        placed.components[name]["orient"] = words[2]
    elif words[0] == "move_pin":
        placed.pins[words[1]]["x"], placed.pins[words[1]]["y"] = float(words[2]), float(words[3])
    elif words[0] == "pin_layer":
        placed.pins[words[1]]["layer"] = words[2]
    elif words[0] == "move_cell_near":
        macro = placed.components[instance_of(placed.components, words[1])]
        cell = next(n for n, c in placed.components.items() if c["master"] in masters and
                    not masters[c["master"]]["block"] and c["x"] is not None)
        placed.components[cell]["x"] = macro["x"] + float(words[2])
        placed.components[cell]["y"] = macro["y"] + float(words[3])
    elif words[0] == "remove_cell":
        name = next(n for n in placed.components if plain(n) == words[1])
        del placed.components[name]
        for net, connections in placed.nets.items():
            placed.nets[net] = [(c, p) for c, p in connections if c != name]
    elif words[0] == "move_cell":
        name = next(n for n in placed.components if plain(n) == words[1])
        placed.components[name]["x"] += float(words[2])
        placed.components[name]["y"] += float(words[3])
    elif words[0] == "end_chain_on_synchronizer":
        # The first stage of a synchronizer leaves its place in a chain, whose next flop takes the stage's
        # scan input instead, and moves to the end of the chain.
        design = Design(placed, masters)
        stage = sorted(first_stages(placed, masters, design, settings.get("SCAN_SYNC_PATTERN", "")))[0]
        port = f"scan_out[{words[1]}]"
        tail_net = placed.pins[port]["net"]
        feed_net = design.net_of[(stage, "SCD")]
        stage_net = design.net_of[(stage, "Q")]
        following = [(c, p) for c, p in placed.nets[stage_net] if p == "SCD"]
        for load in following:
            placed.nets[stage_net].remove(load)
            placed.nets[feed_net].append(load)
        placed.nets[feed_net].remove((stage, "SCD"))
        placed.nets[tail_net].remove(("PIN", port))
        placed.nets[tail_net].append((stage, "SCD"))
        placed.nets[stage_net].append(("PIN", port))
        placed.pins[port]["net"] = stage_net
    else:
        raise ValueError(f"unknown edit {words[0]}")


def run_cases(args, settings, floorplan, masters, sites):
    failures = 0
    for path in sorted(glob.glob(os.path.join(args.cases, "*.txt"))):
        expect, edits = None, []
        for line in open(path):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "expect":
                expect = words[1]
            else:
                edits.append(words)
        case_settings = dict(settings)
        case_floorplan = copy.copy(floorplan)
        placed = Def(args.placed)
        try:
            for words in edits:
                apply_edit(words, case_settings, case_floorplan, placed, masters)
            report = run_checks(args, case_settings, case_floorplan, placed, masters, sites, quiet=True)
            failed = report.failed()
        except (KeyError, StopIteration, ValueError, IndexError) as error:
            failed = [f"edit error {error}"]
        good = expect in failed
        failures += not good
        detail = next((r[2] for r in report.results if r[0] == expect), "") if good else f"failed: {failed}"
        print(f"{'PASS' if good else 'FAIL'} case {os.path.basename(path)}: {expect} fails ({detail})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Holds the floorplan and placement to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--cases", help="folder of bad inputs, each of which must fail the check it names")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        masters, sites = read_lefs(args.lef)
        floorplan = Def(args.floorplan)
    except (OSError, AttributeError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    if SRAM_MASTER not in masters:
        print(f"FAIL inputs: no LEF of {SRAM_MASTER}")
        return 1

    if args.cases:
        return 1 if run_cases(args, settings, floorplan, masters, sites) else 0
    report = run_checks(args, settings, floorplan, Def(args.placed), masters, sites)
    failed = report.failed()
    print(f"{len(report.results) - len(failed)} of {len(report.results)} checks pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
