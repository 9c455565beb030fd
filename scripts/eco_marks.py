#!/usr/bin/env python3
"""Marks for the cells that the ECO added or used, on a picture of the whole die, as ImageMagick draw commands."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("cells", help="cell report of the ECO's layout stage")
    parser.add_argument("--width", type=int, required=True, help="width of the picture in pixels")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    added = set()
    with open(args.cells) as stream:
        for line in stream:
            words = line.split()
            if words[0] in ("added", "used"):
                added.add(words[1])
    places = {}
    die = None
    with open(args.def_file) as stream:
        for line in stream:
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) for value in found.groups()]
            found = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found and found.group(1).replace("\\", "") in added:
                places[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    if die is None:
        raise SystemExit("eco_marks.py: no DIEAREA in the DEF")
    missing = added - set(places)
    if missing:
        raise SystemExit(f"eco_marks.py: {len(missing)} marked cells are not placed in the DEF, such as {sorted(missing)[0]}")
    scale = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    with open(args.output, "w") as stream:
        stream.write("fill white\nstroke black\nstroke-width 0.5\n")
        for x, y in places.values():
            column = (x - die[0]) * scale
            row = height - (y - die[1]) * scale
            stream.write(f"circle {column:.1f},{row:.1f} {column + 1.5:.1f},{row:.1f}\n")
    print(f"{len(places)} cells marked")


if __name__ == "__main__":
    main()
