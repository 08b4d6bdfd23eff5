#!/usr/bin/env python3
"""Equivalence of a placed netlist with the RTL, by gatesyn's reference and eqcheck."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
from eco_patch import read_liberty  # noqa: E402
import views  # noqa: E402

# The slow corner's cells, pads and SRAM, from the timing view table
LIBRARIES = list(views.views("slow").values())
CLOCKS = ["core_clk", "rx0_clk", "rx1_clk", "rx2_clk", "rx3_clk", "spi_sck"]
# Cells with no logic: the pad ring's corners, fillers and bond pads.
PHYSICAL = re.compile(r"^\s*(bondpad_70x70|sg13g2_Filler\d+|sg13g2_Corner)\s")


def run(command, cwd=None):
    print("running", " ".join(command), flush=True)
    return subprocess.run(command, cwd=cwd).returncode


def pads_to_wires(path):
    """Replace the signal pads by wires, in place.

    eqcheck takes a pad for a box, which would stop the constants at the pins, so each pad becomes the wire that
    its Liberty function describes in both designs.
    """
    text = open(path).read()
    pattern = re.compile(r"^\s*(sg13g2_IOPadIn|sg13g2_IOPadOut16mA)\s+(\S+)\s*\((.*?)\);", re.M | re.S)

    def wire(match):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match[3])}
        if match[1] == "sg13g2_IOPadIn":
            return f"  assign {pins['p2c']} = {pins['pad']} ;"
        return f"  assign {pins['pad']} = {pins['c2p']} ;"

    text, count = pattern.subn(wire, text)
    open(path, "w").write(text)
    print(f"{os.path.basename(path)}: {count} pads taken as wires", flush=True)


def strip_netlist(source, target):
    """Drop the cells that carry no logic."""
    kept, dropped = [], 0
    statement = []
    for line in open(source):
        if statement or PHYSICAL.match(line):
            statement.append(line)
            if ";" in line:
                dropped += 1
                statement = []
            continue
        kept.append(line)
    open(target, "w").write("".join(kept))
    print(f"netlist copy without {dropped} physical cells", flush=True)


def pin_directions(paths):
    """Return the direction of every pin of every cell in the Liberty files, read by the ECO's Liberty reader."""
    return {cell: info["pins"] for cell, info in read_liberty(paths).items()}


def remove_spares(path, directions):
    """Remove the unused spare cells from a netlist, in place, and then the tie cells that fed only them.

    A spare gate drives nothing and has every input on a tie cell's net, and a spare flip-flop drives nothing and
    has D on a tie cell's net. A spare whose output a fix has put to use drives logic, so it stays and is compared
    like any other cell.
    """
    text = open(path).read()
    header_end = text.index(");") + 2
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[^\s(]+)\s*\((.*?)\);[ \t]*\n?", re.M | re.S)
    cells = {}
    readers = {}
    drivers = {}
    for match in statement.finditer(text, header_end):
        master, name = match[1], match[2].strip()
        if master in ("module", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", match[3])}
        cells[name] = (master, pins, match.span())
        for pin, net in pins.items():
            if not net:
                continue
            if directions.get(master, {}).get(pin) == "output":
                drivers[net] = name
            else:
                readers.setdefault(net, set()).add(name)

    # Ports and continuous assignments read their nets too
    ports = set(re.findall(r"^\s*(?:output|inout)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\S+)\s*;", text, re.M))
    assigned = set()
    for right in re.findall(r"^\s*assign\s+[^=]+=([^;]+);", text, re.M):
        assigned.update(re.findall(r"\\\S+|[\w\[\]]+", right))

    def read(net):
        return net in readers or net in assigned or net.split("[")[0] in ports

    def on_tie(net):
        return net in drivers and cells[drivers[net]][0].startswith("sg13g2_tie")

    spares = {}
    for name, (master, pins, span) in cells.items():
        pin_kinds = directions.get(master)
        if not pin_kinds or master.startswith("sg13g2_tie"):
            continue
        outputs = [pin for pin, kind in pin_kinds.items() if kind == "output"]
        inputs = [pin for pin, kind in pin_kinds.items() if kind == "input"]
        if not outputs or any(read(pins.get(pin, "")) for pin in outputs if pins.get(pin)):
            continue
        if master.startswith("sg13g2_sdfrbp"):
            if on_tie(pins.get("D", "")):
                spares[name] = "flip-flop"
        elif inputs and all(on_tie(pins.get(pin, "")) for pin in inputs):
            spares[name] = "gate"

    # Take the tie cells whose every reader was a removed spare
    ties = []
    for name, (master, pins, span) in cells.items():
        if not master.startswith("sg13g2_tie"):
            continue
        nets = [net for pin, net in pins.items() if net and directions.get(master, {}).get(pin) == "output"]
        loads = set().union(*(readers.get(net, set()) for net in nets)) if nets else set()
        if loads and loads <= set(spares) and not any(net in assigned or net in ports for net in nets):
            ties.append(name)

    removed = sorted(cells[name][2] for name in list(spares) + ties)
    pieces, start = [], 0
    for low, high in removed:
        pieces.append(text[start:low])
        start = high
    pieces.append(text[start:])
    open(path, "w").write("".join(pieces))
    flops = sum(1 for kind in spares.values() if kind == "flip-flop")
    print(f"netlist copy without {len(spares)} unused spare cells ({len(spares) - flops} gates, {flops} "
          f"flip-flops) and {len(ties)} tie cells that fed only them", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="900")
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()

    # eqcheck wants real paths, with its inputs one folder below its own
    work = os.path.realpath(options.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    root = os.getcwd()

    # Write the reference from the RTL
    reference = [
        "gatesyn", "ref", "--top", "cuttyhunk",
        "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings"),
    ]
    for library in LIBRARIES:
        reference += ["--lib", library]
    if run(reference + [os.path.join(root, path) for path in options.rtl]) != 0:
        sys.exit("equivalence: the reference could not be written")

    # Let an x of the RTL take any value where the reference's findings name one
    findings = open(os.path.join(inputs, "ref.findings")).read()
    unknowns = re.findall(r"^(?:x|undriven|full_case|parallel_case)\b.*$", findings, flags=re.M)
    for finding in unknowns:
        print("reference finding:", finding, flush=True)

    shutil.copytree(os.path.realpath(options.stages), os.path.join(inputs, "stages"))
    strip_netlist(options.netlist, os.path.join(inputs, "net.v"))
    remove_spares(os.path.join(inputs, "net.v"), pin_directions(LIBRARIES))
    for path in [os.path.join(inputs, "ref.v"), os.path.join(inputs, "net.v")] + sorted(glob.glob(os.path.join(inputs, "stages", "*.v"))):
        pads_to_wires(path)

    # Compare in functional mode, with every clock listed
    # scan_en and test_mode are held low. The RTL gates scan_out with test_mode, so the chains that the layout puts
    # before that gate are compared too, as a constant, and the scan ports can stay in both designs.
    job = {
        "input_paths": "\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top": "'cuttyhunk'",
        "verilog_design2_top": "'cuttyhunk'",
        "liberty_files": "[" + ", ".join(f"'{library}'" for library in LIBRARIES) + "]",
        "mode": "replace",
        "golden_x": "dont_care" if unknowns else "free",
        "coarse_cells": "true",
        "clock": "[" + ", ".join(CLOCKS) + "]",
        "constants": "{scan_en: 0, test_mode: 0}",
        "control_rule": "off",
        "hints": "['in/stages']",
        "threads": options.threads,
        "budget_wall_s": options.wall,
        "report_json": "report.json",
        "log_file": "eqcheck.log",
    }
    with open(os.path.join(work, "job.yaml"), "w") as file:
        for key, value in job.items():
            file.write(f"{key}: {value}\n")

    # Only exit 0 is a proof; 2 is no answer and fails like a difference
    code = run(["eqcheck", "--config", "job.yaml"], cwd=work)
    if code != 0:
        sys.exit(f"equivalence: eqcheck ended with {code}, see {work}/eqcheck.log")
    print("equivalence: the netlist equals the RTL in functional mode")


if __name__ == "__main__":
    main()
