#!/usr/bin/env python3

import argparse
import multiprocessing
import os
from concurrent import futures

import klayout.db as db

import results

# BASE LAYERS OF THE ASAP7 MAP
# Every layer of the kit's KLayout layer map up to and including V0, by GDS layer number. All
# datatypes of a number are compared (drawing, pin, label, net, blockage). ASAP7 has no M0, so
# LIG and LISD are the local interconnect below V0.
BASE_LAYERS = {
    1: ("well", "n-well, a mask layer"),
    2: ("fin", "fins, the transistors' channels"),
    3: ("p_sub", "substrate pins and labels of the cells' taps"),
    7: ("gate", "gates"),
    8: ("dummy", "dummy gates at the cells' edges"),
    10: ("gcut", "gate cuts"),
    11: ("active", "diffusion"),
    12: ("nselect", "n+ implant"),
    13: ("pselect", "p+ implant"),
    16: ("lig", "local interconnect on the gates, the contact level below V0"),
    17: ("lisd", "local interconnect on source and drain, the contact level below V0"),
    18: ("v0", "the via from the local interconnect up to M1"),
    88: ("sdt", "source and drain trench, under LISD"),
    97: ("slvt", "threshold implant, so a swapped flavour shows"),
    98: ("lvt", "threshold implant, so a swapped flavour shows"),
    110: ("sramvt", "threshold implant of bit cells"),
    99: ("sramdrc", "marker of SRAM regions, read by the rule deck"),
    100: ("boundary", "cell outlines, read by the rule deck at the base layers"),
    235: ("diearea", "the die outline that the base layers are drawn in"),
}


def read_top(path, top_name):
    if not os.path.isfile(path):
        raise results.Unreadable(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise results.Unreadable(f"{path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise results.Unreadable(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise results.Unreadable(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def base_layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in BASE_LAYERS:
            found[(info.layer, info.datatype)] = index
    return found


# The labels on a layer, flat, as (text, x, y) in the file's database units
def labels(layout, top, index):
    texts = set()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts.add((text.string, text.x, text.y))
        iterator.next()
    return texts


# The layouts are read once and shared with the worker processes, which each XOR whole layers.
LOADED = {}


def compare_layer(key):
    layout_a, top_a, layers_a = LOADED["a"]
    layout_b, top_b, layers_b = LOADED["b"]
    name = f"{BASE_LAYERS[key[0]][0]} {key[0]}/{key[1]}"
    if key not in layers_a or key not in layers_b:
        return name, "missing", 0, f"only in {'revision A' if key in layers_a else 'revision B'}"
    region_a = db.Region(top_a.begin_shapes_rec(layers_a[key]))
    region_b = db.Region(top_b.begin_shapes_rec(layers_b[key]))
    difference = region_a ^ region_b
    texts_a = labels(layout_a, top_a, layers_a[key])
    texts_b = labels(layout_b, top_b, layers_b[key])
    labels_differing = len(texts_a ^ texts_b)
    count = difference.count() + labels_differing
    detail = (f"{region_a.count()} and {region_b.count()} shapes, {len(texts_a)} and {len(texts_b)} labels, "
              f"xor {difference.count()} shapes ({difference.area() * layout_a.dbu ** 2:.4f} um2), "
              f"{labels_differing} labels")
    if not difference.is_empty():
        detail += f", first difference within {difference.bbox().to_dtype(layout_a.dbu)} um"
    return name, "differ" if count else "equal", count, detail


def compare(reference, revised, processes):
    (layout_a, top_a), (layout_b, top_b) = reference, revised
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise results.Unreadable(f"database units differ ({layout_a.dbu} and {layout_b.dbu} um)")
    LOADED["a"] = (layout_a, top_a, base_layers(layout_a))
    LOADED["b"] = (layout_b, top_b, base_layers(layout_b))
    keys = sorted(set(LOADED["a"][2]) | set(LOADED["b"][2]))
    # A worker that dies breaks the pool, which then raises rather than waits.
    with futures.ProcessPoolExecutor(processes, mp_context=multiprocessing.get_context("fork")) as pool:
        return list(pool.map(compare_layer, keys))


def main():
    parser = argparse.ArgumentParser(description="XOR of two revisions' GDS on every layer through V0")
    parser.add_argument("--name", required=True, help="name of the check in the results table")
    parser.add_argument("--reference", required=True, help="GDS of revision A")
    parser.add_argument("--revised", required=True, help="GDS of revision B")
    parser.add_argument("--top", help="top cell, by default the single top cell of each file")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--record", help="results table")
    arguments = parser.parse_args()

    def body(check):
        print("layers compared:")
        for number, (name, reason) in sorted(BASE_LAYERS.items()):
            print(f"  {number:4d} {name:9s} {reason}")
        reference = read_top(arguments.reference, arguments.top)
        revised = read_top(arguments.revised, arguments.top)
        if reference[1].name != revised[1].name:
            raise results.Unreadable(f"top cells differ ({reference[1].name} and {revised[1].name})")
        print(f"revision A: {arguments.reference}, cell {reference[1].name}")
        print(f"revision B: {arguments.revised}, cell {revised[1].name}")

        rows = compare(reference, revised, arguments.processes)
        if not rows:
            raise results.Unreadable("neither file has a layer through V0")
        for name, state, _, detail in rows:
            print(f"LAYER {name}: {state}, {detail}")

        missing = [name for name, state, _, _ in rows if state == "missing"]
        differing = [name for name, state, _, _ in rows if state == "differ"]
        results.figure("base_layers_compared", len(rows) - len(missing))
        check.judge("base_layers_missing", len(missing), 0, not missing, ", ".join(missing))
        check.judge("base_layers_differing", len(differing), 0, not differing, ", ".join(differing))
        results.figure("base_xor_shapes", sum(count for _, _, count, _ in rows))

    results.run(arguments.name, arguments.record, body)


if __name__ == "__main__":
    main()
