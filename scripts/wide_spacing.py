#!/usr/bin/env python3
# TopMetal2 spacing beside wide lines

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_run import Check, require_files  # noqa: E402

# Layers of the kit's layer table
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)

# The kit keeps the rule's values in its DRC deck's table
RULE_TABLE = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                          "sg13g2_tech_default.json")


def rule_values(check, path):
    """Return space, width and run length of rule TM2.bR in um, or None."""
    try:
        with open(path) as handle:
            rules = json.load(handle)["drc_rules"]
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except (OSError, ValueError, KeyError) as error:
        check.fail(f"cannot read rule TM2.bR from {path}: {error}")
        return None


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines (rule TM2.bR)")
    parser.add_argument("gds")
    parser.add_argument("--top", default="cuttyhunk")
    parser.add_argument("--rules", default=os.path.join(os.environ.get("PDK_ROOT", ""), RULE_TABLE))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    check = Check("wide_spacing", args.out)
    if not require_files(check, [args.gds, args.rules]):
        check.finish()
    values = rule_values(check, args.rules)
    if values is None:
        check.finish()
    space, width, run = values
    try:
        import klayout.db as db
    except ImportError as error:
        check.fail(f"the klayout module is missing: {error}")
        check.finish()

    # Read the top metal of the whole die, every cell flattened
    check.progress(f"reading {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        check.fail(f"cannot read {args.gds}: {error}")
        check.finish()
    top = layout.cell(args.top)
    if top is None:
        check.fail(f"{args.gds} has no cell {args.top}")
        check.finish()
    dbu = layout.dbu
    metal = db.Region()
    inductor = db.Region()
    layer = layout.find_layer(*TOPMETAL2)
    if layer is not None:
        metal = db.Region(top.begin_shapes_rec(layer))
    layer = layout.find_layer(*INDUCTOR)
    if layer is not None:
        inductor = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        check.fail(f"{args.gds} holds no TopMetal2 in {args.top}")
        check.finish()
    metal -= inductor
    check.progress(f"{metal.count()} TopMetal2 polygons, {inductor.count()} inductor regions left out")

    # Keep the parts wider than the rule's width
    half = int(round(width / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    check.progress(f"{wide.count()} parts wider than {width} um")

    # Measure every line against the wide parts over runs longer than the rule's
    # Shielding stays off: with it, a wide line that is its own copy in both layers hides every pair that it forms.
    pairs = metal.separation_check(wide, int(round(space / dbu)), False, db.Metrics.Euclidian, None,
                                   int(round(run / dbu)) + 1, None, False)
    # List each place once, since two wide lines report their pair from both sides
    places = {}
    for pair in pairs.each():
        key = tuple(sorted(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))
                           for edge in (pair.first, pair.second)))
        box = pair.bbox()
        places[key] = (box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu,
                       max(box.width(), box.height()) * dbu)
    rows = [(f"{x:.2f}", f"{y:.2f}", f"{gap:.2f}", f"{length:.2f}")
            for x, y, gap, length in sorted(places.values(), key=lambda place: (place[1], place[0]))]
    if rows:
        check.table(f"TopMetal2 spaces under {space} um beside a line wider than {width} um, run over {run} um",
                    ["x um", "y um", "space um", "run um"], rows)
        check.fail(f"rule TM2.bR is broken at {len(rows)} {'place' if len(rows) == 1 else 'places'}")
    else:
        check.progress(f"no TopMetal2 space under {space} um beside a line wider than {width} um over {run} um")
    check.finish()


if __name__ == "__main__":
    main()
