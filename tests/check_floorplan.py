#!/usr/bin/env python3
# Floorplan and scan checks of the placed design

import argparse
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
UTILIZATION_TOLERANCE = 3.0
EPSILON = 0.001


def lane_pads(lane):
    return [f"rx{lane}_clk", f"rx{lane}_frame"] + [f"rx{lane}_data_{bit}" for bit in (3, 2, 1, 0)]


# Signal pads of each side in the plan's order: south to north on the west and east, west to east on the north and south
ORDER = {
    "west": lane_pads(0) + lane_pads(1),
    "east": lane_pads(2) + lane_pads(3),
    "north": ["tx_clk", "tx_valid"] + [f"tx_data_{bit}" for bit in range(7, -1, -1)],
    "south": ["core_clk", "rst_n", "stop", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "test_mode", "scan_en",
              "scan_in_1", "scan_in_0", "scan_out_1", "scan_out_0"],
}
SUPPLIES = ["vdd", "vss", "iovdd", "iovss"]


def read_settings(path):
    settings = {}
    for name, value in re.findall(r"^set (\w+) (\S+)\s*$", open(path).read(), re.M):
        settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            sizes[name] = (float(size[1]), float(size[2]), kind[1] if kind else "CORE")
    return sizes


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / unit for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = {}
    for name, master, x, y, orientation in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section(text, "COMPONENTS")):
        components[name.replace("\\", "")] = (master, float(x) / unit, float(y) / unit, orientation)
    rows = [(float(x) / unit, float(y) / unit, int(count), float(step) / unit)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    nets = {}
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*- (\S+)", statement)
        if match:
            nets[match[1].replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                               for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
    tracks = set(re.findall(r"^TRACKS [XY] .* LAYER (\S+) ;", text, re.M))
    pins = {}
    for statement in section(text, "PINS").split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)", statement)
        if match:
            pins.setdefault(match[2], []).extend(
                (float(x) / unit, float(y) / unit) for x, y in re.findall(r"FIXED \( (-?\d+) (-?\d+) \)", statement))
    return {"die": die, "components": components, "rows": rows, "nets": nets, "tracks": tracks, "pins": pins}


class Checker:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
            print("FAIL", message, flush=True)
        return condition


def box(design, sizes, name):
    master, x, y, orientation = design["components"][name]
    width, height, _ = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pad_name(name):
    match = re.fullmatch(r"u_pad_(\w+?)(?:\.u_cell)?", name)
    return match[1] if match else None


def side_of(bbox, die):
    x1, y1, x2, y2 = bbox
    centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
    distances = {"west": centre_x, "east": die[2] - centre_x, "south": centre_y, "north": die[3] - centre_y}
    return min(distances, key=distances.get)


def check_floorplan(design, sizes, settings, checker):
    components = design["components"]
    x1 = min(row[0] for row in design["rows"])
    y1 = min(row[1] for row in design["rows"])
    x2 = max(row[0] + row[2] * row[3] for row in design["rows"])
    y2 = max(row[1] for row in design["rows"]) + 3.78
    core_area = (x2 - x1) * (y2 - y1)

    # Utilization of cells and SRAMs over the core
    area = 0.0
    for name, (master, *_) in components.items():
        width, height, kind = sizes[master]
        if kind in ("CORE", "BLOCK"):
            area += width * height
    utilization = 100.0 * area / core_area
    target = float(settings["utilization_target"])
    print(f"core {x2 - x1:.1f} x {y2 - y1:.1f} um, utilization {utilization:.1f}% against {target:.0f}%", flush=True)
    checker.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} points of {target}%")

    # SRAMs: two columns of four, the lower of each pair flipped, and a clear halo
    halo = float(settings["sram_halo"])
    srams = {int(re.search(r"g_store\[(\d)\]", name)[1]): name for name, (master, *_) in components.items() if master == SRAM}
    checker.check(sorted(srams) == list(range(8)), f"expected SRAMs of modules 0 to 7, found {sorted(srams)}")
    boxes = {module: box(design, sizes, name) for module, name in srams.items()}
    for module, name in srams.items():
        orientation = components[name][3]
        lower = module % 2 == 0
        checker.check(orientation == ("FS" if lower else "N"),
                      f"SRAM of module {module} is {orientation}, not {'FS (MX)' if lower else 'N (R0)'}")
        west = boxes[module][2] <= (x1 + x2) / 2
        checker.check(west == (module < 4), f"SRAM of module {module} is in the wrong column")
        bx1, by1, bx2, by2 = boxes[module]
        checker.check(bx1 >= x1 and by1 >= y1 and bx2 <= x2 and by2 <= y2, f"SRAM of module {module} lies outside the core")
    for plate in (0, 4):
        heights = [boxes[plate + slot][1] for slot in range(4) if plate + slot in boxes]
        checker.check(heights == sorted(heights), f"SRAMs of modules {plate} to {plate + 3} are not stacked south to north")
    intruders = []
    for name, (master, x, y, orientation) in components.items():
        if sizes[master][2] != "CORE":
            continue
        cx1, cy1, cx2, cy2 = box(design, sizes, name)
        for bx1, by1, bx2, by2 in boxes.values():
            if (cx1 < bx2 + halo - EPSILON and cx2 > bx1 - halo + EPSILON
                    and cy1 < by2 + halo - EPSILON and cy2 > by1 - halo + EPSILON):
                intruders.append(name)
    checker.check(not intruders, f"{len(intruders)} cells lie within {halo} um of an SRAM, such as {intruders[:3]}")

    # Pads: each side in the plan's order, with two core and two I/O supply pairs
    sides = {side: [] for side in ORDER}
    for name, (master, *_) in components.items():
        port = pad_name(name)
        if port and master.startswith("sg13g2_IOPad"):
            bbox = box(design, sizes, name)
            side = side_of(bbox, design["die"])
            along = (bbox[1] + bbox[3]) / 2 if side in ("west", "east") else (bbox[0] + bbox[2]) / 2
            sides[side].append((along, port))
    for side, expected in ORDER.items():
        pads = [port for _, port in sorted(sides[side])]
        signals = [port for port in pads if not re.fullmatch(r"(io)?v(dd|ss)_\w+_\d", port)]
        checker.check(signals == expected, f"{side} pads run {signals}, not {expected}")
        for supply in SUPPLIES:
            count = sum(1 for port in pads if re.fullmatch(rf"{supply}_{side}_\d", port))
            checker.check(count == 2, f"{side} side has {count} {supply} pads, not 2")
        if side == "south" and pads:
            checker.check(pads[0] == "core_clk", f"the pad next to the southwest corner is {pads[0]}, not core_clk")

    # Lane pads centred on the SRAM channel that they feed
    for side, lanes, modules in (("west", (0, 1), (0, 2)), ("east", (2, 3), (4, 6))):
        for lane, lower in zip(lanes, modules):
            if lower not in boxes or lower + 1 not in boxes:
                continue
            channel = (boxes[lower][3], boxes[lower + 1][1])
            centres = [along for along, port in sides[side] if port.startswith(f"rx{lane}_")]
            if centres:
                middle = sum(centres) / len(centres)
                checker.check(channel[0] <= middle <= channel[1],
                              f"lane {lane} pads centre at {middle:.0f} um, outside its channel {channel[0]:.0f} to {channel[1]:.0f} um")

    # Routing layers Metal1 to TopMetal2, with tracks on each
    limits = tomllib.load(open(os.path.join(ROOT, "signoff", "cuttyhunk.limits.toml"), "rb"))
    bottom, top = settings["signal_layers"].split("-")
    checker.check(top == limits["routing"]["top_layer"] == "TopMetal2",
                  f"signals are routed up to {top}, and the limits' top layer is {limits['routing']['top_layer']}")
    checker.check(bottom in ("Metal1", "Metal2"), f"signals are routed from {bottom}, above Metal2")
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    checker.check(design["tracks"] == set(layers), f"tracks lie on {sorted(design['tracks'])}, not {layers}")

    # Supply feeds of the sign-off configuration on the supply pads' terminals
    config = tomllib.load(open(os.path.join(ROOT, "signoff", "cuttyhunk_common.toml"), "rb"))
    for net in ("VDD", "VSS"):
        sources = sorted((x, y) for _, x, y in config["power"]["sources"][net])
        terminals = sorted(design["pins"].get(net, []))
        checker.check(sources == terminals, f"the {net} sources of the sign-off configuration are not the {net} pad terminals {terminals}")


def check_scan(design, settings, checker):
    components, nets = design["components"], design["nets"]
    loads, drivers = {}, {}
    for net, pins in nets.items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
            drivers[(inst, pin)] = net
    scan_flops = {name for name, (master, *_) in components.items() if SCAN_FLOP.match(master)}
    print(f"{len(scan_flops)} scan flops", flush=True)

    def scan_loads(net, seen):
        """Scan pins reached from a net, through repair buffers."""
        found = []
        for inst, pin in loads.get(net, []):
            master = components.get(inst, ("",))[0]
            if (SCAN_FLOP.match(master) and pin == "SCD") or (master.startswith("sg13g2_dllrq") and pin == "D"):
                found.append(inst)
            elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master) and inst not in seen:
                seen.add(inst)
                found += scan_loads(drivers.get((inst, "X")), seen)
        return found

    stitched = set()
    for chain in range(int(settings["scan_chains"])):
        net = drivers.get((f"u_pad_scan_in_{chain}.u_cell", "p2c"))
        end_net = drivers.get((f"u_pad_scan_out_{chain}.u_cell", "c2p"))
        gate = next((inst for inst, pin in nets.get(end_net, []) if pin in ("X", "Y")), None)
        gate_inputs = {drivers.get((gate, pin)) for pin in ("A", "B", "A_N", "B_N")}
        flops, latches, last = 0, 0, None
        seen = set()
        while checker.check(net is not None, f"chain {chain} breaks after {last}"):
            found = scan_loads(net, seen)
            if not found:
                reached = net in gate_inputs or any(drivers.get((inst, "X")) in gate_inputs for inst in seen if inst in components)
                checker.check(reached, f"chain {chain} ends after {last} without reaching the gate before scan_out[{chain}]")
                break
            if not checker.check(len(found) == 1, f"chain {chain} forks after {last} into {found[:3]}"):
                break
            last = found[0]
            if last in stitched:
                checker.check(False, f"chain {chain} loops back to {last}")
                break
            stitched.add(last)
            if last in scan_flops:
                flops += 1
            else:
                latches += 1
            net = drivers.get((last, "Q"))
        print(f"chain {chain}: {flops} flops and {latches} lockup latches, ending at {last}", flush=True)
        checker.check(flops > 0, f"chain {chain} holds no flop")
        checker.check(last is None or "stage1" not in last, f"chain {chain} ends on a synchronizer's first stage, {last}")
    missing = scan_flops - stitched
    checker.check(not missing, f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    options = parser.parse_args()

    settings = read_settings(options.settings)
    sizes = read_lef_sizes([f"{PLATFORM}/lef/sg13g2_stdcell.lef", f"{PLATFORM}/lef/sg13g2_io.lef",
                            f"{PLATFORM}/lef/bondpad_70x70.lef", f"{PLATFORM}/lef/{SRAM}.lef"])
    print(f"reading {options.def_file}", flush=True)
    design = read_def(options.def_file)
    checker = Checker()
    check_floorplan(design, sizes, settings, checker)
    check_scan(design, settings, checker)
    if checker.failures:
        print(f"floorplan check: {len(checker.failures)} failures")
        sys.exit(1)
    print("floorplan check: the placed design meets the floorplan and scan targets")


if __name__ == "__main__":
    main()
