#!/usr/bin/env python3
import fnmatch
import math
import os
import re
import sys


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"floorplan.py: setting {name} is not set")
    return value


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def snap_near(value, step):
    return round(value / step) * step


def read_facts(path):
    facts = {"macros": [], "ports": [], "widths": {}, "read_flops": []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "site":
                facts["site"] = (float(words[2]), float(words[3]))
            elif words[0] == "cell_area":
                facts["cell_area"] = float(words[1])
            elif words[0] == "macro":
                facts["macros"].append((words[1], words[2], float(words[3]), float(words[4])))
            elif words[0] == "port":
                facts["ports"].append((words[1], words[2]))
            elif words[0] == "master":
                facts["widths"][words[1]] = float(words[2])
            elif words[0] == "read_flop":
                facts["read_flops"].append((words[1], words[2], words[3], float(words[4])))
    return facts


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ordered(ports, patterns):
    result = []
    for pattern in patterns:
        found = sorted((p for p in ports if fnmatch.fnmatchcase(p, pattern) and p not in result), key=bit_key)
        result.extend(found)
    return result


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    facts = read_facts(sys.argv[1])
    site_width, row_height = facts["site"]
    track_x = float(setting("TRACK_PITCH_X"))
    track_y = float(setting("TRACK_PITCH_Y"))

    # CORE AND DIE
    srams = [m for m in facts["macros"] if m[1] == setting("SRAM_MASTER")]
    if len(srams) != 8:
        sys.exit(f"floorplan.py: expected 8 SRAMs of {setting('SRAM_MASTER')}, found {len(srams)}")
    others = [m for m in facts["macros"] if m[1] != setting("SRAM_MASTER")]
    if others:
        sys.exit(f"floorplan.py: no place is planned for the block {others[0][0]} ({others[0][1]})")
    sram_width, sram_height = srams[0][2], srams[0][3]
    macro_area = sum(m[2] * m[3] for m in srams)
    core_area = (facts["cell_area"] + macro_area) / (float(setting("CORE_UTILIZATION")) / 100)
    # The margin is rounded to whole sites and rows, which also puts the rows on the Metal1 tracks.
    margin = float(setting("CORE_MARGIN"))
    margin_x = snap_near(margin, site_width)
    margin_y = snap_near(margin, row_height)
    # The die holds the aspect ratio, so the core is a little wider than it. With the margins set, the
    # core's width w solves aspect * w^2 + 2 * (aspect * margin_x - margin_y) * w = core_area.
    aspect = float(setting("DIE_ASPECT_RATIO"))
    linear = 2 * (aspect * margin_x - margin_y)
    first_width = snap_near((math.sqrt(linear ** 2 + 4 * aspect * core_area) - linear) / (2 * aspect), site_width)

    # The die's height is on the track grid and the core's on the row grid, so the north margin takes
    # the difference. Of the widths within ten sites, the one that leaves it nearest the south margin
    # wins, the core area weighing in a little.
    def outline(width):
        die_height = snap_near(aspect * (width + 2 * margin_x), track_y)
        height = snap_near(die_height - 2 * margin_y, row_height)
        north = die_height - margin_y - height
        score = abs(north - margin_y) / margin_y + abs(width * height / core_area - 1)
        return score, width, height, die_height

    kept_width = os.environ.get("CORE_WIDTH", "")
    if kept_width:
        _, core_width, core_height, die_height = outline(snap_near(float(kept_width), site_width))
    else:
        _, core_width, core_height, die_height = min(outline(first_width + step * site_width) for step in range(-10, 11))
    die_width = core_width + 2 * margin_x
    core_x0, core_y0 = margin_x, margin_y
    core_x1, core_y1 = core_x0 + core_width, core_y0 + core_height

    # SRAM PAIRS
    halo = float(setting("MACRO_PLACE_HALO").split()[0])
    channel = float(setting("SRAM_CHANNEL"))
    pair_height = 2 * sram_height + channel

    def row_below(y):
        return core_y0 + snap_down(y - core_y0, row_height)

    def site_left(x):
        return core_x0 + snap_down(x - core_x0, site_width)

    west_x = core_x0
    east_x = site_left(core_x1 - sram_width)
    north_y = row_below(core_y1 - pair_height)
    west_y = row_below(north_y - 2 * halo - pair_height)
    south_y = core_y0
    pair_origin = {
        "SRAM_PAIR_NORTH_WEST": (west_x, north_y),
        "SRAM_PAIR_WEST": (west_x, west_y),
        "SRAM_PAIR_SOUTH_WEST": (west_x, south_y),
        "SRAM_PAIR_NORTH_EAST": (east_x, north_y),
    }
    corridor = west_y - (south_y + pair_height)
    if corridor < 2 * halo:
        sys.exit(f"floorplan.py: the west column does not fit, the corridor is {corridor:.1f} um")

    band_rows = int(setting("SRAM_READ_BAND_ROWS"))
    mouth_length = float(setting("SRAM_MOUTH_LENGTH"))
    places = []
    channels = []
    mouths = []
    taken = set()
    for pair, (x, y) in pair_origin.items():
        names = []
        for pattern in setting(pair).split():
            found = [m[0] for m in srams if fnmatch.fnmatchcase(m[0], pattern) and m[0] not in taken]
            if len(found) != 1:
                sys.exit(f"floorplan.py: {pair} pattern {pattern} matches {len(found)} SRAMs")
            names.append(found[0])
            taken.add(found[0])
        upper, lower = names
        # Both pin rows face the channel: the lower macro is mirrored so that its pins are on top.
        places.append((upper, "R0", x, y + sram_height + channel))
        places.append((lower, "MX", x, y))
        # The blockage leaves out the read flop rows, which are filled below. The channel's last stretch
        # before its mouth carries all of its wires, so it gets a blockage of its own.
        read_band = band_rows * row_height
        low = y + sram_height + halo + read_band + row_height
        high = y + sram_height + channel - halo - read_band - row_height
        mouth = x + sram_width - mouth_length if x == west_x else x + mouth_length
        if x == west_x:
            channels.append((x, low, mouth, high))
            mouths.append((mouth, low, x + sram_width, high))
        else:
            channels.append((mouth, low, x + sram_width, high))
            mouths.append((x, low, mouth, high))

    # READ FLOPS
    # Each flop that takes A_DOUT goes into the rows next to its macro's halo, as near its pin as the
    # flops before it allow. Mirroring about the x axis leaves the pins' x offsets as they are.
    twins = dict(pair.split(":") for pair in setting("SCAN_FLOP_MAP").split())
    read_places = []
    for name, orient, x, y in places:
        if orient == "R0":
            top_row = math.floor(round((y - halo - core_y0) / row_height, 6)) - 1
            rows = [top_row - k for k in range(band_rows)]
        else:
            bottom_row = math.ceil(round((y + sram_height + halo - core_y0) / row_height, 6))
            rows = [bottom_row + k for k in range(band_rows)]
        row_end = {row: x for row in rows}
        flops = sorted((f for f in facts["read_flops"] if f[0] == name), key=lambda f: f[3])
        for _, flop, master, pin_x in flops:
            width = facts["widths"][twins.get(master, master)]
            wanted = x + snap_near(pin_x - width / 2, site_width)
            row = min(rows, key=lambda r: abs(max(wanted, row_end[r]) - wanted))
            flop_x = max(wanted, row_end[row])
            if flop_x + width > x + sram_width:
                sys.exit(f"floorplan.py: the read flops of {name} do not fit {band_rows} rows")
            row_end[row] = flop_x + width
            read_places.append((flop, "R0" if row % 2 == 0 else "MX", flop_x, core_y0 + row * row_height))

    # PINS
    ports = [p[0] for p in facts["ports"]]
    west = ordered(ports, ["in_data*", "in_tone*", "in_valid", "in_ready"])
    east = ordered(ports, ["out_data*", "out_tone*", "out_gain*", "out_valid", "out_ready"])
    south_west = ordered(ports, ["scan_in*", "scan_out*", "scan_en", "scan_mode", "rst_n", "sync_in", "scan_clk"])
    # Chain ends alternate, so that each chain's input and output lie side by side.
    chain_pins = [p for p in south_west if p.startswith(("scan_in[", "scan_out["))]
    chain_pins.sort(key=lambda p: (bit_key(p)[1], not p.startswith("scan_in")))
    south_west = chain_pins + [p for p in south_west if p not in chain_pins]
    south_east = ordered(ports, ["s_axi_aresetn", "s_axi_aw*", "s_axi_w*", "s_axi_b*", "s_axi_ar*", "s_axi_r*"])
    centre = ["clk_core"]
    placed = set(west + east + south_west + south_east + centre)
    missing = [p for p in ports if p not in placed]
    if missing:
        sys.exit(f"floorplan.py: no side is planned for the ports {' '.join(missing[:8])}")

    tracks = int(setting("IO_PIN_TRACKS"))
    layer_h, layer_v = setting("IO_PLACER_H"), setting("IO_PLACER_V")
    pins = []

    # Ingress in the corridor between the west pair and the south-west pair, in its middle.
    corridor_low = south_y + pair_height + halo
    corridor_high = west_y - halo
    west_tracks = min(tracks, int((corridor_high - corridor_low) / track_y / len(west)))
    if west_tracks < 2:
        sys.exit(f"floorplan.py: {len(west)} ingress pins do not fit the corridor of {corridor:.1f} um")
    pitch = west_tracks * track_y
    y = snap_near((corridor_low + corridor_high) / 2 - pitch * (len(west) - 1) / 2, track_y)
    for index, name in enumerate(west):
        pins.append((name, layer_h, 0.0, y + index * pitch))

    # Egress at mid-height on the east edge.
    pitch = tracks * track_y
    y = snap_near(die_height / 2 - pitch * (len(east) - 1) / 2, track_y)
    for index, name in enumerate(east):
        pins.append((name, layer_h, die_width, y + index * pitch))

    # Clock at the centre of the south edge, test and control pins west of it, register port east.
    pitch = tracks * track_x
    clock_x = snap_near(die_width / 2, track_x)
    pins.append(("clk_core", layer_v, clock_x, 0.0))
    clock_gap = 4 * pitch
    for index, name in enumerate(reversed(south_west)):
        pins.append((name, layer_v, clock_x - clock_gap - index * pitch, 0.0))
    for index, name in enumerate(south_east):
        pins.append((name, layer_v, clock_x + clock_gap + index * pitch, 0.0))
    if clock_x - clock_gap - len(south_west) * pitch < west_x + sram_width + halo:
        sys.exit("floorplan.py: the south pins run under the south-west pair")

    # OUTPUT
    utilization = 100 * (facts["cell_area"] + macro_area) / (core_width * core_height)
    print(f"# die {fmt(die_width)} x {fmt(die_height)} um, ratio {die_width / die_height:.4f}, "
          f"core {fmt(core_width)} x {fmt(core_height)} um, ratio {core_width / core_height:.4f}, "
          f"utilization {utilization:.2f} %, ingress corridor {fmt(corridor)} um")
    print(f"set die_area {{0 0 {fmt(die_width)} {fmt(die_height)}}}")
    print(f"set core_area {{{fmt(core_x0)} {fmt(core_y0)} {fmt(core_x1)} {fmt(core_y1)}}}")
    print("set sram_places {")
    for name, orient, x, y in places:
        print(f"  {{{name} {orient} {fmt(x)} {fmt(y)}}}")
    print("}")
    print("set sram_channels {")
    for box in channels:
        print("  {" + " ".join(fmt(v) for v in box) + "}")
    print("}")
    print("set read_flop_places {")
    for name, orient, x, y in read_places:
        print(f"  {{{{{name}}} {orient} {fmt(x)} {fmt(y)}}}")
    print("}")
    print("set sram_mouths {")
    for box in mouths:
        print("  {" + " ".join(fmt(v) for v in box) + "}")
    print("}")
    print("set pin_places {")
    for name, layer, x, y in pins:
        print(f"  {{{name} {layer} {fmt(x)} {fmt(y)}}}")
    print("}")


if __name__ == "__main__":
    main()
