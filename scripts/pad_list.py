#!/usr/bin/env python3
# Pad list of the chip

import argparse
import csv
import os
import re
import sys

SIDES = ("south", "east", "north", "west")
# Orientations that turn a cell by 90 degrees, so that its width runs upright
TURNED = {"W", "E", "FW", "FE"}


class PadError(Exception):
    pass


def log(message):
    print(f"pad_list: {message}", flush=True)


def read_lef(paths):
    """Class and size of every macro, in um."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise PadError(f"no LEF file {path}")
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def read_liberty(path, cells):
    """Supply pins of each pad cell: those that its pad pin refers to, and the one that faces a bond pad."""
    if not os.path.isfile(path):
        raise PadError(f"no Liberty file {path}")
    supplies = {}
    cell = group = None
    depth = 0
    for line in open(path):
        opening = re.match(r"^\s*(cell|pin|pg_pin)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", line)
        if opening and opening[1] == "cell":
            cell = opening[2] if opening[2] in cells else None
            group = None
            depth = 0
            if cell:
                supplies[cell] = {"related": {}, "bond": None}
        elif cell and opening:
            group = (opening[1], opening[2], depth)
        if cell:
            depth += line.count("{") - line.count("}")
            if group and depth <= group[2]:
                group = None
            elif group:
                related = re.match(r"^\s*related_(power|ground)_pin\s*:\s*\"?(\w+)\"?\s*;", line)
                if related and group[:2] == ("pin", "pad"):
                    supplies[cell]["related"][related[1]] = related[2]
                if group[0] == "pg_pin" and re.match(r"^\s*is_pad\s*:\s*true\s*;", line):
                    supplies[cell]["bond"] = group[1]
            if depth <= 0:
                cell = None
    missing = sorted(set(cells) - set(supplies))
    if missing:
        raise PadError(f"no cell {', '.join(missing)} in {path}")
    for name, supply in supplies.items():
        if supply["bond"] is None and len(supply["related"]) != 2:
            raise PadError(f"{name} in {path} has neither a supply pin that faces its bond pad nor a pad pin with "
                           f"related power and ground pins")
    return supplies


def turn(x, y, orientation):
    """Place a point of a pin shape by its DEF orientation."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def read_def(path, pad_names):
    """Units, die, pad instances, port pin centres and the nets on the pads' pad pins."""
    if not os.path.isfile(path):
        raise PadError(f"no DEF file {path}")
    units = die = None
    components, pins, pad_nets, directions, connections = {}, {}, {}, {}, {}
    section, pin, net = None, None, None
    shape = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if words[2] in pad_names and placed:
                components[words[1]] = {"master": words[2], "x": float(placed[1]), "y": float(placed[2]),
                                        "orientation": placed[3]}
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1]
                pins.setdefault(pin, [])
            direction = re.search(r"\+ DIRECTION (\w+)", line)
            use = re.search(r"\+ USE (\w+)", line)
            if direction:
                directions.setdefault(pin, {})["direction"] = direction[1].lower()
            if use:
                directions.setdefault(pin, {})["use"] = use[1].lower()
            layer = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if layer:
                shape = [float(value) for value in layer.groups()]
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if placed and shape:
                x, y = turn((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2, placed[3])
                pins[pin].append((float(placed[1]) + x, float(placed[2]) + y))
                shape = None
        elif section in ("NETS", "SPECIALNETS"):
            if words[0] == "-":
                net = words[1]
            for instance, terminal in re.findall(r"\( (\S+) (\S+) \)", line):
                if terminal == "pad" and instance in components:
                    pad_nets[instance] = net
                if instance == "*" or instance in components:
                    connections[(instance, terminal)] = net
    if units is None or die is None:
        raise PadError(f"{path} has no UNITS or DIEAREA")
    if not components:
        raise PadError(f"{path} has no pad cells")
    return units, die, components, pins, pad_nets, directions, connections


def pad_list(def_path, lef_paths, lib_path):
    macros = read_lef(lef_paths)
    pad_names = {name for name, macro in macros.items()
                 if macro["class"].startswith("PAD") and macro["class"] != "PAD SPACER" and macro["size"]}
    if not pad_names:
        raise PadError("no pad cells in the LEF files")
    units, die, components, pins, pad_nets, directions, connections = read_def(def_path, pad_names)
    supplies = read_liberty(lib_path, sorted({component["master"] for component in components.values()}))
    log(f"{len(components)} pads, {len(pad_nets)} of them on signal nets, and "
        f"{sum(len(points) for points in pins.values())} pin shapes in {def_path}")
    die = [value / units for value in die]

    # Find each pad's box, side and bond pin
    pads = []
    taken = {}
    for instance, component in components.items():
        width, height = macros[component["master"]]["size"]
        if component["orientation"] in TURNED:
            width, height = height, width
        left, bottom = component["x"] / units, component["y"] / units
        right, top = left + width, bottom + height
        distances = {"south": bottom - die[1], "east": die[2] - right, "north": die[3] - top, "west": left - die[0]}
        side = min(distances, key=distances.get)
        upright = side in ("east", "west")
        found = []
        for name, points in pins.items():
            for x, y in points:
                x, y = x / units, y / units
                along = y if upright else x
                if (bottom if upright else left) <= along <= (top if upright else right):
                    outside = {"south": y < bottom, "east": x > right, "north": y > top, "west": x < left}[side]
                    across = abs(x - (left + right) / 2) if upright else abs(y - (bottom + top) / 2)
                    if outside or across < (width if upright else height) / 2:
                        found.append((across, name, x, y))
        if not found:
            raise PadError(f"pad {instance} has no bond pin in front of it")
        _, name, x, y = min(found)
        if (name, x, y) in taken:
            raise PadError(f"pads {instance} and {taken[(name, x, y)]} share the bond pin {name} at ({x:.1f}, {y:.1f})")
        taken[(name, x, y)] = instance
        # Check a signal pad's net against its bond pin
        if macros[component["master"]]["class"] != "PAD POWER":
            net = pad_nets.get(instance)
            if net is None:
                raise PadError(f"signal pad {instance} has no net on its pad pin")
            if net != name:
                raise PadError(f"pad {instance} has net {net} on its pad pin but faces the pin {name}")

        # Find the pad's direction and the supply that its bond pad is referred to
        kind = directions.get(name, {})
        if "direction" not in kind:
            raise PadError(f"pin {name} has no DIRECTION")
        use = kind.get("use", "signal")
        direction = use if use in ("power", "ground") else kind["direction"]
        supply = supplies[component["master"]]
        if supply["bond"]:
            if use not in ("power", "ground"):
                raise PadError(f"supply pad {instance} faces the pin {name}, which is of use {use}")
            supply_pins = [supply["bond"]]
        else:
            supply_pins = [supply["related"]["power"], supply["related"]["ground"]]
        supply_nets = []
        for supply_pin in supply_pins:
            supply_net = connections.get((instance, supply_pin), connections.get(("*", supply_pin)))
            if supply_net is None:
                raise PadError(f"pad {instance} has no net on its supply pin {supply_pin}")
            supply_nets.append(supply_net)
        if supply["bond"] and supply_nets != [name]:
            raise PadError(f"supply pad {instance} has net {supply_nets[0]} on {supply['bond']} but faces the pin "
                           f"{name}")
        pads.append({"side": side, "signal": name, "instance": instance, "cell": component["master"],
                     "direction": direction, "supply": "/".join(supply_nets),
                     "bond_x_um": x, "bond_y_um": y,
                     "cell_x_um": (left + right) / 2, "cell_y_um": (bottom + top) / 2})

    # Order the ring counterclockwise from the southwest corner
    keys = {"south": lambda pad: pad["cell_x_um"], "east": lambda pad: pad["cell_y_um"],
            "north": lambda pad: -pad["cell_x_um"], "west": lambda pad: -pad["cell_y_um"]}
    ordered = []
    for side in SIDES:
        ordered += sorted((pad for pad in pads if pad["side"] == side), key=keys[side])
    for number, pad in enumerate(ordered, 1):
        pad["order"] = number
    unpadded = sorted({name for name, points in pins.items() for x, y in points if (name, x / units, y / units) not in taken})
    if unpadded:
        raise PadError(f"pins without a pad: {' '.join(unpadded)}")
    return ordered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the pad cells")
    parser.add_argument("--lib", required=True, help="Liberty of the pad cells, for their supply pins")
    parser.add_argument("--out", required=True, help="CSV file to write")
    args = parser.parse_args()

    try:
        pads = pad_list(args.def_file, args.lef, args.lib)
    except (PadError, ValueError, KeyError, IndexError) as error:
        log(f"{error}")
        log("FAIL")
        return 1

    columns = ["order", "side", "signal", "direction", "supply", "instance", "cell", "bond_x_um", "bond_y_um",
               "cell_x_um", "cell_y_um"]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=columns)
        writer.writeheader()
        for pad in pads:
            writer.writerow({key: f"{pad[key]:.3f}" if key.endswith("_um") else pad[key] for key in columns})
    counts = ", ".join(f"{sum(pad['side'] == side for pad in pads)} {side}" for side in SIDES)
    log(f"wrote {args.out}: {len(pads)} pads, {counts}")
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
