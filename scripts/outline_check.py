#!/usr/bin/env python3
import argparse
import re
import sys

from check_lef import ViewError, read_lef
from pin_table import DefError, check_lef, read_def

MACRO = "sfs"
RELEASE = "release 1.3"
SECTION = "Outline and pins against release 1.3"
NOTHING_RECORDED = "No difference is recorded."
COLUMNS = ["Item", "Release 1.3", "This release", "Reason"]
ITEM = re.compile(r"outline|pin \S+|order (west|east|south|north)")
NUMBER = re.compile(r"-?(\d{1,3}(,\d{3})+|\d+)(\.\d+)?")
UNDERLINE = re.compile(r"([=\-~^\"'`#*+:.])\1+")
EDGES = ["west", "east", "south", "north"]
SUPPLY_USES = {"POWER", "GROUND"}
TOLERANCE = 0.001


class CheckError(Exception):
    pass


def close(a, b):
    return abs(a - b) <= TOLERANCE + 1e-9


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# LAYOUTS
# Pin shapes are (layer, x1, y1, x2, y2) in um from the die's lower left corner.
def read_lef_layout(path):
    with open(path) as handle:
        text = handle.read()
    database = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not database:
        raise CheckError(f"{path}: no DATABASE MICRONS")
    units = int(database.group(1))
    macro = read_lef(path, MACRO, units)
    if macro["origin"] != (0, 0):
        raise CheckError(f"{path}: macro {MACRO} has its ORIGIN away from the lower left corner")
    size = (macro["size"][0] / units, macro["size"][1] / units)
    if min(size) <= 0:
        raise CheckError(f"{path}: macro {MACRO} has no outline, SIZE {number(size[0])} BY {number(size[1])}")
    if not macro["pins"]:
        raise CheckError(f"{path}: macro {MACRO} has no pins")
    pins = {}
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            raise CheckError(f"{path}: pin {name} has no shape")
        rects = sorted((layer,) + tuple(value / units for value in rect) for layer, rect in pin["shapes"])
        pins[name] = {"use": pin["use"], "direction": pin["direction"], "rects": rects}
    return size, pins


def read_def_layout(path, lef_path, lef_size, lef_pins):
    try:
        die, placed = read_def(path)
    except DefError as error:
        raise CheckError(f"{path}: {error}")
    size = (die[2] - die[0], die[3] - die[1])
    if min(size) <= 0:
        raise CheckError(f"{path}: DIEAREA is empty")
    if not (close(size[0], lef_size[0]) and close(size[1], lef_size[1])):
        raise CheckError(f"{path}: DIEAREA {number(size[0])} x {number(size[1])} um differs from the SIZE "
                         f"{number(lef_size[0])} x {number(lef_size[1])} um of {lef_path}")
    if not placed:
        raise CheckError(f"{path}: PINS holds no pin")
    names = [pin["name"] for pin in placed]
    if len(set(names)) != len(names):
        raise CheckError(f"{path}: a pin is placed twice in PINS")
    try:
        check_lef(placed, die, lef_pins)
    except DefError as error:
        raise CheckError(f"{path} and {lef_path}: {error}")
    pins = {}
    for pin in placed:
        rects = sorted((layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                       for layer, x1, y1, x2, y2 in pin["rects"])
        pins[pin["name"]] = {"use": pin["use"], "rects": rects}
    return size, pins


# PIN PLACES
# A signal pin sits on one edge, and its position is the centre of its shape along that edge. A supply pin
# is a set of vertical straps, placed by the centre of each strap in x.
def places_of(path, pins, size):
    try:
        return {name: place_of(name, pin, size) for name, pin in pins.items()}
    except CheckError as error:
        raise CheckError(f"{path}: {error}")


def place_of(name, pin, size):
    layers = sorted({rect[0] for rect in pin["rects"]})
    if len(layers) != 1:
        raise CheckError(f"pin {name} has shapes on {' and '.join(layers)}, the check reads pins on one layer")
    if pin["use"] in SUPPLY_USES:
        centres = tuple(sorted((x1 + x2) / 2 for _, x1, _, x2, _ in pin["rects"]))
        return {"edge": "inside", "layer": layers[0], "position": centres}
    edges = set()
    for _, x1, y1, x2, y2 in pin["rects"]:
        if x1 <= TOLERANCE:
            edges.add("west")
        if x2 >= size[0] - TOLERANCE:
            edges.add("east")
        if y1 <= TOLERANCE:
            edges.add("south")
        if y2 >= size[1] - TOLERANCE:
            edges.add("north")
    if len(edges) != 1:
        reached = " and ".join(edge for edge in EDGES if edge in edges) or "no"
        raise CheckError(f"pin {name} reaches {reached} edge{'s' if len(edges) > 1 else ''} of the die")
    edge = edges.pop()
    along = [(y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2 for _, x1, y1, x2, y2 in pin["rects"]]
    return {"edge": edge, "layer": layers[0], "position": (min(along), max(along))}


def same_place(a, b):
    return (a["edge"] == b["edge"] and a["layer"] == b["layer"] and len(a["position"]) == len(b["position"])
            and all(close(p, q) for p, q in zip(a["position"], b["position"])))


def place_text(place):
    if place is None:
        return "absent"
    position = place["position"]
    if place["edge"] == "inside":
        pitches = {round(b - a, 3) for a, b in zip(position, position[1:])}
        if len(position) > 2 and len(pitches) == 1:
            where = (f"{len(position)} straps at x {number(position[0])} to {number(position[-1])} "
                     f"pitch {number(pitches.pop())}")
        else:
            where = "straps at x " + " ".join(number(value) for value in position)
    elif close(position[0], position[1]):
        where = number(position[0])
    else:
        where = f"{number(position[0])} to {number(position[1])}"
    return f"{place['edge']}, {place['layer']}, {where}"


def outline_text(size):
    return f"{number(size[0])} x {number(size[1])}"


def centre(place):
    return round(sum(place["position"]) / 2, 3)


# DIFFERENCES
def differences(reference_size, reference, size, places):
    found = []
    if not (close(reference_size[0], size[0]) and close(reference_size[1], size[1])):
        found.append(("outline", outline_text(reference_size), outline_text(size)))
    for name in sorted(set(reference) | set(places), key=natural):
        before, after = reference.get(name), places.get(name)
        if before is None or after is None or not same_place(before, after):
            found.append((f"pin {name}", place_text(before), place_text(after)))

    # Order over the pins that both layouts have on the edge, shown from the first pin out of place to the last.
    for edge in EDGES:
        common = [name for name in reference
                  if name in places and reference[name]["edge"] == edge == places[name]["edge"]]
        before = sorted(common, key=lambda name: (centre(reference[name]), natural(name)))
        after = sorted(common, key=lambda name: (centre(places[name]), natural(name)))
        if before == after:
            continue
        first = next(index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1])
        last = max(index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1])
        found.append((f"order {edge}", ", ".join(before[first:last + 1]), ", ".join(after[first:last + 1])))
    return found


# RECORD
def section_lines(path):
    with open(path) as handle:
        lines = handle.read().splitlines()

    def is_title(index):
        return (index + 1 < len(lines) and lines[index].strip() and not lines[index][0].isspace()
                and UNDERLINE.fullmatch(lines[index + 1].rstrip()) is not None
                and len(lines[index + 1].rstrip()) >= len(lines[index].rstrip()))

    starts = [index for index in range(len(lines)) if is_title(index) and lines[index].strip() == SECTION]
    if not starts:
        raise CheckError(f"{path}: no section '{SECTION}'")
    if len(starts) > 1:
        raise CheckError(f"{path}: {len(starts)} sections '{SECTION}'")
    body = []
    for index in range(starts[0] + 2, len(lines)):
        if is_title(index):
            break
        body.append((index + 1, lines[index]))
    return body


def list_table_rows(path, body, start):
    number_of_line, directive = body[start]
    indent = len(directive) - len(directive.lstrip())
    rows = []
    header_rows = None
    for line_number, line in body[start + 1:]:
        text = line.strip()
        depth = len(line) - len(line.lstrip())
        if not text:
            continue
        if depth <= indent:
            break
        if text.startswith(":"):
            option = re.fullmatch(r":header-rows:\s*(\d+)", text)
            if option:
                header_rows = int(option.group(1))
            elif not re.fullmatch(r":(widths|width|class|name|align|stub-columns):.*", text):
                raise CheckError(f"{path}:{line_number}: unparsed list-table option '{text}'")
            continue
        if text.startswith("* - "):
            rows.append({"line": line_number, "cells": [text[4:].strip()]})
        elif text.startswith("- ") and rows:
            rows[-1]["cells"].append(text[2:].strip())
        elif rows:
            rows[-1]["cells"][-1] += " " + text
        else:
            raise CheckError(f"{path}:{line_number}: unparsed list-table line '{text}'")
    if header_rows != 1:
        raise CheckError(f"{path}:{number_of_line}: the record's list-table must have one header row")
    if not rows or [cell.lower() for cell in rows[0]["cells"]] != [column.lower() for column in COLUMNS]:
        raise CheckError(f"{path}:{number_of_line}: the record's header row must be {', '.join(COLUMNS)}")
    if len(rows) == 1:
        raise CheckError(f"{path}:{number_of_line}: the record's list-table has no row below its header")
    return rows[1:]


def read_record(path):
    body = section_lines(path)
    tables = [index for index, (_, line) in enumerate(body) if line.strip().startswith(".. list-table::")]
    prose = " ".join(line.strip() for _, line in body)
    if len(tables) > 1:
        raise CheckError(f"{path}: section '{SECTION}' holds {len(tables)} list-tables")
    if not tables:
        if NOTHING_RECORDED not in prose:
            raise CheckError(f"{path}: section '{SECTION}' holds neither a list-table nor '{NOTHING_RECORDED}'")
        return []
    if NOTHING_RECORDED in prose:
        raise CheckError(f"{path}: section '{SECTION}' holds both a list-table and '{NOTHING_RECORDED}'")
    recorded = []
    for row in list_table_rows(path, body, tables[0]):
        cells = [cell.replace("``", "").strip() for cell in row["cells"]]
        if len(cells) != len(COLUMNS) or not all(cells):
            raise CheckError(f"{path}:{row['line']}: a recorded difference needs {len(COLUMNS)} filled cells")
        if not ITEM.fullmatch(cells[0]):
            raise CheckError(f"{path}:{row['line']}: unknown item '{cells[0]}'")
        if any(cells[0] == item for item, _, _ in recorded):
            raise CheckError(f"{path}:{row['line']}: {cells[0]} is recorded twice")
        recorded.append(tuple(cells[:3]))
    return recorded


# Values compare word by word and numbers within the tolerance, so the record may also write 2,281.92 um.
def words(text):
    values = []
    for word in re.split(r",?\s+", text.strip().rstrip(",")):
        if NUMBER.fullmatch(word):
            values.append(float(word.replace(",", "")))
        elif word and word != "um":
            values.append(word)
    return values


def same_value(a, b):
    a, b = words(a), words(b)
    return len(a) == len(b) and all(
        close(p, q) if isinstance(p, float) and isinstance(q, float) else p == q for p, q in zip(a, b))


# CHECK
def check(args):
    reference_size, reference_pins = read_lef_layout(args.reference)
    size, pins = read_lef_layout(args.lef)
    if args.def_file:
        size, pins = read_def_layout(args.def_file, args.lef, size, pins)
    recorded = read_record(args.record)
    reference = places_of(args.reference, reference_pins, reference_size)
    places = places_of(args.def_file or args.lef, pins, size)

    found = differences(reference_size, reference, size, places)
    unrecorded = []
    for item, before, after in found:
        row = next((row for row in recorded if row[0] == item), None)
        status = "not recorded"
        if row and same_value(row[1], before) and same_value(row[2], after):
            continue
        if row:
            status = f"recorded as '{row[1]}' and '{row[2]}'"
        unrecorded.append(f"{item}: {RELEASE} '{before}', this release '{after}', {status}")
    missing = [f"{item}: recorded but not found ({RELEASE} '{before}', this release '{after}')"
               for item, before, after in recorded if not any(item == difference[0] for difference in found)]
    if unrecorded or missing:
        for line in unrecorded + missing:
            print(f"FAIL {line}")
        print(f"outline check: FAIL, {len(unrecorded)} of {len(found)} differences from {RELEASE} not recorded "
              f"as found, {len(missing)} of {len(recorded)} recorded differences not found")
        return 1

    signals = [place for place in places.values() if place["edge"] != "inside"]
    edges = sorted({place["edge"] for place in signals}, key=EDGES.index)
    source = "LEF and DEF" if args.def_file else "LEF alone"
    print(f"outline check: PASS, outline {outline_text(size)} um and {len(places)} pins ({len(signals)} on the "
          f"{', '.join(edges)} edges, {len(places) - len(signals)} supply) compared with {RELEASE} from the {source}, "
          f"{len(recorded)} recorded differences")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help=f"abstract of {RELEASE}")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", help="final DEF of the new layout; without it the LEF's pins are read")
    parser.add_argument("--record", required=True, help="document with the section of recorded differences")
    args = parser.parse_args()
    try:
        return check(args)
    except OSError as error:
        print(f"outline check: FAIL, {error.filename}: {error.strerror}", file=sys.stderr)
        return 1
    except (CheckError, ViewError, DefError, UnicodeDecodeError) as error:
        print(f"outline check: FAIL, {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
