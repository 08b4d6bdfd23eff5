#!/usr/bin/env python3
# Data-sheet table on made-up path reports and on bad ones

import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tally import Tally  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "datasheet.py")
RULE = "-" * 59


def row(delay, time, text, edge=""):
    return f"{delay:8.3f} {time:8.3f} {edge or ' '} {text}"


def total(time, text):
    return f"{'':8} {time:8.3f}   {text}"


def closing(required, arrival, slack):
    state = "MET" if slack >= 0 else "VIOLATED"
    return [total(required, "data required time"), RULE, total(required, "data required time"),
            total(-arrival, "data arrival time"), RULE, total(slack, f"slack ({state})"), "", ""]


def input_path(port, clock, check, launch, capture, delay, slack, launch_edge="fall", kind=None, capture_clock=None):
    """A port-to-register path in the form of full_clock_expanded."""
    kind = kind or check
    capture_clock = capture_clock or clock
    arrival = launch + delay + 1.1
    required = arrival + slack
    path_type = "max" if check == "setup" else "min"
    return [f"Startpoint: {port} (input port clocked by {clock})", "Endpoint: u_core.capture/D",
            f"          (rising edge-triggered flip-flop clocked by {clock})", f"Path Group: {clock}",
            f"Path Type: {path_type}", "", "   Delay     Time   Description", RULE,
            row(launch, launch, f"clock {clock} ({launch_edge} edge)"),
            row(0, launch, "clock network delay (propagated)"),
            row(delay, launch + delay, "input external delay", "v"),
            row(0.3, launch + delay + 0.3, f"{port} (in)", "v"),
            row(0.8, arrival, "u_pad.u_cell/p2c (sg13g2_IOPadIn)", "v"),
            total(arrival, "data arrival time"), "",
            row(capture, capture, f"clock {capture_clock} (rise edge)"),
            row(0, capture, "clock source latency"),
            row(0.25, capture + 0.25, f"{clock} (in)", "^"),
            row(0.6, capture + 0.85, "u_core.capture/CLK (sg13g2_sdfrbpq_1)", "^"),
            row(-0.3, capture + 0.55, "clock uncertainty"),
            row(0, capture + 0.55, "clock reconvergence pessimism"),
            row(required - capture - 0.55, required, f"library {kind} time")] + closing(required, arrival, slack)


def output_path(port, clock, check, launch, capture, delay, slack, source="tx_clk_div", clock_port="core_clk"):
    """A register-to-port path in the form of full_clock_expanded."""
    arrival = launch + 9.0
    required = arrival + slack
    path_type = "max" if check == "setup" else "min"
    return [f"Startpoint: u_core.launch", f"            (rising edge-triggered flip-flop clocked by {source})",
            f"Endpoint: {port} (output port clocked by {clock})", f"Path Group: {clock}", f"Path Type: {path_type}", "",
            "   Delay     Time   Description", RULE,
            row(launch, launch, f"clock {source} (rise edge)"),
            row(0, launch, "clock source latency"),
            row(0.3, launch + 0.3, f"{clock_port} (in)", "^"),
            row(2.0, launch + 2.3, "u_core.launch/CLK (sg13g2_sdfrbpq_1)", "^"),
            row(6.7, arrival, f"{port} (out)", "^"),
            total(arrival, "data arrival time"), "",
            row(capture, capture, f"clock {clock} (rise edge)"),
            row(5.0, capture + 5.0, "clock network delay (propagated)"),
            row(0.45, capture + 5.45, "clock uncertainty"),
            row(0, capture + 5.45, "clock reconvergence pessimism"),
            row(delay, required, "output external delay")] + closing(required, arrival, slack)


def clock_lines(clocks, period, slack=1.0, load=10.0, outputs=()):
    """Loads, pulse widths and clock slacks, as the path script writes them after its sections."""
    lines = [f"load {port} {load:.3f}" for port in outputs]
    for clock in clocks:
        for sense, least in (("high", 0.9), ("low", -0.1)):
            lines.append(f"pulse {clock} {sense} period={period:.3f} nominal={period / 2:.3f} "
                         f"least={least:.3f} slack={period / 2 - least:.3f} pin=u_core.capture/CLK")
        lines += [f"slack {clock} setup {slack:.3f} u_core.capture/D", f"slack {clock} hold {slack:.3f} u_core.capture/D"]
    return lines


def report(corner, slack=1.0, routed=60000, skip=(), changes=None, load=10.0, tail=None, spi_delay=10.0):
    """A whole corner's functional-mode report, with every slack set to slack unless changes gives another."""
    changes = changes or {}
    lines = [f"corner {corner}", "mode func", "database build/route/final.odb",
             f"parasitics build/handoff/cuttyhunk_{corner}.spef", f"routed_nets {routed}"]

    def add(group, port, check, path):
        if (group, port, check) in skip:
            return
        lines.append(f"== {group} {port} {check}")
        lines.extend(changes.get((group, port, check), path))

    for lane in range(4):
        for port in [f"rx{lane}_data[{bit}]" for bit in range(4)] + [f"rx{lane}_frame"]:
            add(f"lane{lane}", port, "setup", input_path(port, f"rx{lane}_clk", "setup", 5.0, 10.0, 2.0, slack))
            add(f"lane{lane}", port, "hold", input_path(port, f"rx{lane}_clk", "hold", 5.0, 0.0, -2.0, slack))
    for port in ["tx_valid"] + [f"tx_data[{bit}]" for bit in range(8)]:
        add("link", port, "setup", output_path(port, "tx_clk", "setup", 0.0, 11.25, -5.0, slack))
        add("link", port, "hold", output_path(port, "tx_clk", "hold", 15.0, 11.25, 1.5, slack))
    for port in ("spi_mosi", "spi_cs_n"):
        kinds = {"setup": "recovery", "hold": "removal"} if port == "spi_cs_n" else {}
        add("spi_rise", port, "setup",
            input_path(port, "spi_sck", "setup", 0.0, 50.0, spi_delay, slack, "rise", kinds.get("setup")))
        add("spi_rise", port, "hold", input_path(port, "spi_sck", "hold", 0.0, 0.0, 0.0, slack, "rise", kinds.get("hold")))
    # spi_cs_n also resets a register on the falling edge, which leaves 15 ns where the rising edge leaves 40
    add("spi_fall", "spi_cs_n", "setup",
        input_path("spi_cs_n", "spi_sck", "setup", 0.0, 25.0, 10.0, slack, "rise", "recovery", "spi_sck'"))
    add("spi_fall", "spi_cs_n", "hold",
        input_path("spi_cs_n", "spi_sck", "hold", 0.0, -25.0, 0.0, slack, "rise", "removal", "spi_sck'"))
    add("spi", "spi_miso", "setup", output_path("spi_miso", "spi_sck", "setup", 25.0, 50.0, -10.0, slack, "spi_sck'", "spi_sck"))
    add("spi", "spi_miso", "hold", output_path("spi_miso", "spi_sck", "hold", 25.0, 0.0, 0.0, slack, "spi_sck'", "spi_sck"))
    outputs = ["tx_valid", "tx_clk", "spi_miso"] + [f"tx_data[{bit}]" for bit in range(8)]
    lines += clock_lines(["core_clk"] + [f"rx{lane}_clk" for lane in range(4)], 7.5, slack, load, outputs)
    if tail is not None:
        lines = tail(lines)
    return "\n".join(lines) + "\n"


def shift_report(corner, slack=1.0, lane_slack=None, skip=(), changes=None):
    """A whole corner's shift-mode report against core_clk at 40 ns."""
    lane_slack = slack if lane_slack is None else lane_slack
    changes = changes or {}
    lines = [f"corner {corner}", "mode shift", "database build/route/final.odb",
             f"parasitics build/handoff/cuttyhunk_{corner}.spef", "routed_nets 60000"]

    def add(group, port, check, path):
        if (group, port, check) not in skip:
            lines.append(f"== {group} {port} {check}")
            lines.extend(changes.get((group, port, check), path))

    for port in ("scan_in[0]", "scan_in[1]", "scan_en", "spi_mosi"):
        add("shift_in", port, "setup", input_path(port, "core_clk", "setup", 0.0, 40.0, 10.0, slack, "rise"))
        add("shift_in", port, "hold", input_path(port, "core_clk", "hold", 0.0, 0.0, 0.0, slack, "rise"))
    for lane in range(4):
        for port in [f"rx{lane}_frame"] + [f"rx{lane}_data[{bit}]" for bit in range(4)]:
            add(f"shift_lane{lane}", port, "setup",
                input_path(port, "core_clk", "setup", 0.0, 40.0, 10.0, slack, "rise"))
            add(f"shift_lane{lane}", port, "hold",
                input_path(port, "core_clk", "hold", 0.0, 0.0, 0.0, lane_slack, "rise"))
    for port in ("scan_out[0]", "scan_out[1]", "spi_miso"):
        add("shift_out", port, "setup",
            output_path(port, "core_clk", "setup", 0.0, 40.0, -10.0, slack, "core_clk", "core_clk"))
        add("shift_out", port, "hold", output_path(port, "core_clk", "hold", 0.0, 0.0, 0.0, slack, "core_clk", "core_clk"))
    lines.append("untimed spi_cs_n setup")
    lines += clock_lines(["core_clk"], 40.0, slack, outputs=["scan_out[0]", "scan_out[1]", "spi_miso"])
    return "\n".join(lines) + "\n"


def run(folder, slow, fast, shift_slow=None, shift_fast=None):
    paths = []
    shift_slow = shift_report("slow") if shift_slow is None else shift_slow
    shift_fast = shift_report("fast") if shift_fast is None else shift_fast
    for corner, text in (("slow", slow), ("fast", fast), ("shift_slow", shift_slow), ("shift_fast", shift_fast)):
        path = os.path.join(folder, f"datasheet_{corner}.txt")
        if text is None:
            if os.path.exists(path):
                os.remove(path)
        else:
            open(path, "w").write(text)
        paths.append(path)
    out = os.path.join(folder, "datasheet.rst")
    if os.path.exists(out):
        os.remove(out)
    result = subprocess.run([sys.executable, SCRIPT, "--slow", paths[0], "--fast", paths[1], "--shift-slow", paths[2],
                             "--shift-fast", paths[3], "--out", out], capture_output=True, text=True)
    table = open(out).read() if os.path.exists(out) else ""
    return result.returncode, result.stdout + result.stderr, table


def main():
    tally = Tally()
    note = tally.note

    with tempfile.TemporaryDirectory() as folder:
        # Made-up reports with 1 ns of slack everywhere
        code, output, table = run(folder, report("slow"), report("fast"))
        note(code == 0 and output.strip().endswith("PASS"), "good reports pass" if code == 0 else f"good reports fail\n{output}")
        # At the pins a lane pin needs 1.95 ns before and 2.05 after the rising edge, of the 3.0 each side that the
        # constraints give, the link is valid 6.0 before and 2.5 after tx_clk, and spi_miso leaves 8.7 ns after the
        # falling spi_sck edge at its pin.
        for figure in ("1.95 ns", "2.05 ns", "4.00 ns of 6.00 ns", "3.05 ns", "2.95 ns", "6.00 ns", "2.50 ns", "8.70 ns",
                       "recovery slack at the falling edge", "needed before the falling edge", "10 pF",
                       "10 ns of input delay", "10 ns of output delay", "Test mode", "``scan_in[1:0]``",
                       "``rx3_frame``, ``rx3_data[3:0]``", "``scan_out[1:0]``", "period of 40 ns", "no bound",
                       "0.90 ns", "No path in test mode starts or ends at ``spi_cs_n``"):
            note(figure in table, f"the table holds {figure}")
        note("estimates" not in table, "routed figures are not marked as estimates")

        code, output, table = run(folder, report("slow", routed=0), report("fast", routed=0))
        note(code == 0 and "estimates" in table, "figures without routed wires are marked as estimates")

        # A lane input whose hold slack is 1.5 ns may change 1.45 ns before the core_clk edge at the pins
        code, output, table = run(folder, report("slow"), report("fast"), shift_report("slow", lane_slack=1.5))
        note(code == 0 and "-1.45 ns" in table, "a lane's shift-mode hold need is given at the pins"
             if code == 0 else f"a lane's shift-mode hold fails\n{output}")

        # Each bad report must fail with its own message
        no_path = {("lane1", "rx1_frame", "hold"): ["No paths found.", ""]}
        stray = {("link", "tx_valid", "setup"): output_path("tx_valid", "tx_clk", "setup", 0.0, 11.25, -5.0, 1.0)[:10]
                 + ["   0.100    1.100   something the table cannot place"]}
        no_slack = {("spi_rise", "spi_mosi", "setup"): [line for line in input_path("spi_mosi", "spi_sck", "setup", 0.0, 50.0,
                                                                                10.0, 1.0, "rise") if "slack" not in line]}
        no_data_pin = {("lane3", "rx3_frame", "setup"): [line for line in input_path(
            "rx3_frame", "rx3_clk", "setup", 5.0, 10.0, 2.0, 1.0) if "rx3_frame (in)" not in line]}
        wrong_type = {("spi", "spi_miso", "hold"): output_path("spi_miso", "spi_sck", "setup", 25.0, 50.0, -10.0, 1.0,
                                                               "spi_sck'", "spi_sck")}
        no_clock_pin = {("spi", "spi_miso", "setup"): [line for line in output_path(
            "spi_miso", "spi_sck", "setup", 25.0, 50.0, -10.0, 1.0, "spi_sck'", "spi_sck") if "spi_sck (in)" not in line]}
        cases = [
            ("missing report", None, report("fast"), "no report"),
            ("reports of one corner", report("fast"), report("fast"), "expected slow"),
            ("no header", re.sub(r"routed_nets \d+\n", "", report("slow")), report("fast"), "no routed_nets"),
            ("no path", report("slow", changes=no_path), report("fast"), "no path found"),
            ("unread line", report("slow", changes=stray), report("fast"), "unread line"),
            ("no slack", report("slow", changes=no_slack), report("fast"), "no slack"),
            ("wrong path type", report("slow"), report("fast", changes=wrong_type), "path type max"),
            ("missing lane pin", report("slow", skip=[("lane2", "rx2_data[3]", "setup"), ("lane2", "rx2_data[3]", "hold")]),
             report("fast"), "lane 2 has 4 pins"),
            ("missing link pin", report("slow"), report("fast", skip=[("link", "tx_data[5]", "setup"),
                                                                      ("link", "tx_data[5]", "hold")]), "expected 9"),
            ("missing SPI path", report("slow", skip=[("spi_rise", "spi_mosi", "hold")]), report("fast"),
             "no spi_mosi hold path"),
            ("SPI edge in one corner only", report("slow"), report("fast", skip=[("spi_fall", "spi_cs_n", "setup")]),
             "at the falling edge, which slow has"),
            ("no data pin arrival", report("slow", changes=no_data_pin), report("fast"), "no arrival at the data pin"),
            ("no launching clock pin", report("slow", changes=no_clock_pin), report("fast"), "no spi_sck (in) line"),
            ("negative slack", report("slow", slack=-0.2), report("fast"), "negative slack"),
            ("another board load", report("slow"), report("fast", load=5.0), "where the specification's board load"),
            ("a missing load", report("slow", tail=lambda lines: [line for line in lines
                                                                     if not line.startswith("load tx_clk")]),
             report("fast"), "no load of tx_clk"),
            ("another SPI budget", report("slow", spi_delay=8.0), report("fast"), "the specification's budget is 10"),
            ("a missing pulse width", report("slow", tail=lambda lines: [line for line in lines
                                                                         if not line.startswith("pulse rx2_clk low")]),
             report("fast"), "no low pulse width of rx2_clk"),
            ("a missing clock slack", report("slow"), report("fast", tail=lambda lines: [
                line for line in lines if not line.startswith("slack core_clk hold")]), "no hold slack of core_clk"),
            ("an unread header line", report("slow", tail=lambda lines: lines + ["stray figure 3"]), report("fast"),
             "unread line: stray figure 3"),
            ("a functional report in place of the shift one", report("slow"), report("fast"), "expected shift",
             report("slow")),
            ("a missing shift-mode scan input", report("slow"), report("fast"), "no scan_in[1] hold path",
             shift_report("slow", skip=[("shift_in", "scan_in[1]", "hold")])),
            ("a missing shift-mode lane pin", report("slow"), report("fast"), "no rx2_data[0] setup path",
             shift_report("slow"), shift_report("fast", skip=[("shift_lane2", "rx2_data[0]", "setup")])),
            ("a shift-mode input launched on the falling edge", report("slow"), report("fast"),
             "scan_en setup is launched on a falling edge", shift_report("slow", changes={
                 ("shift_in", "scan_en", "setup"): input_path("scan_en", "core_clk", "setup", 20.0, 40.0, 10.0, 1.0,
                                                              "fall")})),
            ("shift-mode lane hold missed", report("slow"), report("fast"),
             "negative slack: test mode ``rx0_frame``, ``rx0_data[3:0]`` at slow", shift_report("slow", lane_slack=-2.9)),
        ]
        for name, slow, fast, message, *shift in cases:
            code, output, table = run(folder, slow, fast, *shift)
            ok = code != 0 and message in output and output.strip().endswith("FAIL")
            note(ok, f"{name} fails" if ok else f"{name} was not caught (exit {code})\n{output}")

    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
