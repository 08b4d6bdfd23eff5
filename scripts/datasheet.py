#!/usr/bin/env python3
# Data-sheet timing table

import argparse
import os
import re
import sys

CORNERS = ("slow", "fast")
LANE_PINS = 5
LINK_PINS = 9

SECTION = re.compile(r"^== (\S+) (\S+) (setup|hold)$")
ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(\S.*?)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
EDGE = re.compile(r"^clock (\S+?)('?) \((rise|fall) edge\)$")
PORT = re.compile(r"^(\S+) \((in|out)\)$")
IGNORED = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type):|^\s+\(.*\)$|^\s*Delay\s+Time\s+Description$|^-+$|^$")


class ReportError(Exception):
    pass


def log(message):
    print(f"datasheet: {message}", flush=True)


def parse_path(name, lines):
    """Read the figures of one full_clock_expanded path report."""
    path = {"edges": [], "ports": []}
    for line in lines:
        if line.strip() == "No paths found.":
            raise ReportError(f"{name}: no path found")
        for key in ("Startpoint", "Endpoint", "Path Type"):
            if line.startswith(key + ":"):
                path[key] = line.split(":", 1)[1].split()[0]
        if IGNORED.match(line):
            continue
        slack = SLACK.match(line)
        total = TOTAL.match(line)
        row = ROW.match(line)
        if slack:
            path["slack"] = float(slack[1])
        elif total:
            path.setdefault(total[2], float(total[1]))
        elif row:
            delay, time, text = float(row[1]), float(row[2]), row[3]
            edge = EDGE.match(text)
            port = PORT.match(text)
            if edge:
                # A primed clock is the inverted one, so its rise edge is the clock's falling edge.
                falling = (edge[3] == "fall") != (edge[2] == "'")
                path["edges"].append({"clock": edge[1], "edge": "falling" if falling else "rising", "time": time})
            elif text in ("input external delay", "output external delay"):
                path[text] = delay
            elif text.startswith("library ") and text.endswith(" time"):
                path["check"] = text.split()[1]
            elif port:
                path["ports"].append({"name": port[1], "time": time, "section": len(path["edges"])})
            elif not re.match(r"^(clock |library )|^\S+ \(\S+\)$", text):
                raise ReportError(f"{name}: unread line: {line.strip()}")
        else:
            raise ReportError(f"{name}: unread line: {line.strip()}")
    for key in ("Startpoint", "Endpoint", "Path Type", "slack", "data arrival time"):
        if key not in path:
            raise ReportError(f"{name}: no {key} in the report")
    if len(path["edges"]) != 2:
        raise ReportError(f"{name}: {len(path['edges'])} clock edges, expected a launch and a capture edge")
    path["launch"], path["capture"] = path["edges"]
    return path


def read_report(file_name):
    """Read the header and the path of each section of one corner's report."""
    if not os.path.isfile(file_name):
        raise ReportError(f"no report {file_name}")
    header, sections, current = {}, {}, None
    for line in open(file_name).read().splitlines():
        section = SECTION.match(line)
        if section:
            current = section.groups()
            if current in sections:
                raise ReportError(f"{file_name}: section {' '.join(current)} twice")
            sections[current] = []
        elif current:
            sections[current].append(line)
        elif line.strip():
            key, _, value = line.partition(" ")
            header[key] = value.strip()
    for key in ("corner", "database", "parasitics", "routed_nets"):
        if key not in header:
            raise ReportError(f"{file_name}: no {key} line")
    if not header["routed_nets"].isdigit():
        raise ReportError(f"{file_name}: routed_nets is {header['routed_nets']}, not a count")
    header["routed_nets"] = int(header["routed_nets"])
    paths = {}
    for (group, port, check), lines in sections.items():
        path = parse_path(f"{file_name} {group} {port} {check}", lines)
        expected = {"setup": "max", "hold": "min"}[check]
        if path["Path Type"] != expected:
            raise ReportError(f"{file_name} {group} {port} {check}: path type {path['Path Type']}, expected {expected}")
        paths[(group, port, check)] = path
    return header, paths


def path_of(reports, corner, group, port, check):
    path = reports[corner][1].get((group, port, check))
    if path is None:
        raise ReportError(f"{corner}: no {group} {port} {check} path in the report")
    return path


def input_figures(path, check):
    """Time that the data pin needs around the capture edge at the clock pin, and how far from the launch edge the
    data may change. The arrivals are those at the chip's pins, behind the board's driver of the constraints."""
    delay = path.get("input external delay")
    if delay is None:
        raise ReportError(f"{path['Startpoint']} {check}: no input external delay")
    data_pins = [port["time"] for port in path["ports"] if port["section"] == 1 and port["name"] == path["Startpoint"]]
    clock_pins = [port["time"] for port in path["ports"] if port["section"] == 2]
    if not data_pins or not clock_pins:
        raise ReportError(f"{path['Startpoint']} {check}: no arrival at the data pin or at the clock pin")
    launch, capture, slack = path["launch"]["time"], path["capture"]["time"], path["slack"]
    if check == "setup":
        needed = clock_pins[0] - data_pins[0] - slack
        given = capture - launch - delay
        room = capture - launch
    else:
        needed = data_pins[0] - slack - clock_pins[0]
        given = launch + delay - capture
        room = launch - capture
    return {"given": given, "needed": needed, "change": room - needed, "slack": slack,
            "edge": path["capture"]["edge"], "check": path.get("check", check)}


def output_figures(path, check):
    """Time that the pin is valid before, or held after, the capture edge, with the constraints' uncertainty held back."""
    delay = path.get("output external delay")
    if delay is None:
        raise ReportError(f"{path['Endpoint']} {check}: no output external delay")
    valid = -delay + path["slack"] if check == "setup" else delay + path["slack"]
    return {"valid": valid, "slack": path["slack"]}


def clock_to_out(path, clock):
    """Delay from the launching clock edge at its pin to the data at the output pin."""
    ports = [port for port in path["ports"] if port["section"] == 1 and port["name"] == clock]
    if not ports:
        raise ReportError(f"{path['Endpoint']}: no {clock} (in) line in the launch clock path")
    return path["data arrival time"] - ports[0]["time"]


def ns(value):
    return f"{value:.2f} ns"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="path report of the slow corner")
    parser.add_argument("--fast", required=True, help="path report of the fast corner")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    args = parser.parse_args()

    # Read both corners
    reports = {}
    try:
        for corner in CORNERS:
            file_name = getattr(args, corner)
            log(f"reading {file_name}")
            header, paths = read_report(file_name)
            if header["corner"] != corner:
                raise ReportError(f"{file_name} is of corner {header['corner']}, expected {corner}")
            reports[corner] = (header, paths)
            log(f"{corner}: {len(paths)} paths")

        # Gather the lanes
        lanes = []
        for lane in range(4):
            for corner in CORNERS:
                paths = reports[corner][1]
                pins = sorted({port for group, port, _ in paths if group == f"lane{lane}"})
                if len(pins) != LANE_PINS:
                    raise ReportError(f"{corner}: lane {lane} has {len(pins)} pins in the report, expected {LANE_PINS}")
                setup = [input_figures(path_of(reports, corner, f"lane{lane}", pin, "setup"), "setup") for pin in pins]
                hold = [input_figures(path_of(reports, corner, f"lane{lane}", pin, "hold"), "hold") for pin in pins]
                lanes.append({"lane": lane, "corner": corner,
                              "before": max(item["needed"] for item in setup),
                              "after": max(item["needed"] for item in hold),
                              "given": min(item["given"] for item in setup) + min(item["given"] for item in hold),
                              "late": min(item["change"] for item in setup),
                              "early": min(item["change"] for item in hold),
                              "slack": min(item["slack"] for item in setup + hold)})

        # Gather the output link
        link = []
        for corner in CORNERS:
            paths = reports[corner][1]
            pins = sorted({port for group, port, _ in paths if group == "link"})
            if len(pins) != LINK_PINS:
                raise ReportError(f"{corner}: the link has {len(pins)} pins in the report, expected {LINK_PINS}")
            setup = {pin: output_figures(path_of(reports, corner, "link", pin, "setup"), "setup") for pin in pins}
            hold = {pin: output_figures(path_of(reports, corner, "link", pin, "hold"), "hold") for pin in pins}
            setup_pin = min(pins, key=lambda pin: setup[pin]["slack"])
            hold_pin = min(pins, key=lambda pin: hold[pin]["slack"])
            link.append({"corner": corner, "setup": setup[setup_pin], "hold": hold[hold_pin],
                         "setup_pin": setup_pin, "hold_pin": hold_pin})

        # Gather the SPI inputs at each edge that captures them
        spi_inputs = {}
        for corner in CORNERS:
            for pin in ("spi_mosi", "spi_cs_n"):
                for check in ("setup", "hold"):
                    for edge, word in (("rise", "rising"), ("fall", "falling")):
                        path = reports[corner][1].get((f"spi_{edge}", pin, check))
                        if path is None:
                            continue
                        figures = input_figures(path, check)
                        if figures["edge"] != word:
                            raise ReportError(f"{corner}: the {pin} {check} path at the {word} edge ends at a "
                                              f"{figures['edge']} edge")
                        spi_inputs[(pin, word, check, corner)] = figures
                    if not any(key[0] == pin and key[2] == check and key[3] == corner for key in spi_inputs):
                        raise ReportError(f"{corner}: no {pin} {check} path in the report")
        for pin, edge, check, corner in list(spi_inputs):
            for other in CORNERS:
                if (pin, edge, check, other) not in spi_inputs:
                    raise ReportError(f"{other}: no {pin} {check} path at the {edge} edge, which {corner} has")

        # Gather the SPI output
        spi = {}
        for corner in CORNERS:
            for check in ("setup", "hold"):
                path = path_of(reports, corner, "spi", "spi_miso", check)
                figures = output_figures(path, check)
                figures["delay"] = clock_to_out(path, "spi_sck")
                figures["edge"] = path["launch"]["edge"]
                spi[("spi_miso", check, corner)] = figures
    except ReportError as error:
        log(f"{error}")
        log("FAIL")
        return 1

    # Mark figures without routed wires as estimates
    estimate = any(reports[corner][0]["routed_nets"] == 0 for corner in CORNERS)
    database = reports["slow"][0]["database"]
    parasitics = ", ".join(f"``{os.path.basename(reports[corner][0]['parasitics'])}``" for corner in CORNERS)

    text = ["Cuttyhunk-CP data-sheet timing", "=" * 30, "",
            f"These figures come from the timing of ``{database}`` with the functional constraints and the "
            f"parasitics of the layout ({parasitics}), at the slow corner (1.08 V core, 3.0 V I/O, 125 C) and the fast "
            "corner (1.32 V core, 3.6 V I/O, -40 C).",
            "Every time is at the pins, with the board's drivers and loads, the on-chip variation and the clock "
            "uncertainty of the constraints."]
    if estimate:
        text += ["They are estimates, because the database has no routed wires and the parasitics come from placement."]

    text += ["", "Lanes", "-----", "",
             "A lane's ``rxK_frame`` and ``rxK_data[3:0]`` are launched on the falling edge of ``rxK_clk`` and "
             "captured on the next rising edge.",
             "The needed times are the worst of the lane's five pins, and the last two columns give how long after "
             "and before the falling edge the board may change the data.", ""]
    rows = []
    for item in lanes:
        rows.append([str(item["lane"]), item["corner"], ns(item["before"]), ns(item["after"]),
                     f"{ns(item['before'] + item['after'])} of {ns(item['given'])}",
                     ns(item["late"]), ns(item["early"])])
    text += table(["Lane", "Corner", "Needed before the rising edge", "Needed after the rising edge",
                   "Needed window, of the given one", "Latest change after the falling edge",
                   "Earliest change before the falling edge"], rows)

    text += ["Output link", "-----------", "",
             "``tx_valid`` and ``tx_data[7:0]`` are valid before and held after the rising edge of ``tx_clk`` "
             "at the pins by the times below, which are the worst of the nine pins.",
             "The margins are against the acquisition board's setup and hold.", ""]
    rows = []
    for item in link:
        rows.append([item["corner"], ns(item["setup"]["valid"]), ns(item["hold"]["valid"]),
                     f"{ns(item['setup']['slack'])} (``{item['setup_pin']}``)",
                     f"{ns(item['hold']['slack'])} (``{item['hold_pin']}``)"])
    text += table(["Corner", "Valid before ``tx_clk`` rises", "Held after ``tx_clk`` rises",
                   "Setup margin", "Hold margin"], rows)

    text += ["SPI", "---", "",
             "Inputs are timed against each ``spi_sck`` edge that captures them, and ``spi_cs_n`` against the "
             "recovery and removal of the registers that it resets.",
             "The delay of ``spi_miso`` counts from its launching edge of ``spi_sck`` at the pin.", ""]
    rows = []
    for pin in ("spi_mosi", "spi_cs_n"):
        for edge in ("rising", "falling"):
            for check, word in (("setup", "before"), ("hold", "after")):
                if (pin, edge, check, "slow") not in spi_inputs:
                    continue
                figures = [spi_inputs[(pin, edge, check, corner)] for corner in CORNERS]
                kind = figures[0]["check"] if figures[0]["check"] == figures[1]["check"] else check
                rows.append([f"``{pin}``", f"needed {word} the {edge} edge"] + [ns(item["needed"]) for item in figures])
                rows.append([f"``{pin}``", f"{kind} slack at the {edge} edge"] + [ns(item["slack"]) for item in figures])
    for check, word in (("setup", "longest"), ("hold", "shortest")):
        edges = {spi[("spi_miso", check, corner)]["edge"] for corner in CORNERS}
        edge = edges.pop() if len(edges) == 1 else "launching"
        rows.append(["``spi_miso``", f"{word} delay from the {edge} edge"]
                    + [ns(spi[("spi_miso", check, corner)]["delay"]) for corner in CORNERS])
        rows.append(["``spi_miso``", f"{check} slack at the pin"]
                    + [ns(spi[("spi_miso", check, corner)]["slack"]) for corner in CORNERS])
    text += table(["Pin", "Figure", "Slow", "Fast"], rows)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as output:
        output.write("\n".join(text))
    log(f"wrote {args.out}")

    # Fail on a missed constraint
    missed = [f"lane {item['lane']} at {item['corner']}" for item in lanes if item["slack"] < 0]
    missed += [f"{item['setup_pin']} setup at {item['corner']}" for item in link if item["setup"]["slack"] < 0]
    missed += [f"{item['hold_pin']} hold at {item['corner']}" for item in link if item["hold"]["slack"] < 0]
    missed += [f"{pin} {check} at the {edge} edge at {corner}"
               for (pin, edge, check, corner), item in spi_inputs.items() if item["slack"] < 0]
    missed += [f"{pin} {check} at {corner}" for (pin, check, corner), item in spi.items() if item["slack"] < 0]
    for item in missed:
        log(f"negative slack: {item}")
    if estimate:
        log("the figures are estimates from placement")
    if missed:
        log("FAIL")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
