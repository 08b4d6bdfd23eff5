#!/usr/bin/env python3
# Faults that the floorplan check must catch

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "tests", "check_floorplan.py")
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")


PENDING = os.path.join(ROOT, "signoff", "pending")


def run_check(def_file, settings=SETTINGS, pending=PENDING):
    result = subprocess.run([sys.executable, CHECK, def_file, "--settings", settings, "--pending", pending],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def move_pin(text, pin, net):
    """Take a pin off its net and put it first on another."""
    text = text.replace(f" ( {pin} )", "", 1)
    return re.sub(rf"^(\s*- {re.escape(net)} )", rf"\1( {pin} ) ", text, count=1, flags=re.M)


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


def remove_cluster(text):
    """Take spare cluster 5 out, cells and pins."""
    text = re.sub(r"^\s*- spare_5_\w+ \w+ \+ FIXED [^;]*;\n", "", text, flags=re.M)
    return re.sub(r" \( spare_5_\w+ \w+ \)", "", text)


def spare_in_capture_region(text):
    """Move a spare gate beside lane 0's pads, 20 um in from the core's west edge."""
    west = min(int(x) for x in re.findall(r"^ROW \S+ \S+ (\d+) \d+ ", text, re.M))
    pads = [int(y) for y in re.findall(r"- u_pad_rx0_(?:frame|data_\d)\.u_cell \S+ \+ FIXED \( \d+ (\d+) \)", text)]
    # Pad origins are lower left corners, and a pad is 80 um wide along the edge
    middle = sum(pads) // len(pads) + 40000
    return re.sub(r"(- spare_0_nand2_0 \S+ \+ FIXED )\( \d+ \d+ \)", rf"\1( {west + 20000} {middle} )", text)


def unfix_spare(text):
    """Leave a spare gate PLACED, so that a later placement may move it."""
    return re.sub(r"(- spare_3_nand2_0 \S+ \+ )FIXED", r"\1PLACED", text)


def untie_spare_input(text):
    """Move a spare gate's input off its tie net onto a signal net."""
    return move_pin(text, "spare_0_nand2_0 A", "_000001_")


def overload_tie(text):
    """Give spare cluster 0's first tie net a ninth load, the mux select from another tie net."""
    return move_pin(text, "spare_0_mux2 S", "spare_0_low_0")


def tie_scan_enable(text):
    """Tie a spare flip-flop's scan enable low on its cluster's tie net."""
    return move_pin(text, "spare_0_flop SCE", "spare_0_low_3")


def stray_scan_enable(text):
    """Move a spare flip-flop's scan enable onto a net that the scan_en pad does not drive."""
    return move_pin(text, "spare_0_flop SCE", "_000001_")


def use_spare_flop(text):
    """Let a spare flip-flop drive the scan input of the first chain flop in the net list."""
    flop = re.search(r"\( (u_core\S+) SCD \)", text[text.index("\nNETS "):])[1]
    text = text.replace(f" ( {flop} SCD )", "", 1)
    net = f"    - spare_0_used ( spare_0_flop Q ) ( {flop} SCD ) + USE SIGNAL ;\n"
    return text.replace("\nEND NETS", f"\n{net}END NETS", 1)


def shift_utilization(text):
    """Ask for a placed utilization two points below the measured one."""
    return re.sub(r"^set placed_utilization [\d.]+", "set placed_utilization 49.7", text, flags=re.M)


def shorten_reach(text):
    """Ask for a reach shorter than the grid gives."""
    return re.sub(r"^set spare_reach [\d.]+", "set spare_reach 250.0", text, flags=re.M)


def narrow_pitch(text):
    """Ask for a pitch finer than the grid's."""
    return re.sub(r"^set spare_pitch [\d.]+", "set spare_pitch 150.0", text, flags=re.M)


CASES = [
    ("pad on the wrong side", move_pad_east, "west pads run"),
    ("SRAM not flipped", unflip_sram, "SRAM of module 0 is N"),
    ("broken scan chain", break_chain, "chain 0"),
    ("spare cluster removed", remove_cluster, "85 spare clusters, not the 86"),
    ("spare cell in a capture region", spare_in_capture_region, "spare cells lie in a capture region"),
    ("spare cell not fixed", unfix_spare, "spare cells are not FIXED, such as ['spare_3_nand2_0']"),
    ("spare input on a signal net", untie_spare_input, "spare inputs are not on a tielo net"),
    ("tie net with a ninth load", overload_tie, "tie nets drive more than 8 pins, such as ['spare_0_low_0 with 9']"),
    ("spare scan enable tied low", tie_scan_enable, "reset pins are tied off, such as ['spare_0_flop SCE"),
    ("spare scan enable off its tree", stray_scan_enable, "do not reach their source"),
    ("used spare flip-flop on no chain", use_spare_flop, "in runs that start at ['spare_0_flop']"),
]

# Faults planted in a copy of the settings, checked on the unchanged design
SETTINGS_CASES = [
    ("placed utilization out of its window", shift_utilization, "is not within 0.5 points of 49.7%"),
    ("spare reach beyond the setting", shorten_reach, "cells are more than 250.0 um from a spare cluster"),
    ("spare pitch beyond the setting", narrow_pitch, "lie more than 1.1 x 150.0 um from any other cluster"),
]


class Tally:
    def __init__(self):
        self.passed = self.failed = 0

    def record(self, ok, good, bad, output=""):
        if ok:
            self.passed += 1
            print(f"ok: {good}", flush=True)
        else:
            self.failed += 1
            print(f"not ok: {bad}\n{output}" if output else f"not ok: {bad}", flush=True)


def main():
    def_file = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "flow", "placed.def")
    text = open(def_file).read()
    tally = Tally()

    # The placed design itself must pass
    code, output = run_check(def_file)
    tally.record(code == 0, "the placed design passes", "the placed design fails the check", output)
    measured = re.search(r"placed utilization ([\d.]+)%", output)

    # Each planted fault must fail, with its own message, and with no pending row that could open it
    with tempfile.TemporaryDirectory() as folder:
        empty = os.path.join(folder, "pending")
        open(empty, "w").close()
        listed = os.path.join(folder, "pending_listed")
        open(listed, "w").write("floorplan_check  placed utilization listed for this test\n")
        for name, plant, message in CASES:
            changed = plant(text)
            if changed == text:
                tally.record(False, "", f"{name}: the fault could not be planted")
                continue
            bad = os.path.join(folder, "bad.def")
            open(bad, "w").write(changed)
            code, output = run_check(bad, pending=empty)
            tally.record(code != 0 and message in output, f"{name} is caught",
                         f"{name} passed the check (exit {code})", output)

        settings_text = open(SETTINGS).read()
        for name, plant, message in SETTINGS_CASES:
            changed = plant(settings_text)
            if changed == settings_text:
                tally.record(False, "", f"{name}: the fault could not be planted")
                continue
            bad = os.path.join(folder, "settings.tcl")
            open(bad, "w").write(changed)
            code, output = run_check(def_file, bad, empty)
            tally.record(code != 0 and message in output, f"{name} is caught",
                         f"{name} passed the check (exit {code})", output)

        # A pending row opens a utilization miss and nothing else, and a row without a miss fails
        utilization_settings = os.path.join(folder, "settings_utilization.tcl")
        open(utilization_settings, "w").write(shift_utilization(settings_text))
        code, output = run_check(def_file, utilization_settings, listed)
        tally.record(code == 0 and "floorplan check: OPEN" in output and "is not within 0.5 points of 49.7%" in output,
                     "a listed utilization miss is open",
                     f"a listed utilization miss is not reported open (exit {code})", output)
        bad = os.path.join(folder, "bad.def")
        open(bad, "w").write(break_chain(text))
        code, output = run_check(bad, utilization_settings, listed)
        tally.record(code != 0 and "chain 0" in output, "a pending row leaves a broken chain failing",
                     f"a broken chain passed beside a pending row (exit {code})", output)
        if measured:
            fitting = os.path.join(folder, "settings_fitting.tcl")
            open(fitting, "w").write(re.sub(r"^set placed_utilization [\d.]+", f"set placed_utilization {measured[1]}",
                                            settings_text, flags=re.M))
            code, output = run_check(def_file, fitting, listed)
        tally.record(bool(measured) and code != 0 and "remove the row" in output,
                     "a pending row without a utilization miss fails",
                     f"a pending row without a utilization miss passed (exit {code})", output)

    print(f"{tally.passed} passed, {tally.failed} failed")
    sys.exit(1 if tally.failed else 0)


if __name__ == "__main__":
    main()
