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
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
FILLER = re.compile(r"sg13g2_(fill|decap)_")
SPARE = re.compile(r"spare_(\d+)_(\w+)")
LANE_PADS = ("frame", "data_3", "data_2", "data_1", "data_0")
SETTINGS = ["utilization_target", "placed_utilization", "placed_utilization_tolerance", "sram_halo", "signal_layers",
            "scan_chains", "tie_fanout", "spare_pitch", "spare_clusters", "spare_reach", "spare_mix",
            "capture_region_depth", "capture_region_height"]
EPSILON = 0.001
PENDING_KEY = "floorplan_check"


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
    for name, value in re.findall(r"^set (\w+) (\{[^{}\n]*\}|[^\s{]\S*)\s*$", open(path).read(), re.M):
        settings[name] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_lef(paths):
    sizes, directions = {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            sizes[name] = (float(size[1]), float(size[2]), kind[1] if kind else "CORE")
            directions[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                directions[name][pin] = direction[1] if direction else None
    return sizes, directions


def pending_reason(path):
    """Reason of the pending list's row under this check's key, or None."""
    if not os.path.exists(path):
        return None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(None, 1)
        if len(parts) != 2:
            sys.exit(f"floorplan check: {path}:{number}: a row needs a key and a reason")
        if parts[0] == PENDING_KEY:
            return parts[1]
    return None


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / unit for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components, status = {}, {}
    for name, master, placement, x, y, orientation in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section(text, "COMPONENTS")):
        components[name.replace("\\", "")] = (master, float(x) / unit, float(y) / unit, orientation)
        status[name.replace("\\", "")] = placement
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
    return {"die": die, "components": components, "status": status, "rows": rows, "nets": nets, "tracks": tracks,
            "pins": pins}


class Checker:
    def __init__(self, pending=None):
        self.failures = []
        self.opened = []
        self.pending = pending

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
            print("FAIL", message, flush=True)
        return condition


class Netlist:
    def __init__(self, design, directions):
        self.components = design["components"]
        self.nets = design["nets"]
        self.directions = directions
        self.net_of = {pin: net for net, pins in self.nets.items() for pin in pins}

    def master(self, inst):
        return self.components.get(inst, ("",))[0]

    def driver(self, net):
        return next(((inst, pin) for inst, pin in self.nets.get(net, [])
                     if self.directions.get(self.master(inst), {}).get(pin) == "OUTPUT"), None)

    def loads(self, inst, pin):
        net = self.net_of.get((inst, pin))
        return [other for other in self.nets.get(net, []) if other != (inst, pin)]

    def tie_net(self, net, masters=TIE_CELLS):
        driver = self.driver(net)
        return driver is not None and self.master(driver[0]) in masters

    def drives_nothing(self, inst):
        outputs = [pin for pin, direction in self.directions[self.master(inst)].items() if direction == "OUTPUT"]
        return all(not self.loads(inst, pin) for pin in outputs)

    def source(self, net, passes):
        """First driver back from a net whose master does not match passes, as (instance, pin)."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            master = self.master(driver[0]) if driver else ""
            if not passes.match(master):
                return driver
            net = self.net_of.get((driver[0], "CLK" if "gcp" in master else "A"))
        return None

    def spare_flop(self, inst):
        return (SCAN_FLOP.match(self.master(inst)) is not None and self.drives_nothing(inst)
                and self.tie_net(self.net_of.get((inst, "D"))))

    def spare_gate(self, inst):
        inputs = [pin for pin, direction in self.directions.get(self.master(inst), {}).items() if direction == "INPUT"]
        return (bool(inputs) and self.drives_nothing(inst)
                and all(self.tie_net(self.net_of.get((inst, pin))) for pin in inputs))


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


def core_of(design):
    x1 = min(row[0] for row in design["rows"])
    y1 = min(row[1] for row in design["rows"])
    x2 = max(row[0] + row[2] * row[3] for row in design["rows"])
    y2 = max(row[1] for row in design["rows"]) + 3.78
    return x1, y1, x2, y2


def overlaps(a, b, margin=0.0):
    return (a[0] < b[2] + margin - EPSILON and a[2] > b[0] - margin + EPSILON
            and a[1] < b[3] + margin - EPSILON and a[3] > b[1] - margin + EPSILON)


def check_floorplan(design, sizes, settings, checker):
    components = design["components"]
    x1, y1, x2, y2 = core_of(design)
    core_area = (x2 - x1) * (y2 - y1)

    # Placed utilization of cells and SRAMs over the core
    # Placement aims below the routed target by the growth that the later stages add, so the placed design is held to
    # that lower figure.
    area = 0.0
    for name, (master, *_) in components.items():
        width, height, kind = sizes[master]
        if kind in ("CORE", "BLOCK"):
            area += width * height
    utilization = 100.0 * area / core_area
    placed = float(settings["placed_utilization"])
    tolerance = float(settings["placed_utilization_tolerance"])
    print(f"core {x2 - x1:.1f} x {y2 - y1:.1f} um, placed utilization {utilization:.2f}%"
          f" against {placed}% +/- {tolerance} (routed target {settings['utilization_target']}%)", flush=True)
    # A miss that the pending list holds under this check's key is open, as the own scripts' misses are
    inside = abs(utilization - placed) <= tolerance
    message = f"placed utilization {utilization:.2f}% is not within {tolerance} points of {placed}%"
    reason = checker.pending
    if not inside and reason:
        checker.opened.append(message)
        print(f"open: {message}, listed in the pending list under {PENDING_KEY}: {reason}", flush=True)
    else:
        checker.check(inside, message)
        checker.check(not (inside and reason),
                      f"the pending list holds a row under {PENDING_KEY}, but the placed utilization is within its "
                      f"window; remove the row")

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
    for name, (master, *_) in components.items():
        if sizes[master][2] != "CORE":
            continue
        cell = box(design, sizes, name)
        intruders += [name for sram_box in boxes.values() if overlaps(cell, sram_box, halo)]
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


def capture_regions(design, sizes, settings, checker):
    x1, _, x2, _ = core_of(design)
    depth = float(settings["capture_region_depth"])
    height = float(settings["capture_region_height"])
    regions = {}
    for lane in range(4):
        names = [f"u_pad_rx{lane}_{pad}.u_cell" for pad in LANE_PADS]
        absent = [name for name in names if name not in design["components"]]
        if not checker.check(not absent, f"lane {lane} capture region cannot be placed without pads {absent}"):
            continue
        pads = [box(design, sizes, name) for name in names]
        middle = sum((pad[1] + pad[3]) / 2 for pad in pads) / len(pads)
        if (pads[0][0] + pads[0][2]) / 2 < (x1 + x2) / 2:
            regions[lane] = (x1, middle - height / 2, x1 + depth, middle + height / 2)
        else:
            regions[lane] = (x2 - depth, middle - height / 2, x2, middle + height / 2)
        print("lane {} capture region {:.1f} {:.1f} to {:.1f} {:.1f} um".format(lane, *regions[lane]), flush=True)
    return regions


def check_spares(design, sizes, settings, netlist, checker):
    components, status = design["components"], design["status"]
    mix = settings["spare_mix"]
    expected = dict(zip(mix[0::2], mix[1::2]))
    expected.update({f"tie_{index}": "sg13g2_tielo" for index in range(4)})

    # Clusters by name, each of the spare mix and four tie cells
    clusters = {}
    for name, (master, *_) in components.items():
        match = SPARE.fullmatch(name)
        if match:
            clusters.setdefault(int(match[1]), {})[match[2]] = master
    print(f"{len(clusters)} spare clusters of {len(expected)} cells", flush=True)
    checker.check(len(clusters) == int(settings["spare_clusters"]),
                  f"{len(clusters)} spare clusters, not the {settings['spare_clusters']} of the settings")
    for cluster, cells in sorted(clusters.items()):
        lacking = sorted(set(expected) - set(cells))
        extra = sorted(set(cells) - set(expected))
        wrong = sorted(name for name in set(cells) & set(expected) if cells[name] != expected[name])
        checker.check(not (lacking or extra or wrong),
                      f"spare cluster {cluster} lacks {lacking}, has extra {extra} and wrong masters on {wrong}")
    spares = [f"spare_{cluster}_{name}" for cluster, cells in clusters.items() for name in cells]

    # Fixed in place
    loose = sorted(name for name in spares if status[name] != "FIXED")
    checker.check(not loose, f"{len(loose)} spare cells are not FIXED, such as {loose[:3]}")

    # Clear of the lanes' capture regions
    regions = capture_regions(design, sizes, settings, checker)
    captured = sorted(f"{name} in lane {lane}'s" for name in spares for lane, region in regions.items()
                      if overlaps(box(design, sizes, name), region))
    checker.check(not captured, f"{len(captured)} spare cells lie in a capture region, such as {captured[:3]}")

    # Reach of every logic cell to a cluster, from cell origin to cluster centre, Manhattan
    centres = {}
    for cluster, cells in clusters.items():
        cell_boxes = [box(design, sizes, f"spare_{cluster}_{name}") for name in cells]
        centres[cluster] = ((min(cell[0] for cell in cell_boxes) + max(cell[2] for cell in cell_boxes)) / 2,
                            (min(cell[1] for cell in cell_boxes) + max(cell[3] for cell in cell_boxes)) / 2)
    reach = float(settings["spare_reach"])
    worst, worst_cell, beyond = 0.0, None, []
    for name, (master, x, y, _) in components.items():
        if sizes[master][2] != "CORE" or FILLER.match(master) or netlist.spare_flop(name) or netlist.spare_gate(name):
            continue
        distance = min((abs(x - centre[0]) + abs(y - centre[1]) for centre in centres.values()), default=math.inf)
        if distance > worst:
            worst, worst_cell = distance, name
        if distance > reach + EPSILON:
            beyond.append(name)
    print(f"worst reach {worst:.1f} um, from {worst_cell} to the nearest spare cluster centre", flush=True)
    checker.check(not beyond, f"{len(beyond)} cells are more than {reach} um from a spare cluster, such as {beyond[:3]}")

    # Pitch of the clusters, centre to centre
    pitch = float(settings["spare_pitch"])
    widest, apart = 0.0, []
    for cluster, (x, y) in centres.items():
        nearest = min((math.dist((x, y), other) for key, other in centres.items() if key != cluster), default=math.inf)
        widest = max(widest, nearest)
        if nearest > 1.1 * pitch + EPSILON:
            apart.append(cluster)
    print(f"farthest nearest neighbour of a spare cluster {widest:.1f} um", flush=True)
    checker.check(not apart, f"{len(apart)} spare clusters lie more than 1.1 x {pitch} um from any other cluster,"
                             f" such as {sorted(apart)[:5]}")

    # Tie nets within the fanout limit
    fanout = int(settings["tie_fanout"])
    tie_loads = {}
    for net, pins in design["nets"].items():
        if netlist.tie_net(net):
            tie_loads[net] = sum(1 for inst, _ in pins if netlist.master(inst) not in TIE_CELLS)
    crowded = sorted(f"{net} with {count}" for net, count in tie_loads.items() if count > fanout)
    print(f"{len(tie_loads)} tie nets, at most {max(tie_loads.values(), default=0)} loads on one", flush=True)
    checker.check(not crowded, f"{len(crowded)} tie nets drive more than {fanout} pins, such as {crowded[:3]}")

    # Spare inputs tied low, flip-flop controls on their trees and outputs left open
    # A clock reaches the spare flip-flops through the clock gates, and the scan enable through the inverters of its
    # fanout tree, so a trace back passes through both.
    sources = {"CLK": (("u_pad_core_clk.u_cell", "p2c"), re.compile(r"sg13g2_(buf|inv|dlygate\w*|s?lgcp)_")),
               "SCE": (("u_pad_scan_en.u_cell", "p2c"), re.compile(r"sg13g2_(buf|inv|dlygate\w*)_"))}
    untied, tied_controls, unsourced, busy = [], [], [], []
    for cluster, cells in sorted(clusters.items()):
        for name, master in cells.items():
            inst = f"spare_{cluster}_{name}"
            if master in TIE_CELLS:
                continue
            for pin, direction in netlist.directions[master].items():
                net = netlist.net_of.get((inst, pin))
                if direction == "OUTPUT":
                    if netlist.loads(inst, pin):
                        busy.append(f"{inst} {pin}")
                elif direction != "INPUT":
                    continue
                elif not SCAN_FLOP.match(master) or pin in ("D", "SCD"):
                    if not netlist.tie_net(net, ("sg13g2_tielo",)):
                        untied.append(f"{inst} {pin} on {net}")
                elif netlist.tie_net(net):
                    tied_controls.append(f"{inst} {pin} on {net}")
                elif pin in sources:
                    origin, passes = sources[pin]
                    found = netlist.source(net, passes)
                    if found != origin:
                        unsourced.append(f"{inst} {pin} from {' '.join(found) if found else 'no driver'}")
                elif netlist.driver(net) is None:
                    unsourced.append(f"{inst} {pin} undriven")
    checker.check(not untied, f"{len(untied)} spare inputs are not on a tielo net, such as {untied[:3]}")
    checker.check(not tied_controls, f"{len(tied_controls)} spare flip-flop clock, scan enable or reset pins are tied off,"
                                     f" such as {tied_controls[:3]}")
    checker.check(not unsourced, f"{len(unsourced)} spare flip-flop pins do not reach their source"
                                 f" (the core_clk or scan_en pad, or a reset driver), such as {unsourced[:3]}")
    checker.check(not busy, f"{len(busy)} spare outputs drive logic, such as {busy[:3]}")


def check_scan(design, settings, netlist, checker):
    components, nets = design["components"], design["nets"]
    loads, drivers = {}, {}
    for net, pins in nets.items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
            drivers[(inst, pin)] = net
    scan_flops = {name for name, (master, *_) in components.items() if SCAN_FLOP.match(master)}
    spares = {name for name in scan_flops if netlist.spare_flop(name)}
    print(f"{len(scan_flops)} scan flops, of which {len(spares)} spare flip-flops are left out of the chains", flush=True)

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
    # Flops on no chain, named by the first flop of each run that the chains miss
    missing = scan_flops - spares - stitched
    fed = set()
    for flop in missing:
        following = scan_loads(drivers.get((flop, "Q")), set())
        while following:
            inst = following.pop()
            if inst not in fed and inst not in scan_flops:
                following += scan_loads(drivers.get((inst, "Q")), set())
            fed.add(inst)
    starts = sorted(missing - fed)
    checker.check(not missing, f"{len(missing)} scan flops are on no chain, in runs that start at {starts[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    options = parser.parse_args()

    settings = read_settings(options.settings)
    absent = [name for name in SETTINGS if name not in settings]
    if absent:
        sys.exit(f"floorplan check: {options.settings} does not set {absent}")
    sizes, directions = read_lef([f"{PLATFORM}/lef/sg13g2_stdcell.lef", f"{PLATFORM}/lef/sg13g2_io.lef",
                                  f"{PLATFORM}/lef/bondpad_70x70.lef", f"{PLATFORM}/lef/{SRAM}.lef"])
    print(f"reading {options.def_file}", flush=True)
    design = read_def(options.def_file)
    netlist = Netlist(design, directions)
    checker = Checker(pending_reason(options.pending))
    check_floorplan(design, sizes, settings, checker)
    check_spares(design, sizes, settings, netlist, checker)
    check_scan(design, settings, netlist, checker)
    if checker.failures:
        print(f"floorplan check: {len(checker.failures)} failures")
        sys.exit(1)
    if checker.opened:
        print(f"floorplan check: OPEN, {len(checker.opened)} miss listed in the pending list; the placed design meets "
              f"every other floorplan, spare cell and scan target")
        return
    print("floorplan check: the placed design meets the floorplan, spare cell and scan targets")


if __name__ == "__main__":
    main()
