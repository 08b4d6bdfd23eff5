#!/usr/bin/env python3
# GDS merge, seal ring and fill

import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as kdb


def log(message):
    print(f"gds: {message}", flush=True)


def run(command, log_file, environment):
    log(" ".join(command))
    start = time.time()
    with open(log_file, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        with open(log_file) as output:
            sys.stdout.write("".join(output.readlines()[-30:]))
        sys.exit(f"gds: {command[0]} failed with {result.returncode}, see {log_file}")
    log(f"done in {time.time() - start:.0f} s")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--map", required=True, help="LEF/DEF layer map")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells, pads and macros")
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
parser.add_argument("--work", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--no-seal", action="store_true")
parser.add_argument("--no-fill", action="store_true")
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)

# Read the cells' layouts
# Every LEF macro is taken from these layouts, never drawn from its LEF.
cell_layouts = []
for path in args.gds:
    layout = kdb.Layout()
    layout.read(path)
    cell_layouts.append(layout)
    log(f"read {path}: {layout.cells()} cells")

# Read the routed DEF with absolute LEF and map paths
# The technology file's LEF paths count from the DEF's folder, and a DEF read from elsewhere would lose its vias.
technology = kdb.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(args.map)
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = cell_layouts
design = kdb.Layout()
design.read(args.def_file, options)
top = design.top_cell()
log(f"read {args.def_file}: top cell {top.name}, {design.cells()} cells")

# Stop on a placed cell without layout
allowed = re.compile(args.allow_empty)
empty = []
for index in top.called_cells():
    cell = design.cell(index)
    if cell.is_empty() and cell.child_instances() == 0 and not allowed.search(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:10])}")
if len(design.top_cells()) != 1:
    sys.exit(f"gds: expected one top cell, found {[cell.name for cell in design.top_cells()]}")

# Bound the fill inside the seal ring
# The kit's seal ring takes 36.4 um along every die edge and steps further in at the corners, so the fill keeps
# 40 um from the edges and its corners are cut at 45 degrees, 100 um from each die corner.
die = top.dbbox()
dbu = design.dbu
left, bottom, right, upper = die.left + 40, die.bottom + 40, die.right - 40, die.top - 40
cut = 20
fill_area = kdb.Region(kdb.DPolygon([kdb.DPoint(x, y) for x, y in (
    (left + cut, bottom), (right - cut, bottom), (right, bottom + cut), (right, upper - cut),
    (right - cut, upper), (left + cut, upper), (left, upper - cut), (left, bottom + cut))]).to_itype(dbu))

FILLER = 22
NOFILL = 23
SLIT = 24


def shapes_of(number, datatype):
    index = design.find_layer(number, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


def metal_area(number):
    """Return the fill area left 0.45 um clear of a metal's wires and clear of its fill blocks."""
    blocked = shapes_of(number, 0).sized(round(0.45 / dbu))
    blocked += shapes_of(number, NOFILL) + shapes_of(number, SLIT) + shapes_of(160, 0)
    blocked += shapes_of(26, 0).sized(round(1 / dbu))
    return fill_area - blocked


def place(area, name, shapes, pitch, offset=0.0, margin=0.0):
    """Fill the area on a square grid with a cell of the shapes, and return the area left around the cells."""
    cell = design.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(design.layer(number, datatype)).insert(box)
    step = round(pitch / dbu)
    origin = kdb.DPoint(die.left + offset, die.bottom + offset).to_itype(dbu)
    room = round(margin / dbu)
    remaining = kdb.Region()
    top.fill_region(area, cell.cell_index(), cell.bbox(), kdb.Vector(step, 0), kdb.Vector(0, step), origin,
                    remaining, kdb.Vector(room, room), None)
    count = sum(parent.child_inst().size() for parent in cell.each_parent_inst())
    log(f"placed {count} of {name}")
    return remaining


if not args.no_fill:
    start = time.time()

    # Keep the Activ fill 2 um clear of the placed cells
    # Every cell's front-end shapes lie inside its outline, so the margin covers the kit's Activ and GatPoly filler
    # spacings (1.5 um at most). Via cells hold routing alone, and the die outline (189/4) is no keep-out.
    ROUTING = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
    placed = {cell.cell_index() for cell in design.each_cell()
              if any(not cell.bbox(index).empty() for index in design.layer_indexes()
                     if design.get_info(index).layer not in ROUTING)}
    keepout = kdb.Region()
    for instance in top.each_inst():
        if instance.cell_index in placed:
            keepout.insert(instance.bbox())
    for index in design.layer_indexes():
        info = design.get_info(index)
        if info.layer not in ROUTING and (info.layer, info.datatype) != (189, 4):
            keepout.insert(top.shapes(index))
    log(f"Activ keep-out from {keepout.count()} outlines and shapes")

    # Fill Activ with GatPoly bars
    # Each 3.4 um square on the kit's 5 um pitch carries a 3.8 by 2.4 um GatPoly bar that overhangs it by 0.2 um at
    # both ends, so the GatPoly density rises with the Activ density.
    place(fill_area - keepout.sized(round(2 / dbu)), "FILL_ACTIV", [
        ((1, FILLER), kdb.DBox(0, 0, 3.4, 3.4)),
        ((5, FILLER), kdb.DBox(-0.2, 0.5, 3.6, 2.9))], 5.0)

    # Fill Metal2 in three passes
    # The 2 um squares go first and two grids of 1 um squares, half a pitch apart, take the room left, because
    # 1 um squares alone left the core's most crowded 800 um windows under the kit's 25%.
    square = kdb.DBox(0, 0, 1, 1)
    area = place(metal_area(10), "FILL_METAL2_LARGE", [((10, FILLER), kdb.DBox(0, 0, 2, 2))], 2.45, margin=0.45)
    area = place(area, "FILL_METAL2_A", [((10, FILLER), square)], 1.5, margin=0.45)
    place(area, "FILL_METAL2_B", [((10, FILLER), square)], 1.5, offset=0.75)

    # Fill Metal1 with 1 um squares
    # The kit's filler keeps 1.5 um from the wires on Metal1, which left an 800 um window over the east SRAMs at 24.9%
    # against the kit's 25% on one layout. The squares keep the kit's 1 um from transistors and 0.45 um from the wires.
    place(metal_area(8), "FILL_METAL1", [((8, FILLER), square)], 1.45)

    # Fill Metal3 to Metal5 with 1 um squares
    for name, number in (("METAL3", 30), ("METAL4", 50), ("METAL5", 67)):
        place(metal_area(number), f"FILL_{name}", [((number, FILLER), square)], 1.45)
    log(f"own fill done in {time.time() - start:.0f} s")

merged = os.path.join(args.work, "merged.gds")
design.write(merged)
log(f"wrote {merged}")
top_name = top.name
del design, cell_layouts

# Add the seal ring and the rest of the fill with the kit's scripts
# The kit's metal fill adds Metal1, the top metals and what room the own fill left; its Activ fill stays off, as the
# own Activ fill replaces it.
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit)
current = merged
if not args.no_seal:
    sealed = os.path.join(args.work, "sealed.gds")
    run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit, "tech", "scripts", "sealring.py"),
         "-rd", f"width={die.width()}", "-rd", f"height={die.height()}",
         "-rd", f"offset_x={die.left}", "-rd", f"offset_y={die.bottom}",
         "-rd", f"input={current}", "-rd", f"output={sealed}"],
        os.path.join(args.work, "sealring.log"), environment)
    current = sealed
if not args.no_fill:
    filled = os.path.join(args.work, "filled.gds")
    run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit, "tech", "scripts", "filler.py"),
         "-rd", f"output_file={filled}", "-rd", "no_activ", current],
        os.path.join(args.work, "filler.log"), environment)
    current = filled

# Check the result and give it its final name
check = kdb.Layout()
check.read(current)
names = [cell.name for cell in check.top_cells()]
if names != [top_name]:
    sys.exit(f"gds: {current} has top cells {names}, expected {top_name} alone")
os.replace(current, args.out)
log(f"wrote {args.out}")
