#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
import tomllib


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
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


# DEF
def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise Unreadable(f"{path} has no units")
    unit = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise Unreadable(f"{path} has no die area")
    design["die"] = [int(value) / unit for value in match.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Unreadable(f"{path} has no rows")
    design["core"] = [
        min(int(row[0]) for row in rows) / unit,
        min(int(row[1]) for row in rows) / unit,
        max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / unit,
        max(int(row[1]) for row in rows) / unit,
    ]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no components")
    for item in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / unit, int(y) / unit, orient)
        elif item.strip():
            raise Unreadable(f"component not placed: {item.strip()[:60]}")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no pins")
    for item in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if name and "+ USE POWER" not in item and "+ USE GROUND" not in item:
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
    for item in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", item)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
    return design


# CHECKS
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def check_floorplan(design, sizes, settings, limit, report):
    die = design["die"]
    core = design["core"]
    width = die[2] - die[0]
    srams = {name: item for name, item in design["components"].items() if item[0].startswith("fakeram")}
    cells = {name: item for name, item in design["components"].items() if name not in srams}
    if len(srams) != 2:
        raise Unreadable(f"{len(srams)} SRAMs in place of 2")
    for name, item in cells.items():
        if item[0] not in sizes:
            raise Unreadable(f"no size for {item[0]}")

    # Utilization over the core less the SRAM footprints
    boxes = {}
    for name, (master, x, y, orient) in srams.items():
        sram_width, sram_height = sizes[master]
        boxes[name] = (x, y, x + sram_width, y + sram_height)
    footprint = sum((min(box[2], core[2]) - max(box[0], core[0])) * (min(box[3], core[3]) - max(box[1], core[1]))
                    for box in boxes.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(sizes[item[0]][0] * sizes[item[0]][1] for item in cells.values())
    utilization = cell_area / (core_area - footprint)
    target = float(setting(settings, "UTILIZATION"))
    tolerance = float(setting(settings, "UTILIZATION_TOLERANCE"))
    if settings.get("DIE_WIDTH"):
        # A grade that takes another's die width may stay under the target, never over it.
        report.check("utilization", utilization <= target + tolerance,
                     f"{100 * utilization:.1f}% of {core_area - footprint:.0f} um2, at most {100 * target:.0f}% "
                     f"within {100 * tolerance:.1f} in the given die")
        given = float(setting(settings, "DIE_WIDTH"))
        report.check("given width", abs(width - given) < 0.001,
                     f"die {width:.3f} um wide, {given:.3f} um given")
    else:
        report.check("utilization", abs(utilization - target) <= tolerance,
                     f"{100 * utilization:.1f}% of {core_area - footprint:.0f} um2, target {100 * target:.0f}% "
                     f"within {100 * tolerance:.1f}")

    # SRAM column
    orient = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}[setting(settings, "SRAM_ORIENT")]
    tx = [name for name in srams if fnmatch.fnmatchcase(name, setting(settings, "SRAM_TX"))]
    rx = [name for name in srams if fnmatch.fnmatchcase(name, setting(settings, "SRAM_RX"))]
    if len(tx) != 1 or len(rx) != 1:
        raise Unreadable("the transmit and receive SRAMs are not found by their names")
    middle = (die[1] + die[3]) / 2
    for name in srams:
        box = boxes[name]
        report.check(f"orientation {name}", srams[name][3] == orient, f"{srams[name][3]}, wanted {orient}")
        report.check(f"east edge {name}", abs(box[2] - die[2]) < 0.001, f"east side at {box[2]:.3f}, die {die[2]:.3f}")
    report.check("transmit SRAM south", boxes[tx[0]][3] <= middle + 1, f"top at {boxes[tx[0]][3]:.2f}")
    report.check("receive SRAM north", boxes[rx[0]][1] >= middle - 1, f"bottom at {boxes[rx[0]][1]:.2f}")
    gap = boxes[rx[0]][1] - boxes[tx[0]][3]
    wanted = float(setting(settings, "SRAM_GAP"))
    report.check("SRAM gap", abs(gap - wanted) <= 1.5, f"{gap:.2f} um, wanted about {wanted}")

    # Keep-outs
    halo = float(setting(settings, "HALO"))
    pin_halo = float(setting(settings, "HALO_PINS"))
    intruders = []
    for name, box in boxes.items():
        keepout = (box[0] - pin_halo, box[1] - halo, box[2], box[3] + halo)
        for cell, (master, x, y, _) in cells.items():
            cell_width, cell_height = sizes[master]
            if overlaps((x, y, x + cell_width, y + cell_height), keepout):
                intruders.append(cell)
    report.check("keep-outs", not intruders, f"{len(intruders)} cells inside the SRAM halos {intruders[:3]}")

    # Pin sides
    def side(x, y):
        if abs(y - die[3]) < 0.5:
            return "north"
        if abs(y - die[1]) < 0.5:
            return "south"
        if abs(x - die[2]) < 0.5:
            return "east"
        if abs(x - die[0]) < 0.5:
            return "west"
        return "inside"

    expected = [("phy_*", "south"), ("xb_*", "north"), ("clk", "north"), ("rst_n", "north"),
                ("tmr_tick", "north"), ("scan_*", "north"), ("cfg_req_in_*", "east"),
                ("cfg_rsp_out_*", "east"), ("cfg_req_out_*", "west"), ("cfg_rsp_in_*", "west")]
    wrong = []
    for pin, (layer, x, y) in design["pins"].items():
        for pattern, edge in expected:
            if fnmatch.fnmatchcase(pin, pattern):
                if side(x, y) != edge:
                    wrong.append(f"{pin} {side(x, y)}")
                break
        else:
            wrong.append(f"{pin} unexpected")
    report.check("pin sides", not wrong, f"{len(wrong)} pins off their edge {wrong[:3]}")

    receive = [x for pin, (_, x, _) in design["pins"].items() if pin.startswith("phy_rx_") or pin == "phy_link_up"]
    transmit = [x for pin, (_, x, _) in design["pins"].items() if pin.startswith("phy_tx_")]
    sram_west = min(box[0] for box in boxes.values())
    report.check("phy order", receive and transmit and max(receive) < min(transmit) and max(transmit) < sram_west,
                 "receive west of transmit, both under the logic band")
    if "clk" not in design["pins"]:
        raise Unreadable("no clk pin")
    clock_x = design["pins"]["clk"][1]
    report.check("clock pin", abs(clock_x - width / 2) < 0.5, f"at {clock_x:.2f} of {width:.2f}")
    chain = [y for pin, (_, _, y) in design["pins"].items() if pin.startswith("cfg_")]
    report.check("chain pins", chain and min(chain) > boxes[tx[0]][3] and max(chain) < boxes[rx[0]][1],
                 "between the SRAMs")

    # Routing layers, held to the specification's top layer
    top = int(setting(settings, "MAX_LAYER")[1:])
    report.check("top layer setting", top <= limit, f"M{top}, the specification allows M{limit}")
    top = min(top, limit)
    high = sorted({layer for layer, _, _ in design["pins"].values() if int(layer[1:]) > top}
                  | {layer for layer in design["special_layers"] if int(layer[1:]) > top})
    report.check("routing layers", not high, f"nothing above M{top}, found {high}")


# The scan inputs that a net reaches through buffers and inverters, and whether it reaches the
# end net. Timing repair puts inverter pairs into chains.
def follow(net, end, loads, drivers, masters, flops):
    found = []
    reached = False
    nets = [net]
    visited = set()
    while nets:
        net = nets.pop()
        if net in visited or net is None:
            continue
        visited.add(net)
        if net == end:
            reached = True
        for inst, pin in loads.get(net, []):
            if pin == "SI" and inst in flops:
                found.append(inst)
            elif pin == "A" and masters[inst].startswith(("BUF", "HB", "INV")):
                nets.append(drivers.get((inst, "Y")))
    return found, reached


def check_scan(design, settings, report):
    masters = {name: item[0] for name, item in design["components"].items()}
    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    if not flops:
        raise Unreadable("no scan flops")
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            loads.setdefault(net, []).append((inst, pin))
            drivers[(inst, pin)] = net
    port_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin.replace("\\", "")] = net

    chains = int(setting(settings, "CHAINS"))
    lengths = []
    seen = set()
    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        if net is None or end is None:
            report.check(f"chain {chain}", False, "scan ports missing")
            continue
        length = 0
        while net != end:
            found, reached = follow(net, end, loads, drivers, masters, flops)
            found = [inst for inst in found if inst not in seen]
            if reached and not found:
                net = end
                break
            if len(found) != 1:
                break
            seen.add(found[0])
            length += 1
            net = drivers.get((found[0], "QN"))
        report.check(f"chain {chain}", net == end and length > 0, f"{length} flops from scan_in to scan_out")
        lengths.append(length)
    report.check("chains balanced", lengths and max(lengths) - min(lengths) <= 1, f"lengths {lengths}")
    missing = len(flops - seen)
    report.check("every flop on a chain", missing == 0, f"{missing} of {len(flops)} flops on no chain")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed tile")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", required=True)
    arguments = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(arguments.settings)
        sizes = read_sizes(arguments.lef)
        design = read_def(arguments.def_file)
        with open(arguments.limits, "rb") as file:
            limits = tomllib.load(file)
        if "top_layer" not in limits.get("routing", {}):
            raise Unreadable(f"{arguments.limits} gives no top layer")
        limit = int(limits["routing"]["top_layer"][1:])
        check_floorplan(design, sizes, settings, limit, report)
        check_scan(design, settings, report)
    except (OSError, Unreadable, tomllib.TOMLDecodeError) as error:
        print(f"FAIL unreadable: {error}")
        report.failed += 1
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
