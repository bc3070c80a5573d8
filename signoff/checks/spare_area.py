#!/usr/bin/env python3

import argparse
import fnmatch

import layout
import results

CLOCK_PORT = "clk"


def region_grid(core, size):
    columns = max(1, round((core[2] - core[0]) / size))
    rows = max(1, round((core[3] - core[1]) / size))
    width = (core[2] - core[0]) / columns
    height = (core[3] - core[1]) / rows

    def region_of(x, y):
        column = min(columns - 1, max(0, int((x - core[0]) / width)))
        row = min(rows - 1, max(0, int((y - core[1]) / height)))
        return column, row

    return region_of


# A spare flop must sit on an ungated clock leaf: its clock traces back through buffers and
# inverters alone to the clock port.
def ungated(flop, drivers, inputs, masters):
    net = inputs.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return False
        driver = drivers.get(net)
        if driver is None:
            return False
        inst, pin = driver
        if inst == "PIN":
            return pin == CLOCK_PORT
        if not masters[inst].startswith(("BUF", "INV", "CKINV", "HB")):
            return False
        net = inputs.get((inst, "A"))
    return False


# Repair may buffer a tie net with many loads, and the spares behind those buffers are still tied.
def tie_nets(design):
    buffer_input = {}
    driven_by = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            master = design["components"].get(inst, ("",))[0]
            if not master.startswith(("BUF", "HB")):
                continue
            if pin == "A":
                buffer_input[inst] = net
            elif pin == "Y":
                driven_by[net] = inst
    ties = {net for net in design["nets"] if net.startswith("spare_")}
    grown = True
    while grown:
        grown = False
        for net, inst in driven_by.items():
            if net not in ties and buffer_input.get(inst) in ties:
                ties.add(net)
                grown = True
    return ties


def main():
    parser = argparse.ArgumentParser(description="Spare cell area in every region of a placed tile")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--region", type=float, required=True, help="side of a region in um")
    parser.add_argument("--share", type=float, required=True, help="least spare area in percent of the cell area")
    parser.add_argument("--heavy", action="append", default=[],
                        help="cells whose region needs the larger share and two flops")
    parser.add_argument("--heavy-share", type=float, required=True)
    parser.add_argument("--heavy-flops", type=int, default=2, help="least spare flops in a heavy region")
    parser.add_argument("--used", help="a later layout of the same cells, whose wired spares no longer count")
    parser.add_argument("--record", help="results table")
    arguments = parser.parse_args()

    def body(check):
        sizes = layout.read_sizes(arguments.lef)
        design = layout.read_def(arguments.def_file, nets=True)
        region_of = region_grid(design["core"], arguments.region)
        components = design["components"]
        masters = {name: item[0] for name, item in components.items()}

        drivers = {}
        inputs = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN" and pin == CLOCK_PORT or inst != "PIN" and pin in ("Y", "QN", "Q", "GCLK", "L", "H"):
                    drivers[net] = (inst, pin)
                elif inst != "PIN":
                    inputs[(inst, pin)] = net

        # SPARES THAT A LATER REVISION WIRED
        # A spare is used once a logic input leaves its tie net. Scan, enable and clock pins are
        # wired on every spare flop from the start.
        used = set()
        if arguments.used:
            later = layout.read_def(arguments.used, nets=True)
            for name in components:
                if name.startswith("spare_") and name not in later["components"]:
                    raise results.Unreadable(f"{name} is missing from {arguments.used}")
            ties = tie_nets(later)
            for net, connections in later["nets"].items():
                if net in ties:
                    continue
                for inst, pin in connections:
                    if inst.startswith("spare_") and pin not in ("SI", "SE", "CLK", "Y", "QN", "Q", "H", "L"):
                        used.add(inst)
            print(f"spares wired in {arguments.used}: {' '.join(sorted(used)) or 'none'}")

        # AREA BY REGION
        cell_area = {}
        spare_area = {}
        spare_flops = {}
        spares = 0
        for name, (master, x, y, _) in components.items():
            if not layout.is_logic_cell(master):
                continue
            if master not in sizes:
                raise results.Unreadable(f"no size for {master}")
            width, height = sizes[master]
            region = region_of(x + width / 2, y + height / 2)
            if not name.startswith("spare_"):
                cell_area[region] = cell_area.get(region, 0.0) + width * height
            elif name in used:
                continue
            elif not master.startswith("TIE"):
                spares += 1
                spare_area[region] = spare_area.get(region, 0.0) + width * height
                scan_input = inputs.get((name, "SI"))
                on_chain = scan_input is not None and not scan_input.startswith("spare_low")
                if master.startswith("SDFH") and on_chain and ungated(name, drivers, inputs, masters):
                    spare_flops[region] = spare_flops.get(region, 0) + 1
        if not spares:
            raise results.Unreadable("no spare cells (named spare_*) in the layout")

        # REGIONS THAT REVISION B DRAWS ON
        heavy = {}
        for pattern in arguments.heavy:
            points = [(x, y) for name, (master, x, y, _) in components.items()
                      if fnmatch.fnmatchcase(name, pattern) and layout.is_logic_cell(master)]
            if not points:
                raise results.Unreadable(f"no cell matches {pattern}")
            centre = region_of(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            heavy.setdefault(centre, []).append(pattern)

        lowest = None
        lowest_heavy = None
        short = []
        for region in sorted(cell_area):
            share = 100.0 * spare_area.get(region, 0.0) / cell_area[region]
            flops = spare_flops.get(region, 0)
            needed_share = arguments.heavy_share if region in heavy else arguments.share
            needed_flops = arguments.heavy_flops if region in heavy else 1
            good = share >= needed_share and flops >= needed_flops
            print(f"region {region[0]}_{region[1]}: cells {cell_area[region]:.1f} um2, spares "
                  f"{spare_area.get(region, 0.0):.2f} um2 ({share:.2f}%), {flops} spare flops on a chain and the ungated clock"
                  + (f", for {' '.join(heavy[region])}" if region in heavy else "") + ("" if good else ", SHORT"))
            if not good:
                short.append(f"{region[0]}_{region[1]}")
            if region in heavy:
                lowest_heavy = share if lowest_heavy is None else min(lowest_heavy, share)
            else:
                lowest = share if lowest is None else min(lowest, share)

        check.judge("spare_min_pct", f"{lowest:.2f}", arguments.share, lowest >= arguments.share,
                    f"lowest share of a region, at least {arguments.share:g}%")
        if heavy:
            check.judge("spare_heavy_min_pct", f"{lowest_heavy:.2f}", arguments.heavy_share,
                        lowest_heavy >= arguments.heavy_share,
                        f"lowest share of the regions that revision B draws on, at least {arguments.heavy_share:g}%")
        check.judge("spare_regions_short", len(short), 0, not short,
                    f"regions short of spare area or flops: {' '.join(short) or 'none'}")

    results.run(f"spares-{arguments.level}", arguments.record, body)


if __name__ == "__main__":
    main()
