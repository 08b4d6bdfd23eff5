#!/usr/bin/env python3
# Scan shift simulation of the stitched netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_run import Check, require_files, run_tool, tail  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
PRIMITIVES = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
PAD_MODELS = os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in
               ("RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
TESTBENCH = os.path.join(ROOT, "scripts", "scan_shift_tb.sv")

RANDOM_BITS = 512
CLOCK_TO_OUTPUT_NS = 0.1
RESET_PINS = ("RESET_B", "SET_B")
DECLARATIONS = ("input", "output", "inout", "wire", "assign", "supply0", "supply1")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}


def read_models(paths):
    """Return each model's output pins and whether it holds a register or latch primitive."""
    models = {}
    for path in paths:
        text = open(path, errors="replace").read()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            outputs = set()
            for names in re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
                outputs.update(item.strip() for item in names.split(","))
            sequential = bool(re.search(r"\bihp_(dff|latch)\w*\s*\(", body)) or name.startswith("RM_IHPSG13")
            models[name] = {"outputs": outputs, "sequential": sequential}
    return models


def read_netlist(check, path):
    text = open(path, errors="replace").read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        check.fail(f"{path} must hold one flat module, found {len(modules)}")
        return None
    netlist = Netlist()
    header_end = text.index(");") + 2
    body = text[header_end:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in DECLARATIONS:
            match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
            if match:
                width = abs(int(match[2]) - int(match[3])) + 1 if match[2] else 1
                netlist.ports[match[4]] = (match[1], width)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            check.fail(f"unparsed netlist statement: {statement[:120]}")
            return None
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", connections):
            pins[pin] = net.strip()
        netlist.instances[name] = (master, pins)
    return netlist


def connect(netlist, models):
    """Sort each pin into the drivers and loads of its net."""
    for name, (master, pins) in netlist.instances.items():
        outputs = models[master]["outputs"] if master in models else set()
        for pin, net in pins.items():
            if not net or "'" in net:
                continue
            if pin in outputs:
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))


def pad_on_port(netlist, port):
    for name, (master, pins) in netlist.instances.items():
        if pins.get("pad") == port and master.startswith("sg13g2_IOPad"):
            return name
    return None


def repeater_output(master):
    """Return the output pin of a buffer, inverter or delay cell, or None for any other cell."""
    if re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", master):
        return "X"
    if re.match(r"sg13g2_inv_\d+$", master):
        return "Y"
    return None


def chain_step(netlist, models, net):
    """Find the scan elements that a chain net feeds, through buffers, inverters and delay cells.

    Hold and setup repair put delay cells and inverter pairs on the chain nets of the routed layout.
    """
    found = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            master, pins = netlist.instances[name]
            if pin == "SCD":
                found.append(name)
            elif pin == "D" and "GATE_N" in pins:
                found.append(name)
            elif pin == "A" and (output := repeater_output(master)) and pins.get(output):
                pending.append(pins[output])
    return found, seen


def trace_chain(check, netlist, models, chain):
    """Follow one chain from its scan_in pad to the gate before its scan_out pad."""
    in_pad = pad_on_port(netlist, f"scan_in[{chain}]")
    out_pad = pad_on_port(netlist, f"scan_out[{chain}]")
    if in_pad is None or out_pad is None:
        check.note(f"chain {chain}: no pad on scan_in[{chain}] or scan_out[{chain}], so its structure is not traced")
        return None
    gate_net = netlist.instances[out_pad][1]["c2p"]
    while gate_net in netlist.drivers and repeater_output(netlist.instances[netlist.drivers[gate_net][0]][0]):
        gate_net = netlist.instances[netlist.drivers[gate_net][0]][1]["A"]
    gate = netlist.drivers.get(gate_net, (None,))[0]
    gate_inputs = set()
    if gate is not None:
        master, pins = netlist.instances[gate]
        gate_inputs = {net for pin, net in pins.items() if pin not in models.get(master, {}).get("outputs", ())}
    elements = []
    net = netlist.instances[in_pad][1]["p2c"]
    while True:
        found, reached = chain_step(netlist, models, net)
        if reached & gate_inputs:
            if found:
                check.note(f"chain {chain}: the net after element {len(elements)} also feeds {found[0]}")
            return elements
        if len(found) != 1:
            check.note(f"chain {chain}: after {len(elements)} elements the net {net} feeds {len(found)} scan inputs "
                       f"and not the gate before scan_out[{chain}], so the structure is traced no further")
            return None
        if found[0] in elements:
            check.note(f"chain {chain}: loops back to {found[0]}")
            return None
        elements.append(found[0])
        net = netlist.instances[found[0]][1]["Q"]


def is_read(netlist, net):
    return bool(net) and (net in netlist.loads or net in netlist.ports or net.split("[")[0] in netlist.ports)


def is_spare_flop(netlist, name):
    """Tell a spare flip-flop by its pins: D from a tie cell, and Q and Q_N on no net or on nets that nothing reads."""
    master, pins = netlist.instances[name]
    driver = netlist.drivers.get(pins.get("D", ""))
    if driver is None or not netlist.instances[driver[0]][0].startswith("sg13g2_tie"):
        return False
    return not any(is_read(netlist, pins.get(pin, "")) for pin in ("Q", "Q_N"))


def reset_registers(netlist, models):
    """Find the registers whose outputs reach an asynchronous reset pin through logic."""
    sources = set()
    seen = set()
    pending = []
    for name, (master, pins) in netlist.instances.items():
        for pin in RESET_PINS:
            if pin in pins and "'" not in pins[pin]:
                pending.append(pins[pin])
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in netlist.drivers:
            continue
        name, pin = netlist.drivers[net]
        master, pins = netlist.instances[name]
        if models.get(master, {}).get("sequential") or master.startswith("sg13g2_IOPad"):
            if "SCD" in pins or "GATE_N" in pins:
                sources.add(name)
            continue
        for input_pin, input_net in pins.items():
            if input_pin not in models[master]["outputs"] and "'" not in input_net:
                pending.append(input_net)
    return sources


def reference(net):
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def write_design_include(path, chains, max_length, reset_nets):
    nets = sorted(reset_nets)
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int MAX_LENGTH = {max_length};\n")
        handle.write(f"localparam int RANDOM_BITS = {RANDOM_BITS};\n")
        handle.write(f"localparam int RESET_PINS = {len(nets)};\n")
        handle.write("wire [RESET_PINS-1:0] reset_pins = {\n")
        handle.write(",\n".join(f"  {reference(net)}" for net in reversed(nets)))
        handle.write("\n};\n")
        handle.write("string reset_names [RESET_PINS] = '{\n")
        handle.write(",\n".join('  "' + net.replace("\\", "\\\\") + '"' for net in nets))
        handle.write("\n};\n")


def write_cell_models(check, path):
    """Copy the kit's cell models with a small clock-to-output delay on every register and latch.

    The models have no delays without their timing annotation, so a register behind a clock gate or mux would
    take its neighbour's new value in the same step. A delay of 0.1 ns on Q keeps every capture on the old value.
    """
    text = open(CELL_MODELS, errors="replace").read()
    changed = 0
    pieces = []
    for piece in re.split(r"(?=^\s*module\s)", text, flags=re.M):
        if re.search(r"\bihp_(dff|latch)\w*\s*\(", piece):
            piece, count = re.subn(r"^(\s*)(buf|not)(\s*\(\s*(?:Q|Q_N)\s*,)",
                                   rf"\1\2 #({CLOCK_TO_OUTPUT_NS})\3", piece, flags=re.M)
            changed += count
        pieces.append(piece)
    if changed == 0:
        check.fail(f"found no register output to delay in {CELL_MODELS}")
        return False
    with open(path, "w") as handle:
        handle.write("// Run-time copy of the kit's cell models with a register clock-to-output delay\n")
        handle.write("".join(pieces))
    check.progress(f"delayed {changed} register and latch outputs in the cell model copy")
    return True


def write_stubs(check, path, netlist, models):
    """Give physical cells that have no model an empty module; fail for any other unknown cell."""
    missing = {}
    for name, (master, pins) in netlist.instances.items():
        if master not in models:
            missing.setdefault(master, set()).update(pins)
    with open(path, "w") as handle:
        for master, pins in sorted(missing.items()):
            if pins - {"pad"}:
                check.fail(f"no model for {master}, which has signal pins {sorted(pins)}")
                return False
            ports = ", ".join(sorted(pins))
            declarations = "".join(f"  inout {pin};\n" for pin in sorted(pins))
            handle.write(f"module {master} ({ports});\n{declarations}endmodule\n\n")
            check.progress(f"{master} has no model and no signal pins, so it runs as an empty module")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "flow", "placed.v"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIMULATOR", ""),
                        help="command line with the fields {files}, {top} and {work}")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    check = Check("scan_shift", args.out)
    if not require_files(check, [args.netlist, CELL_MODELS, PRIMITIVES, PAD_MODELS, TESTBENCH] + SRAM_MODELS):
        check.finish()

    # Read the netlist and the cell models
    check.progress(f"reading {args.netlist}")
    models = read_models([CELL_MODELS, PAD_MODELS] + SRAM_MODELS)
    netlist = read_netlist(check, args.netlist)
    if netlist is None:
        check.finish()
    connect(netlist, models)
    if netlist.ports.get("scan_in", (None, 0))[0] != "input" or netlist.ports.get("scan_out", (None, 0))[0] != "output":
        check.fail("the netlist has no scan_in input or scan_out output bus")
        check.finish()
    chains = netlist.ports["scan_in"][1]
    scan_flops = [name for name, (master, pins) in netlist.instances.items() if "SCD" in pins]
    check.progress(f"{len(netlist.instances)} instances, {len(scan_flops)} scan registers, {chains} chains")

    # Trace the chains for the report
    traced = {}
    for chain in range(chains):
        elements = trace_chain(check, netlist, models, chain)
        if elements is not None:
            traced[chain] = elements
            check.progress(f"chain {chain} traced through {len(elements)} elements")

    # Account for the scan flops on no traced chain, leaving out the spare flip-flops
    on_chain = {name for elements in traced.values() for name in elements}
    off_chain = [name for name in scan_flops if name not in on_chain]
    spares = {name for name in off_chain if is_spare_flop(netlist, name)}
    strays = sorted(name for name in off_chain if name not in spares)
    check.progress(f"{len(off_chain)} scan flops on no traced chain, {len(spares)} of them spare flip-flops "
                   f"left out")
    check.table("Scan flops on no traced chain, spare flip-flops left out", ["register", "master"],
                [[name.lstrip("\\"), netlist.instances[name][0]] for name in strays] or [["none", "-"]])
    if strays:
        check.fail(f"{len(strays)} scan flops that are no spares are on no traced chain, first "
                   f"{strays[0].lstrip(chr(92))}")
    sources = reset_registers(netlist, models)
    check.progress(f"{len(sources)} registers drive asynchronous reset pins through logic")

    # Write the design include, the cell model copy, stubs and the file list
    reset_nets = {pins[pin] for master, pins in netlist.instances.values() for pin in RESET_PINS
                  if pin in pins and "'" not in pins[pin]}
    if len(traced) == chains:
        max_length = max(len(elements) for elements in traced.values()) + 16
    else:
        max_length = len(scan_flops) + 16
    include = os.path.join(args.out, "scan_shift_design.svh")
    write_design_include(include, chains, max_length, reset_nets)
    cells = os.path.join(args.out, "sg13g2_stdcell_delayed.v")
    stubs = os.path.join(args.out, "physical_cells.v")
    if not write_cell_models(check, cells) or not write_stubs(check, stubs, netlist, models):
        check.finish()
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([f"+incdir+{args.out}", stubs, PRIMITIVES, cells, PAD_MODELS] + SRAM_MODELS +
                               [os.path.abspath(args.netlist), TESTBENCH]) + "\n")

    # Run the simulation
    log = os.path.join(args.out, "simulation.log")
    work = os.path.join(args.out, "work")
    os.makedirs(work, exist_ok=True)
    code = run_tool(check, args.simulator, {"files": files, "top": "scan_shift_tb", "work": work}, log, args.timeout)
    if code is None:
        check.finish()
    text = open(log, errors="replace").read()
    if code != 0:
        check.fail(f"the simulation ended with exit code {code}, see {log}\n{tail(log)}")
    if "SCAN SHIFT DONE" not in text:
        check.fail(f"the simulation did not finish its shifts, see {log}")
        check.finish()

    # Judge each chain
    rows = []
    for chain in range(chains):
        match = re.search(rf"^CHAIN {chain} LENGTH (\d+) FILL (\d+) RANDOM (\d+) MISMATCHES (\d+)$", text, re.M)
        elements = traced.get(chain)
        flops = sum(1 for name in elements if "SCD" in netlist.instances[name][1]) if elements else None
        latches = len(elements) - flops if elements else None
        in_chain = sorted((position, name) for position, name in enumerate(elements or []) if name in sources)
        if not match:
            check.fail(f"chain {chain}: scan_out[{chain}] never showed the shifted pattern")
            rows.append([chain, "none", flops, latches, len(in_chain), 0, 0, "-"])
            continue
        length, fill, random_bits, mismatches = (int(value) for value in match.groups())
        rows.append([chain, length, flops if flops is not None else "not traced",
                     latches if latches is not None else "-", len(in_chain), fill, random_bits, mismatches])
        if mismatches:
            check.fail(f"chain {chain}: {mismatches} shifted bits came out wrong")
        if fill < 64 or random_bits < RANDOM_BITS:
            check.fail(f"chain {chain}: only {fill} pattern and {random_bits} random bits were compared")
        if flops is not None and length != flops:
            check.fail(f"chain {chain}: the simulated length {length} differs from the {flops} registers on it")
    check.table("Chains", ["chain", "length", "registers", "lockup latches", "reset registers",
                           "0011 bits out", "random bits out", "mismatches"], rows)

    # List the reset registers by chain position
    reset_rows = []
    for chain, elements in sorted(traced.items()):
        for position, name in enumerate(elements):
            if name in sources:
                reset_rows.append([chain, position, name.lstrip("\\")])
    outside = sorted(name.lstrip("\\") for name in sources if not any(name in elements for elements in traced.values()))
    for name in outside:
        reset_rows.append(["-", "-", name])
    check.table("Registers that drive reset pins, by chain position", ["chain", "position", "register"], reset_rows)

    # Judge the reset pins
    match = re.search(r"^RESET PINS (\d+) FAULTS(?:, FIRST (\S+) AT (\S+) ns)?$", text, re.M)
    if not match:
        check.fail("the simulation printed no reset pin count")
    elif int(match[1]):
        check.fail(f"in {match[1]} half cycles a reset pin was low or unknown while shifting with rst_n high, "
                   f"first {match[2].lstrip(chr(92))} at {match[3]} ns")
    else:
        check.progress(f"all {len(reset_nets)} reset pins stayed high while shifting")

    check.note("a spare flip-flop is a scan flop whose D comes from a tie cell and whose Q and Q_N are read by "
               "nothing; it is on no chain and is left out of the count of scan flops on no chain")
    check.note("registers and latches have 0.1 ns clock-to-output and every other cell none, so the shift is judged "
               "with an ideal clock; hold across the clock trees is left to timing in shift mode")
    check.finish()


if __name__ == "__main__":
    main()
