#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys


class Unreadable(Exception):
    pass


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^\s*([A-Z_0-9]+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings:
        raise Unreadable(f"the settings have no {name}")
    return settings[name]


# LEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as file:
            master = None
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# DEF
def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {"components": {}, "pins": {}, "nets": [], "special_layers": set()}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise Unreadable(f"{path} has no units")
    unit = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise Unreadable(f"{path} has no die area")
    design["die"] = [int(value) / unit for value in match.groups()]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no components")
    for item in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / unit, int(y) / unit, orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no pins")
    for item in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", item)
        if not name or "+ USE POWER" in item or "+ USE GROUND" in item:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not (layer and place):
            raise Unreadable(f"pin {name.group(1)} is not placed")
        design["pins"][name.group(1).replace("\\", "")] = (
            layer.group(1), int(place.group(1)) / unit, int(place.group(2)) / unit)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no nets")
    # The connections stand ahead of the first '+', and the routes after it.
    for item in section.group(1).split(";"):
        if re.search(r"-\s+\S+", item):
            connections = item.split("+")[0]
            design["nets"].append([(owner.replace("\\", ""), pin.replace("\\", ""))
                                   for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)])
    return design


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def figure(self, name, value):
        print(f"FIGURE {name} {value:.3f}")

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if not good:
            self.failed += 1


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    if not match:
        raise Unreadable(f"unknown layer {layer}")
    return int(match.group(1))


def bus(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_cluster(design, sizes, settings, report):
    die = design["die"]
    master = setting(settings, "TILE_MASTER")
    if master not in sizes:
        raise Unreadable(f"no size for {master} in the LEF files")
    width, height = sizes[master]
    west = setting(settings, "TILES_WEST").split()
    east = setting(settings, "TILES_EAST").split()
    tiles = {name: item for name, item in design["components"].items() if item[0] == master}
    if sorted(tiles) != sorted(west + east):
        raise Unreadable(f"tiles {sorted(tiles)} in place of {west + east}")
    boxes = {name: (x, y, x + width, y + height) for name, (_, x, y, _) in tiles.items()}
    limit = float(setting(settings, "CHANNEL_LIMIT"))

    # Row order and orientation: R0 (N) west of the column, MY (FN) east of it
    for names, wanted in ((west, "N"), (east, "FN")):
        for name in names:
            report.check(f"orientation {name}", tiles[name][3] == wanted, f"{tiles[name][3]}, wanted {wanted}")
    order = sorted(tiles, key=lambda name: boxes[name][0])
    report.check("row order", order == west + east, " ".join(order))

    # Channels
    gaps = []
    for names in (west, east):
        for left, right in zip(names, names[1:]):
            if boxes[left][0] > boxes[right][0]:
                left, right = right, left
            gaps.append(boxes[right][0] - boxes[left][2])
    wanted = float(setting(settings, "TILE_GAP"))
    report.figure("tile_gap_max_um", max(gaps))
    report.check("gaps between tiles", all(abs(gap - wanted) <= 0.5 and gap <= limit for gap in gaps),
                 f"{min(gaps):.3f} to {max(gaps):.3f} um, wanted about {wanted}")

    column_left = max(boxes[name][2] for name in west)
    column_right = min(boxes[name][0] for name in east)
    wanted = float(setting(settings, "COLUMN_WIDTH"))
    report.figure("center_column_um", column_right - column_left)
    report.check("center column", abs(column_right - column_left - wanted) <= 2.0,
                 f"{column_right - column_left:.3f} um, wanted about {wanted}")

    north = die[3] - max(box[3] for box in boxes.values())
    south = min(box[1] for box in boxes.values()) - die[1]
    report.figure("north_channel_um", north)
    report.figure("south_strip_um", south)
    report.check("north channel", north <= limit, f"{north:.3f} um, at most {limit}")
    wanted = float(setting(settings, "SOUTH_STRIP"))
    report.check("south strip", south <= limit and abs(south - wanted) <= 1.0, f"{south:.3f} um, wanted about {wanted}")

    # Pin sides: phy ports on the south edge, every other port on the north edge, each above its
    # own tile or, for ports of the center column, above the column.
    ordered = west + east
    widths = {}
    for name in design["pins"]:
        base, index = bus(name)
        if index is not None:
            widths[base] = max(widths.get(base, 0), index + 1)
    wrong = []
    for name, (layer, x, y) in design["pins"].items():
        base, index = bus(name)
        south_edge = abs(y - die[1]) < 0.5
        north_edge = abs(y - die[3]) < 0.5
        if base.startswith("phy_"):
            good = south_edge
        else:
            good = north_edge
        owner = None
        if base.startswith("scan_") and index is not None and index < 4 * len(ordered):
            owner = ordered[index // 4]
        elif base.startswith(("phy_", "xb_rx_", "xb_tx_")) and index is not None:
            if widths[base] % len(ordered):
                raise Unreadable(f"{base} has {widths[base]} bits, not a share for each tile")
            owner = ordered[index // (widths[base] // len(ordered))]
        if owner:
            good = good and boxes[owner][0] <= x <= boxes[owner][2]
        else:
            good = good and column_left <= x <= column_right
        if not good:
            wrong.append(name)
    report.check("pin sides", not wrong, f"{len(wrong)} of {len(design['pins'])} ports misplaced {wrong[:3]}")

    # Routing layers
    top = layer_number(setting(settings, "MAX_LAYER"))
    high = sorted({layer for layer, _, _ in design["pins"].values() if layer_number(layer) > top}
                  | {layer for layer in design["special_layers"] if layer_number(layer) > top})
    report.check("routing layers", not high, f"pins or supply on {high or 'no layer'} above M{top}")
    report.check("straps on the top layer", f"M{top}" in design["special_layers"],
                 f"supply layers {sorted(design['special_layers'])}")

    # Port buffers: a port that reaches anything meets buffers alone, so no tile pin or register
    # hangs on a port's wire. Clocks get their trees instead.
    clocks = setting(settings, "CLOCK_PORTS").split()
    unbuffered = []
    for net in design["nets"]:
        ports = [pin for owner, pin in net if owner == "PIN" and pin not in clocks]
        others = [design["components"].get(owner, ("?",))[0] for owner, _ in net if owner != "PIN"]
        if ports and any(not master.startswith("BUF") for master in others):
            unbuffered.extend(ports)
    report.check("port buffers", not unbuffered,
                 f"{len(unbuffered)} ports meet a tile pin or logic without a buffer {unbuffered[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Holds the placed cluster to its floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    args = parser.parse_args()
    report = Report()
    try:
        check_cluster(read_def(args.def_file), read_sizes(args.lef), read_settings(args.settings), report)
    except (OSError, Unreadable) as error:
        print(f"CHECK cluster_floorplan FAIL: cannot run: {error}")
        return 2
    print(f"CHECK cluster_floorplan {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
