#!/usr/bin/env python3
# Lane data-valid windows at the pins

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_run import lane_spread_row, number, run_layout_script, timing_setup  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = "scripts/lane_report.tcl"
CORNERS = ("slow", "fast")
LANES = (0, 1, 2, 3)
PORTS = ["frame"] + [f"data[{bit}]" for bit in range(4)]

# Limits of the specification, in ns
# The board changes lane data only within 2.0 ns either side of the falling edge of the lane clock, which leaves a
# 6.0 ns window in a 10 ns cycle, and a lane's five pad-to-register delays lie within 0.5 ns of one another.
CHANGE_NS = 2.0
WINDOW_NS = 6.0
SPREAD_NS = 0.5


def lane_clock(check, records, corner, lane):
    """Return the lane clock's period and the time from its falling edge to its next rising edge."""
    found = [fields for kind, fields in records if kind == "clock" and fields.get("lane") == str(lane)]
    if len(found) != 1 or "no_clock" in found[0]:
        check.fail(f"{corner}: no clock record for rx{lane}_clk ({found})")
        return None
    period = number(check, found[0], "period_ns", f"{corner} rx{lane}_clk")
    gap = number(check, found[0], "fall_to_rise_ns", f"{corner} rx{lane}_clk")
    if period is None or gap is None:
        return None
    if abs(period - 2 * CHANGE_NS - WINDOW_NS) > 0.001:
        check.fail(f"{corner}: rx{lane}_clk has a period of {period:.3f} ns, where the specification's window of "
                   f"{WINDOW_NS:.1f} ns and changes of {CHANGE_NS:.1f} ns either side of the falling edge need "
                   f"{2 * CHANGE_NS + WINDOW_NS:.1f} ns")
    return period, gap


def main():
    check, args, design, sdc, spefs = timing_setup("lane_report", __doc__, ROOT)

    window_rows = []
    pin_rows = []
    spread_rows = []
    for corner in CORNERS:
        # Time every lane pin at this corner
        check.progress(f"timing the lane pins at the {corner} corner")
        settings = {"CHECK_DESIGN": design, "CHECK_CORNER": corner, "CHECK_SDC": sdc, "CHECK_TOP": args.top,
                    "CHECK_SPEF": os.path.abspath(spefs[corner]) if spefs[corner] else "",
                    "CHECK_LANES": " ".join(str(lane) for lane in LANES), "CHECK_OUT": args.out}
        records = run_layout_script(check, args.layout_tool, SCRIPT, settings,
                                    os.path.join(args.out, f"{corner}.log"), args.timeout)
        if records is None:
            continue
        parasitics = [fields for kind, fields in records if "parasitics" in fields]
        if parasitics:
            # Put back the spaces of the record, but not in a file name
            source = parasitics[0]["parasitics"]
            if source.startswith("read_from_"):
                source = "read from " + source[len("read_from_"):]
            else:
                source = source.replace("_", " ")
            check.note(f"{corner}: parasitics {source}")
            if not source.startswith(("read", "extracted")):
                check.note(f"{corner}: the figures are estimates until the routed design is extracted")
        pins = {fields.get("port"): fields for kind, fields in records if kind == "pin"}

        for lane in LANES:
            clock = lane_clock(check, records, corner, lane)

            # Read the five pins' needs and pad-to-register delays
            setups, holds, late, early = [], [], [], []
            for name in PORTS:
                port = f"rx{lane}_{name}"
                fields = pins.get(port)
                if fields is None:
                    check.fail(f"{corner}: no timing record for {port}")
                    continue
                if "no_path" in fields or "wrong_clock" in fields:
                    reason = (f"no {fields['no_path']} path" if "no_path" in fields
                              else f"captured by {fields['wrong_clock']}, not rx{lane}_clk")
                    check.fail(f"{corner}: {port} has {reason}")
                    continue
                if fields.get("max_edge") != "rise" or fields.get("min_edge") != "rise":
                    check.fail(f"{corner}: {port} is captured on the {fields.get('max_edge')} edge for setup and the "
                               f"{fields.get('min_edge')} edge for hold, where the specification captures on the "
                               f"rising edge")
                    continue
                figures = [number(check, fields, key, f"{corner} {port}")
                           for key in ("setup_ns", "hold_ns", "max_delay_ns", "min_delay_ns")]
                if None in figures:
                    continue
                setup, hold, late_delay, early_delay = figures
                setups.append(setup)
                holds.append(hold)
                late.append(late_delay)
                early.append(early_delay)
                pin_rows.append([corner, port, f"{setup:.3f}", f"{hold:.3f}", f"{setup + hold:.3f}",
                                 f"{late_delay:.3f}", f"{early_delay:.3f}", fields.get("endpoint_max", "-")])
            if len(setups) != len(PORTS) or clock is None:
                window_rows.append([f"rx{lane}", corner] + ["-"] * 7 + ["FAIL"])
                spread_rows.append([f"rx{lane}", corner] + ["-"] * 4 + [f"{SPREAD_NS:.1f}", "FAIL"])
                continue

            # Place the needed window between the falling edges
            period, gap = clock
            setup, hold = max(setups), max(holds)
            start = gap - setup
            end = gap + hold
            given_start = CHANGE_NS
            given_end = period - CHANGE_NS
            fits = start >= given_start and end <= given_end
            window_rows.append([f"rx{lane}", corner, f"{setup:.3f}", f"{hold:.3f}", f"{start:.3f}", f"{end:.3f}",
                                f"{setup + hold:.3f}", f"{given_start:.1f} to {given_end:.1f}",
                                f"{start - given_start:.3f} / {given_end - end:.3f}", "pass" if fits else "FAIL"])
            if not fits:
                check.fail(f"{corner}: lane {lane} needs its data stable from {start:.3f} to {end:.3f} ns after the "
                           f"falling edge of rx{lane}_clk, outside the {given_start:.1f} to {given_end:.1f} ns that "
                           f"the board gives")

            # Judge the spread of the five pad-to-register delays
            spread_rows.append(lane_spread_row(check, corner, lane, late, early, SPREAD_NS))

    check.table("Needed data-valid window at the pins (ns): setup before and hold after the capturing rising edge, "
                "and the window's start and end after the launching falling edge",
                ["lane", "corner", "setup", "hold", "start", "end", "width", "given", "margin start / end",
                 "result"], window_rows)
    check.table("Pad-to-register delays of each lane's five pins (ns)",
                ["lane", "corner", "late delays", "late spread", "early delays", "early spread", "limit", "result"],
                spread_rows)
    check.table("Each pin's need and pad-to-register delay (ns)",
                ["corner", "pin", "setup", "hold", "window", "late delay", "early delay", "capture register"],
                pin_rows)
    check.note(f"constraints {os.path.relpath(sdc, ROOT)}; data and clock arrivals are taken at the chip's pins, "
               "after the board driver that the constraints set, with the sign-off derates and uncertainty")
    check.note("a pad-to-register delay runs from the pin to the capture register's D, through the pad and any cell "
               "that the constraints leave active")
    check.finish()


if __name__ == "__main__":
    main()
