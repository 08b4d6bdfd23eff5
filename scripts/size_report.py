#!/usr/bin/env python3
# Core utilization and placed cell count

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_run import Check, number, require_files, run_layout_script  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = "scripts/size_report.tcl"

# Targets of the specification, with the bands that this script allows around them
UTILIZATION_PCT = 52.0
UTILIZATION_BAND_PCT = 3.0
PLACED_CELLS = 32000
PLACED_CELLS_BAND = 0.10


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
    for key in ("core_area_um2", "cell_area_um2", "macro_area_um2", "cells", "macros", "buffers", "buffer_area_um2",
                "clock_buffers", "clock_inverters", "fills", "fill_area_um2", "decaps", "decap_area_um2", "taps",
                "tap_area_um2", "antennas", "antenna_area_um2", "pads"):
        values[key] = number(check, fields, key, "size record")
    if None in values.values():
        check.finish()
    if values["core_area_um2"] <= 0:
        check.fail("the core area is zero")
        check.finish()

    check.progress(f"{int(values['cells'])} standard cells, {int(values['macros'])} macros; "
                   f"{int(values['fills'])} fill, {int(values['decaps'])} decap and {int(values['taps'])} tap cells "
                   f"left out")

    # Judge utilization over the core
    utilization = 100.0 * (values["cell_area_um2"] + values["macro_area_um2"]) / values["core_area_um2"]
    with_physical = 100.0 * (values["cell_area_um2"] + values["macro_area_um2"] + values["tap_area_um2"] +
                             values["decap_area_um2"] + values["antenna_area_um2"]) / values["core_area_um2"]
    utilization_ok = abs(utilization - UTILIZATION_PCT) <= UTILIZATION_BAND_PCT
    if not utilization_ok:
        check.fail(f"core utilization is {utilization:.1f}%, outside {UTILIZATION_PCT:.0f}% +- "
                   f"{UTILIZATION_BAND_PCT:.0f} points")

    # Judge the placed cell count
    cells = int(values["cells"] + values["antennas"])
    clock_tree = int(values["clock_buffers"] + values["clock_inverters"])
    without = cells - int(values["buffers"]) - int(values["clock_inverters"])
    cells_ok = abs(cells - PLACED_CELLS) <= PLACED_CELLS_BAND * PLACED_CELLS
    if not cells_ok:
        check.fail(f"{cells} placed cells, outside {PLACED_CELLS} +- {PLACED_CELLS_BAND:.0%}")

    check.table("Core utilization", ["figure", "value", "target", "result"], [
        ["core area (mm2)", f"{values['core_area_um2'] / 1e6:.3f}", "-", "-"],
        ["standard cells (mm2)", f"{values['cell_area_um2'] / 1e6:.3f}", "-", "-"],
        [f"macros, {int(values['macros'])} (mm2)", f"{values['macro_area_um2'] / 1e6:.3f}", "-", "-"],
        ["utilization, cells and macros (%)", f"{utilization:.1f}",
         f"{UTILIZATION_PCT:.0f} +- {UTILIZATION_BAND_PCT:.0f}", "pass" if utilization_ok else "FAIL"],
        ["with tap, decap and antenna cells (%)", f"{with_physical:.1f}", "-", "info"],
    ])
    check.table("Placed cells", ["count", "value", "target", "result"], [
        ["placed cells, buffers included", cells, f"{PLACED_CELLS} +- {PLACED_CELLS_BAND:.0%}",
         "pass" if cells_ok else "FAIL"],
        ["buffers and delay cells", int(values["buffers"]), "-", "info"],
        ["clock tree buffers and inverters", clock_tree, "-", "info"],
        ["without buffers and clock tree cells", without, "-", "info"],
        ["antenna cells, counted above", int(values["antennas"]), "-", "info"],
        ["fill cells, not counted", int(values["fills"]), "-", "info"],
        ["decap cells, not counted", int(values["decaps"]), "-", "info"],
        ["tap cells, not counted", int(values["taps"]), "-", "info"],
    ])
    check.note("standard cells exclude fill, decap and tap cells, pads and the pad ring's own cells; clock tree cells "
               "are the buffers and inverters whose output carries a clock in functional mode")
    check.finish()


if __name__ == "__main__":
    main()
