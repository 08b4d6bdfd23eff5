#!/usr/bin/env python3
# Core utilization and placed cell count

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_run import Check, number, require_files, run_layout_script  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = "scripts/size_report.tcl"

# Utilization of the specification, cells and SRAMs over the core, on the routed layout with the spares included
# The window is the half point that placement is held to, so a routed figure outside it means that repair or the
# spares have grown the design beyond its floorplan.
UTILIZATION_PCT = 52.0
UTILIZATION_WINDOW_PCT = 0.5

# Placed cell count of the specification, with the band that this script allows around it
# The specification planned 62,500 from the first full layout and corrected it to 59,000 from the layout of
# release 3.1, with the cells that release took out at their causes.
PLACED_CELLS = 59000
PLACED_CELLS_BAND = 0.10

# Classes of the placed design, and whether they count as placed cells
CLASSES = [
    ("registers", "registers", True),
    ("logic", "logic", True),
    ("repair", "fanout and repair buffers", True),
    ("clock", "clock tree cells", True),
    ("hold", "hold and delay buffers", True),
    ("ties", "tie cells", True),
    ("spares", "spare cells", True),
    ("antennas", "antenna diodes", True),
    ("pads", "pads and pad ring", False),
    ("srams", "SRAMs", False),
    ("fills", "fill cells", False),
    ("decaps", "decap cells", False),
    ("taps", "tap cells", False),
]

# Parts of each class, with the limit or source that adds them
PARTS = [
    ("registers", "flops", "scan flops", "the RTL, each register as its scan version"),
    ("registers", "lockup_latches", "lockup latches", "scan chains that cross between clock trees"),
    ("logic", "gates", "gates, inverters and reset muxes", "the RTL, as synthesized and resized by setup repair"),
    ("repair", "fanout", "fanout buffers and trees (fanout*)", "fanout limit of 8, the scan enable tree"),
    ("repair", "rebuffer", "placement buffer trees (rebuffer*)", "fanout limit of 8, then setup repair"),
    ("repair", "load_slew", "slew buffers (load_slew*)", "slew limit of 2.5 ns"),
    ("repair", "max_cap", "load buffers (max_cap*)", "capacitance limit of 0.3 pF"),
    ("repair", "other", "other buffers", "synthesis"),
    ("clock", "tree_buffers", "tree buffers (clkbuf*, clkload*)", "leaves of at most 8 pins, skew and insertion"),
    ("clock", "own_buffers", "other clock buffers", "the flow's own branches (SRAMs, capture, test clocks)"),
    ("clock", "inverters", "clock inverters", "the tree builder above its leaves, and the RTL"),
    ("clock", "gates", "clock gates", "the RTL"),
    ("clock", "muxes", "test clock muxes", "the RTL"),
    ("hold", "delay_cells", "delay cells (sg13g2_dlygate*)", "hold in both modes"),
    ("hold", "buffers", "hold buffers (hold*)", "hold in both modes"),
    ("ties", "ties", "tie cells", "constant inputs, shared, at most 8 pins a cell"),
    ("spares", "gates", "spare gates", "later fixes, in clusters over the core"),
    ("spares", "flops", "spare flip-flops", "later fixes, in clusters over the core"),
    ("spares", "ties", "tie cells of the spares", "the spares' inputs, at most 8 pins a cell"),
    ("antennas", "antennas", "antenna diodes", "antenna ratios"),
    ("pads", "pads", "I/O and supply pads", "pad list"),
    ("pads", "bondpads", "bond pads", "pad list"),
    ("pads", "ring", "corners and pad fillers", "pad ring"),
    ("srams", "srams", "SRAMs", "stores"),
    ("fills", "fills", "fill cells", "rows"),
    ("decaps", "decaps", "decap cells", "rows"),
    ("taps", "taps", "tap cells", "rows"),
]

# Nets whose buffer trees the repair buffers are traced to
BUFFERED = [
    ("reset", "resets (rst_n and the reset synchronizers)"),
    ("scan_enable", "scan_en"),
    ("test_mode", "test_mode"),
    ("sram_outputs", "SRAM read data"),
    ("other", "register and logic outputs"),
]


def read_classes(check, records):
    """Return cell counts and areas by class and part, and repair buffers by net, or None for a missing record."""
    counts = {}
    for fields in [fields for kind, fields in records if kind == "class"]:
        key = (fields.get("name"), fields.get("part"))
        if key not in [(cls, part) for cls, part, _, _ in PARTS]:
            check.fail(f"unknown class record {fields}")
            return None
        if key in counts:
            check.fail(f"class record {key[0]}/{key[1]} given twice")
            return None
        cells = number(check, fields, "cells", "class record")
        area = number(check, fields, "area_um2", "class record")
        if cells is None or area is None:
            return None
        counts[key] = (int(cells), area)
    missing = [f"{cls}/{part}" for cls, part, _, _ in PARTS if (cls, part) not in counts]
    if missing:
        check.fail(f"the layout tool printed no class record for {', '.join(missing)}")
        return None

    buffered = {}
    for fields in [fields for kind, fields in records if kind == "buffered"]:
        group = fields.get("net")
        if group not in [name for name, _ in BUFFERED] or group in buffered:
            check.fail(f"unknown or repeated buffered record {fields}")
            return None
        cells = number(check, fields, "cells", "buffered record")
        if cells is None:
            return None
        buffered[group] = int(cells)
    missing = [name for name, _ in BUFFERED if name not in buffered]
    if missing:
        check.fail(f"the layout tool printed no buffered record for {', '.join(missing)}")
        return None
    return counts, buffered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed or routed layout database (.odb) or DEF")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "size_report"))
    parser.add_argument("--layout-tool", default=os.environ.get("CHECK_LAYOUT", ""),
                        help="command line with the field {script}")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    check = Check("size_report", args.out)
    design = os.path.abspath(args.design)
    sdc = os.path.join(ROOT, args.sdc) if not os.path.isabs(args.sdc) else args.sdc
    if not require_files(check, [design, sdc]):
        check.finish()
    if not design.endswith((".odb", ".def")):
        check.fail(f"{design} is no layout, so it has no core area")
        check.finish()

    # Count and measure the instances
    check.progress(f"reading {design}")
    settings = {"CHECK_DESIGN": design, "CHECK_CORNER": "slow", "CHECK_SDC": sdc, "CHECK_TOP": "cuttyhunk",
                "CHECK_SPEF": "", "CHECK_OUT": args.out}
    records = run_layout_script(check, args.layout_tool, SCRIPT, settings, os.path.join(args.out, "size.log"),
                                args.timeout)
    if records is None:
        check.finish()
    sizes = [fields for kind, fields in records if kind == "size"]
    if len(sizes) != 1:
        check.fail("the layout tool printed no size record")
        check.finish()
    fields = sizes[0]
    values = {}
    for key in ("core_area_um2", "instances", "cell_area_um2", "macro_area_um2", "cells", "macros", "pads",
                "fills", "fill_area_um2", "decaps", "decap_area_um2", "taps", "tap_area_um2", "antennas",
                "antenna_area_um2"):
        values[key] = number(check, fields, key, "size record")
    if None in values.values():
        check.finish()
    if values["core_area_um2"] <= 0:
        check.fail("the core area is zero")
        check.finish()
    classes = read_classes(check, records)
    if classes is None:
        check.finish()
    counts, buffered = classes

    check.progress(f"{int(values['cells'])} standard cells, {int(values['macros'])} macros; "
                   f"{int(values['fills'])} fill, {int(values['decaps'])} decap and {int(values['taps'])} tap cells "
                   f"left out")

    # Judge utilization over the core
    utilization = 100.0 * (values["cell_area_um2"] + values["macro_area_um2"]) / values["core_area_um2"]
    with_physical = 100.0 * (values["cell_area_um2"] + values["macro_area_um2"] + values["tap_area_um2"] +
                             values["decap_area_um2"] + values["antenna_area_um2"]) / values["core_area_um2"]
    utilization_ok = abs(utilization - UTILIZATION_PCT) <= UTILIZATION_WINDOW_PCT
    check.progress(f"core utilization {utilization:.2f}% of cells, spares included, and SRAMs")
    if not utilization_ok:
        check.fail(f"core utilization is {utilization:.1f}%, outside {UTILIZATION_PCT:.1f}% +- "
                   f"{UTILIZATION_WINDOW_PCT:.1f} points")
    parasitics = [fields.get("parasitics", "") for kind, fields in records if kind == "" and "parasitics" in fields]
    if not any(text.startswith("extracted") for text in parasitics):
        check.note("the database has no routed wires, while the specification judges utilization on the routed "
                   "layout, so the figure above is that of an earlier stage")

    # Judge the placed cell count
    cells = int(values["cells"] + values["antennas"])
    cells_ok = abs(cells - PLACED_CELLS) <= PLACED_CELLS_BAND * PLACED_CELLS
    if not cells_ok:
        check.fail(f"{cells} placed cells, outside {PLACED_CELLS} +- {PLACED_CELLS_BAND:.0%}")

    # Add up the classes, which must account for every instance
    placed = {name for name, _, counted in CLASSES if counted}
    class_cells = {name: sum(counts[(name, part)][0] for cls, part, _, _ in PARTS if cls == name)
                   for name, _, _ in CLASSES}
    class_area = {name: sum(counts[(name, part)][1] for cls, part, _, _ in PARTS if cls == name)
                  for name, _, _ in CLASSES}
    counted = sum(class_cells[name] for name in placed)
    if counted != cells:
        check.fail(f"the classes of placed cells add up to {counted}, not to the {cells} placed cells")
    if sum(class_cells.values()) != int(values["instances"]):
        check.fail(f"the classes add up to {sum(class_cells.values())} instances, not to the "
                   f"{int(values['instances'])} in the design")
    check.progress("placed cells by class: " +
                   ", ".join(f"{label} {class_cells[name]}" for name, label, is_placed in CLASSES if is_placed))
    check.progress(f"spare cells by query: {counts[('spares', 'gates')][0]} gates, "
                   f"{counts[('spares', 'flops')][0]} flip-flops, {counts[('spares', 'ties')][0]} tie cells")
    check.progress("repair buffers by net: " + ", ".join(f"{label} {buffered[name]}" for name, label in BUFFERED))
    if sum(buffered.values()) != class_cells["repair"]:
        check.fail(f"{sum(buffered.values())} repair buffers were traced to a net, not all "
                   f"{class_cells['repair']}")

    check.table("Core utilization", ["figure", "value", "target", "result"], [
        ["core area (mm2)", f"{values['core_area_um2'] / 1e6:.3f}", "-", "-"],
        ["standard cells (mm2)", f"{values['cell_area_um2'] / 1e6:.3f}", "-", "-"],
        [f"macros, {int(values['macros'])} (mm2)", f"{values['macro_area_um2'] / 1e6:.3f}", "-", "-"],
        ["utilization, cells with spares and macros (%)", f"{utilization:.1f}",
         f"{UTILIZATION_PCT:.1f} +- {UTILIZATION_WINDOW_PCT:.1f}", "pass" if utilization_ok else "FAIL"],
        ["with tap, decap and antenna cells (%)", f"{with_physical:.1f}", "-", "info"],
    ])
    check.table("Placed cells", ["count", "value", "target", "result"], [
        ["placed cells, buffers included", cells, f"{PLACED_CELLS} +- {PLACED_CELLS_BAND:.0%}",
         "pass" if cells_ok else "FAIL"],
        ["antenna cells, counted above", int(values["antennas"]), "-", "info"],
        ["fill cells, not counted", int(values["fills"]), "-", "info"],
        ["decap cells, not counted", int(values["decaps"]), "-", "info"],
        ["tap cells, not counted", int(values["taps"]), "-", "info"],
    ])

    # Show each class with its parts and what adds them
    rows = []
    lines = ["class,part,cells,area_um2,placed_cell,added_for"]
    for name, label, is_placed in CLASSES:
        share = f"{100.0 * class_cells[name] / cells:.1f}" if is_placed and cells else "-"
        rows.append([label, "", class_cells[name], f"{class_area[name]:.0f}", share, ""])
        for cls, part, part_label, source in PARTS:
            if cls != name:
                continue
            part_cells, part_area = counts[(cls, part)]
            rows.append(["", part_label, part_cells, f"{part_area:.0f}", "", source])
            lines.append(f"{cls},{part},{part_cells},{part_area:.1f},{'yes' if is_placed else 'no'},\"{source}\"")
    rows.append(["placed cells", "", counted, f"{sum(class_area[name] for name in placed):.0f}", "100.0", ""])
    check.table("Placed design by class", ["class", "part", "cells", "area (um2)", "% of placed", "added for"],
                rows)
    check.table("Repair buffers by the net they buffer", ["net", "cells"],
                [[label, buffered[name]] for name, label in BUFFERED] +
                [["all fanout and repair buffers", class_cells["repair"]]])
    with open(os.path.join(args.out, "classes.csv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    check.note("placed cells are the cells of the core rows, antenna diodes included, without fill, decap and "
               "tap cells; pads, bond pads, the pad ring's corners and fillers and the SRAMs are not counted")
    check.note("clock tree cells are every clock gate and the buffers, inverters and muxes whose output net is a "
               "clock net in the database or carries a clock in functional mode; delay cells count as hold cells "
               "wherever they stand")
    check.note("spare cells are found by their connections: a spare gate drives nothing and has every input on a "
               "tie net, a spare flip-flop drives nothing and has D on a tie net, and a spare tie cell drives only "
               "spares; a spare whose output drives logic counts in its functional class")
    check.note("repair buffers are traced back through buffers, inverters and delay cells to the first other "
               "driver; the classes and their parts are written to classes.csv")
    check.finish()


if __name__ == "__main__":
    main()
