#!/usr/bin/env python3
# Hand-off Tcl scripts on bad inputs

import os
import shlex
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    # The tool that runs the scripts comes from the make include of the tools
    tool = shlex.split(os.environ.get("HANDOFF_TOOL", ""))
    if not tool:
        print("not ok: HANDOFF_TOOL is not set, so the scripts cannot be run")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0

    with tempfile.TemporaryDirectory() as folder:
        database = os.path.join(folder, "layout.odb")
        open(database, "w").write("not a database\n")
        missing = os.path.join(folder, "none.odb")
        base = {"HANDOFF_DIR": folder, "FLOW_THREADS": "1"}
        cases = [
            ("views without a database", "flow/handoff.tcl",
             {"HANDOFF_STEP": "views", "HANDOFF_DB": missing}, "no database"),
            ("an unknown step", "flow/handoff.tcl",
             {"HANDOFF_STEP": "gds", "HANDOFF_DB": database}, "unknown step"),
            ("no step", "flow/handoff.tcl", {"HANDOFF_DB": database}, "HANDOFF_STEP is not set"),
            ("a model before the views", "flow/handoff.tcl",
             {"HANDOFF_STEP": "liberty", "HANDOFF_CORNER": "slow", "HANDOFF_DB": database}, "which the views step writes"),
            ("a typical model before the views", "flow/handoff.tcl",
             {"HANDOFF_STEP": "liberty", "HANDOFF_CORNER": "typ", "HANDOFF_DB": database},
             "which the views step writes"),
            ("a model of an unknown corner", "flow/handoff.tcl",
             {"HANDOFF_STEP": "liberty", "HANDOFF_CORNER": "worst", "HANDOFF_DB": database}, "unknown corner"),
            ("data-sheet paths without parasitics", "scripts/datasheet.tcl",
             {"HANDOFF_MODE": "func", "HANDOFF_CORNER": "fast", "HANDOFF_DB": database}, "cuttyhunk_fast.spef"),
            ("data-sheet paths without a database", "scripts/datasheet.tcl",
             {"HANDOFF_MODE": "shift", "HANDOFF_CORNER": "slow", "HANDOFF_DB": missing}, "none.odb"),
            ("data-sheet paths of an unknown corner", "scripts/datasheet.tcl",
             {"HANDOFF_MODE": "func", "HANDOFF_CORNER": "worst", "HANDOFF_DB": database}, "unknown corner"),
            ("data-sheet paths of an unknown mode", "scripts/datasheet.tcl",
             {"HANDOFF_MODE": "capture", "HANDOFF_CORNER": "slow", "HANDOFF_DB": database}, "unknown mode capture"),
            ("data-sheet paths without a mode", "scripts/datasheet.tcl",
             {"HANDOFF_CORNER": "slow", "HANDOFF_DB": database}, "HANDOFF_MODE is not set"),
        ]
        for name, script, settings, message in cases:
            environment = {key: value for key, value in os.environ.items() if not key.startswith("HANDOFF_")}
            environment.update(base, **settings)
            result = subprocess.run(tool + [script], cwd=ROOT, env=environment, capture_output=True, text=True)
            output = result.stdout + result.stderr
            lines = [line for line in output.splitlines() if line.strip()]
            ok = result.returncode != 0 and message in output and bool(lines) and lines[-1].endswith("FAIL")
            passed += ok
            failed += not ok
            print(f"ok: {name} fails" if ok else f"not ok: {name} was not caught (exit {result.returncode})\n{output}",
                  flush=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
