#!/usr/bin/env python3
# Pad list on a small ring and on bad inputs

import argparse
import csv
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tally import Tally  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "pad_list.py")

LEF = """VERSION 5.8 ;
MACRO pad_in
  CLASS PAD INPUT ;
  SIZE 80.000 BY 180.000 ;
END pad_in
MACRO pad_out
  CLASS PAD OUTPUT ;
  SIZE 80.000 BY 180.000 ;
END pad_out
MACRO pad_vdd
  CLASS PAD POWER ;
  SIZE 80.000 BY 180.000 ;
END pad_vdd
MACRO pad_corner
  CLASS PAD SPACER ;
  SIZE 180.000 BY 180.000 ;
END pad_corner
END LIBRARY
"""

LIBERTY = """library (pads) {
  cell (pad_in) {
    pg_pin (io_power) { pg_type : primary_power; }
    pg_pin (io_ground) { pg_type : primary_ground; }
    pin (pad) {
      direction : input;
      related_ground_pin : io_ground;
      related_power_pin : io_power;
    }
  }
  cell (pad_out) {
    pg_pin (io_power) { pg_type : primary_power; }
    pg_pin (io_ground) { pg_type : primary_ground; }
    pin (pad) {
      direction : output;
      related_power_pin : io_power;
      related_ground_pin : io_ground;
    }
  }
  cell (pad_vdd) {
    pg_pin (core_power) {
      pg_type : primary_power;
      is_pad : true;
    }
    pg_pin (io_ground) { pg_type : primary_ground; }
  }
}
"""

# One pad a side and a supply pad on the south side, in a die of 1 mm
COMPONENTS = [
    ("u_a", "pad_in", 300000, 140000, "N"),
    ("u_vdd", "pad_vdd", 500000, 140000, "N"),
    ("u_b", "pad_in", 680000, 400000, "W"),
    ("u_c", "pad_out", 400000, 680000, "FS"),
    ("u_d", "pad_in", 140000, 400000, "FW"),
    ("u_corner", "pad_corner", 0, 0, "N"),
]
PINS = [("a_in", 340000, 105000), ("VDD", 540000, 105000), ("b_in", 895000, 440000),
        ("c_out", 440000, 895000), ("d_in", 105000, 440000)]
NETS = [("a_in", "u_a"), ("b_in", "u_b"), ("c_out", "u_c"), ("d_in", "u_d")]
EXPECTED = [("1", "south", "a_in", "input", "IOVDD/IOVSS"), ("2", "south", "VDD", "power", "VDD"),
            ("3", "east", "b_in", "input", "IOVDD/IOVSS"), ("4", "north", "c_out", "output", "IOVDD/IOVSS"),
            ("5", "west", "d_in", "input", "IOVDD/IOVSS")]
SUPPLIES = [("VDD", "( * core_power )"), ("IOVDD", "( * io_power )"), ("IOVSS", "( * io_ground )")]


def make_def(components=COMPONENTS, pins=PINS, nets=NETS, die=True, supplies=SUPPLIES):
    lines = ["VERSION 5.8 ;", "DESIGN ring ;", "UNITS DISTANCE MICRONS 1000 ;"]
    if die:
        lines.append("DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"    - {name} {master} + FIXED ( {x} {y} ) {orientation} ;" for name, master, x, y, orientation in components]
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, x, y in pins:
        direction = "OUTPUT" if name.endswith("_out") else "INPUT"
        use = "POWER" if name.isupper() else "SIGNAL"
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}", "      + PORT",
                  "        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )", f"        + FIXED ( {x} {y} ) N ;"]
    lines += ["END PINS", f"SPECIALNETS {len(supplies)} ;"]
    lines += [f"    - {net} ( PIN {net} ) {connection} + USE POWER ;" for net, connection in supplies]
    lines += ["END SPECIALNETS", f"NETS {len(nets)} ;"]
    lines += [f"    - {net} ( PIN {net} ) ( {instance} pad ) + USE SIGNAL ;" for net, instance in nets]
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def run(def_file, lef_files, out, lib_file):
    command = [sys.executable, SCRIPT, "--def", def_file, "--lib", lib_file, "--out", out]
    for lef in lef_files:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, to list its ring as well")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the layout's pad cells")
    parser.add_argument("--lib", help="Liberty of the layout's pad cells")
    args = parser.parse_args()
    if args.def_file and (not args.lef or not args.lib):
        print("not ok: a DEF needs the pad cells' LEF and Liberty")
        print("0 passed, 1 failed")
        return 1
    tally = Tally()
    report = tally.note

    with tempfile.TemporaryDirectory() as folder:
        lef = os.path.join(folder, "pads.lef")
        open(lef, "w").write(LEF)
        lib = os.path.join(folder, "pads.lib")
        open(lib, "w").write(LIBERTY)
        out = os.path.join(folder, "pads.csv")

        # The small ring must give its pads in ring order, with their directions and supplies
        good = os.path.join(folder, "good.def")
        open(good, "w").write(make_def())
        code, output = run(good, [lef], out, lib)
        rows = list(csv.DictReader(open(out))) if code == 0 and os.path.isfile(out) else []
        found = [(row["order"], row["side"], row["signal"], row["direction"], row["supply"]) for row in rows]
        report(code == 0 and found == EXPECTED and output.strip().endswith("PASS"),
               f"the small ring is listed in order{'' if found == EXPECTED else f': {found} {output}'}")
        if rows:
            report(rows[0]["bond_x_um"] == "340.000" and rows[0]["cell_y_um"] == "230.000",
                   "coordinates are in um")

        # Each bad input must fail with its own message
        swapped = [("a_in", "u_b"), ("b_in", "u_a"), ("c_out", "u_c"), ("d_in", "u_d")]
        cases = [
            ("missing DEF", os.path.join(folder, "none.def"), None, [lef], "no DEF file"),
            ("missing LEF", good, None, [os.path.join(folder, "none.lef")], "no LEF file"),
            ("no die area", "bad.def", make_def(die=False), [lef], "no UNITS or DIEAREA"),
            ("pads on swapped nets", "bad.def", make_def(nets=swapped), [lef], "on its pad pin but faces"),
            ("pin without a pad", "bad.def", make_def(pins=PINS + [("e_in", 700000, 105000)]), [lef], "pins without a pad"),
            ("supply pin without a pad", "bad.def", make_def(pins=PINS + [("VDD", 700000, 105000)]), [lef],
             "pins without a pad: VDD"),
            ("signal pad without a net", "bad.def", make_def(nets=NETS[1:]), [lef], "has no net"),
            ("no pad cells", "bad.def", make_def(components=COMPONENTS[-1:]), [lef], "no pad cells"),
            ("missing Liberty", good, None, [lef], "no Liberty file"),
            ("signal pad without its I/O supply net", "bad.def", make_def(supplies=SUPPLIES[:2]), [lef],
             "has no net on its supply pin io_ground"),
            ("supply pad on another supply's net", "bad.def",
             make_def(supplies=[("VDD", "( * io_power )"), ("IOVDD", "( * core_power )"), SUPPLIES[2]]), [lef],
             "has net IOVDD on core_power but faces the pin VDD"),
        ]
        for name, path, text, lefs, message in cases:
            if text is not None:
                path = os.path.join(folder, path)
                open(path, "w").write(text)
            if os.path.exists(out):
                os.remove(out)
            liberty = os.path.join(folder, "none.lib") if name == "missing Liberty" else lib
            code, output = run(path, lefs, out, liberty)
            ok = code != 0 and message in output and output.strip().endswith("FAIL") and not os.path.exists(out)
            report(ok, f"{name} fails" if ok else f"{name} was not caught (exit {code})\n{output}")

    # The real ring, when a DEF is given
    if args.def_file:
        with tempfile.TemporaryDirectory() as folder:
            code, output = run(args.def_file, args.lef, os.path.join(folder, "pads.csv"), args.lib)
            report(code == 0, f"{args.def_file} gives a pad list" if code == 0 else f"{args.def_file} fails\n{output}")

    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
