#!/usr/bin/env python3
# Unknown control outputs after reset

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_run import Check, require_files, run_tool, tail  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
]
TESTBENCH = os.path.join(ROOT, "scripts", "x_after_reset_tb.sv")
OUTPUTS = ["tx_valid", "tx_clk", "spi_miso", "scan_out[0]", "scan_out[1]"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", nargs="*", help="RTL files of the chip top, package first")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "x_after_reset"))
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIMULATOR", ""),
                        help="command line with the fields {files}, {top} and {work}")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    check = Check("x_after_reset", args.out)
    if not args.rtl:
        check.fail("no RTL files given")
        check.finish()
    sources = [os.path.abspath(path) for path in args.rtl]
    if not require_files(check, sources + KIT_MODELS + [TESTBENCH]):
        check.finish()

    # List the sources and run the four-state simulation from X
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(KIT_MODELS + sources + [TESTBENCH]) + "\n")
    check.progress(f"{len(sources)} RTL files with the kit's pad, SRAM and cell models")
    log = os.path.join(args.out, "simulation.log")
    work = os.path.join(args.out, "work")
    os.makedirs(work, exist_ok=True)
    code = run_tool(check, args.simulator, {"files": files, "top": "x_after_reset_tb", "work": work}, log,
                    args.timeout)
    if code is None:
        check.finish()
    text = open(log, errors="replace").read()
    if code != 0:
        check.fail(f"the simulation ended with exit code {code}, see {log}\n{tail(log)}")
    if "X AFTER RESET DONE" not in text:
        check.fail(f"the simulation did not finish, see {log}")
        check.finish()

    # Judge each control output
    rows = []
    for name in OUTPUTS:
        match = re.search(rf"^OUTPUT {re.escape(name)} UNKNOWN (\d+) OF (\d+)(?: FIRST (\S+))?$", text, re.M)
        if not match:
            check.fail(f"no result line for {name} in {log}")
            rows.append([name, "-", "-", "-"])
            continue
        unknown, samples, first = int(match[1]), int(match[2]), match[3]
        rows.append([name, samples, unknown, f"{first} ns" if first else "-"])
        if samples == 0:
            check.fail(f"{name} was never sampled")
        if unknown:
            check.fail(f"{name} was unknown in {unknown} of {samples} samples, first at {first} ns")
    check.table("Control outputs, sampled in reset and for 200 core cycles after it",
                ["output", "samples", "unknown", "first unknown"], rows)
    check.note("four-state simulation of the RTL from X, with the kit's models for pads, SRAMs and wrapped cells")
    check.finish()


if __name__ == "__main__":
    main()
