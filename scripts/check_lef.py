#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

REQUIRED_OBSTRUCTIONS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ["TopVia2", "TopMetal2"]  # the chip routes over the block on these
SIDES = ["west", "east", "south", "north"]


class ViewError(Exception):
    pass


# GEOMETRY
# Rectangles are (x1, y1, x2, y2) in database units, x1 <= x2 and y1 <= y2.
def normalized(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def clip(rect, window):
    x1, y1 = max(rect[0], window[0]), max(rect[1], window[1])
    x2, y2 = min(rect[2], window[2]), min(rect[3], window[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


def union_area(rects):
    """Area of the union, by a sweep over the y edges."""
    rects = [r for r in rects if r[0] < r[2] and r[1] < r[3]]
    edges = sorted({r[1] for r in rects} | {r[3] for r in rects})
    rects.sort(key=lambda r: r[1])
    area, start, active = 0, 0, []
    for low, high in zip(edges, edges[1:]):
        while start < len(rects) and rects[start][1] <= low:
            active.append(rects[start])
            start += 1
        active = [r for r in active if r[3] > low]
        covered, reach = 0, None
        for x1, _, x2, _ in sorted(active):
            if reach is None or x1 > reach:
                covered += x2 - x1
                reach = x2
            elif x2 > reach:
                covered += x2 - reach
                reach = x2
        area += covered * (high - low)
    return area


def uncovered_area(target, rects):
    pieces = [p for p in (clip(r, target) for r in rects) if p]
    return (target[2] - target[0]) * (target[3] - target[1]) - union_area(pieces)


def close(a, b, tolerance):
    return all(abs(p - q) <= tolerance for p, q in zip(a, b))


def side_of(box, width, height, tolerance):
    touching = []
    if box[0] <= tolerance:
        touching.append("west")
    if box[2] >= width - tolerance:
        touching.append("east")
    if box[1] <= tolerance:
        touching.append("south")
    if box[3] >= height - tolerance:
        touching.append("north")
    return touching[0] if len(touching) == 1 else ("corner" if touching else "inside")


def bounding_box(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


# TECHNOLOGY
def read_technology(path):
    text = open(path).read()
    grid = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", text, re.M)
    if not grid:
        raise ViewError(f"{path}: no MANUFACTURINGGRID")
    layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M)
    return float(grid.group(1)), {name: kind for name, kind in layers}


# LEF
def lef_statements(path):
    """Statements of a LEF file as word lists, with the line each begins on. Block openers and END
    take no semicolon and end with their line."""
    statement, line_number = [], None
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0]
        for word in line.split():
            if line_number is None:
                line_number = number
            if word == ";":
                yield statement, line_number
                statement, line_number = [], None
            elif word.endswith(";"):
                yield statement + [word[:-1]], line_number
                statement, line_number = [], None
            else:
                statement.append(word)
        if statement and statement[0] in ("END", "MACRO", "PIN", "PORT", "OBS", "UNITS"):
            yield statement, line_number
            statement, line_number = [], None
    if statement:
        raise ViewError(f"{path}:{line_number}: the file ends inside a statement")


def read_lef(path, macro_name, units):
    database = None
    macro = None
    stack = []
    skipping = None
    pin = port_layer = None
    for words, number in lef_statements(path):
        where = f"{path}:{number}"
        keyword = words[0]
        # Other macros are passed over whole.
        if skipping:
            if words == ["END", skipping]:
                skipping = None
            continue
        if keyword == "END":
            if not stack:
                if words[1:] == ["LIBRARY"]:
                    continue
                raise ViewError(f"{where}: END {' '.join(words[1:])} outside a block")
            kind, name = stack.pop()
            if kind in ("MACRO", "PIN", "UNITS") and words[1:] != [name] or kind in ("PORT", "OBS") and len(words) != 1:
                raise ViewError(f"{where}: END {' '.join(words[1:])} closes {kind} {name}")
            port_layer = None
            continue
        context = stack[-1][0] if stack else "top"
        if context == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and len(words) == 2:
                continue
            if keyword == "UNITS" and len(words) == 1:
                stack.append(("UNITS", "UNITS"))
                continue
            if keyword == "MACRO" and len(words) == 2:
                if words[1] != macro_name:
                    skipping = words[1]
                    continue
                if macro is not None:
                    raise ViewError(f"{where}: macro {macro_name} is defined twice")
                macro = {"size": None, "class": None, "origin": (0, 0), "foreign": None,
                         "pins": {}, "obstructions": defaultdict(list)}
                stack.append(("MACRO", words[1]))
                continue
        elif context == "UNITS":
            if keyword == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
                database = int(words[2])
                continue
        elif context == "MACRO":
            if keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
                continue
            if keyword == "FOREIGN" and len(words) in (2, 4, 5):
                macro["foreign"] = words[1]
                continue
            if keyword == "ORIGIN" and len(words) == 3:
                macro["origin"] = (round(float(words[1]) * units), round(float(words[2]) * units))
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                continue
            if keyword in ("SYMMETRY", "SITE"):
                continue
            if keyword == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise ViewError(f"{where}: pin {words[1]} is defined twice")
                pin = macro["pins"][words[1]] = {"direction": None, "use": "SIGNAL", "shapes": []}
                stack.append(("PIN", words[1]))
                continue
            if keyword == "OBS" and len(words) == 1:
                stack.append(("OBS", "OBS"))
                continue
        elif context == "PIN":
            if keyword == "DIRECTION" and len(words) in (2, 3):
                pin["direction"] = words[1]
                continue
            if keyword == "USE" and len(words) == 2:
                pin["use"] = words[1]
                continue
            if keyword == "SHAPE" and len(words) == 2 or keyword.startswith("ANTENNA"):
                continue
            if keyword == "PORT" and len(words) == 1:
                stack.append(("PORT", "PORT"))
                continue
        elif context in ("PORT", "OBS"):
            if keyword == "LAYER" and len(words) == 2:
                port_layer = words[1]
                continue
            if keyword == "RECT" and port_layer and len(words) in (5, 7):
                values = words[-4:]
                try:
                    rect = normalized(*(round(float(value) * units) for value in values))
                except ValueError:
                    raise ViewError(f"{where}: RECT {' '.join(values)} is not four numbers")
                if context == "PORT":
                    pin["shapes"].append((port_layer, rect))
                else:
                    macro["obstructions"][port_layer].append(rect)
                continue
        raise ViewError(f"{where}: unparsed statement '{' '.join(words)}' in {context}")
    if stack:
        raise ViewError(f"{path}: {stack[-1][0]} {stack[-1][1]} is not closed")
    if database is None:
        raise ViewError(f"{path}: no DATABASE MICRONS")
    if macro is None:
        raise ViewError(f"{path}: no macro {macro_name}")
    if macro["size"] is None:
        raise ViewError(f"{path}: macro {macro_name} has no SIZE")
    return macro


# DEF
TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
                    "NETS", "SCANCHAINS", "GROUPS", "BLOCKAGES", "FILLS", "SLOTS", "STYLES", "PINPROPERTIES"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "ROW", "TRACKS",
                     "GCELLGRID"}


def def_statements(lines, path, section):
    """The statements of a section, each a word list ending before its semicolon."""
    statement, start = [], None
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", section]:
            if statement:
                raise ViewError(f"{path}:{start}: statement not ended before END {section}")
            return
        for word in words:
            if start is None:
                start = number
            if word == ";":
                yield statement, start
                statement, start = [], None
            elif word.endswith(";") and not word.startswith("("):
                statement.append(word[:-1])
                yield statement, start
                statement, start = [], None
            else:
                statement.append(word)
    raise ViewError(f"{path}: no END {section}")


def points(words, index, where, previous=(None, None), limit=None):
    """Reads '( x y )' groups from index on, with '*' for a repeated coordinate."""
    found = []
    while index < len(words) and words[index] == "(" and (limit is None or len(found) < limit):
        close_at = words.index(")", index)
        values = words[index + 1:close_at]
        if len(values) != 2:
            raise ViewError(f"{where}: point ( {' '.join(values)} ), the check reads points without extension")
        previous = found[-1] if found else previous
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        if x is None or y is None:
            raise ViewError(f"{where}: '*' in a first point")
        found.append((x, y))
        index = close_at + 1
    return found, index


def read_vias(statements, path):
    """Shapes of each via of the VIAS section, by layer, around the via's origin."""
    vias = {}
    for words, number in statements:
        where = f"{path}:{number}"
        if words[0] != "-":
            raise ViewError(f"{where}: unparsed via statement")
        name, index, shapes = words[1], 2, defaultdict(list)
        rule = {}
        while index < len(words):
            if words[index] != "+":
                raise ViewError(f"{where}: unparsed via statement at {words[index]}")
            keyword = words[index + 1]
            if keyword == "VIARULE":
                index += 3
            elif keyword in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
                rule[keyword] = [int(v) for v in words[index + 2:index + 4]]
                index += 4
            elif keyword == "LAYERS":
                rule[keyword] = words[index + 2:index + 5]
                index += 5
            elif keyword == "ENCLOSURE":
                rule[keyword] = [int(v) for v in words[index + 2:index + 6]]
                index += 6
            elif keyword == "OFFSET":
                rule[keyword] = [int(v) for v in words[index + 2:index + 6]]
                index += 6
            elif keyword == "RECT":
                layer = words[index + 2]
                corners, index = points(words, index + 3, where)
                shapes[layer].append(normalized(*corners[0], *corners[1]))
            else:
                raise ViewError(f"{where}: via keyword {keyword} is not read")
        if "LAYERS" in rule:
            rows, columns = rule.get("ROWCOL", [1, 1])
            cut_x, cut_y = rule["CUTSIZE"]
            space_x, space_y = rule.get("CUTSPACING", [0, 0])
            bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
            origin_x, origin_y = rule.get("ORIGIN", [0, 0])
            offsets = rule.get("OFFSET", [0, 0, 0, 0])
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            bottom, _, top = rule["LAYERS"]
            for layer, (ex, ey), (dx, dy) in ((bottom, (bottom_x, bottom_y), offsets[0:2]),
                                                (top, (top_x, top_y), offsets[2:4])):
                shapes[layer].append(normalized(origin_x + dx - width // 2 - ex, origin_y + dy - height // 2 - ey,
                                                 origin_x + dx + width // 2 + ex, origin_y + dy + height // 2 + ey))
        vias[name] = shapes
    return vias


def read_pins(statements, path):
    pins = {}
    for words, number in statements:
        where = f"{path}:{number}"
        if words[0] != "-" or len(words) < 2:
            raise ViewError(f"{where}: unparsed pin statement")
        name = words[1]
        pin = {"net": None, "direction": "INPUT", "use": "SIGNAL"}
        ports = [{"shapes": [], "place": None}]
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ViewError(f"{where}: unparsed pin statement at {words[index]}")
            keyword = words[index + 1]
            if keyword == "NET":
                pin["net"] = words[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                index += 2
            elif keyword == "DIRECTION":
                pin["direction"] = words[index + 2]
                index += 3
            elif keyword == "USE":
                pin["use"] = words[index + 2]
                index += 3
            elif keyword == "PORT":
                if ports[-1]["shapes"] or ports[-1]["place"]:
                    ports.append({"shapes": [], "place": None})
                index += 2
            elif keyword == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                corners, index = points(words, index, where)
                if len(corners) != 2:
                    raise ViewError(f"{where}: pin shape with {len(corners)} corners")
                ports[-1]["shapes"].append((layer, normalized(*corners[0], *corners[1])))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                corners, index = points(words, index + 2, where)
                orient = words[index]
                if orient not in TRANSFORMS or len(corners) != 1:
                    raise ViewError(f"{where}: placement {' '.join(words[index - 4:index + 1])}")
                ports[-1]["place"] = (corners[0], orient)
                index += 1
            else:
                raise ViewError(f"{where}: pin keyword {keyword} is not read")
        shapes = []
        for port in ports:
            if not port["place"]:
                raise ViewError(f"{where}: pin {name} has a port that is not placed")
            (px, py), orient = port["place"]
            for layer, rect in port["shapes"]:
                a = TRANSFORMS[orient](rect[0], rect[1])
                b = TRANSFORMS[orient](rect[2], rect[3])
                shapes.append((layer, normalized(a[0] + px, a[1] + py, b[0] + px, b[1] + py)))
        if not shapes:
            raise ViewError(f"{where}: pin {name} has no shape")
        pin["shapes"] = shapes
        pins[name] = pin
    return pins


def read_special_wires(statements, path, vias, layer):
    """Shapes on one layer of each special net: wires, rectangles and via landings."""
    shapes = defaultdict(list)
    for words, number in statements:
        where = f"{path}:{number}"
        if words[0] != "-":
            raise ViewError(f"{where}: unparsed special net statement")
        net, index = words[1], 2
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN"):
                index += 3
                continue
            if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 2 + (words[index + 1] == "SHIELD")
            elif words[index] == "NEW":
                index += 1
            elif words[index] == "+" and words[index + 1] == "RECT":
                wire_layer = words[index + 2]
                corners, index = points(words, index + 3, where)
                if wire_layer == layer:
                    shapes[net].append(normalized(*corners[0], *corners[1]))
                continue
            else:
                raise ViewError(f"{where}: special wiring keyword {words[index]} {words[index + 1]} is not read")
            wire_layer, width = words[index], int(words[index + 1])
            index += 2
            while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
            path_points = []
            while index < len(words) and words[index] == "(":
                corner, index = points(words, index, where, path_points[-1] if path_points else (None, None), 1)
                if path_points and corner[0][0] != path_points[-1][0] and corner[0][1] != path_points[-1][1]:
                    raise ViewError(f"{where}: a diagonal special wire")
                path_points.append(corner[0])
                if index < len(words) and words[index] not in ("(", "NEW", "+"):
                    via = words[index]
                    if via not in vias:
                        raise ViewError(f"{where}: via {via} is not in the VIAS section")
                    for rect in vias[via].get(layer, []):
                        shapes[net].append((rect[0] + corner[0][0], rect[1] + corner[0][1],
                                            rect[2] + corner[0][0], rect[3] + corner[0][1]))
                    index += 1
            # Special wires end flush with their points.
            if wire_layer == layer:
                half = width // 2
                for (x1, y1), (x2, y2) in zip(path_points, path_points[1:]):
                    if x1 == x2:
                        shapes[net].append(normalized(x1 - half, y1, x2 + half, y2))
                    else:
                        shapes[net].append(normalized(x1, y1 - half, x2, y2 + half))
    return shapes


def read_def(path, supply_layer):
    layout = {"units": None, "die": None, "pins": None, "straps": None}
    vias = {}
    with open(path) as stream:
        lines = ((number, line) for number, line in enumerate(stream, 1))
        for number, line in lines:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            keyword = words[0]
            where = f"{path}:{number}"
            if keyword == "END" and words[1:] == ["DESIGN"]:
                break
            if keyword == "UNITS":
                layout["units"] = int(words[3])
            elif keyword == "DIEAREA":
                corners, _ = points(words, 1, where)
                if len(corners) != 2:
                    raise ViewError(f"{where}: a die area with {len(corners)} points; the check reads rectangles")
                layout["die"] = normalized(*corners[0], *corners[1])
            elif keyword in HEADER_STATEMENTS:
                if words[-1] != ";":
                    raise ViewError(f"{where}: {keyword} does not end on its line")
            elif keyword == "VIAS":
                vias = read_vias(def_statements(lines, path, "VIAS"), path)
            elif keyword == "PINS":
                layout["pins"] = read_pins(def_statements(lines, path, "PINS"), path)
            elif keyword == "SPECIALNETS":
                layout["straps"] = read_special_wires(def_statements(lines, path, "SPECIALNETS"), path, vias,
                                                      supply_layer)
            elif keyword in SKIPPED_SECTIONS:
                for _, skipped in lines:
                    if skipped.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise ViewError(f"{path}: no END {keyword}")
            else:
                raise ViewError(f"{where}: unparsed statement {keyword}")
        else:
            raise ViewError(f"{path}: no END DESIGN")
    for item in ("units", "die", "pins", "straps"):
        if layout[item] is None:
            raise ViewError(f"{path}: no {item} read")
    return layout


# CHECK
def check(options):
    grid_um, layer_kinds = read_technology(options.tech_lef)
    layout = read_def(options.def_file, SUPPLY_LAYER)
    units = layout["units"]
    macro = read_lef(options.lef, options.macro, units)
    grid = round(grid_um * units)
    problems = []

    def problem(item, text):
        problems.append((item, text))

    # OUTLINE
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"macro {options.macro}: {macro['size'][0] / units:.3f} x {macro['size'][1] / units:.3f} um, "
          f"class {macro['class']}; die {width / units:.3f} x {height / units:.3f} um")
    if not close(macro["size"], (width, height), grid):
        problem("size", f"size {macro['size'][0] / units} x {macro['size'][1] / units} um, "
                        f"the die is {width / units} x {height / units} um")
    if macro["class"] != "BLOCK":
        problem("size", f"class {macro['class']}, not BLOCK")
    if macro["origin"] != (0, 0):
        problem("size", f"origin {macro['origin']}, not 0 0")
    if macro["foreign"] not in (None, options.macro):
        problem("size", f"foreign cell {macro['foreign']}")

    # The LEF's origin is the die's lower left corner.
    def def_to_lef(rect):
        return (rect[0] - die[0], rect[1] - die[1], rect[2] - die[0], rect[3] - die[1])

    def microns(rect):
        return " ".join(f"{value / units:g}" for value in rect)

    def slack(rect):
        return grid * (rect[2] - rect[0] + rect[3] - rect[1])

    outline = (0, 0, macro["size"][0], macro["size"][1])
    layout_pins = layout["pins"]
    lef_pins = macro["pins"]

    # PINS
    for name in sorted(set(layout_pins) - set(lef_pins)):
        problem("missing_pin", f"DEF pin {name} is not in the LEF")
    for name in sorted(set(lef_pins) - set(layout_pins)):
        problem("extra_pin", f"LEF pin {name} is not in the DEF")
    summary = Counter()
    supplies = {}
    for name in sorted(set(layout_pins) & set(lef_pins)):
        expected, found = layout_pins[name], lef_pins[name]
        if found["direction"] != expected["direction"]:
            problem("pin_direction", f"{name} is {found['direction']} in the LEF, {expected['direction']} in the DEF")
        if found["use"] != expected["use"]:
            problem("pin_use", f"{name} has use {found['use']} in the LEF, {expected['use']} in the DEF")
        expected_shapes = [(layer, def_to_lef(rect)) for layer, rect in expected["shapes"]]
        found_shapes = found["shapes"]
        if not found_shapes:
            problem("pin_shape", f"{name} has no shape in the LEF")
            continue
        for layer, rect in found_shapes:
            if layer not in layer_kinds:
                problem("pin_layer", f"{name} is on {layer}, which the technology does not define")
            if clip(rect, outline) != rect:
                problem("pin_shape", f"{name} has a shape outside the outline on {layer}")
        expected_layers = sorted({layer for layer, _ in expected_shapes})
        found_layers = sorted({layer for layer, _ in found_shapes})
        if found_layers != expected_layers:
            problem("pin_layer", f"{name} is on {', '.join(found_layers)} in the LEF, "
                                 f"on {', '.join(expected_layers)} in the DEF")
        if expected["use"] in ("POWER", "GROUND"):
            supplies[name] = (expected, found)
            continue
        expected_side = side_of(bounding_box([r for _, r in expected_shapes]), width, height, grid)
        found_side = side_of(bounding_box([r for _, r in found_shapes]), width, height, grid)
        if found_side != expected_side:
            problem("pin_side", f"{name} is on the {found_side} side in the LEF, "
                                f"on the {expected_side} side in the DEF")
        elif found_side not in SIDES:
            problem("pin_side", f"{name} is {found_side} in both views, not at one edge, so the top can't reach it")
        unmatched = list(expected_shapes)
        for shape in found_shapes:
            match = next((other for other in unmatched if other[0] == shape[0] and close(other[1], shape[1], grid)),
                         None)
            if match is None:
                problem("pin_position", f"{name} has a {shape[0]} shape at {microns(shape[1])} that the DEF "
                                        f"does not have")
            else:
                unmatched.remove(match)
        for shape in unmatched:
            problem("pin_position", f"{name} misses the DEF's {shape[0]} shape at {microns(shape[1])}")
        summary[(found_side, ",".join(found_layers))] += 1

    signal_count = sum(summary.values())
    print(f"signal pins: {signal_count} of the DEF's "
          f"{sum(1 for pin in layout_pins.values() if pin['use'] not in ('POWER', 'GROUND'))}")
    for side in SIDES + ["corner", "inside"]:
        for (pin_side, layers), count in sorted(summary.items()):
            if pin_side == side:
                print(f"  {side:<6} {layers:<10} {count}")

    # SUPPLY PINS
    def_supplies = sorted(name for name, pin in layout_pins.items() if pin["use"] in ("POWER", "GROUND"))
    if not any(layout_pins[name]["use"] == "POWER" for name in def_supplies) or \
            not any(layout_pins[name]["use"] == "GROUND" for name in def_supplies):
        problem("supply", f"the DEF has supply pins {', '.join(def_supplies) or 'none'}, not one power and one ground")
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("POWER", "GROUND") and name not in def_supplies:
            problem("supply", f"LEF pin {name} has use {pin['use']} but is no supply pin of the DEF")
    for name, (expected, found) in sorted(supplies.items()):
        lef_rects = [rect for layer, rect in found["shapes"] if layer == SUPPLY_LAYER]
        other_layers = sorted({layer for layer, _ in found["shapes"]} - {SUPPLY_LAYER})
        if other_layers:
            problem("supply", f"{name} has shapes on {', '.join(other_layers)}, "
                              f"where supply pins belong on {SUPPLY_LAYER} alone")
        straps = [def_to_lef(rect) for rect in layout["straps"].get(expected["net"] or name, [])]
        if not straps:
            problem("supply", f"the DEF has no {SUPPLY_LAYER} wiring on net {expected['net'] or name}")
        # Each LEF shape must be metal of the net, and each piece of the net's metal must be pin.
        for rect in lef_rects:
            if uncovered_area(rect, straps) > slack(rect):
                problem("supply", f"{name} shape {microns(rect)} is not all {SUPPLY_LAYER} metal of the net in the DEF")
        missing = [rect for rect in straps if uncovered_area(rect, lef_rects) > slack(rect)]
        for rect in missing[:5]:
            problem("supply", f"{name}: the DEF's {SUPPLY_LAYER} metal at {microns(rect)} is not in the LEF pin")
        if len(missing) > 5:
            problem("supply", f"{name}: {len(missing) - 5} more pieces of the DEF's metal are not in the LEF pin")
        pin_rects = [rect for layer, rect in expected["shapes"] if layer == SUPPLY_LAYER]
        if len(pin_rects) != len(lef_rects) or any(
                not any(close(def_to_lef(rect), other, grid) for other in lef_rects) for rect in pin_rects):
            problem("supply", f"{name}: the LEF shapes differ from the DEF pin's {len(pin_rects)} shapes")
        across = sum(1 for rect in lef_rects if rect[3] - rect[1] > height // 2 or rect[2] - rect[0] > width // 2)
        layers = ", ".join(sorted({layer for layer, _ in found["shapes"]}))
        print(f"supply pin {name} ({found['use']}): {len(found['shapes'])} shapes on {layers}, {across} straps "
              f"across the block, as {len(straps)} pieces of the DEF's {SUPPLY_LAYER} metal")

    # OBSTRUCTIONS
    obstructions = macro["obstructions"]
    pin_shapes = defaultdict(list)
    for pin in lef_pins.values():
        for layer, rect in pin["shapes"]:
            pin_shapes[layer].append(rect)
    for layer in REQUIRED_OBSTRUCTIONS:
        if layer not in obstructions:
            problem("obstruction", f"no obstruction on {layer}")
            continue
        gap = uncovered_area(outline, obstructions[layer] + pin_shapes[layer])
        if gap > 0:
            problem("obstruction", f"the obstruction on {layer} leaves {gap / units / units:.3f} um2 of the outline "
                                   f"open beside the pins")
    for layer, rects in sorted(obstructions.items()):
        if layer not in layer_kinds:
            problem("obstruction", f"obstruction on {layer}, which the technology does not define")
        if any(clip(rect, outline) != rect for rect in rects):
            problem("obstruction", f"an obstruction on {layer} reaches outside the outline")
    for layer in CHIP_LAYERS:
        if obstructions.get(layer) or pin_shapes.get(layer):
            problem("top_metal2", f"the abstract has shapes on {layer}, which the chip routes over the block")
    whole = [layer for layer in obstructions if uncovered_area(outline, obstructions[layer]) == 0]
    blocked_pins = sum(1 for layer, rects in pin_shapes.items() for rect in rects
                       if layer in obstructions and uncovered_area(rect, obstructions[layer]) == 0)
    print(f"obstructions: {', '.join(sorted(obstructions))}, over the whole outline on "
          f"{', '.join(sorted(whole)) or 'none'}; {blocked_pins} pin shapes lie under the obstruction of their layer")
    used = [layer for layer in CHIP_LAYERS if obstructions.get(layer) or pin_shapes.get(layer)]
    print(f"chip layers {', '.join(CHIP_LAYERS)}: {'used' if used else 'free'}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compares the block's LEF abstract with its final DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", default="sfs")
    options = parser.parse_args()
    try:
        problems = check(options)
    except (ViewError, OSError, ValueError, IndexError) as error:
        print(f"abstract check: FAIL\n  unparsed: {error}")
        return 1
    if problems:
        print(f"abstract check: FAIL, {len(problems)} problems")
        for item, text in problems:
            print(f"  {item}: {text}")
        return 1
    print("abstract check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
