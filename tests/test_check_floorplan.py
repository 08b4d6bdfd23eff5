#!/usr/bin/env python3
# Faults that the floorplan check must catch

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "tests", "check_floorplan.py")


def run_check(def_file):
    result = subprocess.run([sys.executable, CHECK, def_file], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def move_pad_east(text):
    """Put lane 0's clock pad on the east side, where lane 2's clock pad stands."""
    east = re.search(r"- u_pad_rx2_clk\.u_cell sg13g2_IOPadIn \+ FIXED \( (\d+) (\d+) \) (\w+) ;", text)
    return re.sub(r"(- u_pad_rx0_clk\.u_cell sg13g2_IOPadIn \+ FIXED )\( \d+ (\d+) \) \w+ ;",
                  lambda match: f"{match[1]}( {east[1]} {match[2]} ) {east[3]} ;", text)


def unflip_sram(text):
    """Turn module 0's SRAM back to R0, so that its pins face away from the channel."""
    return re.sub(r"(- u_core\.g_store\\\[0\\\]\.u_store\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist \+ FIXED \( \d+ \d+ \) )FS",
                  r"\1N", text)


def break_chain(text):
    """Take the scan input off the first flop of chain 0."""
    lines = text.split("\n")
    for index, line in enumerate(lines):
        if "( u_pad_scan_in_0.u_cell p2c )" in line:
            lines[index] = re.sub(r" \( \S+ SCD \)", "", line)
    return "\n".join(lines)


CASES = [
    ("pad on the wrong side", move_pad_east, "west pads run"),
    ("SRAM not flipped", unflip_sram, "SRAM of module 0 is N"),
    ("broken scan chain", break_chain, "chain 0"),
]


def main():
    def_file = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "flow", "placed.def")
    text = open(def_file).read()
    passed = failed = 0

    # The placed design itself must pass
    code, output = run_check(def_file)
    if code == 0:
        passed += 1
        print("ok: the placed design passes", flush=True)
    else:
        failed += 1
        print(f"not ok: the placed design fails the check\n{output}", flush=True)

    # Each planted fault must fail, with its own message
    with tempfile.TemporaryDirectory() as folder:
        for name, plant, message in CASES:
            changed = plant(text)
            if changed == text:
                failed += 1
                print(f"not ok: {name}: the fault could not be planted", flush=True)
                continue
            bad = os.path.join(folder, "bad.def")
            open(bad, "w").write(changed)
            code, output = run_check(bad)
            if code != 0 and message in output:
                passed += 1
                print(f"ok: {name} is caught", flush=True)
            else:
                failed += 1
                print(f"not ok: {name} passed the check (exit {code})\n{output}", flush=True)

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
