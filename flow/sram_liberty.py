#!/usr/bin/env python3
# SRAM view with its capacitance limits in the library's unit

import re
import sys

UNITS = {"ff": 1e-15, "pf": 1e-12}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_liberty.py KIT_LIBERTY COPY")
    source, copy = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    # Find the library's capacitance unit
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    if not unit or unit.group(1).lower() not in UNITS:
        sys.exit(f"sram_liberty: no capacitive_load_unit of 1 ff or 1 pf in {source}")
    scale = UNITS[unit.group(1).lower()]

    # Rewrite limits given in farads
    # The kit's SRAM views give max_capacitance of the read data pins as "6.4e-14", a value in farads under a
    # unit of 1 pf, which the layout tool reads as no load at all and so buffers every read data pin. Sign-off reads
    # it as 64 fF, and the copy writes it so.
    changed = []

    def rewrite(match):
        value = float(match.group(2))
        if value >= 1e-9:
            return match.group(0)
        written = f"{value / scale:.6g}"
        changed.append((match.group(2), written))
        return f"{match.group(1)}{written} ;"

    text = re.sub(r'(max_capacitance\s*:\s*)"?([0-9.]+[eE]-?[0-9]+)"?\s*;', rewrite, text)
    with open(copy, "w") as handle:
        handle.write(f"/* {source}, with capacitance limits in the library's unit, written by flow/sram_liberty.py */\n")
        handle.write(text)
    for old, new in changed:
        print(f"sram_liberty: max_capacitance {old} written as {new} {unit.group(1)}")
    if not changed:
        print(f"sram_liberty: {source} copied unchanged")


if __name__ == "__main__":
    main()
