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

merged = os.path.join(args.work, "merged.gds")
design.write(merged)
log(f"wrote {merged}")
die = top.dbbox()
top_name = top.name
del design, cell_layouts

# Add the seal ring and the fill with the kit's own scripts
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
