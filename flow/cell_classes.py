#!/usr/bin/env python3
"""Cells of a placed or routed DEF by threshold voltage and by class."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+([^\s+]\S*)\s+([A-Za-z_]\w*)(\s+\+|\s*;|\s*$)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# First match wins: physical cells, then by instance name, then by cell
CLASSES = [
    ("physical", lambda name, master: re.match(r"(FILLER|TAPCELL|DECAP)", master)),
    ("spares", lambda name, master: name.startswith("spare_")),
    ("clock gates", lambda name, master: master.startswith("ICG")),
    ("registers", lambda name, master: re.match(r"(S?DFF|SDF)", master)),
    ("clock tree", lambda name, master: name.startswith(("clkbuf", "clkload", "clkinv"))),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("port buffers", lambda name, master: name.startswith(("input", "output"))),
    ("repair buffers", lambda name, master: name.startswith(("rebuffer", "load_slew", "split", "wire", "max_cap",
                                                              "max_length"))),
    ("logic", lambda name, master: True),
]


class Unreadable(Exception):
    pass


def read_components(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
        end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    except StopIteration:
        raise Unreadable(f"{path} has no whole COMPONENTS section")
    declared = int(lines[start].split()[1])
    components = []
    for line in lines[start + 1:end]:
        if not line.strip().startswith("-"):
            continue
        match = COMPONENT.match(line)
        if not match:
            raise Unreadable(f"unparsed component line: {line.strip()}")
        components.append(match.groups()[:2])
    if len(components) != declared:
        raise Unreadable(f"{path} declares {declared} components and lists {len(components)}")
    return components


def count(components):
    by_vt = {"R": 0, "L": 0, "SL": 0}
    by_class = {name: 0 for name, _ in CLASSES}
    macros = {}
    for name, master in components:
        name = name.replace("\\", "")
        vt = VT.search(master)
        if not vt:
            macros[master] = macros.get(master, 0) + 1
            continue
        cell_class = next(label for label, test in CLASSES if test(name, master))
        by_class[cell_class] += 1
        if cell_class != "physical":
            by_vt[vt.group(1)] += 1
    return by_vt, by_class, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    try:
        by_vt, by_class, macros = count(read_components(args.def_file))
    except Unreadable as error:
        print(f"FAIL cell classes: cannot read: {error}")
        return 1
    cells = sum(by_vt.values())
    if cells == 0:
        print(f"FAIL cell classes: {args.def_file} holds no standard cell")
        return 1
    print(f"{args.level}: {cells} cells without taps and fill")
    for vt, number in by_vt.items():
        print(f"  {vt + 'VT':6s} {number:7d}  {100.0 * number / cells:5.1f}%")
    for label, number in by_class.items():
        if label != "physical":
            print(f"  {label:15s} {number:7d}")
    for master, number in sorted(macros.items()):
        print(f"  macro {master} {number}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
