#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db

SITE_WIDTH_UM = 0.054

parser = argparse.ArgumentParser(description="Bad copies of a tile GDS for the base-layer self-test")
parser.add_argument("--gds", required=True, help="GDS of revision A")
parser.add_argument("--cell", default="NAND2x1_ASAP7_75t_R", help="master of the instance that is moved")
parser.add_argument("--out", required=True, help="folder for the copies")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

# ONE CELL MOVED BY ONE SITE
# The instance nearest the origin is taken, so that the same one moves on every run.
layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cells()[0]
master = layout.cell(arguments.cell)
if master is None:
    sys.exit(f"make_bad_copies: {arguments.gds} has no cell {arguments.cell}")
instances = sorted((instance for instance in top.each_inst() if instance.cell_index == master.cell_index()),
                   key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
if not instances:
    sys.exit(f"make_bad_copies: no instance of {arguments.cell} in {top.name}")
moved = instances[0]
before = moved.dcplx_trans
moved.transform(db.DTrans(SITE_WIDTH_UM, 0.0))
print(f"moved {arguments.cell} from {before.disp} to {moved.dcplx_trans.disp} um")
layout.write(os.path.join(arguments.out, "cell_moved.gds"))

# LVT IMPLANT LEFT OUT
layout = db.Layout()
layout.read(arguments.gds)
lvt = layout.find_layer(98, 0)
if lvt is None:
    sys.exit(f"make_bad_copies: {arguments.gds} has no layer 98/0")
layout.delete_layer(lvt)
print("deleted layer 98/0 (lvt)")
layout.write(os.path.join(arguments.out, "lvt_missing.gds"))
