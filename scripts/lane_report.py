#!/usr/bin/env python3
# Lane data-valid windows at the pins

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_run import number, run_layout_script, timing_setup  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = "scripts/lane_report.tcl"
CORNERS = ("slow", "fast")
LANES = (0, 1, 2, 3)
PORTS = ["frame"] + [f"data[{bit}]" for bit in range(4)]

# The board holds lane data from 3.0 ns before the capturing rx clock edge to 3.0 ns after it
WINDOW_NS = 6.0
HALF_WINDOW_NS = WINDOW_NS / 2


def main():
    check, args, design, sdc, spefs = timing_setup("lane_report", __doc__, ROOT)

    rows = []
    pin_rows = []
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
            source = parasitics[0]["parasitics"].replace("_", " ")
            check.note(f"{corner}: parasitics {source}")
            if not source.startswith(("read", "extracted")):
                check.note(f"{corner}: the figures are estimates until the routed design is extracted")
        pins = {fields.get("port"): fields for kind, fields in records if kind == "pin"}

        # Take each lane's worst setup and hold need over its five pins
        for lane in LANES:
            setups = []
            holds = []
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
                setup = number(check, fields, "setup_ns", f"{corner} {port}")
                hold = number(check, fields, "hold_ns", f"{corner} {port}")
                if setup is None or hold is None:
                    continue
                setups.append(setup)
                holds.append(hold)
                pin_rows.append([corner, port, f"{setup:.3f}", f"{hold:.3f}", f"{setup + hold:.3f}",
                                 fields.get("endpoint_max", "-")])
            if len(setups) != len(PORTS):
                rows.append([f"rx{lane}", corner, "-", "-", "-", f"{WINDOW_NS:.1f}", "FAIL"])
                continue
            setup, hold = max(setups), max(holds)
            window = setup + hold
            fits = setup <= HALF_WINDOW_NS and hold <= HALF_WINDOW_NS and window <= WINDOW_NS
            rows.append([f"rx{lane}", corner, f"{setup:.3f}", f"{hold:.3f}", f"{window:.3f}", f"{WINDOW_NS:.1f}",
                         "pass" if fits else "FAIL"])
            if not fits:
                check.fail(f"{corner}: lane {lane} needs data from {setup:.3f} ns before to {hold:.3f} ns after "
                           f"the rx{lane}_clk edge, outside the {HALF_WINDOW_NS:.1f} ns either side that the board "
                           f"gives")

    check.table("Needed data-valid window at the pins, against the rising edge of the lane clock",
                ["lane", "corner", "before edge (ns)", "after edge (ns)", "window (ns)", "limit (ns)", "result"], rows)
    check.table("Each pin's need", ["corner", "pin", "before edge (ns)", "after edge (ns)", "window (ns)",
                                    "capture register"], pin_rows)
    check.note(f"constraints {os.path.relpath(sdc, ROOT)}; data and clock arrivals are taken at the chip's pins, "
               "after the board driver that the constraints set, with the sign-off derates and uncertainty")
    check.finish()


if __name__ == "__main__":
    main()
