#!/usr/bin/env python3
# Data-sheet timing table

import argparse
import os
import re
import sys

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
LANE_PINS = 5
LINK_PINS = 9
FUNC_CLOCKS = ("core_clk", "rx0_clk", "rx1_clk", "rx2_clk", "rx3_clk")
SHIFT_CLOCKS = ("core_clk",)
SHIFT_INPUTS = ("scan_in[0]", "scan_in[1]", "scan_en")
SHIFT_OUTPUTS = ("scan_out[0]", "scan_out[1]")

# Figures of the specification: the board load on every output, and the SPI budgets at the pins
BOARD_LOAD_PF = 10.0
SPI_BUDGET_NS = 10.0

SECTION = re.compile(r"^== (\S+) (\S+) (setup|hold)$")
ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(\S.*?)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
EDGE = re.compile(r"^clock (\S+?)('?) \((rise|fall) edge\)$")
LOAD = re.compile(r"^load (\S+) (-?\d+(?:\.\d+)?)$")
PULSE = re.compile(r"^pulse (\S+) (high|low) period=(-?[\d.]+) nominal=(-?[\d.]+) least=(-?[\d.]+) slack=(-?[\d.]+) "
                   r"pin=(\S+)$")
CLOCK_SLACK = re.compile(r"^slack (\S+) (setup|hold) (-?[\d.]+) (\S+)$")
UNTIMED = re.compile(r"^untimed (\S+) (setup|hold)$")
HEADER_KEYS = ("corner", "mode", "database", "parasitics", "routed_nets")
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
    """Read the header, the loads, pulse widths and clock slacks, and the path of each section of one report."""
    if not os.path.isfile(file_name):
        raise ReportError(f"no report {file_name}")
    report = {"header": {}, "paths": {}, "loads": {}, "pulses": {}, "slacks": {}, "untimed": set()}
    sections, current = {}, None
    for line in open(file_name).read().splitlines():
        section = SECTION.match(line)
        load = LOAD.match(line)
        pulse = PULSE.match(line)
        clock_slack = CLOCK_SLACK.match(line)
        untimed = UNTIMED.match(line)
        if section:
            current = section.groups()
            if current in sections:
                raise ReportError(f"{file_name}: section {' '.join(current)} twice")
            sections[current] = []
        elif load:
            current = None
            report["loads"][load[1]] = float(load[2])
        elif pulse:
            current = None
            report["pulses"][(pulse[1], pulse[2])] = {"period": float(pulse[3]), "nominal": float(pulse[4]),
                                                      "least": float(pulse[5]), "slack": float(pulse[6]),
                                                      "pin": pulse[7]}
        elif clock_slack:
            current = None
            report["slacks"][(clock_slack[1], clock_slack[2])] = (float(clock_slack[3]), clock_slack[4])
        elif untimed:
            current = None
            report["untimed"].add(untimed.groups())
        elif current:
            sections[current].append(line)
        elif line.strip():
            key, _, value = line.partition(" ")
            if key not in HEADER_KEYS:
                raise ReportError(f"{file_name}: unread line: {line.strip()}")
            report["header"][key] = value.strip()
    header = report["header"]
    for key in HEADER_KEYS:
        if key not in header:
            raise ReportError(f"{file_name}: no {key} line")
    if not header["routed_nets"].isdigit():
        raise ReportError(f"{file_name}: routed_nets is {header['routed_nets']}, not a count")
    header["routed_nets"] = int(header["routed_nets"])
    for (group, port, check), lines in sections.items():
        path = parse_path(f"{file_name} {group} {port} {check}", lines)
        expected = {"setup": "max", "hold": "min"}[check]
        if path["Path Type"] != expected:
            raise ReportError(f"{file_name} {group} {port} {check}: path type {path['Path Type']}, expected {expected}")
        report["paths"][(group, port, check)] = path
    return report


def check_clocks(report, corner, clocks):
    """Every clock needs its high and low pulse widths and its setup and hold slack."""
    for clock in clocks:
        for sense in ("high", "low"):
            if (clock, sense) not in report["pulses"]:
                raise ReportError(f"{corner}: no {sense} pulse width of {clock} in the report")
        for check in ("setup", "hold"):
            if (clock, check) not in report["slacks"]:
                raise ReportError(f"{corner}: no {check} slack of {clock} in the report")


def check_loads(report, corner, ports):
    """Every output must carry the specification's board load."""
    for port in ports:
        load = report["loads"].get(port)
        if load is None:
            raise ReportError(f"{corner}: no load of {port} in the report")
        if abs(load - BOARD_LOAD_PF) > 0.001:
            raise ReportError(f"{corner}: {port} is timed with {load:g} pF, where the specification's board load "
                              f"is {BOARD_LOAD_PF:g} pF")


def path_of(reports, corner, group, port, check):
    path = reports[corner]["paths"].get((group, port, check))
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
    return {"given": given, "needed": needed, "change": room - needed, "slack": slack, "budget": delay,
            "edge": path["capture"]["edge"], "check": path.get("check", check)}


def output_figures(path, check):
    """Time that the pin is valid before, or held after, the capture edge, with the constraints' uncertainty held back."""
    delay = path.get("output external delay")
    if delay is None:
        raise ReportError(f"{path['Endpoint']} {check}: no output external delay")
    valid = -delay + path["slack"] if check == "setup" else delay + path["slack"]
    return {"valid": valid, "slack": path["slack"], "budget": -delay if check == "setup" else delay}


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


def gather_lanes(reports):
    lanes = []
    for lane in range(4):
        for corner in CORNERS:
            paths = reports[corner]["paths"]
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
    return lanes


def gather_link(reports):
    link = []
    for corner in CORNERS:
        paths = reports[corner]["paths"]
        pins = sorted({port for group, port, _ in paths if group == "link"})
        if len(pins) != LINK_PINS:
            raise ReportError(f"{corner}: the link has {len(pins)} pins in the report, expected {LINK_PINS}")
        check_loads(reports[corner], corner, pins + ["tx_clk"])
        setup = {pin: output_figures(path_of(reports, corner, "link", pin, "setup"), "setup") for pin in pins}
        hold = {pin: output_figures(path_of(reports, corner, "link", pin, "hold"), "hold") for pin in pins}
        setup_pin = min(pins, key=lambda pin: setup[pin]["slack"])
        hold_pin = min(pins, key=lambda pin: hold[pin]["slack"])
        link.append({"corner": corner, "setup": setup[setup_pin], "hold": hold[hold_pin],
                     "setup_pin": setup_pin, "hold_pin": hold_pin,
                     "load": max(reports[corner]["loads"][pin] for pin in pins + ["tx_clk"])})
    return link


def gather_spi_inputs(reports):
    """SPI inputs at each edge that captures them, with the board's budget of each setup path."""
    spi_inputs = {}
    for corner in CORNERS:
        for pin in ("spi_mosi", "spi_cs_n"):
            for check in ("setup", "hold"):
                for edge, word in (("rise", "rising"), ("fall", "falling")):
                    path = reports[corner]["paths"].get((f"spi_{edge}", pin, check))
                    if path is None:
                        continue
                    figures = input_figures(path, check)
                    if figures["edge"] != word:
                        raise ReportError(f"{corner}: the {pin} {check} path at the {word} edge ends at a "
                                          f"{figures['edge']} edge")
                    if check == "setup" and abs(figures["budget"] - SPI_BUDGET_NS) > 0.001:
                        raise ReportError(f"{corner}: {pin} has an input delay of {figures['budget']:g} ns, where "
                                          f"the specification's budget is {SPI_BUDGET_NS:g} ns")
                    spi_inputs[(pin, word, check, corner)] = figures
                if not any(key[0] == pin and key[2] == check and key[3] == corner for key in spi_inputs):
                    raise ReportError(f"{corner}: no {pin} {check} path in the report")
    for pin, edge, check, corner in list(spi_inputs):
        for other in CORNERS:
            if (pin, edge, check, other) not in spi_inputs:
                raise ReportError(f"{other}: no {pin} {check} path at the {edge} edge, which {corner} has")
    return spi_inputs


def gather_spi_output(reports):
    spi = {}
    for corner in CORNERS:
        check_loads(reports[corner], corner, ["spi_miso"])
        for check in ("setup", "hold"):
            path = path_of(reports, corner, "spi", "spi_miso", check)
            figures = output_figures(path, check)
            figures["delay"] = clock_to_out(path, "spi_sck")
            figures["edge"] = path["launch"]["edge"]
            if check == "setup" and abs(figures["budget"] - SPI_BUDGET_NS) > 0.001:
                raise ReportError(f"{corner}: spi_miso has an output delay of {figures['budget']:g} ns, where the "
                                  f"specification's budget is {SPI_BUDGET_NS:g} ns")
            spi[("spi_miso", check, corner)] = figures
    return spi


def gather_clocks(reports, shift):
    """Each clock's shortest high and low time at its pin, and the worst slack of the paths it captures."""
    clocks = []
    for mode, names in (("func", FUNC_CLOCKS), ("shift", SHIFT_CLOCKS)):
        for name in names:
            for corner in CORNERS:
                report = reports[corner] if mode == "func" else shift[corner]
                check_clocks(report, f"{mode} {corner}", [name])
                clocks.append({"clock": name, "mode": mode, "corner": corner,
                               "period": report["pulses"][(name, "high")]["period"],
                               "high": report["pulses"][(name, "high")], "low": report["pulses"][(name, "low")],
                               "setup": report["slacks"][(name, "setup")], "hold": report["slacks"][(name, "hold")]})
    return clocks


def shift_group(port):
    """Row of the test-mode table that a port belongs to."""
    lane = re.match(r"^rx(\d)_", port)
    if lane:
        return f"``rx{lane[1]}_frame``, ``rx{lane[1]}_data[3:0]``"
    bus = re.match(r"^(scan_in|scan_out|tx_data)\[\d\]$", port)
    if bus:
        return {"scan_in": "``scan_in[1:0]``", "scan_out": "``scan_out[1:0]``",
                "tx_data": "``tx_clk``, ``tx_valid``, ``tx_data[7:0]``"}[bus[1]]
    if port in ("tx_clk", "tx_valid"):
        return "``tx_clk``, ``tx_valid``, ``tx_data[7:0]``"
    return f"``{port}``"


def gather_shift(shift):
    """Worst figures of each group of tester pins at both corners."""
    inputs, outputs, untimed = {}, {}, set()
    for corner in CORNERS:
        report = shift[corner]
        paths = report["paths"]
        untimed |= {port for port, check in report["untimed"]}
        for port in SHIFT_INPUTS + tuple(f"rx{lane}_{name}" for lane in range(4)
                                         for name in ["frame"] + [f"data[{bit}]" for bit in range(4)]):
            group = "shift_lane" + port[2] if port.startswith("rx") else "shift_in"
            for check in ("setup", "hold"):
                if (group, port, check) not in paths:
                    raise ReportError(f"shift {corner}: no {port} {check} path in the report")
        for port in SHIFT_OUTPUTS:
            for check in ("setup", "hold"):
                if ("shift_out", port, check) not in paths:
                    raise ReportError(f"shift {corner}: no {port} {check} path in the report")
        check_loads(report, f"shift {corner}", [port for group, port, _ in paths if group == "shift_out"])
        for (group, port, check), path in paths.items():
            if group.startswith("shift_lane") or group == "shift_in":
                # Count both limits from the launching edge, at which the tester changes its inputs
                figures = input_figures(path, check)
                if path["launch"]["edge"] != "rising":
                    raise ReportError(f"shift {corner}: {port} {check} is launched on a {path['launch']['edge']} edge")
                limit = figures["change"] if check == "setup" else -figures["change"]
                row = inputs.setdefault(shift_group(port), {})
                key = (check, corner)
                if key not in row or (limit < row[key] if check == "setup" else limit > row[key]):
                    row[key] = limit
                row.setdefault("edges", set()).add(figures["edge"])
                row[("slack", corner)] = min(row.get(("slack", corner), figures["slack"]), figures["slack"])
            elif group == "shift_out":
                figures = output_figures(path, check)
                figures["delay"] = clock_to_out(path, "core_clk")
                row = outputs.setdefault(shift_group(port), {})
                row.setdefault("edges", set()).add(path["launch"]["edge"])
                key = (check, corner)
                if key not in row:
                    row[key] = dict(figures, port=port)
                elif (figures["delay"] > row[key]["delay"]) == (check == "setup"):
                    row[key] = dict(figures, port=port)
                row[("slack", corner)] = min(row.get(("slack", corner), figures["slack"]), figures["slack"])
            else:
                raise ReportError(f"shift {corner}: unknown section {group} {port} {check}")
    for rows in (inputs, outputs):
        for name, row in rows.items():
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    if (check, corner) not in row:
                        raise ReportError(f"shift: {name} has no {check} path at the {corner} corner")
    return inputs, outputs, sorted(untimed)


def phase(figure):
    return ns(figure["least"]) if figure["least"] > 0 else "no bound"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="functional-mode path report of the slow corner")
    parser.add_argument("--fast", required=True, help="functional-mode path report of the fast corner")
    parser.add_argument("--shift-slow", required=True, help="shift-mode path report of the slow corner")
    parser.add_argument("--shift-fast", required=True, help="shift-mode path report of the fast corner")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    args = parser.parse_args()

    # Read both modes at both corners
    reports, shift = {}, {}
    try:
        for mode, kept in (("func", reports), ("shift", shift)):
            for corner in CORNERS:
                file_name = getattr(args, corner if mode == "func" else f"shift_{corner}")
                log(f"reading {file_name}")
                report = read_report(file_name)
                if report["header"]["corner"] != corner:
                    raise ReportError(f"{file_name} is of corner {report['header']['corner']}, expected {corner}")
                if report["header"]["mode"] != mode:
                    raise ReportError(f"{file_name} is of mode {report['header']['mode']}, expected {mode}")
                kept[corner] = report
                log(f"{mode} {corner}: {len(report['paths'])} paths")

        lanes = gather_lanes(reports)
        link = gather_link(reports)
        spi_inputs = gather_spi_inputs(reports)
        spi = gather_spi_output(reports)
        clocks = gather_clocks(reports, shift)
        shift_inputs, shift_outputs, untimed = gather_shift(shift)
    except ReportError as error:
        log(f"{error}")
        log("FAIL")
        return 1

    # Mark figures without routed wires as estimates
    everything = list(reports.values()) + list(shift.values())
    estimate = any(report["header"]["routed_nets"] == 0 for report in everything)
    database = reports["slow"]["header"]["database"]
    parasitics = ", ".join(f"``{os.path.basename(reports[corner]['header']['parasitics'])}``" for corner in CORNERS)

    text = ["Cuttyhunk-CP data-sheet timing", "=" * 30, "",
            f"These figures come from the timing of ``{database}`` with the constraints of both modes and the "
            f"parasitics of the layout ({parasitics}), at the slow corner (1.08 V core, 3.0 V I/O, 125 C) and the fast "
            "corner (1.32 V core, 3.6 V I/O, -40 C).",
            "Every time is at the pins, with the board's drivers and loads, the on-chip variation and the clock "
            "uncertainty of the constraints."]
    if estimate:
        text += ["They are estimates, because the database has no routed wires and the parasitics come from placement."]

    # Clocks
    text += ["", "Clocks", "------", "",
             "The shortest high and low times are the clock's nominal phases less the worst pulse-width slack of the "
             "register, latch and SRAM clock pins that it reaches, so they count the clock tree's distortion.",
             "Where the tree widens a phase, its pins set no bound on it.",
             "The slacks are the worst setup and hold slack of the paths that the clock captures.", ""]
    rows = []
    for item in clocks:
        rows.append([f"``{item['clock']}``", item["mode"], item["corner"], ns(item["period"]), phase(item["high"]),
                     phase(item["low"]), ns(item["setup"][0]), ns(item["hold"][0])])
    text += table(["Clock", "Mode", "Corner", "Period", "Shortest high time", "Shortest low time", "Setup slack",
                   "Hold slack"], rows)

    # Lanes
    text += ["Lanes", "-----", "",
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

    # Output link
    text += ["Output link", "-----------", "",
             "``tx_valid`` and ``tx_data[7:0]`` are valid before and held after the rising edge of ``tx_clk`` "
             "at the pins by the times below, which are the worst of the nine pins, with the load given on every pin "
             "and on ``tx_clk``.",
             "The margins are against the acquisition board's setup and hold.", ""]
    rows = []
    for item in link:
        rows.append([item["corner"], f"{item['load']:g} pF", ns(item["setup"]["valid"]), ns(item["hold"]["valid"]),
                     f"{ns(item['setup']['slack'])} (``{item['setup_pin']}``)",
                     f"{ns(item['hold']['slack'])} (``{item['hold_pin']}``)"])
    text += table(["Corner", "Load", "Valid before ``tx_clk`` rises", "Held after ``tx_clk`` rises",
                   "Setup margin", "Hold margin"], rows)

    # SPI
    text += ["SPI", "---", "",
             f"The board's budgets at the pins are {SPI_BUDGET_NS:g} ns of input delay on ``spi_mosi`` and "
             f"``spi_cs_n`` and {SPI_BUDGET_NS:g} ns of output delay on ``spi_miso``, against ``spi_sck``.",
             "Inputs are timed against each ``spi_sck`` edge that captures them, and ``spi_cs_n`` against the "
             "recovery and removal of the registers that it resets.",
             "The delay of ``spi_miso`` counts from its launching edge of ``spi_sck`` at the pin, with "
             f"{reports['slow']['loads']['spi_miso']:g} pF on the pin.", ""]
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

    # Test mode
    period = next(item["period"] for item in clocks if item["mode"] == "shift")
    text += ["Test mode", "---------", "",
             f"With ``test_mode`` high, ``core_clk`` clocks every register at a period of {period:g} ns, in shift and "
             "in capture alike, and the tester's inputs and outputs are timed against its edge at the ``core_clk`` "
             "pin.",
             "The tester changes its inputs at the rising edge of ``core_clk``.",
             "For each group of inputs the table gives how long after that edge the inputs must be valid for the "
             "next capturing edge, and how long after it they must hold their old value, the worst of the group.",
             "A negative hold time means that the inputs may change that long before the edge.", ""]
    rows = []
    for name, row in shift_inputs.items():
        edges = row["edges"]
        rows.append([name, edges.pop() if len(edges) == 1 else "rising and falling"]
                    + [ns(row[("setup", corner)]) for corner in CORNERS]
                    + [ns(row[("hold", corner)]) for corner in CORNERS]
                    + [ns(row[("slack", corner)]) for corner in CORNERS])
    text += table(["Inputs", "Capturing edge", "Valid by, slow", "Valid by, fast", "Held for, slow",
                   "Held for, fast", "Worst slack, slow", "Worst slack, fast"], rows)
    text += ["Outputs are given as their delay from the launching ``core_clk`` edge at its pin, with "
             f"{shift['slow']['loads']['scan_out[0]']:g} pF on each pin.", ""]
    rows = []
    for name, row in shift_outputs.items():
        edges = row["edges"]
        rows.append([name, edges.pop() if len(edges) == 1 else "rising and falling"]
                    + [ns(row[("setup", corner)]["delay"]) for corner in CORNERS]
                    + [ns(row[("hold", corner)]["delay"]) for corner in CORNERS]
                    + [ns(row[("slack", corner)]) for corner in CORNERS])
    text += table(["Outputs", "Launching edge", "Longest delay, slow", "Longest delay, fast", "Shortest delay, slow",
                   "Shortest delay, fast", "Worst slack, slow", "Worst slack, fast"], rows)
    if untimed:
        text += ["No path in test mode starts or ends at " + ", ".join(f"``{port}``" for port in untimed) + ".", ""]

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
    missed += [f"{item['clock']} {check} in {item['mode']} mode at {item['corner']}, at {item[check][1]}"
               for item in clocks for check in ("setup", "hold") if item[check][0] < 0]
    missed += [f"{item['clock']} {sense} pulse width in {item['mode']} mode at {item['corner']}"
               for item in clocks for sense in ("high", "low") if item[sense]["slack"] < 0]
    for rows in (shift_inputs, shift_outputs):
        for name, row in rows.items():
            for corner in CORNERS:
                if row[("slack", corner)] < 0:
                    missed.append(f"test mode {name} at {corner}")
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
