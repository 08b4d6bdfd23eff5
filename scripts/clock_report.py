#!/usr/bin/env python3
# Clock insertion and skew, and lane data delays

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_run import lane_spread_row, number, run_layout_script, timing_setup  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = "scripts/clock_report.tcl"
CORNERS = ("slow", "fast")
LANES = (0, 1, 2, 3)
PORTS = ["frame"] + [f"data[{bit}]" for bit in range(4)]

# Targets of the specification, in ns
CORE_INSERTION = 3.5
CORE_SKEW = 0.6
LANE_INSERTION = 3.5
LANE_SKEW = 0.150
LANE_DATA_SPREAD = 0.5


def main():
    check, args, design, sdc, spefs = timing_setup("clock_report", __doc__, ROOT)

    clock_rows = []
    data_rows = []
    sink_rows = []
    for corner in CORNERS:
        check.progress(f"measuring the clock trees at the {corner} corner")
        settings = {"CHECK_DESIGN": design, "CHECK_CORNER": corner, "CHECK_SDC": sdc, "CHECK_TOP": args.top,
                    "CHECK_SPEF": os.path.abspath(spefs[corner]) if spefs[corner] else "",
                    "CHECK_LANES": " ".join(str(lane) for lane in LANES), "CHECK_OUT": args.out}
        records = run_layout_script(check, args.layout_tool, SCRIPT, settings,
                                    os.path.join(args.out, f"{corner}.log"), args.timeout)
        if records is None:
            continue
        for kind, fields in records:
            if "parasitics" in fields:
                # Put back the spaces of the record, but not in the file name that follows "read from"
                source = fields["parasitics"]
                if source.startswith("read_from_"):
                    source = "read from " + source[len("read_from_"):]
                else:
                    source = source.replace("_", " ")
                check.note(f"{corner}: parasitics {source}")
                if not source.startswith(("read", "extracted")):
                    check.note(f"{corner}: the figures are estimates until the routed design is extracted")
        clocks = {}
        for kind, fields in records:
            if kind == "clock":
                clocks.setdefault((fields.get("name"), fields.get("set")), []).append(fields)

        # Judge insertion and skew of core_clk and of each lane clock over its capture registers
        targets = [("core_clk", "all", CORE_INSERTION, CORE_SKEW, "every register and macro clock pin")]
        for lane in LANES:
            targets.append((f"rx{lane}_clk", "capture", LANE_INSERTION, LANE_SKEW, "the five capture registers"))
            targets.append((f"rx{lane}_clk", "all", None, None, "every register, for information"))
        for clock, group, insertion_limit, skew_limit, over in targets:
            where = f"{corner} {clock} over {over}"
            measured = clocks.get((clock, group), [])
            if not measured or any("error" in fields or fields.get("sinks") == "0" for fields in measured):
                check.fail(f"{where}: no measurement ({measured})")
                continue
            sinks = sum(int(fields.get("sinks", 0)) for fields in measured)
            if group == "capture" and sinks != 5:
                check.fail(f"{where}: {sinks} capture registers, expected 5")
            for fields in measured:
                edge = fields.get("edge")
                insertion = number(check, fields, "insertion_ns", where)
                skew = number(check, fields, "skew_ns", where)
                if insertion is None or skew is None:
                    continue
                result = "info"
                if insertion_limit is not None:
                    result = "pass"
                    if insertion > insertion_limit:
                        check.fail(f"{where}, {edge} edge: insertion {insertion:.3f} ns is over {insertion_limit} ns, "
                                   f"at {fields.get('latest')}")
                        result = "FAIL"
                    if skew > skew_limit:
                        check.fail(f"{where}, {edge} edge: skew {skew:.3f} ns is over {skew_limit} ns, from "
                                   f"{fields.get('soonest')} to {fields.get('latest')}")
                        result = "FAIL"
                clock_rows.append([clock, corner, over, edge, fields.get("sinks"), f"{insertion:.3f}",
                                   insertion_limit if insertion_limit is not None else "-", f"{skew:.3f}",
                                   skew_limit if skew_limit is not None else "-", result])

        # Judge the spread of each lane's pad-to-register delays
        data = {fields.get("port"): fields for kind, fields in records if kind == "data"}
        for lane in LANES:
            late = []
            early = []
            for name in PORTS:
                port = f"rx{lane}_{name}"
                fields = data.get(port)
                if fields is None or "endpoints" in fields:
                    count = fields.get("endpoints") if fields else "no"
                    check.fail(f"{corner}: {port} reaches {count} registers, expected its one capture register")
                    continue
                late_delay = number(check, fields, "max_delay_ns", f"{corner} {port}")
                early_delay = number(check, fields, "min_delay_ns", f"{corner} {port}")
                if late_delay is None or early_delay is None:
                    continue
                late.append(late_delay)
                early.append(early_delay)
            if len(late) != len(PORTS):
                data_rows.append([f"rx{lane}", corner, "-", "-", "-", "-", LANE_DATA_SPREAD, "FAIL"])
                continue
            data_rows.append(lane_spread_row(check, corner, lane, late, early, LANE_DATA_SPREAD))

        for kind, fields in records:
            if kind == "sink":
                sink_rows.append([corner, fields.get("clock"), fields.get("pin"), fields.get("late_ns"),
                                  fields.get("early_ns")])

    check.table("Clock insertion from the pad and skew (ns), by the clock edge that reaches each pin as a rising one",
                ["clock", "corner", "over", "edge", "sinks", "insertion", "limit", "skew", "limit", "result"],
                clock_rows)
    check.table("Lane pad-to-register data delays (ns)",
                ["lane", "corner", "late delays", "late spread", "early delays", "early spread", "limit", "result"],
                data_rows)
    check.table("Capture register clock insertion (ns)", ["corner", "clock", "clock pin", "late", "early"], sink_rows)
    check.note("insertion is the late arrival at each clock pin less the late arrival at the clock's pad, for the "
               "source edge that reaches the pin as a rising one; skew is the spread of the late insertions among the "
               "pins of one source edge, so the derates' early-late difference is left out")
    check.finish()


if __name__ == "__main__":
    main()
