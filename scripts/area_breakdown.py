#!/usr/bin/env python3
# Placed area by cause

import argparse
import collections
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_run import Check, number, require_files, run_layout_script  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = "scripts/area_breakdown.tcl"

# Fanout limit of the kit, in pins a driver may drive
FANOUT_LIMIT = 8

# Classes of the placed cells, in the size report's order
CLASSES = ["registers", "logic", "repair", "clock", "hold", "ties", "spares"]
CLASS_LABELS = {
    "registers": "registers",
    "logic": "logic",
    "repair": "fanout and repair buffers",
    "clock": "clock tree",
    "hold": "hold and delay cells",
    "ties": "ties",
    "spares": "spares",
}

# Kinds of buffered net, by their original driver
NET_KINDS = [
    ("reset", "resets (rst_n and the reset synchronizers)"),
    ("scan_enable", "scan_en"),
    ("test_mode", "test_mode"),
    ("sram_outputs", "SRAM read data"),
    ("register", "register outputs"),
    ("logic", "logic outputs"),
    ("other", "other pads and tie cells"),
]

# Cells that read a register array as a multiplexer
MUX_MASTERS = re.compile(r"^sg13g2_(a22oi|mux2|mux4|a221oi|a21oi)_")
# Cells that only pass a signal on, which the traces walk through
BUFFER_MASTERS = re.compile(r"^sg13g2_(buf_|inv_|dlygate)")
# Steps of buffers that a multiplexer input may be from its register
MUX_TRACE_STEPS = 4


class Design:
    """Instances and signal nets of the layout, as the layout tool wrote them."""

    def __init__(self):
        self.names = []
        self.masters = []
        self.types = []
        self.areas = []
        self.footprints = []
        self.clock = []
        self.output_pins = []
        self.input_pins = []
        self.outputs = []
        self.inputs = []
        self.net_names = []
        self.net_drivers = []
        self.net_loads = []
        self.net_ports = []


def read_graph(check, path):
    """Read the instance and net rows, or return None on a missing file or an unparsed row."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        check.fail(f"the layout tool wrote no cell graph {path}")
        return None
    design = Design()
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I" and len(fields) == 11:
                index = int(fields[1])
                if index != len(design.names):
                    check.fail(f"{path}:{number_}: instance {index} out of order")
                    return None
                design.names.append(fields[2].replace("\\", ""))
                design.masters.append(fields[3])
                design.types.append(fields[4])
                design.areas.append(float(fields[5]))
                design.footprints.append(float(fields[6]))
                design.clock.append(fields[8] == "1")
                design.output_pins.append(int(fields[9]))
                design.input_pins.append(int(fields[10]))
                design.outputs.append([])
                design.inputs.append([])
            elif fields[0] == "N" and len(fields) == 6:
                net = len(design.net_names)
                design.net_names.append(fields[1].replace("\\", ""))
                drivers = []
                for pin in fields[3].split():
                    inst, term = pin.split(":", 1)
                    drivers.append((int(inst), term))
                    design.outputs[int(inst)].append((term, net))
                loads = []
                for pin in fields[4].split():
                    inst, term = pin.split(":", 1)
                    loads.append((int(inst), term))
                    design.inputs[int(inst)].append((term, net))
                design.net_drivers.append(drivers)
                design.net_loads.append(loads)
                design.net_ports.append(fields[5].split())
            else:
                check.fail(f"unparsed row {number_} of {path}: {line[:120].strip()}")
                return None
    if not design.names or not design.net_names:
        check.fail(f"{path} holds no instances or no nets")
        return None
    return design


def read_netlist(path):
    """Return the instances of a flat Verilog netlist, name to master."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def classify(design):
    """Sort the instances into the size report's kinds, classes and parts."""
    count = len(design.names)
    kinds = [""] * count
    for i in range(count):
        name, kind_type = design.masters[i], design.types[i]
        if kind_type.startswith("BLOCK"):
            kinds[i] = "macro"
        elif kind_type.startswith("PAD") or name.startswith("sg13g2_IOPad") or name == "bondpad_70x70":
            kinds[i] = "pad"
        elif name.startswith("sg13g2_decap_"):
            kinds[i] = "decap"
        elif kind_type == "CORE_SPACER" or name.startswith("sg13g2_fill_"):
            kinds[i] = "fill"
        elif kind_type == "CORE_WELLTAP" or kind_type.startswith("ENDCAP"):
            kinds[i] = "tap"
        elif kind_type == "CORE_ANTENNACELL":
            kinds[i] = "antenna"
        elif kind_type.startswith("CORE"):
            kinds[i] = "cell"
        else:
            kinds[i] = "pad"

    def drives_load(net):
        return bool(design.net_ports[net]) or bool(design.net_loads[net])

    def on_tie_net(net):
        drivers = design.net_drivers[net]
        return bool(drivers) and design.masters[drivers[0][0]].startswith("sg13g2_tie")

    # Find the spares by their connections, as the size report does
    spares = {}
    ties = []
    for i in range(count):
        if kinds[i] != "cell":
            continue
        master = design.masters[i]
        if master.startswith("sg13g2_tie"):
            ties.append(i)
            continue
        if not design.output_pins[i] or any(drives_load(net) for _, net in design.outputs[i]):
            continue
        if master.startswith("sg13g2_sdfrbp"):
            if any(term == "D" and on_tie_net(net) for term, net in design.inputs[i]):
                spares[i] = "flops"
            continue
        if design.input_pins[i] and len(design.inputs[i]) == design.input_pins[i] and all(
                on_tie_net(net) for _, net in design.inputs[i]):
            spares[i] = "gates"
    for i in ties:
        loads = [load for _, net in design.outputs[i] for load, _ in design.net_loads[net]]
        if loads and all(load in spares for load in loads) and not any(
                design.net_ports[net] for _, net in design.outputs[i]):
            spares[i] = "ties"

    classes = [""] * count
    parts = [""] * count
    for i in range(count):
        master, name = design.masters[i], design.names[i]
        if kinds[i] != "cell":
            classes[i] = kinds[i]
            continue
        if i in spares:
            classes[i], parts[i] = "spares", spares[i]
        elif re.match(r"^sg13g2_s?df", master):
            classes[i], parts[i] = "registers", "flops"
        elif re.match(r"^sg13g2_dl[hl]", master):
            classes[i], parts[i] = "registers", "lockup_latches"
        elif re.match(r"^sg13g2_s?lgcp", master):
            classes[i], parts[i] = "clock", "gates"
        elif master.startswith("sg13g2_tie"):
            classes[i], parts[i] = "ties", "ties"
        elif master.startswith("sg13g2_dlygate"):
            classes[i], parts[i] = "hold", "delay_cells"
        elif re.match(r"^sg13g2_(buf|inv|mux2)_", master) and design.clock[i]:
            classes[i], parts[i] = "clock", "buffers"
        elif master.startswith("sg13g2_buf_") and name.startswith("hold"):
            classes[i], parts[i] = "hold", "buffers"
        elif re.match(r"^fanout_.+_tree_[0-9]+_[0-9]+$", name) and re.match(r"^sg13g2_(buf|inv)_", master):
            classes[i], parts[i] = "repair", "fanout"
        elif re.match(r"^(fanout|rebuffer|load_slew|max_cap)[0-9]", name) and re.match(r"^sg13g2_(buf|inv)_",
                                                                                      master):
            classes[i], parts[i] = "repair", re.match(r"^[a-z_]+", name).group(0)
        elif master.startswith("sg13g2_buf_"):
            classes[i], parts[i] = "repair", "other"
        else:
            classes[i], parts[i] = "logic", "gates"
    return kinds, classes, parts


def unit_of_name(name):
    """Return the RTL unit that an instance name gives, or None for a name without hierarchy."""
    if name.startswith("u_pad_"):
        return "I/O pads"
    if not name.startswith("u_core."):
        return None
    parts = name.split(".")
    if len(parts) < 3:
        return "u_core"
    second = parts[1]
    if re.match(r"^g_(lane|plate)\[\d+\]$", second) and len(parts) >= 4:
        return ".".join(parts[:3])
    if re.match(r"^g_store\[\d+\]$", second):
        return ".".join(parts[:2])
    if second == "u_spi" and len(parts) >= 4:
        return ".".join(parts[:3])
    if second == "u_pairing" and len(parts) >= 4 and re.match(r"^(g_queue\[\d+\]|u_prompt|u_delayed)$", parts[2]):
        return ".".join(parts[:3])
    if second == "u_framer" and len(parts) >= 4 and parts[2].startswith("g_entry"):
        return "u_core.u_framer.g_entry"
    return ".".join(parts[:2])


def unit_group(unit):
    """Return the kind of a unit, with its generate index replaced by k."""
    return re.sub(r"\[\d+\]", "[k]", unit)


def attribute_units(design, kinds, classes):
    """Give every placed cell the unit of its name, or of the loads that it drives.

    A buffer, inverter or delay cell is followed through to its first other loads, and takes the unit that most of
    them have. Any other cell without a name takes the unit that most of its direct loads have, where a load without
    a name takes its own unit in turn. A cell with no load takes the unit that most of its drivers have."""
    count = len(design.names)
    units = [None] * count
    for i in range(count):
        if kinds[i] in ("cell", "macro", "pad"):
            units[i] = unit_of_name(design.names[i])
            if kinds[i] == "pad" and units[i] is None:
                units[i] = "I/O pads"
        if classes[i] == "spares":
            units[i] = "spare cells"
    is_buffer = [bool(BUFFER_MASTERS.match(master)) for master in design.masters]
    # An antenna diode has no name of its own and no load, so it takes the unit of the net that it sits on
    unnamed = [kinds[i] in ("cell", "antenna") and units[i] is None for i in range(count)]
    tallies = {}
    state = [0] * count

    def loads_of(i):
        return [load for _, net in design.outputs[i] for load, _ in design.net_loads[net]] + \
               ["port" for _, net in design.outputs[i] for _ in design.net_ports[net]]

    # Walk the loads depth first with an explicit stack, since the chains are deep
    for start in range(count):
        if not unnamed[start] or state[start]:
            continue
        stack = [start]
        while stack:
            i = stack[-1]
            if state[i] == 0:
                state[i] = 1
                stack.extend(load for load in loads_of(i) if load != "port" and unnamed[load] and state[load] == 0)
                continue
            stack.pop()
            if state[i] == 2:
                continue
            tally = collections.Counter()
            for load in loads_of(i):
                if load == "port":
                    tally["I/O pads"] += 1
                elif unnamed[load]:
                    if state[load] != 2:
                        continue
                    if is_buffer[load]:
                        tally.update(tallies[load])
                    elif units[load]:
                        tally[units[load]] += 1
                elif units[load] is not None:
                    tally[units[load]] += 1
            tallies[i] = tally
            units[i] = sorted(tally.items(), key=lambda item: (-item[1], item[0]))[0][0] if tally else ""
            state[i] = 2

    # Give a cell without loads the unit of its drivers
    for i in range(count):
        if units[i] == "":
            tally = collections.Counter()
            for _, net in design.inputs[i]:
                for driver, _ in design.net_drivers[net]:
                    if units[driver]:
                        tally[units[driver]] += 1
            units[i] = sorted(tally.items(), key=lambda item: (-item[1], item[0]))[0][0] if tally else "unattributed"
    return units


def input_net(design, i):
    """Return the net on a buffer's input, or None."""
    for _, net in design.inputs[i]:
        return net
    return None


def original_driver(design, net):
    """Walk back from a net through buffers, inverters and delay cells, and return the first other driver."""
    for _ in range(1000):
        drivers = design.net_drivers[net]
        if not drivers:
            return None, net
        source = drivers[0][0]
        if not BUFFER_MASTERS.match(design.masters[source]):
            return source, net
        previous = input_net(design, source)
        if previous is None:
            return source, net
        net = previous
    return None, net


def buffer_trees(design, classes, kinds):
    """Group the repair buffers by the net they help to drive, and count the loads of each tree."""
    trees = collections.defaultdict(list)
    for i, cls in enumerate(classes):
        if cls != "repair":
            continue
        source, net = original_driver(design, input_net(design, i))
        trees[(source, net)].append(i)

    results = []
    for (source, root_net), buffers in trees.items():
        # Count the pins beyond the tree's buffers, inverters and delay cells
        loads = 0
        others = collections.Counter()
        seen = set()
        frontier = [root_net]
        while frontier:
            net = frontier.pop()
            loads += len(design.net_ports[net])
            for load, _ in design.net_loads[net]:
                if BUFFER_MASTERS.match(design.masters[load]) and classes[load] != "clock" and load not in seen:
                    seen.add(load)
                    if classes[load] != "repair":
                        others[classes[load]] += 1
                    for _, out_net in design.outputs[load]:
                        frontier.append(out_net)
                elif not BUFFER_MASTERS.match(design.masters[load]) or classes[load] == "clock":
                    loads += 1
        placed = [i for i in seen if classes[i] == "repair"]
        missing = set(buffers) - set(placed)
        name = design.names[source] if source is not None else ""
        if source is None:
            kind = "other"
        elif kinds[source] == "macro":
            kind = "sram_outputs"
        elif name.startswith("u_pad_rst_n.") or name.startswith("u_core.u_resets."):
            kind = "reset"
        elif name.startswith("u_pad_scan_en."):
            kind = "scan_enable"
        elif name.startswith("u_pad_test_mode."):
            kind = "test_mode"
        elif classes[source] == "registers":
            kind = "register"
        elif classes[source] in ("logic", "clock", "hold"):
            kind = "logic"
        else:
            kind = "other"
        needed = max(0, math.ceil((loads - FANOUT_LIMIT) / (FANOUT_LIMIT - 1)))
        masters = collections.Counter(design.masters[i].replace("sg13g2_", "") for i in buffers)
        results.append({
            "net": design.net_names[root_net], "driver": name, "kind": kind, "loads": loads,
            "placed": len(buffers), "needed": needed, "area": sum(design.areas[i] for i in buffers),
            "masters": masters, "in_tree_other": others, "unreached": len(missing),
        })
    return results


def register_key(name):
    """Return a register's array, its entry and its bit, from its name below the unit."""
    base = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    unit = unit_of_name(base) or ""
    # Keep the unit's own indices, and read the others as entry indices and the bit
    prefix = unit.replace("u_core.u_framer.g_entry", "u_core.u_framer")
    rest = base[len(prefix):] if base.startswith(prefix) else base
    # Read the last index as the bit and the one before it as the entry, and keep any outer index as an instance
    indices = re.findall(r"\[(\d+)\]", rest)
    if not indices:
        return base, (), 0
    pieces = re.split(r"\[\d+\]", rest)
    kept = len(indices) - 2
    key = prefix + "".join(piece + (f"[{indices[n]}]" if n < kept else "[*]") if n < len(indices) else piece
                           for n, piece in enumerate(pieces))
    return key, tuple(indices[max(kept, 0):-1]), int(indices[-1])


def read_multiplexers(design, classes, units):
    """Sort the multiplexer cells by the register array whose outputs they select."""
    registers = {}
    arrays = collections.defaultdict(lambda: {"entries": set(), "bits": set(), "registers": 0})
    for i, cls in enumerate(classes):
        if cls == "registers" and design.masters[i].startswith("sg13g2_sdf"):
            key, entry, bit = register_key(design.names[i])
            registers[i] = (key, entry, bit)
            arrays[key]["entries"].add(entry)
            arrays[key]["bits"].add(bit)
            arrays[key]["registers"] += 1

    def trace_to_register(net, steps):
        """Return the register behind a net through at most a few buffers, and the net next to it."""
        for _ in range(steps + 1):
            drivers = design.net_drivers[net]
            if not drivers:
                return None
            source = drivers[0][0]
            if source in registers:
                return source
            if not BUFFER_MASTERS.match(design.masters[source]):
                return None
            net = input_net(design, source)
            if net is None:
                return None
        return None

    def select_signal(net):
        """Return the original net of a select input."""
        _, root = original_driver(design, net)
        return root

    cells = collections.defaultdict(lambda: {"cells": 0, "area": 0.0, "masters": collections.Counter(),
                                             "selects": collections.defaultdict(set), "via_logic": 0})
    by_feeding_unit = collections.defaultdict(lambda: collections.Counter())
    reads = collections.defaultdict(collections.Counter)
    for i, master in enumerate(design.masters):
        if not MUX_MASTERS.match(master) or classes[i] != "logic":
            continue
        kind = MUX_MASTERS.match(master).group(1)
        data = []
        selects = []
        for term, net in design.inputs[i]:
            register = trace_to_register(net, MUX_TRACE_STEPS)
            if register is not None:
                data.append(register)
            else:
                selects.append(select_signal(net))
        via_logic = False
        if not data:
            # Look one gate further back for a register that a small gate passes on
            for term, net in design.inputs[i]:
                drivers = design.net_drivers[net]
                if drivers and classes[drivers[0][0]] == "logic":
                    for _, gate_net in design.inputs[drivers[0][0]]:
                        register = trace_to_register(gate_net, MUX_TRACE_STEPS)
                        if register is not None:
                            data.append(register)
            via_logic = bool(data)
        if data:
            tally = collections.Counter(registers[r][0] for r in data)
            key = sorted(tally.items(), key=lambda item: (-item[1], item[0]))[0][0]
            feeding = units[data[0]]
        else:
            key = f"{units[i]} (no register within reach)"
            feeding = f"{units[i]} (no register within reach)"
        record = cells[key]
        record["cells"] += 1
        record["area"] += design.areas[i]
        record["masters"][kind] += 1
        record["via_logic"] += via_logic
        for r in data:
            if registers[r][0] == key:
                record["selects"][registers[r][1]].update(selects)
                reads[key][r] += 1
        by_feeding_unit[feeding][kind] += 1
    return registers, arrays, cells, by_feeding_unit, reads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="routed layout database (.odb)")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout (.v)")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "area_breakdown"))
    parser.add_argument("--layout-tool", default=os.environ.get("CHECK_LAYOUT", ""),
                        help="command line with the field {script}")
    parser.add_argument("--worst", type=int, default=20, help="buffered nets listed by excess")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    check = Check("area_breakdown", args.out)
    design_file = os.path.abspath(args.design)
    netlist_file = os.path.abspath(args.netlist)
    sdc = os.path.join(ROOT, args.sdc) if not os.path.isabs(args.sdc) else args.sdc
    if not require_files(check, [design_file, netlist_file, sdc]):
        check.finish()
    if not design_file.endswith(".odb"):
        check.fail(f"{design_file} is no layout database")
        check.finish()

    # Write the cell graph from the database
    check.progress(f"reading {design_file}")
    graph_file = os.path.join(args.out, "graph.tsv")
    if os.path.exists(graph_file):
        os.remove(graph_file)
    settings = {"CHECK_DESIGN": design_file, "CHECK_SDC": sdc, "CHECK_OUT": args.out}
    records = run_layout_script(check, args.layout_tool, SCRIPT, settings, os.path.join(args.out, "graph.log"),
                                args.timeout)
    if records is None:
        check.finish()
    graphs = [fields for kind, fields in records if kind == "graph"]
    if len(graphs) != 1:
        check.fail("the layout tool printed no graph record")
        check.finish()
    core_area = number(check, graphs[0], "core_area_um2", "graph record")
    footprint_only = number(check, graphs[0], "footprint_only", "graph record")
    if core_area is None or footprint_only is None:
        check.finish()
    if footprint_only > 0:
        check.fail(f"{int(footprint_only)} standard cells have no typical Liberty cell")
    design = read_graph(check, graph_file)
    if design is None:
        check.finish()
    check.progress(f"{len(design.names)} instances and {len(design.net_names)} signal nets read")

    # Compare the database with the routed netlist
    netlist = read_netlist(netlist_file)
    logical = {design.names[i]: design.masters[i] for i in range(len(design.names))
               if design.types[i] != "CORE_SPACER"}
    only_db = [name for name in logical if name not in netlist]
    only_netlist = [name for name in netlist if name not in logical]
    other_master = [name for name in logical if name in netlist and netlist[name] != logical[name]]
    check.progress(f"netlist {len(netlist)} instances, database {len(logical)} without fill")
    if only_db or only_netlist or other_master:
        check.fail(f"database and netlist differ: {len(only_db)} instances only in the database, "
                   f"{len(only_netlist)} only in the netlist, {len(other_master)} with another master "
                   f"(first {(only_db + only_netlist + other_master)[:3]})")

    kinds, classes, parts = classify(design)
    placed = [i for i in range(len(design.names)) if kinds[i] in ("cell", "antenna")]
    cell_area = sum(design.areas[i] for i in placed)
    macro_area = sum(design.areas[i] for i in range(len(design.names)) if kinds[i] == "macro")
    footprint_area = sum(design.footprints[i] for i in placed)
    check.progress(f"{len(placed)} placed cells, {cell_area:.0f} um2 by the typical Liberty, "
                   f"{footprint_area:.0f} um2 by their footprints")

    # Table 1: class by unit
    check.progress("attributing cells to units")
    units = attribute_units(design, kinds, classes)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for i in placed:
        record = by_unit[units[i]][classes[i]]
        record[0] += 1
        record[1] += design.areas[i]
    for i in range(len(design.names)):
        if kinds[i] == "macro":
            record = by_unit[units[i] or "unattributed"]["srams"]
            record[0] += 1
            record[1] += design.areas[i]
    header = ["unit"] + [f"{CLASS_LABELS[name]} (n / um2)" for name in CLASSES] + ["cells", "area (um2)",
                                                                                  "points"]

    def unit_rows(table):
        rows = []
        lines = []
        for unit in sorted(table, key=lambda name: -sum(v[1] for c, v in table[name].items() if c != "srams")):
            row = [unit]
            for name in CLASSES:
                cells, area = table[unit].get(name, [0, 0.0])
                row.append(f"{cells} / {area:.0f}")
                lines.append(f"{unit},{name},{cells},{area:.1f}")
            cells = sum(v[0] for c, v in table[unit].items() if c != "srams")
            area = sum(v[1] for c, v in table[unit].items() if c != "srams")
            row += [cells, f"{area:.0f}", f"{100.0 * area / core_area:.2f}"]
            rows.append(row)
        return rows, lines

    rows, lines = unit_rows(by_unit)
    if not rows:
        check.fail("the table of classes by unit is empty")
        check.finish()
    total_row = ["all units"]
    for name in CLASSES:
        cells = sum(1 for i in placed if classes[i] == name)
        area = sum(design.areas[i] for i in placed if classes[i] == name)
        total_row.append(f"{cells} / {area:.0f}")
    total_row += [len(placed), f"{cell_area:.0f}", f"{100.0 * cell_area / core_area:.2f}"]
    check.table("Placed cells by unit and class", header, rows + [total_row])
    grouped = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for unit, classes_of_unit in by_unit.items():
        for name, (cells, area) in classes_of_unit.items():
            grouped[unit_group(unit)][name][0] += cells
            grouped[unit_group(unit)][name][1] += area
    group_rows, _ = unit_rows(grouped)
    check.table("Placed cells by kind of unit and class (k: all instances)", header, group_rows + [total_row])
    with open(os.path.join(args.out, "units.csv"), "w") as handle:
        handle.write("# written by scripts/area_breakdown.py\nunit,class,cells,area_um2\n" + "\n".join(lines) + "\n")
    sram_area = sum(v["srams"][1] for v in by_unit.values() if "srams" in v)
    check.progress(f"SRAMs {sram_area:.0f} um2 in their stores, left out of the unit table; core {core_area:.0f} "
                   f"um2, utilization {100.0 * (cell_area + macro_area) / core_area:.2f}%")
    named = sum(1 for i in placed if unit_of_name(design.names[i]) is not None)
    check.note(f"{named} of the {len(placed)} placed cells carry their unit in their name (registers, clock gates "
               "and instantiated cells); the others take the unit of the cells they drive")

    # Table 2: buffer trees against the fanout limit
    check.progress("tracing the repair buffer trees")
    trees = buffer_trees(design, classes, kinds)
    if not trees:
        check.fail("no repair buffer tree was found")
        check.finish()
    rows = []
    kind_sums = {}
    for kind, label in NET_KINDS:
        group = [tree for tree in trees if tree["kind"] == kind]
        wide = [tree for tree in group if tree["loads"] > FANOUT_LIMIT]
        narrow = [tree for tree in group if tree["loads"] <= FANOUT_LIMIT]
        placed_wide = sum(tree["placed"] for tree in wide)
        needed = sum(tree["needed"] for tree in wide)
        placed_narrow = sum(tree["placed"] for tree in narrow)
        area = sum(tree["area"] for tree in group)
        # Take the excess at the tree's own mean buffer area
        excess_area = sum(tree["area"] * max(0, tree["placed"] - tree["needed"]) / tree["placed"] for tree in group)
        kind_sums[kind] = (len(group), placed_wide + placed_narrow, needed, excess_area)
        rows.append([label, len(wide), sum(tree["loads"] for tree in wide), placed_wide, needed,
                     placed_wide - needed, len(narrow), placed_narrow, placed_wide + placed_narrow - needed,
                     f"{area:.0f}", f"{excess_area:.0f}"])
    totals = [sum(row[k] for row in rows) for k in range(1, 9)]
    rows.append(["all nets"] + totals + [f"{sum(tree['area'] for tree in trees):.0f}",
                                         f"{sum(value[3] for value in kind_sums.values()):.0f}"])
    check.table("Repair buffers against the fanout limit of 8, by the kind of net",
                ["net kind", "nets over 8", "their loads", "buffers placed", "needed", "excess",
                 "nets of 8 or fewer", "buffers on them", "all excess", "area placed (um2)",
                 "excess area (um2)"], rows)
    repair_cells = sum(1 for i in placed if classes[i] == "repair")
    if sum(tree["placed"] for tree in trees) != repair_cells:
        check.fail(f"the trees hold {sum(tree['placed'] for tree in trees)} buffers, not all {repair_cells}")
    unreached = sum(tree["unreached"] for tree in trees)
    if unreached:
        check.note(f"{unreached} repair buffers trace back to a driver whose forward walk does not reach them")
    in_tree = collections.Counter()
    for tree in trees:
        in_tree.update(tree["in_tree_other"])
    check.note("cells of other classes inside the trees, counted as passed through and not as loads: " +
               (", ".join(f"{name} {value}" for name, value in sorted(in_tree.items())) or "none"))

    worst = sorted(trees, key=lambda tree: (-(tree["placed"] - tree["needed"]), tree["net"]))[:args.worst]
    check.table(f"The {args.worst} buffered nets with the most buffers over the fanout need",
                ["net", "driver", "kind", "loads", "placed", "needed", "excess", "buffer masters"],
                [[tree["net"], tree["driver"], tree["kind"], tree["loads"], tree["placed"], tree["needed"],
                  tree["placed"] - tree["needed"],
                  " ".join(f"{name} x{value}" for name, value in sorted(tree["masters"].items()))]
                 for tree in worst])
    with open(os.path.join(args.out, "buffer_trees.csv"), "w") as handle:
        handle.write("# written by scripts/area_breakdown.py\nnet,driver,kind,loads,placed,needed,area_um2\n")
        for tree in sorted(trees, key=lambda tree: -tree["placed"]):
            handle.write(f"{tree['net']},{tree['driver']},{tree['kind']},{tree['loads']},{tree['placed']},"
                         f"{tree['needed']},{tree['area']:.1f}\n")

    # Table 3: read multiplexers by register array
    check.progress("tracing the multiplexer cells to their registers")
    registers, arrays, cells, by_feeding_unit, reads = read_multiplexers(design, classes, units)
    rows = []
    for key in sorted(cells, key=lambda name: -cells[name]["masters"]["a22oi"]):
        record = cells[key]
        if key in arrays:
            entries = len(arrays[key]["entries"])
            width = len(arrays[key]["bits"])
            one_port = math.ceil(entries / 2) * width
            ports_by_count = f"{record['masters']['a22oi'] / one_port:.2f}" if entries > 1 else "-"
            per_bit = [reads[key][r] for r in registers if registers[r][0] == key]
            ports_by_bit = f"{statistics.median(per_bit):.1f}" if per_bit else "-"
            selects = [len(nets) for nets in record["selects"].values()]
            select_sets = f"{statistics.median(selects):.0f}" if selects else "-"
        else:
            entries = width = "-"
            ports_by_count = ports_by_bit = select_sets = "-"
        rows.append([key, entries, width, record["masters"]["a22oi"],
                     " ".join(f"{name} {value}" for name, value in sorted(record["masters"].items())
                              if name != "a22oi"),
                     record["via_logic"], ports_by_count, ports_by_bit, select_sets, f"{record['area']:.0f}"])
    if not rows:
        check.fail("no multiplexer cell was found")
        check.finish()
    check.table("Multiplexer cells by the register array they read",
                ["register array", "entries", "width", "a22oi", "other mux cells", "found through a gate",
                 "ports by count", "cells per bit", "selects per entry", "area (um2)"], rows)
    with open(os.path.join(args.out, "multiplexers.csv"), "w") as handle:
        handle.write("# written by scripts/area_breakdown.py\narray,entries,width,a22oi,cells,area_um2\n")
        for row in rows:
            handle.write(f"{row[0]},{row[1]},{row[2]},{row[3]},{cells[row[0]]['cells']},{row[9]}\n")
    a22oi_area = sum(design.areas[i] for i in range(len(design.names))
                     if design.masters[i].startswith("sg13g2_a22oi") and classes[i] == "logic")
    rows = [[unit, counts["a22oi"], sum(counts.values())] for unit, counts in
            sorted(by_feeding_unit.items(), key=lambda item: -item[1]["a22oi"])]
    rows.append(["all", sum(row[1] for row in rows), sum(row[2] for row in rows)])
    check.table("Multiplexer cells by the unit of the registers they read", ["unit", "a22oi", "all mux cells"],
                rows)
    check.progress(f"a22oi cells in logic {rows[-1][1]}, {a22oi_area:.0f} um2")
    check.note("a multiplexer input is read as data when buffers alone lie between it and a register, at most "
               f"{MUX_TRACE_STEPS} of them, and as a select otherwise; a cell with no such input is looked for "
               "one gate further back")
    check.note("ports by count is the a22oi count over ceil(entries / 2) x width, the first-level cells of one "
               "mux tree of two-input AND-OR cells; cells per bit is the median of how many multiplexer cells each "
               "register bit feeds")
    check.finish()


if __name__ == "__main__":
    main()
